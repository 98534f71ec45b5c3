# Joins scan chain 1 to the end of chain 0, so chain 0 runs on to scan_out[1].
source [file dirname [info script]]/chain_walk.tcl
set last [$block findInst [lindex [dict get $firsts {scan_in[0]}] 1]]
for {set i 0} {$i < 400} {incr i} {
  if {[catch {next_in_chain $last} next]} break
  set last $next
}
set head [$block findInst [lindex [dict get $firsts {scan_in[1]}] 1]]
[$head findITerm SI] connect [[$last findITerm QN] getNet]
[$block findBTerm {scan_out[0]}] disconnect
