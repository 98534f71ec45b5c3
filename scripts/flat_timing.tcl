# Usage: FLAT_MODE=func FLAT_CORNER=slow|fast FLAT_SDC=sdc FLAT_TOP=design FLAT_TOP_NETLIST=v FLAT_TOP_SPEF=spef
#        [FLAT_BLOCK=cell FLAT_BLOCK_NETLIST=v FLAT_BLOCK_SPEF=spef FLAT_BLOCK_INSTANCES="u_a u_b"]
#        [FLAT_UNANNOTATED_LIMIT=n FLAT_PATHS=n] sta -no_init -no_splash -exit flat_timing.tcl

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  stop "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} { stop "$name: $path does not exist" }
  return $path
}

# Every command after a failed read would time a partial design, so a read that fails stops the run.
proc step {what script} {
  if {[catch {uplevel 1 $script} message]} { stop "$what: $message" }
}

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {![dict exists {slow SS fast FF} $corner]} { stop "corner $corner is neither slow nor fast" }
set lib_corner [dict get {slow SS fast FF} $corner]
set label "$mode $corner"
set started [clock seconds]

# INPUT FILES
set top [setting FLAT_TOP]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set sdc [input_file FLAT_SDC]
set block ""
if {[info exists ::env(FLAT_BLOCK)]} { set block $::env(FLAT_BLOCK) }
if {$block ne ""} {
  set block_netlist [input_file FLAT_BLOCK_NETLIST]
  set block_spef [input_file FLAT_BLOCK_SPEF]
  set block_instances [setting FLAT_BLOCK_INSTANCES]
}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]

# LIBERTY
# The platform's cell views of the three flavours at one corner. The SRAM views are typical only,
# and the SDC derates them by 10%.
set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set liberty_files {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${lib_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${lib_corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${lib_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${lib_corner}_nldm_220123.lib \
                  SIMPLE_${vt}VT_${lib_corner}_nldm_211120.lib.gz] {
    lappend liberty_files $nldm/asap7sc7p5t_$name
  }
}
lappend liberty_files $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib
suppress_msg 1212
foreach file $liberty_files {
  if {![file isfile $file]} { stop "missing Liberty file $file" }
  step "read_liberty $file" { read_liberty $file }
}

# NETLISTS
step "read_verilog $top_netlist" { read_verilog $top_netlist }
if {$block ne ""} { step "read_verilog $block_netlist" { read_verilog $block_netlist } }
step "link_design $top" { link_design -no_black_boxes $top }
if {![sta::network_is_linked]} { stop "$top does not link: an instance has no module or Liberty cell" }
puts "$label: linked $top, [llength [get_cells -hierarchical *]] instances"

# PARTITION INSTANCES
if {$block ne ""} {
  set found {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance ref_name] eq $block} { lappend found [get_full_name $instance] }
  }
  foreach name $block_instances {
    if {$name ni $found} { stop "partition instance $name of $block is not in $top_netlist" }
  }
  foreach name $found {
    if {$name ni $block_instances} { stop "instance $name of $block is not one of $block_instances" }
  }
  puts "$label: partitions [lsort $found]"
}

# PARASITICS
# A SPEF whose names miss the netlist is read with warnings only, so each one counts as a failure.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set code [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} { stop "read_spef [concat $args $file]: $message" }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} { fail "read_spef [concat $args $file]: $warnings warnings" }
}
read_parasitics $top_spef
if {$block ne ""} {
  foreach instance $block_instances { read_parasitics $block_spef -path $instance }
}
# An output that drives nothing (the tree's dummy loads) and a tie cell have no wire that
# timing would use, so they are not counted.
proc needs_parasitics {name} {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 0 }
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "report_parasitic_annotation names $name, which is neither pin nor port"
  }
  if {![llength $net] || [lindex $net 0] eq "NULL"} { return 0 }
  set pins [[lindex $net 0] connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} { incr loads }
  }
  $pins finish
  return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "unannotated" && [needs_parasitics $name]} { lappend unannotated $name }
    if {$section eq "partial"} { lappend partial $name }
  } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
    stop "report_parasitic_annotation: unexpected line '$line'"
  }
}
if {$section ne "partial"} { stop "report_parasitic_annotation gave no counts" }
puts "$label: drivers without parasitics [llength $unannotated], with some loads missing [llength $partial]\
      (limit $unannotated_limit)"
foreach name [lrange [concat $unannotated $partial] 0 19] { puts "$label:   $name" }
if {[llength $unannotated] + [llength $partial] > $unannotated_limit} {
  fail "[expr {[llength $unannotated] + [llength $partial]}] drivers lack parasitics"
}

# CONSTRAINTS
# The SDC carries the clocks, case analysis and the 5% derates. Port budgets count from the
# propagated tree, as at sign-off.
set ::clock_tree_built 1
step "read_sdc $sdc" { read_sdc $sdc }
set_propagated_clock [all_clocks]

if {[info exists ::flat_load_only] && $::flat_load_only} { return }

# REGISTER CLOCKS
# Every register must see the clock edge that triggers it. OpenSTA passes no rising edge through
# the kit's clock gate whose test enable is constant, and the registers behind such a gate then
# go untimed without a warning. The kit's flops are rising-edge, except DFFL*.
set registers 0
set without_edge {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  set edge rise
  if {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]]} { set edge fall }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
    lappend without_edge [get_full_name $pin]
  }
}
if {$registers == 0} { stop "all_registers finds no register clock pin" }
puts "$label: register clock pins $registers, without their triggering edge [llength $without_edge]"
foreach name [lrange $without_edge 0 9] { puts "$label:   $name" }
if {[llength $without_edge]} {
  fail "[llength $without_edge] of $registers register clock pins without their triggering edge"
}

# SLACK PER PATH GROUP
# Path ends live only until the next search, so each list is read before the next one is made.
proc group_slack {group delay} {
  set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
  set worst ""
  if {[llength $ends]} { set worst [get_property [lindex $ends 0] slack] }
  set ends [find_timing_paths -path_delay $delay -path_group [list $group] -slack_max 0 \
              -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  set count 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

proc slack_text {slack} {
  if {$slack eq ""} { return "-" }
  return [format %.1f $slack]
}

set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach group $groups {
  set line [format "%s: group %-12s" $label [string map {" " _} $group]]
  foreach {check delay} {setup max hold min} {
    lassign [group_slack $group $delay] worst total count
    append line [format "  %s worst %8s ps tns %9.1f ps violators %5d" $check [slack_text $worst] $total $count]
    if {$count} { fail "$group $check: $count endpoints with negative slack, worst [slack_text $worst] ps" }
  }
  puts $line
}

# PATHS ACROSS PARTITION BOUNDARIES
# The worst paths through each partition's pins are listed, and the worst of each check is
# reported in full.
if {$block ne ""} {
  set path_count [setting FLAT_PATHS 3]
  foreach {check delay} {setup max hold min} {
    set worst_slack ""
    foreach instance $block_instances {
      set ends [find_timing_paths -through [get_pins $instance/*] -path_delay $delay -sort_by_slack \
                  -group_path_count $path_count -endpoint_path_count 1]
      if {![llength $ends]} { fail "no $check path crosses the boundary of $instance" }
      foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
        set slack [get_property $end slack]
        puts [format "%s: boundary %s %8.1f ps  %s  %s -> %s" $label $check $slack $instance \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
          set worst_instance $instance
        }
      }
    }
    if {$worst_slack ne ""} {
      report_checks -through [get_pins $worst_instance/*] -path_delay $delay -format full_clock_expanded \
        -fields {capacitance slew fanout}
    }
  }
}

puts "$label: [expr {[clock seconds] - $started}] s"
if {$failures} {
  puts "$label: $failures failures"
  exit 1
}
puts "$label: no failures"
