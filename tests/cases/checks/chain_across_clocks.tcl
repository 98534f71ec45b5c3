# Swaps the scan inputs of the tenth flops of a clk_port chain and a clk_core chain.
source [file dirname [info script]]/chain_walk.tcl
set middle {}
dict for {scan_in entry} $firsts {
  lassign $entry clock first
  if {[dict exists $middle $clock]} continue
  set inst [$block findInst $first]
  for {set i 0} {$i < 10} {incr i} { set inst [next_in_chain $inst] }
  dict set middle $clock $inst
}
set port_flop [dict get $middle clk_port]
set core_flop [dict get $middle clk_core]
set port_net [[$port_flop findITerm SI] getNet]
set core_net [[$core_flop findITerm SI] getNet]
[$port_flop findITerm SI] connect $core_net
[$core_flop findITerm SI] connect $port_net
