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

# WIDE TREE NETS
# The tree builder can hang many branches on one buffer across a wide area. On the placed top of
# bagot_iotlb_route_24 one buffer drove 37 leaf buffers over 98 um, its farthest leaves saw
# 160 ps of clock slew, and once routed their registers came up to 724.8 ps, 140 ps after the
# mean. A tree net with 4 loads or more whose clock slew at a load passes 100 ps at SS has its
# loads parted in two groups by position (two-means), and the group farther from the driver
# gets a copy of the driver at its centre, fed from the driver's own input net. The new nets
# are checked again.
proc pin_slew {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] slew_max]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { return {} }
    lappend loads $iterm
  }
  return $loads
}

proc centre {iterms} {
  set cx 0.0
  set cy 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set cx [expr {$cx + $x / [llength $iterms]}]
    set cy [expr {$cy + $y / [llength $iterms]}]
  }
  return [list $cx $cy]
}

proc far_group {driver loads} {
  lassign [pin_location $driver] dx dy
  set farthest ""
  set far_distance -1.0
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set farthest [list $x $y]
    }
  }
  set centres [list [list $dx $dy] $farthest]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach iterm $loads {
      lassign [pin_location $iterm] x y
      set near_distance {}
      foreach c $centres {
        lappend near_distance [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
      }
      set side [expr {[lindex $near_distance 1] < [lindex $near_distance 0] ? 1 : 0}]
      lset groups $side [concat [lindex $groups $side] [list $iterm]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} { return {} }
    set centres [list [centre [lindex $groups 0]] [centre [lindex $groups 1]]]
  }
  set near [lindex $centres 0]
  set far [lindex $centres 1]
  if {abs([lindex $near 0] - $dx) + abs([lindex $near 1] - $dy) > abs([lindex $far 0] - $dx) + abs([lindex $far 1] - $dy)} {
    return [lindex $groups 0]
  }
  return [lindex $groups 1]
}

# The clock slew is read on global routes of the tree. On route_25's placed top the estimate gave
# the widest leaf net 21.0 ps of wire and 91.6 ps of slew, below the limit, and its global route
# 44.5 ps and 144.6 ps. The latest register came 52 ps later on the global routes than on the
# estimate, and 64 ps later once detailed routed. Each round routes the tree again and splits
# every net over the limit, until none is left.
proc route_tree {} {
  foreach {name layer} $::env(TOP_ROUTING_LAYERS) {
    set ::env($name) $layer
  }
  source $::env(TOP_REPO)/flow/bagot_iotlb/grt_layers.tcl
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
}

set wide_slew 100.0
set wide_count 0
set on_routes [expr {$::env(TOP_CLOCK_WIRES) eq "global_route"}]
for {set round 0} {$round < 4 && $wide_count < 40} {incr round} {
  if {$on_routes} {
    route_tree
  }
  set wide_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [tree_loads $net]] >= 4} { lappend wide_nets $net }
  }
  set round_count 0
  while {[llength $wide_nets] && $wide_count < 40} {
    set net [lindex $wide_nets 0]
    set wide_nets [lrange $wide_nets 1 end]
    set loads [tree_loads $net]
    if {[llength $loads] < 4} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {pin_slew $iterm}]]
    if {$worst <= $wide_slew} continue
    set driver [net_driver $net]
    set far [far_group $driver $loads]
    if {[llength $far] == 0} continue

    set inst [$driver getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_wide$wide_count"]
    lassign [centre $far] cx cy
    $copy setLocation [expr {round($cx * $::dbu)}] [expr {round($cy * $::dbu)}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_wide$wide_count"]
    $copy_net setSigType CLOCK
    [clock_input $copy] connect [[clock_input $inst] getNet]
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 1043 [format "%s: %d loads, clock slew %.1f ps at SS, %d moved to a copy of its driver at (%.1f, %.1f)." \
      [$net getName] [llength $loads] $worst [llength $far] $cx $cy]
    incr wide_count
    incr round_count
    global_connect
    # On routes the next round reads the new nets, and the rest of this round's readings stand.
    if {!$on_routes} {
      estimate_parasitics -placement
      lappend wide_nets $net $copy_net
    }
  }
  if {!$on_routes || $round_count == 0} break
}
estimate_parasitics -placement
utl::info FLW 1044 "$wide_count copies of tree buffers for wide tree nets."

# SRAM CLOCKS
# Each SRAM is clocked, through a buffer of its own, from the lowest tree net that all of its
# input registers share and that leads the earliest of them by enough, so that its clock leads
# every register that launches into it. Its 50 ps input hold is then met by the tree and not by
# buffers, and setup into it, from registers that stand beside its pins, gives up the same lead.
proc input_registers {sram} {
  set flops {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set flops [$inst getName] $inst
        break
      }
      if {![regexp {^(BUF|HB)} $master]} {
        foreach start [get_fanin -to [sta::find_pin [$iterm getName]] -startpoints_only -flat] {
          set start_inst [sta::sta_to_db_inst [$start instance]]
          if {$start_inst ne "NULL" && [$start_inst findITerm CLK] ne "NULL"} {
            dict set flops [$start_inst getName] $start_inst
          }
        }
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [dict values $flops]
}

proc clock_ancestors {net} {
  set chain {}
  while {$net ne "NULL"} {
    lappend chain $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

proc clock_pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

proc report_sram_taps {} {
  foreach {sram flops} $::sram_taps {
    set times {}
    foreach flop $flops { lappend times [clock_pin_arrival [$flop findITerm CLK]] }
    set clock [clock_pin_arrival [$sram findITerm clk]]
    utl::info FLW 964 [format "%s: clock at %.1f ps, %d input registers at %.1f to %.1f ps at SS." \
      [$sram getName] $clock [llength $flops] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# The tap net must lead the earliest input register by the buffer's delay and the plan's
# 35 ps, both at SS.
set sram_lead 70.0
set sram_buffer BUFx12f_ASAP7_75t_L
set ::sram_taps {}
set plans {}
foreach {name net_name} $::sram_clocks {
  set sram [$block findInst $name]
  set flops [input_registers $sram]
  if {[llength $flops] == 0} { utl::error FLW 962 "no register drives the inputs of $name" }
  set counts {}
  set times {}
  foreach flop $flops {
    lappend times [clock_pin_arrival [$flop findITerm CLK]]
    foreach net [clock_ancestors [[$flop findITerm CLK] getNet]] {
      dict incr counts [$net getName]
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set tap ""
  foreach net [clock_ancestors [[[lindex $flops 0] findITerm CLK] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[dict get $counts [$net getName]] == [llength $flops] && [clock_pin_arrival $driver] <= $earliest - $sram_lead} {
      set tap $net
      break
    }
  }
  if {$tap eq ""} { utl::error FLW 963 "no clock net leads the input registers of $name by $sram_lead ps" }
  lappend plans $sram $tap $flops
}

# All taps are chosen before any is made, since each one loads the tree that the others read.
foreach {sram tap flops} $plans {
  [$sram findITerm clk] connect $tap
}
estimate_parasitics -placement
foreach {sram tap flops} $plans {
  set name [$sram getName]
  insert_buffer -buffer_cell $sram_buffer -net [$tap getName] -load_pins [list $name/clk] \
    -location [pin_location [net_driver $tap]] -buffer_name ${name}_clock -net_name ${name}_clock
  lappend ::sram_taps $sram $flops
}

# Each tap buffer stands at its tree driver, up to 200 um from its SRAM across the centre band
# and up the SRAM's pin channel, and the SRAM clock pins saw 130 to 282 ps of clock slew on the
# global-route estimate (run bagot_iotlb_route_10). A chain of buffers follows that route: one
# every 60 um or less along the band, one where the pin channel meets it, then one every 60 um
# or less up the channel, the last beside the pin. With no buffer along the band, bank 1's data
# SRAMs hung 166 um of wire on their tap buffer, which gave 233 ps of clock slew once routed
# (run bagot_iotlb_route_24).
set chain_step 60.0
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set chain_count 0
foreach {sram flops} $::sram_taps {
  set name [$sram getName]
  set box [$sram getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  set y_min [expr {[$box yMin] / double($dbu)}]
  set y_max [expr {[$box yMax] / double($dbu)}]
  lassign [pin_location [$sram findITerm clk]] pin_x pin_y
  lassign [pin_location [net_driver [[$sram findITerm clk] getNet]]] tap_x tap_y
  if {abs($pin_x - $tap_x) + abs($pin_y - $tap_y) < 40.0} continue
  set channel_x [expr {abs($pin_x - $x_min) < abs($pin_x - $x_max) ? $x_min - 1.0 : $x_max + 1.0}]
  set band_y [expr {($y_min + $y_max) / 2.0 > $middle ? $y_min - 1.0 : $y_max + 1.0}]
  set points {}
  set steps [expr {max(1, int(ceil(abs($channel_x - $tap_x) / $chain_step)))}]
  for {set i 1} {$i < $steps} {incr i} {
    lappend points [list [expr {$tap_x + ($channel_x - $tap_x) * $i / double($steps)}] $band_y]
  }
  lappend points [list $channel_x $band_y]
  set steps [expr {max(1, int(ceil(abs($pin_y - $band_y) / $chain_step)))}]
  for {set i 1} {$i <= $steps} {incr i} {
    lappend points [list $channel_x [expr {$band_y + ($pin_y - $band_y) * $i / double($steps)}]]
  }
  foreach point $points {
    insert_buffer -buffer_cell $sram_buffer -net [[[$sram findITerm clk] getNet] getName] -load_pins [list $name/clk] \
      -location $point -buffer_name ${name}_clock_chain -net_name ${name}_clock_chain
    incr chain_count
  }
}
utl::info FLW 992 "$chain_count buffers in the SRAM clock chains."
estimate_parasitics -placement

# PARTITION FEED
# The partitions' clk_core pins sit at the west ends of their inner edges, 33 um above and
# below the centre band. A trunk of buffers runs west along the band from the clk_core port,
# with one branch buffer at each pair of pins. Hung on the port net and buffered by
# repair_clock_nets, the pins were reached at 400 ps (run bagot_iotlb_cts_02).
set feed_buffer BUFx16f_ASAP7_75t_L
set feed_step 60.0
set core_term [$block findBTerm clk_core]
set core_net [$core_term getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iotlb_port"} continue
  [$inst findITerm clk_core] connect $core_net
  lappend partitions $inst
}
estimate_parasitics -placement

proc feed_net {inst} {
  return [[[$inst findITerm clk_core] getNet] getName]
}

set box [$core_term getBBox]
set x [expr {double([$box xMin]) / $dbu - 3.0}]
set y [expr {double([$box yMin]) / $dbu}]
set pairs {}
foreach inst $partitions {
  dict lappend pairs [lindex [pin_location [$inst findITerm clk_core]] 0] $inst
}
set remaining $partitions
foreach pair_x [lsort -real -decreasing [dict keys $pairs]] {
  set pins {}
  foreach inst $remaining { lappend pins [$inst getName]/clk_core }
  insert_buffer -buffer_cell $feed_buffer -net [feed_net [lindex $remaining 0]] -load_pins $pins \
    -location [list $x $y] -buffer_name clk_core_trunk -net_name clk_core_trunk
  while {$x - $feed_step > $pair_x + $feed_step / 2} {
    set x [expr {$x - $feed_step}]
    insert_buffer -buffer_cell $feed_buffer -net [feed_net [lindex $remaining 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name clk_core_trunk -net_name clk_core_trunk
  }
  set x $pair_x
  set branch {}
  foreach inst [dict get $pairs $pair_x] {
    lappend branch [$inst getName]/clk_core
    set remaining [lsearch -all -inline -not -exact $remaining $inst]
  }
  insert_buffer -buffer_cell $feed_buffer -net [feed_net [lindex [dict get $pairs $pair_x] 0]] -load_pins $branch \
    -location [list $pair_x $y] -buffer_name clk_core_branch -net_name clk_core_branch
}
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

# SPREAD LEAVES
# The tree builder's last cluster under a gate can join registers at both ends of a long row,
# as at the pass-through's west and east strips, where one leaf net ran 214 um and gave
# 205 ps of clock slew (run bagot_iotlb_route_07). Such a leaf is cut into runs of at most 40 um
# along its longer side, and every run but the one nearest the leaf buffer gets a buffer of its
# own, fed from the leaf buffer of the same tree nearest to it. One cut at the widest gap left
# 108 ps of clock slew at TT on the east pass-through registers (run bagot_iotlb_cts_09).
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_root {net} {
  foreach ancestor [clock_ancestors $net] {
    set driver [net_driver $ancestor]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$ancestor getName]
    }
  }
  return [[lindex [clock_ancestors $net] end] getName]
}

proc sink_spread {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Manhattan distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

set leaf_limit 60.0
set leaf_run 40.0
set ::split_feeds {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
  if {[llength [leaf_sinks $net]] == 0} continue
  dict lappend leaves [tree_root $net] $net
}

set split_count 0
set leaf_move 20.0
set moved_leaves 0
dict for {root nets} $leaves {
  foreach net $nets {
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} continue
    lassign [sink_spread $sinks] width height
    if {$width + $height <= $leaf_limit} continue

    # Cut along the longer side into runs of at most 40 um, each new run at a gap
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [pin_location $iterm] $axis]}]]
    set runs {}
    set run {}
    set run_start ""
    foreach entry $sorted {
      lassign $entry iterm coordinate
      if {$run_start ne "" && $coordinate - $run_start > $leaf_run} {
        lappend runs $run
        set run {}
        set run_start ""
      }
      if {$run_start eq ""} { set run_start $coordinate }
      lappend run $iterm
    }
    lappend runs $run
    if {[llength $runs] < 2} continue

    # The run nearest the leaf buffer stays on it, and every other run gets a buffer of its own
    set driver [net_driver $net]
    set here [lindex [pin_location $driver] $axis]
    set centres {}
    set nearest -1
    set nearest_distance 0.0
    for {set i 0} {$i < [llength $runs]} {incr i} {
      set cx 0.0
      set cy 0.0
      foreach iterm [lindex $runs $i] {
        lassign [pin_location $iterm] x y
        set cx [expr {$cx + $x / [llength [lindex $runs $i]]}]
        set cy [expr {$cy + $y / [llength [lindex $runs $i]]}]
      }
      lappend centres [list $cx $cy]
      set distance [expr {abs([lindex [list $cx $cy] $axis] - $here)}]
      if {$nearest < 0 || $distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
    }
    set master [[$driver getInst] getMaster]
    for {set i 0} {$i < [llength $runs]} {incr i} {
      if {$i == $nearest} continue
      lassign [lindex $centres $i] cx cy

      # Feed from the parent net of this tree's leaves that passes nearest the run. Fed from
      # the parent of the nearest leaf buffer instead, a split buffer hung 80 to 145 um from
      # that net's driver, and the scoreboard's split runs came 43 to 108 ps after their
      # siblings once routed (run bagot_iotlb_route_16).
      set feed [[clock_input [$driver getInst]] getNet]
      set best [net_distance $feed $cx $cy]
      foreach other $nets {
        if {$other eq $net} continue
        set parent [[clock_input [[net_driver $other] getInst]] getNet]
        set distance [net_distance $parent $cx $cy]
        if {$distance < $best} {
          set best $distance
          set feed $parent
        }
      }
      lappend ::split_feeds $best

      set name "[[$driver getInst] getName]_split$i"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($cx * $::dbu)}] [expr {round($cy * $::dbu)}]
      $buffer setPlacementStatus PLACED
      set split_net [odb::dbNet_create $block "[$net getName]_split$i"]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $split_net }
      }
      foreach iterm [lindex $runs $i] {
        $iterm disconnect
        $iterm connect $split_net
      }
      incr split_count
    }

    # A leaf buffer that stands apart from the run that stays on it moves to that run. The west
    # pass-through column kept its leaf buffer 70 to 100 um below its run, which gave 144 ps of
    # clock slew at TT there (run bagot_iotlb_route_24).
    lassign [lindex $centres $nearest] cx cy
    lassign [pin_location $driver] dx dy
    if {abs($cx - $dx) + abs($cy - $dy) > $leaf_move} {
      set cell_width [[[$driver getInst] getMaster] getWidth]
      [$driver getInst] setLocation [expr {round($cx * $::dbu) - $cell_width / 2}] [expr {round($cy * $::dbu)}]
      incr moved_leaves
    }
    utl::info FLW 978 [format "%s: %d registers over %.1f by %.1f um, cut into %d runs." \
      [$net getName] [llength $sinks] $width $height [llength $runs]]
  }
}
global_connect
utl::info FLW 979 [format "%d buffers for runs of spread clock leaves, fed from %.1f um away at most, and %d leaf buffers moved to their runs." \
  $split_count [expr {$split_count ? [tcl::mathfunc::max {*}$::split_feeds] : 0.0}] $moved_leaves]
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder balances the gated branches against the free tree only coarsely, and
# their registers came out from 50 ps early to 50 ps late. Each gate whose registers are early
# on the mean gets buffers at its clock input, which also gives its enable more time. A gate
# late by more than one and a half buffers moves its clock input one level up the tree, once,
# since the latest gate's registers set the tree's insertion (47 ps late, run bagot_iotlb_route_24).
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
set raised_gates {}
for {set round 0} {$round < 4} {incr round} {
  set groups [register_groups]
  set free [mean [dict get $groups free]]
  set changed 0
  set spread {}
  dict for {gate times} $groups {
    if {$gate eq "free"} continue
    set early [expr {$free - [mean $times]}]
    lappend spread $early
    if {$early < -1.5 * $gate_step && ![dict exists $raised_gates $gate]} {
      set input [[$block findInst $gate] findITerm CLK]
      set parent [net_driver [$input getNet]]
      if {$parent ne "NULL" && [clock_input [$parent getInst]] ne "NULL"} {
        set net [[clock_input [$parent getInst]] getNet]
        $input disconnect
        $input connect $net
        dict set raised_gates $gate 1
        incr changed
      }
    }
  }
  # Buffers go in only in a round without moves, since a move leaves the estimate stale.
  if {$changed > 0} {
    utl::info FLW 975 [format "gated branches, round %d: free registers at %.1f ps, gates early by %.1f to %.1f ps, %d gates moved up." \
      $round $free [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $changed]
    estimate_parasitics -placement
    continue
  }
  dict for {gate times} $groups {
    if {$gate eq "free"} continue
    set early [expr {$free - [mean $times]}]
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

# PASS-THROUGH INPUT REGISTERS
# rdn_in_* has 50 ps of minimum input delay after the registers' mean clock arrival, and the 5%
# derate on the branches of the reference register and the west registers takes about 55 ps of
# it at SS. The west tag registers' leaf also came 88 ps after the mean (run bagot_iotlb_cts_09).
# The tree cell that clocks those registers, their clock gate or their leaf buffer, is moved up
# the tree until they arrive 40 ps ahead of the mean at SS. Moving the west registers earlier
# also gives their long paths east more time.
set input_lead 40.0
set input_cells {}
foreach pin [get_fanout -from [get_ports rdn_in_*] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set cell [[net_driver $net] getInst]
  for {set level 0} {$level < 12} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      break
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict lappend input_cells [$cell getName] [$inst findITerm CLK]
}
set raised 0
for {set round 0} {$round < 4} {incr round} {
  set mean [mean_clock_arrival clk_core slow]
  set changed 0
  dict for {name pins} $input_cells {
    set times [lmap iterm $pins {clock_pin_arrival $iterm}]
    if {[tcl::mathfunc::max {*}$times] <= $mean - $input_lead} continue
    set input [clock_input [$block findInst $name]]
    set parent [net_driver [$input getNet]]
    if {$parent eq "NULL" || [clock_input [$parent getInst]] eq "NULL"} continue
    set net [[clock_input [$parent getInst]] getNet]
    $input disconnect
    $input connect $net
    incr changed
  }
  if {$changed == 0} break
  incr raised $changed
  estimate_parasitics -placement
}

# A move up the tree takes a whole level, about 35 ps at SS, and the west registers came 79 ps
# ahead of the mean at their earliest, beyond the port-register skew of 62.5 ps that the plan
# allows (run bagot_iotlb_route_24). A cell whose earliest register leads by more than 55 ps gets
# delay buffers at its clock input, as far as its latest register still leads by 15 ps. One
# buffer is measured first.
set skew_lead 55.0
set hold_lead 15.0
set input_delays 0
proc input_window {pins} {
  set mean [mean_clock_arrival clk_core slow]
  set times [lmap iterm $pins {clock_pin_arrival $iterm}]
  set want [expr {$mean - $::skew_lead - [tcl::mathfunc::min {*}$times]}]
  set room [expr {$mean - $::hold_lead - [tcl::mathfunc::max {*}$times]}]
  return [expr {min($want, $room)}]
}
proc input_delay_buffers {name count} {
  set clock_pin [clock_input [[ord::get_db_block] findInst $name]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::gate_buffer -net [[$clock_pin getNet] getName] -load_pins [list [$clock_pin getName]] \
      -location [pin_location $clock_pin] -buffer_name ${name}_input_delay -net_name ${name}_input_delay
  }
}
set ::gate_buffer $gate_buffer
set ::skew_lead $skew_lead
set ::hold_lead $hold_lead
dict for {name pins} $input_cells {
  set delay [input_window $pins]
  if {$delay < 10.0} continue
  input_delay_buffers $name 1
  estimate_parasitics -placement
  set step [expr {max(5.0, $delay - [input_window $pins])}]
  set add [expr {int([input_window $pins] / $step)}]
  if {$add > 0} {
    input_delay_buffers $name $add
    estimate_parasitics -placement
  }
  incr input_delays [expr {$add + 1}]
}
utl::info FLW 1045 "$input_delays delay buffers bring the pass-through input registers within $skew_lead ps of the mean."

dict for {name pins} $input_cells {
  set times [lmap iterm $pins {clock_pin_arrival $iterm}]
  utl::info FLW 994 [format "%s: %d pass-through input registers at %.1f to %.1f ps at SS, mean %.1f ps." \
    $name [llength $pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_clock_arrival clk_core slow]]
}
utl::info FLW 995 "$raised moves of pass-through input tree cells up the tree."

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
set iterm [[lindex $::sram_taps end 0] findITerm CLK]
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

# SRAM LEAD
# The chains delay each SRAM clock, and the gated branches and the register tree's root delay
# move its registers. An SRAM left behind the plan's lead of 35 ps at SS moves its tap buffer up
# the tree, and one still ahead by more gets delay buffers beside its pin. One buffer is
# measured first, and the rest that the SRAM needs go in together, rounded down.
set trim_buffer BUFx2_ASAP7_75t_L
set sram_target 35.0
proc sram_lead_now {sram flops} {
  set times {}
  foreach flop $flops { lappend times [clock_pin_arrival [$flop findITerm CLK]] }
  return [expr {[tcl::mathfunc::min {*}$times] - [clock_pin_arrival [$sram findITerm clk]]}]
}
# A small buffer on the SRAM's clock pin itself took 80 ps (run bagot_iotlb_cts_09), so the
# delay goes ahead of the strong buffer that drives the pin.
proc trim_buffers {sram count} {
  set name [$sram getName]
  set last [[net_driver [[$sram findITerm clk] getNet]] getInst]
  for {set i 0} {$i < $count} {incr i} {
    set input [$last findITerm A]
    insert_buffer -buffer_cell $::trim_buffer -net [[$input getNet] getName] -load_pins [list [$input getName]] \
      -location [pin_location $input] -buffer_name ${name}_clock_trim -net_name ${name}_clock_trim
  }
}
set ::trim_buffer $trim_buffer

proc tap_buffer {sram} {
  set iterm [$sram findITerm clk]
  while {1} {
    set inst [[net_driver [$iterm getNet]] getInst]
    set name [$inst getName]
    if {[string first "[$sram getName]_clock" $name] == 0 && [string first _chain $name] < 0 && [string first _trim $name] < 0} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}
set raised 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach {sram flops} $::sram_taps {
    if {[sram_lead_now $sram $flops] >= $sram_target - 10.0} continue
    set input [[tap_buffer $sram] findITerm A]
    set parent [net_driver [$input getNet]]
    if {$parent eq "NULL" || [clock_input [$parent getInst]] eq "NULL"} continue
    set net [[clock_input [$parent getInst]] getNet]
    $input disconnect
    $input connect $net
    incr changed
  }
  if {$changed == 0} break
  incr raised $changed
  estimate_parasitics -placement
}

set first_leads {}
foreach {sram flops} $::sram_taps {
  set lead [sram_lead_now $sram $flops]
  dict set first_leads [$sram getName] $lead
  if {$lead > $sram_target + 10.0} { trim_buffers $sram 1 }
}
estimate_parasitics -placement
set trim_count 0
set trim_steps {}
foreach {sram flops} $::sram_taps {
  set before [dict get $first_leads [$sram getName]]
  if {$before <= $sram_target + 10.0} continue
  set lead [sram_lead_now $sram $flops]
  dict set trim_steps [$sram getName] [expr {max(5.0, $before - $lead)}]
  incr trim_count
}

# Rounded down in one go, the trim left leads of 23 to 73 ps at the end of the tree stage
# (run bagot_iotlb_route_16), so it is rounded to the nearest buffer and measured again.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach {sram flops} $::sram_taps {
    if {![dict exists $trim_steps [$sram getName]]} continue
    set lead [sram_lead_now $sram $flops]
    set add [expr {int(($lead - $sram_target) / [dict get $trim_steps [$sram getName]] + 0.5)}]
    if {$add <= 0} continue
    trim_buffers $sram $add
    incr trim_count $add
    incr changed
  }
  if {$changed == 0} break
}
estimate_parasitics -placement
utl::info FLW 993 "$raised tap moves up the tree and $trim_count delay buffers bring the SRAM clocks to about $sram_target ps ahead of their registers."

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

# Register clocks on global routes of the finished tree, for the record
if {$on_routes} {
  route_tree
  set times [lmap pin [all_registers -clock clk_core -clock_pins] {get_property $pin arrival_max_rise}]
  set times [lsort -real $times]
  utl::info FLW 1046 [format "clk_core registers on global routes at SS: %.1f to %.1f ps, 1st to 99th percentile %.1f to %.1f ps, %d registers." \
    [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 100}]] \
    [lindex $times [expr {[llength $times] * 99 / 100}]] [llength $times]]
  estimate_parasitics -placement
}

source $::env(TOP_REPO)/flow/bagot_iotlb/scan_order.tcl

detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The port budgets move with the registers' mean arrival, so the constraints are read again.
# The first pass repaired neither (run bagot_iotlb_route_01): hold repair reached the buffer
# limit at 15,003 buffers on 7,943 endpoints, against a budget of about 900 um2.
source $::env(TOP_SDC)
if {$::env(TOP_SETUP_REPAIR)} {
  repair_timing_helper -setup -max_passes $::env(TOP_SETUP_PASSES)
}
# Reaching the buffer limit is an error of the resizer, which leaves the buffers already
# inserted in place. The stage goes on with them, and the hold misses that remain go to sign-off.
if {$::env(TOP_HOLD_REPAIR)} {
  if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 977 "Hold repair stopped: $message"
  }
  source $::env(TOP_REPO)/flow/bagot_iotlb/hold_test_modes.tcl
}
detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect
report_sram_taps

# CLOCK NET SPACING
# The tree builder gives the upper nets of each tree double spacing. Those nets cross the spot
# at the corridor mouth where the fill unit's gated roots and the clk_core root stand, global
# routing dropped the rule on some of them to clear its overflow, and the router left most of its
# markers there. With the rule taken off the 311 nets that carried it on route_18's database,
# the router's first two rounds left 30,280 and 6,766 violations against 36,284 and 9,137, and
# 3,022 in the spot against 5,004 (bagot_iotlb_spot_19).
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 1021 "Clock nets without the tree builder's spacing rule: $cleared."

# Hold buffers against the top's own cell area
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
utl::info FLW 976 [format "%d hold buffers, %.1f um2, %.2f%% of the top's cell area of %.1f um2." \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
