# Usage: REPORT_DB=db REPORT_CORNER=slow|typical|fast REPORT_SDC=sdc [REPORT_SPEF=spef] openroad -exit report_clocks.tcl

read_db $::env(REPORT_DB)
set corner $::env(REPORT_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${lib_corner}_nldm_2\[12\]*] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(IOTLB_ROOT)/flow/common/set_rc.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# INSERTION AND SPREAD PER CLOCK
# Insertion is the rising arrival at each register's clock pin, midway between early and late.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [all_registers -clock $name -clock_pins]
  set sum 0.0
  set low ""
  set high ""
  foreach pin $registers {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2}]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  set count [llength $registers]
  if {$count == 0} {
    puts "FAIL: clock $name reaches no register"
    exit 1
  }
  puts [format "clock %-9s corner %-7s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  spread %5.1f ps" \
    $name $corner $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}
