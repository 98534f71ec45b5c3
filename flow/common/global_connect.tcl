# Cells added by placement and repair join the supply nets by the grid's connection rules.
global_connect
