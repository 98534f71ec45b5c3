# ROUTING GATE
# Detailed routing starts only once timing with global-route parasitics is nearly met, since
# repair after it costs a new detailed route.
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 980 [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps." $setup $hold]
if {$setup < $::env(TOP_GRT_SETUP_FLOOR) || $hold < $::env(TOP_GRT_HOLD_FLOOR)} {
  utl::error FLW 981 "Timing after global routing is too far from met to start detailed routing."
}
