# Adds a VDD strap on M6, a layer that belongs to the top.
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set core [$block getCoreArea]
odb::dbSBox_create $wire [$tech findLayer M6] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 300}] STRIPE
