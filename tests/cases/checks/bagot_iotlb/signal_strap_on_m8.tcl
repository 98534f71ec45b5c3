# Adds a strap on M8, where only the supply mesh may run, to the core clock.
set net [[$block findBTerm clk_core] getNet]
set wire [odb::dbSWire_create $net ROUTED]
set core [$block getCoreArea]
odb::dbSBox_create $wire [$tech findLayer M8] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 300}] STRIPE
