# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=design.odb openroad -exit -no_init scripts/check_hold_share.tcl

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Hold repair names its buffers hold*.
set cell_area 0
set hold_area 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr cell_area $area
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    incr hold_area $area
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "FAIL: no cells in the database"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.2f%% of cell area (limit %s%%)" $hold_count $share $hold_buffer_pct]
if {$share > $hold_buffer_pct} {
  puts "FAIL: hold buffers take more than $hold_buffer_pct% of the cell area"
  exit 1
}
puts "check_hold_share: pass"
