set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

# PROPAGATED CONSTRAINTS
# The flow unsets SDC_FILE before this step, so the constraints come under a name of their own.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

proc pin_arrival {name clock} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  return [list $x $y]
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a clock gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# SRAM CLOCKS
# Each SRAM takes the leaf clock net of its address registers, so that it is clocked with the
# registers that drive it and that it drives.
foreach {name net_name} $::sram_clocks {
  set sram [$block findInst $name]
  set net [[$sram findITerm {addr_in[0]}] getNet]
  set flop ""
  while {$flop eq ""} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { utl::error FLW 962 "no register drives the address of $name" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set flop $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 963 "the address of $name comes through [$inst getName], not from a register"
    }
  }
  [$sram findITerm clk] connect [[$flop findITerm CLK] getNet]
}

# PARTITION FEED
# The partitions' pins hang on the clk_core port net, and the net is buffered along its length.
set core_net [[$block findBTerm clk_core] getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iotlb_port"} continue
  [$inst findITerm clk_core] connect $core_net
  lappend partitions $inst
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# Nets from the port to each partition pin
set feed_nets {}
foreach inst $partitions {
  set net [[$inst findITerm clk_core] getNet]
  while {1} {
    lappend feed_nets [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set net [[clock_input [$driver getInst]] getNet]
  }
}

# GATED BRANCHES
# The tree builder balances the gated branches against the free tree only coarsely, and
# their registers came out from 50 ps early to 50 ps late. Each gate whose registers are early
# on the mean gets buffers at its clock input, which also gives its enable more time.
proc register_groups {} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set groups {}
  dict for {pin corners} [dict get $all clk_core] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    set gate free
    for {set level 0} {$level < 12} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend groups $gate $time
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set gate_buffer BUFx2_ASAP7_75t_L
set gate_step 18.0
for {set round 0} {$round < 3} {incr round} {
  set groups [register_groups]
  set free [mean [dict get $groups free]]
  set changed 0
  set spread {}
  dict for {gate times} $groups {
    if {$gate eq "free"} continue
    set early [expr {$free - [mean $times]}]
    lappend spread $early
    set add [expr {int($early / $gate_step + 0.3)}]
    if {$add <= 0} continue
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    for {set i 0} {$i < $add} {incr i} {
      insert_buffer -buffer_cell $gate_buffer -net [[$clock_pin getNet] getName] -load_pins [list $gate/CLK] \
        -location [pin_location $clock_pin] -buffer_name ${gate}_clock_delay -net_name ${gate}_clock_delay
    }
    incr changed $add
  }
  utl::info FLW 975 [format "gated branches, round %d: free registers at %.1f ps, gates early by %.1f to %.1f ps, %d buffers added." \
    $round $free [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $changed]
  if {$changed == 0} break
  estimate_parasitics -placement
}

# CORE TREE TARGET
# A partition's registers see its pin's arrival plus the tree inside it. The top's registers
# are brought to the latest partition, and each partition's pin is then delayed to the same.
set inside $::env(PORT_CORE_INSERTION)
set latest 0.0
foreach inst $partitions {
  set latest [expr {max($latest, [pin_arrival [$inst getName]/clk_core clk_core] + $inside)}]
}
set registers [mean_clock_arrival clk_core slow]
set target [expr {max($latest, $registers)}]
utl::info FLW 966 [format "clk_core at SS: registers %.1f ps, latest partition %.1f ps, target %.1f ps." \
  $registers $latest $target]

# Root delay of the register tree, where its branch leaves the partition feed
set iterm [$flop findITerm CLK]
while {[lsearch -exact $feed_nets [[$iterm getNet] getName]] < 0} {
  set iterm [clock_input [[net_driver [$iterm getNet]] getInst]]
}
set head_inst [[$iterm getInst] getName]
set head_pin [[$iterm getMTerm] getName]
set ::root_buffer BUFx4f_ASAP7_75t_L
set location [pin_location $iterm]
set before $registers
set count 0
set step 0.0
while {$count < 40} {
  set registers [mean_clock_arrival clk_core slow]
  if {$registers + $step / 2 >= $target || ($count == 0 && $registers + 5.0 >= $target)} break
  set add [expr {$count == 0 ? 1 : min(4, max(1, int(($target - $registers) / $step + 0.5)))}]
  for {set i 0} {$i < $add} {incr i} {
    set head [[$block findInst $head_inst] findITerm $head_pin]
    insert_buffer -buffer_cell $::root_buffer -net [[$head getNet] getName] -load_pins [list $head_inst/$head_pin] \
      -location $location -buffer_name clk_core_root_delay -net_name clk_core_root
    incr count
  }
  estimate_parasitics -placement
  set step [expr {max(5.0, ([mean_clock_arrival clk_core slow] - $before) / $count)}]
}
utl::info FLW 968 [format "clk_core registers: %d root buffers, %.1f ps at SS (from %.1f)." $count \
  [mean_clock_arrival clk_core slow] $before]

# Delay at each partition pin
# One buffer is measured at each pin, and the rest that the pin needs go in together.
set entry_buffer BUFx2_ASAP7_75t_L
set target [mean_clock_arrival clk_core slow]
proc entry_buffers {inst entry_buffer count} {
  set name [$inst getName]/clk_core
  set iterm [$inst findITerm clk_core]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $entry_buffer -net [[$iterm getNet] getName] -load_pins [list $name] \
      -location [pin_location $iterm] -buffer_name [$inst getName]_core_entry -net_name [$inst getName]_core_entry
  }
}
foreach inst $partitions {
  set start([$inst getName]) [pin_arrival [$inst getName]/clk_core clk_core]
  set entries([$inst getName]) 0
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst $partitions {
    set key [$inst getName]
    set now [pin_arrival $key/clk_core clk_core]
    set missing [expr {$target - $inside - $now}]
    if {$entries($key) == 0} {
      set add [expr {$missing > 8.0 ? 1 : 0}]
    } else {
      set step [expr {($now - $start($key)) / $entries($key)}]
      set add [expr {$step > 0 ? int($missing / $step + 0.5) : 0}]
    }
    if {$add > 0} {
      entry_buffers $inst $entry_buffer $add
      incr entries($key) $add
      incr changed
    }
  }
  if {$changed == 0} break
  estimate_parasitics -placement
}
foreach inst $partitions {
  set name [$inst getName]/clk_core
  utl::info FLW 970 [format "%s: pin at %.1f ps, registers at about %.1f ps at SS (top registers %.1f ps)." \
    $name [pin_arrival $name clk_core] [expr {[pin_arrival $name clk_core] + $inside}] $target]
}

# APB ROOT DELAY
# The APB tree is delayed to come near the core tree at the crossing registers.
set apb_term [$block findBTerm clk_apb]
set box [$apb_term getBBox]
set location [list [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box yMin]) / $dbu}]]
set target $::env(TOP_APB_INSERTION)
set before [mean_clock_arrival clk_apb slow]
set count 0
set step 0.0
while {$count < 60} {
  set insertion [mean_clock_arrival clk_apb slow]
  if {$insertion + $step / 2 >= $target} break
  set add [expr {$count == 0 ? 1 : min(4, max(1, int(($target - $insertion) / $step + 0.5)))}]
  for {set i 0} {$i < $add} {incr i} {
    insert_buffer -buffer_cell $::root_buffer -net [[$apb_term getNet] getName] -location $location \
      -buffer_name clk_apb_root_delay -net_name clk_apb_root
    incr count
  }
  estimate_parasitics -placement
  set step [expr {max(5.0, ([mean_clock_arrival clk_apb slow] - $before) / $count)}]
}
utl::info FLW 972 [format "clk_apb: %d root buffers, %.1f ps at SS (from %.1f)." $count [mean_clock_arrival clk_apb slow] $before]

# PORT CLOCKS
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == iotlb_port" *] -filter "name == clk_port"] {
  regexp {(\d)/clk_port$} [get_full_name $pin] -> index
  set clock clk_port$index
  utl::info FLW 973 [format "%s: pin at %.1f ps at SS." [get_full_name $pin] [pin_arrival [get_full_name $pin] $clock]]
}

detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The port budgets move with the registers' mean arrival, so the constraints are read again.
# The first pass repairs neither (run bagot_iotlb_route_01): setup repair at 2,600 failing
# endpoints ran past an hour, and hold repair reached the buffer limit at 15,003 buffers on
# 7,943 endpoints, against a budget of about 900 um2.
source $::env(TOP_SDC)
if {$::env(TOP_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper -hold
}
detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
