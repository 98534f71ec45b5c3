# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=design.odb openroad -exit -no_init scripts/check_slvt_share.tcl

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  puts "FAIL: no cells in the database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells, %.1f%% (limit %s%%)" $slvt $cells $share $slvt_pct]
if {$share > $slvt_pct} {
  puts "FAIL: SLVT cells are more than $slvt_pct% of the cells"
  exit 1
}
puts "check_slvt_share: pass"
