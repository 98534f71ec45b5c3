# Places an SRAM across the die edge, unfixed and turned.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
set inst [odb::dbInst_create $block [$db findMaster fakeram_256x64] spare_ram]
$inst setOrient R90
$inst setLocation -1000 -1000
$inst setPlacementStatus PLACED
