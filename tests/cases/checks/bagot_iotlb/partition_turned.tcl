# Turns the south-west partition upright, so its cluster pins face the SRAMs.
set inst [$block findInst u_port2]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
