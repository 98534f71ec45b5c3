source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set corners $::env(CORNERS)
set hold_margin $::env(ECO_HOLD_MARGIN)

if {![design_is_routed]} {
  utl::error FLW 1001 "$::env(ECO_INPUT) is not routed, so there is nothing for the ECO to start from."
}

# PARASITICS FROM THE ROUTES
# OpenRCX with the platform's rules. The kit has one set, so one SPEF serves every corner. The
# routes before the repair are extracted in a session of their own (eco_extract.tcl), and here
# only once the result has been written.
proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc failing_endpoints {kind corner} {
  set count 0
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] < 0} { incr count }
  }
  return $count
}

# Returns the number of violations, and logs them by corner. The violators go to a report,
# which also sets up the limit checks that the counts below need (the fanout count crashes
# without it).
proc report_violations {stage report} {
  set total 0
  foreach corner $::corners {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set ::worst($stage,$corner) [list $setup $hold]
    set setup_count [failing_endpoints max $corner]
    set hold_count [failing_endpoints min $corner]
    utl::info FLW 1003 [format "%s, %s: setup %.1f ps with %d endpoints below 0, hold %.1f ps with %d." \
      $stage $corner $setup $setup_count $hold $hold_count]
    incr total [expr {$setup_count + $hold_count}]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/$report
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  utl::info FLW 1004 "$stage: $slew slew, $capacitance capacitance and $fanout fanout violations."
  return [expr {$total + $slew + $capacitance + $fanout}]
}

# A clock net's pins are compared by footprint, so that a threshold-voltage swap of a register,
# whose pins keep their shapes, leaves the net's wires alone.
proc net_pins {net} {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set cell [$inst getMaster]
    if {$clock} {
      set cell [list [$cell getWidth] [$cell getHeight]]
    } else {
      set cell [$cell getName]
    }
    lappend pins [list [$inst getName] [[$term getMTerm] getName] $cell [$inst getLocation] [$inst getOrient]]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

read_parasitics $::env(RESULTS_DIR)/$::env(ECO_SPEF)
utl::info FLW 1005 "Parasitics of the routes from $::env(ECO_SPEF) (OpenRCX, [file tail $::env(RCX_RULES)])."
if {[report_violations "Before the ECO" 5_2_eco_before.rpt] == 0} {
  utl::info FLW 1006 "Nothing to repair: $::env(ECO_OUTPUT) is a copy of $::env(ECO_INPUT)."
  file copy -force $input $output
  exit
}

# The router's own report holds the violations that it left. The ECO's route takes them on as
# well, which on a large design is a detailed route of its own, so it starts only from a route
# with at most ECO_ROUTER_VIOLATIONS left (0 unless a level sets it), and its own route may not
# leave more than it found.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 1014 "The router's report 5_route_drc.rpt is missing, so its violations are unknown."
}
set file [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set router_allowed 0
if {[env_var_exists_and_non_empty ECO_ROUTER_VIOLATIONS]} {
  set router_allowed $::env(ECO_ROUTER_VIOLATIONS)
}
if {$router_violations > $router_allowed} {
  utl::error FLW 1015 "The router left $router_violations violations (5_route_drc.rpt), and the ECO starts only from a route with at most $router_allowed."
}
if {$router_violations > 0} {
  utl::warn FLW 1016 "The ECO starts from a route with $router_violations violations (5_route_drc.rpt)."
}

# SNAPSHOT
array set master {}
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}
array set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pins([$net getName]) [net_pins $net]
  }
}

# REPAIR
# The resizer keeps the extracted parasitics of the nets that it leaves alone. It builds the
# buffer trees of the nets that it changes from Steiner trees and estimates them from placement,
# and the global router is kept out of the repair. On the top the resizer stopped on the global
# routes read back from the database's guides, which did not reach every pin (RSZ-0074), and
# then in the incremental route's update during setup repair (GRT-0703, run bagot_iotlb_route_21).
# A level can limit the ECO to some of its repairs (ECO_REPAIRS, a list of design, setup and
# hold), when the route of the others costs more than they gain.
est::set_parasitics_src placement
set repairs {design setup hold}
if {[env_var_exists_and_non_empty ECO_REPAIRS]} {
  set repairs $::env(ECO_REPAIRS)
}
utl::info FLW 1021 "Repairs of this ECO: $repairs."
if {"design" in $repairs} {
  repair_design -verbose
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 0 -verbose
}
if {"hold" in $repairs} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} {
    utl::warn FLW 1007 "Hold repair stopped: $message"
  }
}

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move and
# the routes around them stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master($name)] && $master($name) eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set inserted 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master($name)]} {
    incr inserted
  } elseif {$master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[array size master] + $inserted - [llength [$block getInsts]]}]

# NETS TO ROUTE AGAIN
# The router keeps every net that still has wires, so a net whose pins changed or moved loses
# its wires here and is routed afresh.
set changed 0
set clock_changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
  if {![info exists pins($name)] || $pins($name) ne [net_pins $net]} {
    incr changed
    if {[$net getSigType] eq "CLOCK"} { incr clock_changed }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
utl::info FLW 1008 "Repair: $inserted cells inserted, $resized resized, $removed removed, $changed nets to route again ($clock_changed clock nets)."

# NEIGHBOURS OF THE CHANGED CELLS
# A cell that abuts a new or resized one gets its pin access computed again, and the wires of
# untouched nets over its pins can leave a pin with none. The top's first ECO route stopped on
# that after 16 minutes (DRT-1231 on a scan enable pin, run bagot_iotlb_route_16), so the nets of
# every cell that touches a changed one are routed again too. A reach of a micron took 12,882
# nets there, as many violations as a full route. Clock nets keep their wires.
set reach 0
set bucket [expr {4 * [$block getDbUnitsPerMicron]}]
array set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master($name)] || $master($name) ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
      lappend changed_boxes($row) [list $x0 $y0 $x1 $y1]
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set near 0
  for {set row [expr {[$box yMin] / $bucket}]} {$row <= [$box yMax] / $bucket && !$near} {incr row} {
    if {![info exists changed_boxes($row)]} { continue }
    foreach area $changed_boxes($row) {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
  }
  if {!$near} { continue }
  incr neighbours
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
utl::info FLW 1017 "$neighbours cells touch a changed cell, and $changed nets are routed again in all."
if {$changed == 0} {
  utl::info FLW 1009 "The repair changed no net: $::env(ECO_OUTPUT) is a copy of $::env(ECO_INPUT)."
  file copy -force $input $output
  exit
}

# INCREMENTAL ROUTE
# The global router takes only the nets without wires, around the wires of the others. The top's
# route of about a thousand nets ended over capacity on a few edges (GRT-0116 in run
# bagot_iotlb_route_16), which the detailed router resolves on its own, so the route goes on with
# the congestion written to its report.
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set router_args {}
append_env_var router_args dbProcessNode -db_process_node 1
append_env_var router_args OR_SEED -or_seed 1
append_env_var router_args OR_K -or_k 1
append_env_var router_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var router_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var router_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var router_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var router_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append router_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set router_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend router_args -drc_report_iter_step 5
}
set router_args [concat -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
                   $router_args]
# A pin that still has no access point stops the router (DRT-1231). The nets of its cell then
# lose their wires too, and the route starts again, at most three times. The router's Tcl error
# holds only the message code, so the pin is read from the last such line of the stage's log.
proc pin_without_access {message} {
  if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> cell]} {
    return $cell
  }
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![string match *DRT-1231* $message] || ![file readable $log]} {
    return ""
  }
  after 2000
  set file [open $log]
  set matches [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} [read $file]]
  close $file
  if {![llength $matches]} {
    return ""
  }
  return [lindex $matches end]
}

# KEEPING THE ROUTER'S DATABASE
# The ECO's result is kept only when it is better. A route that stops, leaves more violations or
# unrouted nets, or a slack below 0 that is worse at any corner after extraction, gives the router's
# database unchanged as the output, so that the level is never left worse than the router left
# it (in bagot_iotlb_route_21 the ECO's route took setup from -171.4 to -807.7 ps).
proc keep_input {reason} {
  utl::warn FLW 1022 "$reason $::env(ECO_OUTPUT) is a copy of $::env(ECO_INPUT), the router's database."
  file copy -force $::input $::output
  exit
}

for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$router_args} message]} {
    break
  }
  set cell [pin_without_access $message]
  if {$attempt >= 3 || $cell eq ""} {
    keep_input "The ECO's route stopped: $message."
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $cell]]
  }
  if {$inst eq "NULL"} {
    keep_input "The ECO's route stopped on a pin of $cell, which the database does not hold."
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 1020 "The ECO's route stopped on a pin of $cell without access; its nets are routed again."
}

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 1
  if {[repair_antennas]} {
    detailed_route {*}$router_args
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$router_args
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set violations [drt::detailed_route_num_drvs]
utl::info FLW 1010 "Incremental route: $violations router violations."
if {$violations > $router_violations} {
  keep_input "The ECO's route left $violations violations, $router_violations before it (see 5_2_eco_drc.rpt)."
}
if {![design_is_routed -verbose]} {
  keep_input "The ECO's route left nets unrouted."
}
write_db $output

# AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_after.spef
file delete $::env(DESIGN_NAME).totCap
read_parasitics $::env(RESULTS_DIR)/5_2_eco_after.spef
if {[report_violations "After the ECO" 5_2_eco_after.rpt] > 0} {
  utl::warn FLW 1013 "Violations remain after the ECO."
}
foreach corner $corners {
  lassign $worst(Before the ECO,$corner) setup_before hold_before
  lassign $worst(After the ECO,$corner) setup_after hold_after
  if {($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)} {
    keep_input [format "At %s the ECO leaves setup %.1f ps and hold %.1f ps, against %.1f ps and %.1f ps before it." \
      $corner $setup_after $hold_after $setup_before $hold_before]
  }
}
utl::info FLW 1023 "The ECO's database is kept."
