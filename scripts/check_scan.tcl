# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=placed.odb openroad -exit -no_init scripts/check_scan.tcl

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Scan inputs, scan outputs and partition scan inputs reached from a net through buffers and
# inverters.
proc loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getBTerms] {
      if {[string match "${::scan_out_port}\\\[*" [$term getName]]} { lappend found $term }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[[$inst getMaster] isBlock] && [string match "${::scan_in_port}\\\[*" [[$iterm getMTerm] getName]]} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}

# The instance that drives a net, behind buffers and inverters.
proc driver_behind_repeaters {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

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

# The flop whose data pin a flop's output reaches through buffers, inverters and at most one
# gate, which is the synchronous clear of a synchronizer stage.
proc data_successor {inst} {
  set nets [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gates
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_flop $load] && [[$iterm getMTerm] getName] eq "D"} { return $load }
      set output [$load findITerm Y]
      if {$output eq "NULL"} continue
      if {[is_repeater $load]} {
        lappend nets [list [$output getNet] $gates]
      } elseif {$gates == 0 && ![is_flop $load]} {
        lappend nets [list [$output getNet] 1]
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { dict set scan_flops $inst 0 }
}
if {![dict size $scan_flops]} { fail "no scan flops in the database" }

# CHAINS
set chains 0
set partition_chains {}
foreach term [$block getBTerms] {
  if {![regexp "^${scan_in_port}\\\[(\[0-9\]+)\\\]$" [$term getName] -> index]} continue
  incr chains
  set expected_end "${scan_out_port}\[$index\]"
  set net [$term getNet]
  set length 0
  set domains {}
  set last ""
  while 1 {
    if {$net eq "NULL"} { fail "chain $index is open after [expr {$last eq {} ? [$term getName] : [$last getName]}]"; break }
    set next [loads $net]
    if {[llength $next] != 1} {
      fail "chain $index forks or ends after [expr {$last eq {} ? [$term getName] : [$last getName]}] ([llength $next] scan loads)"
      break
    }
    set next [lindex $next 0]

    # A chain that starts on a partition's pin is the partition's own, checked at its level.
    # It must come back out of the same partition.
    if {[string match *dbITerm* $next]} {
      set partition [$next getInst]
      if {$last ne ""} {
        fail "chain $index enters partition [$partition getName] after [$last getName]"
      } elseif {[driver_behind_repeaters [[$block findBTerm $expected_end] getNet]] ne $partition} {
        fail "chain $index enters partition [$partition getName] and leaves it elsewhere"
      }
      dict set partition_chains $index [$partition getName]
      break
    }
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne $expected_end} { fail "chain $index ends on [$next getName], not $expected_end" }
      break
    }
    if {![dict exists $scan_flops $next]} { fail "[$next getName] is not a scan flop"; break }
    if {[dict get $scan_flops $next]} { fail "chain $index loops or joins another at [$next getName]"; break }
    dict set scan_flops $next 1
    if {$last ne "" && [string match $sync_first_stage [$last getName]] && [data_successor $last] ne $next} {
      fail "synchronizer stage [$last getName] feeds [$next getName], not its own second stage"
    }
    lappend domains [clock_source [$next findITerm CLK]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {[dict exists $partition_chains $index]} {
    puts "chain $index: partition [dict get $partition_chains $index]"
    continue
  }
  set domains [lsort -unique $domains]
  puts "chain $index: $length flops, clock $domains"
  if {$length > $scan_max_length} { fail "chain $index holds $length flops, more than $scan_max_length" }
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} { fail "chain $index is clocked by {$domains}" }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    fail "chain $index ends on synchronizer stage [$last getName]"
  }
}
if {!$chains} { fail "no port matches ${scan_in_port}\[*\]" }

set missing 0
dict for {inst seen} $scan_flops {
  if {!$seen} {
    if {$missing < 5} { fail "[$inst getName] is in no chain" }
    incr missing
  }
}
if {$missing >= 5} { fail "$missing scan flops are in no chain" }

if {$failures} {
  puts "check_scan: $failures failures"
  exit 1
}
puts "check_scan: pass"
