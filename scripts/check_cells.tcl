# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=synth_or_placed.odb openroad -exit -no_init scripts/check_cells.tcl

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Units are the first level of hierarchy.
set cells {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set name [$inst getName]
  set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  dict incr cells $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
}

set total 0
set total_area 0.0
puts [format "%-32s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-32s %8d %10.1f" $unit [dict get $cells $unit] [dict get $areas $unit]]
  incr total [dict get $cells $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts [format "%-32s %8d %10.1f" total $total $total_area]

set limit [expr {int($planned_cells * (1 + $cells_tolerance_pct / 100.0))}]
if {$total == 0 || $total > $limit} {
  puts "FAIL: $total cells against a plan of $planned_cells (limit $limit)"
  exit 1
}
puts "check_cells: pass ($total of at most $limit)"
