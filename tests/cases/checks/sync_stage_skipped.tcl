# Takes a synchronizer's second stage out of its chain, so the chain runs on from the first stage.
source [file dirname [info script]]/chain_walk.tcl
set first ""
foreach inst [$block getInsts] {
  if {[string match "*u_sync_inv_ack/stage1*" [$inst getName]]} { set first $inst }
}
set second [next_in_chain $first]
set after [next_in_chain $second]
[$second findITerm SI] disconnect
[$after findITerm SI] connect [[$first findITerm QN] getNet]
