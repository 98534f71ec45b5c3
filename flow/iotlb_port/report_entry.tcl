# Usage: REPORT_DB=db REPORT_CORNER=slow|fast [REPORT_SPEF=spef] openroad -exit report_entry.tcl

read_db $::env(REPORT_DB)
set corner $::env(REPORT_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${lib_corner}_nldm_2\[12\]*] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
source $::env(IOTLB_ROOT)/constraints/iotlb_port/capture.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(IOTLB_ROOT)/flow/common/set_rc.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# CAPTURE MODE WITH THE TOP'S CORE CLOCK ENTRY
# The same late source latency on the clk_core pin as in the hold repair after the tree,
# between registers only.
set entry [dict get $::env(PORT_CORE_ENTRY) $corner]
set_clock_latency -source -late $entry -clock clk_test [get_ports clk_core]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

set slack [sta::worst_slack -min]
set failing [sta::endpoint_violation_count min]
report_checks -path_delay min -group_path_count 5 -format end
puts [format "capture hold with clk_core entry %s ps at %s: worst slack %.1f ps, %d failing endpoints" $entry $corner $slack $failing]
if {$failing > 0} {
  puts "FAIL: capture-mode hold across the two trees"
  exit 1
}
puts "report_entry: pass"
