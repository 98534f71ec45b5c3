# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=placed.odb CHECK_MODE=func openroad -exit -no_init scripts/check_placed.tcl

source $::env(CHECK_SETTINGS)
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

suppress_message STA 1212
foreach file $liberty_files { read_liberty $file }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# SDC QUERIES
# Every pattern of every object query in the SDC must find something, unless it says -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    set patterns [lindex $args end]
    if {"-quiet" ni $args && [llength $args] == 1} {
      foreach pattern $patterns {
        if {![llength [uplevel 1 [list ::checked_COMMAND -quiet $pattern]]]} { lappend ::unmatched "COMMAND $pattern" }
      }
    } elseif {"-quiet" ni $args && ![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set mode $::env(CHECK_MODE)
if {![dict exists $mode_sdc $mode]} { error "no SDC for mode $mode in $::env(CHECK_SETTINGS)" }
set ::clock_tree_built 0
foreach sdc [dict get $mode_sdc $mode] { read_sdc $sdc }
foreach query $unmatched { fail "$mode: SDC query matches nothing: $query" }

# UNCONSTRAINED ENDPOINTS
# A first synchronizer stage that only an asynchronous input reaches, through buffers and the
# AND gate of the stage's synchronous clear, has no arrival to time, and its bound is that
# input's set_max_delay.
proc driving_ports {iterm depth} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $depth > 4} { return {} }
  set net [$iterm getNet]
  set ports {}
  foreach term [$net getBTerms] { lappend ports [$term getName] }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend ports {*}[driving_ports [$driver findITerm A] [expr {$depth + 1}]]
    } elseif {[regexp {^AND2} $master]} {
      foreach pin {A B} { lappend ports {*}[driving_ports [$driver findITerm $pin] [expr {$depth + 1}]] }
    }
  }
  return $ports
}

proc driving_port {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return "" }
  foreach port [driving_ports [$inst findITerm [string range $name [expr {$slash + 1}] end]] 0] {
    if {$port in $::asynchronous_inputs} { return $port }
  }
  return ""
}

# Arguments: no input delay, no output delay, multiple clocks, no clock, unconstrained
# endpoints, loops, generated clocks.
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 1] {
  set objects {}
  foreach object [lrange $problem 1 end] {
    if {[driving_port $block $object] ni $asynchronous_inputs} { lappend objects $object }
  }
  if {[llength $objects]} {
    fail "$mode: [llength $objects] endpoints left without a bound ([lindex $problem 0]) [lrange $objects 0 4][expr {[llength $objects] > 5 ? " ..." : ""}]"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name is off the manufacturing grid" }
  set allowed ""
  foreach {pattern orientations} $macro_orientations {
    if {$allowed eq "" && [string match $pattern [[$inst getMaster] getName]]} { set allowed $orientations }
  }
  if {[$inst getOrient] ni $allowed} { fail "macro $name stands in [$inst getOrient], allowed: $allowed" }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }

# SUPPLIES
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets $net }
}
if {![llength $supply_nets]} { fail "no supply nets" }
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net" }
      incr open
    }
  }
}
if {$open >= 5} { fail "$open supply pins are on no supply net" }
foreach net $supply_nets {
  if {![llength [$net getBTerms]]} { fail "[$net getName] has no supply pin" }
  if {[catch {check_power_grid -net [$net getName]} message]} { fail "[$net getName]: $message" }
}

if {$failures} {
  puts "check_placed ($mode): $failures failures"
  exit 1
}
puts "check_placed ($mode): pass"
