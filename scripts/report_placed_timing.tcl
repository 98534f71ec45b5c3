# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=placed.odb REPORT=file openroad -exit -no_init scripts/report_placed_timing.tcl

source $::env(CHECK_SETTINGS)
suppress_message STA 1212
foreach file $liberty_files { read_liberty $file }
read_db $::env(CHECK_DB)
read_sdc [dict get $mode_sdc func]
source $::env(IOTLB_ROOT)/flow/common/set_rc.tcl
estimate_parasitics -placement

# SETUP BY CLOCK
# Slow corner, functional mode, ideal clocks and placement parasitics.
set report [open $::env(REPORT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "clock %-10s endpoints %6d  worst slack %8.1f ps  TNS %10.1f ps  failing %d" $name [llength $paths] $worst $total $failing]
  puts $line
  puts $report $line
}
puts $report ""
foreach clock [all_clocks] {
  puts $report [sta::redirect_string_begin; report_checks -path_delay max -to $clock -group_path_count 5 -fields {fanout cap slew} -digits 1; sta::redirect_string_end]
}
close $report
