# First flop of each chain from the stitch report, and the flop that follows one in its chain.
set firsts {}
foreach line [split [read [open $::env(SCAN_REPORT)]] \n] {
  set fields [split $line " "]
  if {[llength $fields] == 6} { dict set firsts [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 4]] }
}

proc next_in_chain {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $load }
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} { lappend nets [[$load findITerm Y] getNet] }
    }
  }
  error "no successor of [$inst getName]"
}
