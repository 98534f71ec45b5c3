# SCAN ORDER BY CLOCK ARRIVAL
# A scan hop between two leaves of the tree is a hold path with little delay and the leaves'
# skew, and such hops were most of the top's hold misses at FF after the tree (run
# bagot_iotlb_cts_09). Each top chain keeps its flops, and its leaves are put in order of falling
# clock arrival at FF, in steps of 15 ps, so that a hop between leaves runs from a later clock to
# an earlier one or at most one step up. Inside a step the leaves, and inside a leaf the flops,
# keep the order of the location-based stitch. A synchronizer's two stages stay together. Steps
# of 5 ps took the links from 61 to 102 mm and left global route with 34 overflows in the centre
# band east of the SRAMs after 25 extra rounds (run bagot_iotlb_cts_10). Steps of 15 ps give 88 mm
# and 241 hops into a later leaf. Sorting only within windows of a few runs of one leaf saved
# little, since the stitch changes leaf at almost every hop.
proc scan_successor {net} {
  set queue [list [list $net ""]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net entry_pin
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port $term]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $iterm]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$entry_pin eq "" ? $iterm : $entry_pin}]]
      }
    }
  }
  if {[llength $found] != 1} { utl::error FLW 990 "Scan net [$net getName] reaches [llength $found] chain successors." }
  return [lindex $found 0]
}

# The partitions' chains, behind the port's input buffer, stay as they are
proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_partition $output]} { return 1 }
    }
  }
  return 0
}

proc fast_arrival {iterm} {
  sta::worst_slack_cmd min
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0] rise]
  set clock [lindex [dict keys $times] 0]
  return [sta::time_sta_ui [dict get $times $clock fast]]
}

proc chain_length {chain} {
  set total 0.0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [pin_location [[lindex $chain $i] findITerm SI]] x1 y1
    lassign [pin_location [[lindex $chain [expr {$i - 1}]] findITerm SI]] x0 y0
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

proc uphill_hops {chain arrivals} {
  set count 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set from [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]
    set to [[[lindex $chain $i] findITerm CLK] getNet]
    if {$from ne $to && [dict get $arrivals [$to getName]] > [dict get $arrivals [$from getName]] + 5.0} { incr count }
  }
  return $count
}

set scan_step 15.0
set leaf_arrival {}
set hops_before 0
set hops_after 0
set wire_before 0.0
set wire_after 0.0
set reordered 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set head_net [$term getNet]
  if {[reaches_partition $head_net]} continue

  # Walk the chain
  set chain {}
  set net $head_net
  while {1} {
    lassign [scan_successor $net] kind pin
    if {$kind eq "port"} break
    set flop [$pin getInst]
    if {[llength $chain] == 0} { set first_net [$pin getNet] }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  set end_pin $pin

  # Units and their leaves
  set units {}
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set flop [lindex $chain $i]
    set members [list $flop]
    if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$flop getName]]} {
      incr i
      lappend members [lindex $chain $i]
    }
    # A synchronizer's second stage can sit on another leaf, whose arrival the hop count needs.
    foreach member $members {
      set member_leaf [[[$member findITerm CLK] getNet] getName]
      if {![dict exists $leaf_arrival $member_leaf]} {
        dict set leaf_arrival $member_leaf [fast_arrival [$member findITerm CLK]]
      }
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    lappend units [list $leaf $i $members]
  }
  set leaves {}
  foreach unit $units {
    lassign $unit leaf index members
    dict lappend leaves $leaf $unit
  }
  set order {}
  dict for {leaf list} $leaves {
    set step [expr {int(floor([dict get $leaf_arrival $leaf] / $scan_step))}]
    lappend order [list $step [lindex $list 0 1] $leaf]
  }
  set new_chain {}
  foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $order]] {
    foreach unit [dict get $leaves [lindex $entry 2]] { lappend new_chain {*}[lindex $unit 2] }
  }
  incr hops_before [uphill_hops $chain $leaf_arrival]
  incr hops_after [uphill_hops $new_chain $leaf_arrival]
  set wire_before [expr {$wire_before + [chain_length $chain]}]
  set wire_after [expr {$wire_after + [chain_length $new_chain]}]
  if {$new_chain eq $chain} continue

  # Stitch again, straight from each output to the next scan input
  foreach flop $chain { [$flop findITerm SI] disconnect }
  set net $first_net
  foreach flop $new_chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The scan output port is moved itself. The buffers of the old last link can also drive
  # functional logic (22 of the 40 top chains in run bagot_iotlb_route_16), so their inputs
  # stay where they are. Moving the first buffer's input instead rewired those loads to the new
  # last flop, and sign-off's equivalence check found 401 registers changed.
  $end_pin disconnect
  $end_pin connect $net
  incr reordered
}

# Repeaters of the old links that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
utl::info FLW 991 [format "Scan order: %d top chains reordered, hops into a later leaf %d before and %d after, link length %.0f um before and %.0f um after, %d repeaters removed." \
  $reordered $hops_before $hops_after $wire_before $wire_after $removed]
estimate_parasitics -placement
