# Adds 4,500 buffers named as hold repair names them, about 9% of the cell area.
set master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set i 0} {$i < 4500} {incr i} {
  set inst [odb::dbInst_create $block $master hold$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
