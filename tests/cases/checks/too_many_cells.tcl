# Adds 8,000 placed buffers to the level.
set master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set i 0} {$i < 8000} {incr i} {
  set inst [odb::dbInst_create $block $master extra_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
