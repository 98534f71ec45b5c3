# The return registers move to their partition pins first, so that their chains are stitched
# where they will stand.
source [file join [file dirname [info script]] return_registers.tcl]

set block [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set first_stage_pattern $::env(SCAN_SYNC_FIRST_STAGE)

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# The flop whose data pin a synchronizer's first stage reaches through buffers, inverters and at
# most one gate, which is the stage's clear. Flat synthesis leaves that gate without a
# hierarchical name, so it can't be told by its module.
proc second_stage {inst} {
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gates
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set sequential [[$load getMaster] isSequential]
      if {$sequential && [[$iterm getMTerm] getName] eq "D"} { return $load }
      set output [$load findITerm Y]
      if {$sequential || $output eq "NULL"} continue
      if {[is_repeater $load]} {
        lappend nets [list [$output getNet] $gates]
      } elseif {$gates == 0} {
        lappend nets [list [$output getNet] 1]
      }
    }
  }
  return ""
}

# Bits of a scan port that no partition pin is on, by index.
proc top_chain_terms {block base} {
  set terms {}
  foreach term [$block getBTerms] {
    if {![regexp {^(.*)\[([0-9]+)\]$} [$term getName] -> stem index] || $stem ne $base} continue
    set net [$term getNet]
    set partition 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set partition 1 }
      }
    }
    if {!$partition} { lappend terms [list $index $term] }
  }
  return [lmap pair [lsort -integer -index 0 $terms] {lindex $pair 1}]
}

# TOP CHAIN PORTS
# The partitions' chains run through their own scan pins, which stay as they are.
set scan_inputs [top_chain_terms $block scan_in]
set scan_outputs [top_chain_terms $block scan_out]
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  utl::error FLW 920 "Found $chain_count top scan inputs and [llength $scan_outputs] top scan outputs."
}
foreach scan_in $scan_inputs scan_out $scan_outputs {
  regexp {\[([0-9]+)\]} [$scan_in getName] -> in_index
  regexp {\[([0-9]+)\]} [$scan_out getName] -> out_index
  if {$in_index != $out_index} {
    utl::error FLW 921 "Top scan ports do not pair up: [$scan_in getName] and [$scan_out getName]."
  }
}

# SYNCHRONIZER STAGES
# A synchronizer's first stage is followed by its own second stage in the chain, so that no
# chain ends on a first stage, which the sign-off crossing check rejects.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set second {}
foreach inst $flops {
  if {![string match $first_stage_pattern [$inst getName]]} continue
  set next [second_stage $inst]
  if {$next eq "" || ![string match SDFH* [[$next getMaster] getName]]} {
    utl::error FLW 922 "Synchronizer stage [$inst getName] drives no second scan flop."
  }
  dict set second $inst $next
}
set paired [dict values $second]

# FLOPS BY DOMAIN
set units {}
foreach inst $flops {
  if {$inst in $paired} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 923 "No clock port reaches [$inst getName]."
  }
  set members [list $inst]
  if {[dict exists $second $inst]} {
    set next [dict get $second $inst]
    if {[clock_source [$next findITerm CLK]] ne $domain} {
      utl::error FLW 924 "Synchronizer stages [$inst getName] and [$next getName] are on different clocks."
    }
    lappend members $next
  }
  dict lappend units $domain [list {*}[centre $inst] $members]
}

# CHAINS PER DOMAIN
# Each domain gets the chains that its length limit needs, and the spare ports go one at a
# time to the domain whose chains are longest.
set flop_count {}
set chains {}
dict for {domain list} $units {
  set count 0
  foreach unit $list { incr count [llength [lindex $unit 2]] }
  dict set flop_count $domain $count
  dict set chains $domain [expr {($count + $max_length - 1) / $max_length}]
}
if {[tcl::mathop::+ {*}[dict values $chains]] > $chain_count} {
  utl::error FLW 925 "Domains need [tcl::mathop::+ {*}[dict values $chains]] chains of at most $max_length flops, the top has $chain_count."
}
while {[tcl::mathop::+ {*}[dict values $chains]] < $chain_count} {
  set longest ""
  dict for {domain count} $flop_count {
    set length [expr {double($count) / [dict get $chains $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# ORDER BY LOCATION
# A domain is cut into upright bands of equal flop count, one chain each, so that no link
# has to cross a partition or an SRAM band sideways, where only M6 is left and the read-data
# network needs it. The chain ports are on the east edge, and their wires run along the centre
# band. So a chain starts and ends at the middle of the core: it runs south through the left
# half of its band and back north through the right half, then north through the left half
# and back south through the right half.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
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
    if {![llength $members]} {
      utl::error FLW 926 "Domain $domain has too few flops for $bands chains."
    }
    set half [expr {[llength $members] / 2}]
    set quarters {{} {} {} {}}
    foreach unit [lrange $members 0 [expr {$half - 1}]] {
      lset quarters [expr {[lindex $unit 1] < $middle ? 0 : 2}] end+1 $unit
    }
    foreach unit [lrange $members $half end] {
      lset quarters [expr {[lindex $unit 1] < $middle ? 1 : 3}] end+1 $unit
    }
    set chain {}
    set x 0
    foreach quarter $quarters order {-decreasing -increasing -increasing -decreasing} {
      foreach unit [lsort -integer $order -index 1 $quarter] {
        lappend chain {*}[lindex $unit 2]
        incr x [lindex $unit 0]
      }
    }
    lappend ordered [list [expr {$x / [llength $members]}] $domain $chain]
  }
}
set ordered [lsort -integer -index 0 $ordered]

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $ordered scan_in $scan_inputs scan_out $scan_outputs {
  lassign $entry x domain chain
  if {[llength $chain] > $max_length} {
    utl::error FLW 927 "Chain [$scan_in getName] would hold [llength $chain] flops."
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties the top's scan outputs low. Their tie cells go once they drive nothing else.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } elseif {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tied getBTerms]] == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net

  puts $report "[$scan_in getName] [$scan_out getName] $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
utl::info FLW 928 "Stitched $chain_count top scan chains: [dict map {domain count} $chains {set count}], flops [dict map {domain count} $flop_count {set count}]."
