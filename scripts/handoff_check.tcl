# Usage: CHECK_LEVEL=iotlb_port CHECK_MODE=func CHECK_CORNER=slow CHECK_DIR=dir [CHECK_MACRO_LIBS="a.lib b_%.lib"] sta -exit handoff_check.tcl

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set dir $::env(CHECK_DIR)
set all_modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : {func shift capture}}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Runs one step with its messages captured. Every warning and error fails the check, so that a
# constraint that matches nothing fails here instead of standing as a line in the log.
proc step {name script {allowed ""}} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} result]
  set text [sta::redirect_string_end]
  set passed 0
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {$allowed ne "" && [regexp -- $allowed $line]} {
      incr passed
      continue
    }
    fail "$name: $line"
  }
  if {$status} { fail "$name: $result" }
  if {$passed} { puts "note: $name: $passed warnings of the kit's own Liberty" }
  return $text
}

# VIEWS
set views [list $level.gds $level.lef $level.v $level.pg.v $level.spef]
foreach view_corner {slow typical fast} { lappend views ${level}_$view_corner.lib }
foreach view_mode $all_modes {
  foreach view_corner {slow typical fast} { lappend views ${level}_${view_mode}_$view_corner.sdc }
}
foreach view $views {
  if {![file isfile $dir/$view] || [file size $dir/$view] == 0} { fail "missing view $dir/$view" }
}
if {[file isfile $dir/$level.pg.v] && [catch {exec grep -q -m 1 -F .VDD( $dir/$level.pg.v}]} {
  fail "$dir/$level.pg.v connects no VDD pin"
}

# PLAIN SDC
# The constraints must read in any timer: no sourced file, procedure, environment variable or
# clock arrival that only the working constraints' helper can find.
set sdc $dir/${level}_${mode}_$corner.sdc
if {[file isfile $sdc]} {
  set source [open $sdc]
  set number 0
  foreach line [split [read $source] \n] {
    incr number
    if {[regexp {^\s*(source|proc|namespace|package|load)\M} $line]
        || [regexp {env\(|\$::|at_mean_arrival|mean_clock_arrival|-reference_pin} $line]} {
      fail "$sdc line $number is not plain SDC: [string range $line 0 100]"
    }
  }
  close $source
}

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which the timer drops with warning 1212.
set process [dict get {slow SS typical TT fast FF} $corner]
set kit [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_2\[12\]*]
step "kit Liberty" { foreach file $kit { read_liberty $file } } {^Warning 1212: \S+/asap7sc7p5t_\S+ line \d+, timing group from output port\.$}

set macros {}
foreach macro [expr {[info exists ::env(CHECK_MACRO_LIBS)] ? $::env(CHECK_MACRO_LIBS) : ""}] {
  set file [string map [list % $corner] $macro]
  if {[file isfile $file]} { lappend macros $file } else { fail "missing view $file" }
}
step "macro Liberty" { foreach file $macros { read_liberty $file } }

# NETLIST, PARASITICS AND CONSTRAINTS
step "netlist" {
  read_verilog $dir/$level.v
  link_design $level
}
if {[llength [get_cells -quiet *]] == 0} {
  fail "no design was linked from $dir/$level.v"
  puts "$level $mode $corner: $failures failures"
  exit 1
}
if {[file isfile $dir/$level.spef]} {
  step "parasitics" { read_spef $dir/$level.spef }
}
if {[file isfile $sdc]} {
  step "constraints" { read_sdc $sdc }
}
if {[llength [all_clocks]] == 0} { fail "$sdc defines no clock" }

# SETUP CHECKS
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[regexp {^Warning} $line]} { fail "check_setup: $line" } elseif {[string trim $line] ne ""} { puts "  $line" }
}

# UNCONSTRAINED PORTS AND ENDPOINTS
# The timer lists a port without a port delay, and an endpoint whose data is not clocked, even
# where set_max_delay bounds every path, as on the raw resets into their synchronizers and on
# the scan pins in functional mode.
# Such a port or endpoint is noted, and one that a path without a check or bound reaches fails.
proc listed {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set names {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
  }
  return $names
}

proc bounded {names direction what} {
  set notes {}
  foreach name $names {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} {
      fail "$what $name, which the check can't find again"
      continue
    }
    set slacks {}
    set open 0
    foreach end [find_timing_paths $direction $object -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 1] {
      if {[$end is_unconstrained]} { incr open } else { lappend slacks [sta::format_time [$end slack] 1] }
    }
    if {$open || ![llength $slacks]} {
      fail "$what $name"
    } else {
      lappend notes "$name ([tcl::mathfunc::min {*}$slacks] ps)"
    }
  }
  if {[llength $notes]} {
    puts "note: $what, bounded by set_max_delay alone: [join [lrange $notes 0 7] {, }]"
  }
}

bounded [listed -no_input_delay] -from "input without delay"
bounded [listed -no_output_delay] -to "output without delay"
bounded [listed -unconstrained_endpoints] -to "unconstrained endpoint"

# SLACK
# Printed for the record. This check judges the views, not the timing.
foreach side {max min} {
  puts [format "%s %s %s: worst %s slack %s ps" $level $mode $corner [dict get {max setup min hold} $side] \
          [sta::format_time [sta::worst_slack_cmd $side] 1]]
}

# OWN TIMING MODEL
if {[file isfile $dir/${level}_$corner.lib]} {
  step "own Liberty" { read_liberty $dir/${level}_$corner.lib }
}

if {$failures} {
  puts "$level $mode $corner: $failures failures"
  exit 1
}
puts "$level $mode $corner: no failures"
