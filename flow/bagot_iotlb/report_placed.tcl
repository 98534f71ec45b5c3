source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
# Functional mode, as the flow runs with the test controls free
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set ::report $::env(TOP_REPORT)
close [open $::report w]

proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
}

proc slack_summary {kind clock} {
  set paths [find_timing_paths -path_delay $kind -path_group $clock -group_path_count 100000 -endpoint_path_count 1]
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
  if {$worst eq ""} { set worst "none" } else { set worst [format %.1f $worst] }
  note [format "%-10s %-4s worst %8s ps  total %11.1f ps  failing %5d of %5d" $clock $kind $worst $total $failing [llength $paths]]
}

proc paths {title args} {
  note "\n== $title"
  report_checks -format full_clock_expanded -fields {fanout cap slew} -digits 1 {*}$args >> $::report
}

# AREA AND CELLS
# Utilization counts cells, taps and macros over the core, as sign-off does.
note "== Area and cells"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {cells 0 taps 0 macros 0}
array set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind taps
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
foreach kind {cells taps macros} {
  note [format "%-7s %6d  %9.1f um2" $kind $count($kind) $area($kind)]
}
note [format "core %.2f x %.2f um, %.1f um2, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]

# SLACK BY CLOCK
note "\n== Setup and hold by clock (SS, placement parasitics)"
foreach clock [get_clocks *] {
  slack_summary max [get_name $clock]
  slack_summary min [get_name $clock]
}

# WORST PATHS
paths "Worst clk_core path" -path_delay max -path_group clk_core
paths "SRAM read: worst path from an SRAM output" -path_delay max -through [get_pins -hierarchical */rd_out*]
paths "SRAM write: worst path into an SRAM input" -path_delay max -to [get_pins -hierarchical {*/addr_in* */wd_in* */ce_in */we_in}]
paths "SRAM input hold" -path_delay min -to [get_pins -hierarchical {*/addr_in* */wd_in* */ce_in */we_in}]
paths "Pass-through: west input, setup" -path_delay max -from [get_ports rdn_in_*]
paths "Pass-through: west input, hold" -path_delay min -from [get_ports rdn_in_*]
paths "Pass-through: west to east registers" -path_delay max -from [get_cells -hierarchical {*u_passthru.west_*}] -to [get_cells -hierarchical {*u_passthru.out_*}]
paths "Pass-through: east output, setup" -path_delay max -to [get_ports rdn_out_*]
paths "Pass-through: east output, hold" -path_delay min -to [get_ports rdn_out_*]

# PICTURE
# Supply straps and signal wires would hide the cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/StdCells/* true} $::env(REPORTS_DIR)/3_place.png

# CONGESTION
# A global route of the placed design, never written back, estimates the
# overflow before the clock tree. Its repair passes are cut short, as only
# the first picture of the congestion is wanted here.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt -verbose
