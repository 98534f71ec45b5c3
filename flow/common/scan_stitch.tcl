set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)

proc scan_port_terms {block base} {
  set terms {}
  foreach term [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$term getName] -> stem index] && $stem eq $base} {
      lappend terms [list $index $term]
    }
  }
  return [lmap pair [lsort -integer -index 0 $terms] {lindex $pair 1}]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# The flop whose data pin the output of inst reaches through buffers, inverters and the
# gates of inst's own module, such as a synchronizer's clear.
proc next_flop {inst} {
  set module [string range [$inst getName] 0 [string last / [$inst getName]]]
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
        return $load
      }
      set inside [expr {$module ne "" && [string first $module [$load getName]] == 0}]
      if {[regexp {^(BUF|INV|HB)} $master] || ($inside && ![[$load getMaster] isSequential])} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY DOMAIN
# A synchronizer's first stage and its second stage move as one unit, so the first stage's
# output feeds nothing but the second stage, whose scan input it also drives.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set second_stage {}
foreach inst $flops {
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    set next [next_flop $inst]
    if {$next eq ""} {
      utl::error FLW 910 "Synchronizer stage [$inst getName] drives no second stage."
    }
    dict set second_stage $inst $next
  }
}
set taken [dict values $second_stage]

set units {}
foreach inst $flops {
  if {$inst in $taken} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 911 "No clock port reaches [$inst getName]."
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} { lappend members [dict get $second_stage $inst] }
  dict lappend units $domain [list {*}[centre $inst] $members]
}

# CHAINS PER DOMAIN
# Every domain gets the chains its length limit needs, and the rest go where chains are longest.
set scan_inputs [scan_port_terms $block $::env(SCAN_IN_PORT)]
set scan_outputs [scan_port_terms $block $::env(SCAN_OUT_PORT)]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  utl::error FLW 912 "Found $chain_count scan inputs and [llength $scan_outputs] scan outputs."
}
set flop_count {}
set chains {}
dict for {domain list} $units {
  set count 0
  foreach unit $list { incr count [llength [lindex $unit 2]] }
  dict set flop_count $domain $count
  dict set chains $domain [expr {($count + $max_length - 1) / $max_length}]
}
while {[tcl::mathop::+ {*}[dict values $chains]] < $chain_count} {
  set longest ""
  dict for {domain count} $flop_count {
    set length [expr {double($count) / [dict get $chains $domain]}]
    if {$longest eq "" || $length > $longest_length} { set longest $domain; set longest_length $length }
  }
  dict incr chains $longest
}
if {[tcl::mathop::+ {*}[dict values $chains]] > $chain_count} {
  utl::error FLW 913 "Domains need [tcl::mathop::+ {*}[dict values $chains]] chains of at most $max_length flops, the block has $chain_count."
}

# ORDER BY LOCATION
# A domain is cut into upright bands of equal flop count, one chain each. A chain runs down
# the left half of its band and back up the right half, so it starts and ends at the north edge.
set ordered {}
dict for {domain list} $units {
  set bands [dict get $chains $domain]
  set list [lsort -integer -index 0 $list]
  set total [dict get $flop_count $domain]
  set start 0
  set filled 0
  for {set band 0} {$band < $bands} {incr band} {
    set target [expr {($band + 1) * $total / $bands}]
    set members {}
    while {$start < [llength $list] && ($filled < $target || $band == $bands - 1)} {
      lappend members [lindex $list $start]
      incr filled [llength [lindex $list $start 2]]
      incr start
    }
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $members $half end]]
    set chain {}
    set x 0
    foreach unit [concat $down $up] {
      lappend chain {*}[lindex $unit 2]
      incr x [lindex $unit 0]
    }
    lappend ordered [list [expr {[llength $members] ? $x / [llength $members] : 0}] $domain $chain]
  }
}
set ordered [lsort -integer -index 0 $ordered]

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $ordered scan_in $scan_inputs scan_out $scan_outputs {
  lassign $entry x domain chain
  if {[llength $chain] > $max_length} {
    utl::error FLW 914 "Chain [$scan_in getName] would hold [llength $chain] flops."
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The scan output was tied low in the RTL, and its tie cell goes.
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
  $scan_out connect $net

  puts $report "[$scan_in getName] [$scan_out getName] $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
utl::info FLW 915 "Stitched $chain_count scan chains: [dict map {domain count} $chains {set count}]."
