# REPAIR ON GLOBAL-ROUTE PARASITICS
# Placement buffered the long nets for the wires that it estimated, and the routes of the centre
# band's fan-out nets came out longer (one AND4 saw 488 ps of wire in run bagot_iotlb_route_08).
# Slew, capacitance and setup are repaired here on the routed estimate, and then hold. The
# routes put 328 endpoints below 0 at FF that the tree stage had left at its 15 ps margin
# (bagot_iotlb_route_12), mostly the fill unit's gated registers into the crossbar. Hold repair
# here adds about 25 buffers a minute, so it takes those endpoints alone, with a margin of 5 ps.
if {$::env(TOP_GRT_REPAIR)} {
  # Clock tree cells are held where the tree stage put them. A clock buffer that detailed
  # placement moves makes its net dirty, and the incremental route can then take that net round
  # the congested centre band without its routing rule. In run bagot_iotlb_route_15 the second
  # incremental route dropped the rule on a root net of the fill unit's answer clocks (GRT-0273),
  # and setup went from -14.7 to -153.5 ps and hold from +2.2 to -121.6 ps.
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
        [$iterm getInst] setPlacementStatus FIRM
        incr held
      }
    }
  }
  utl::info FLW 986 "Clock tree cells held in place: $held."

  utl::info FLW 982 [format "Before repair: worst setup slack %.1f ps, worst hold slack %.1f ps." \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 0 -max_passes $::env(TOP_GRT_SETUP_PASSES) -verbose
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
    utl::warn FLW 983 "Hold repair on global-route parasitics stopped: $message"
  }
  detailed_placement
  # The tree stage of commit 0ca3e0a leaves this incremental route with overflow, and it stopped
  # the stage after 94 min (GRT-0116, bagot_iotlb_route_20). The closing full route below routes
  # every net again, so the incremental routes keep their overflow.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

  # The incremental route of the repaired nets takes detours through the centre band, so setup
  # read after it can be far below what the repair left: -14.6 ps at the end of the setup repair
  # became -141.8 ps once the nets were routed again (bagot_iotlb_route_14, an INVx1 whose
  # output net got 266 ps). A second setup pass on the new routes takes those nets.
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  utl::info FLW 985 [format "After the incremental route: worst setup slack %.1f ps, worst hold slack %.1f ps." \
    $setup [sta::worst_slack -min]]
  if {$setup < 0} {
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -setup_margin 0 -max_passes $::env(TOP_GRT_SETUP_PASSES) -verbose
    detailed_placement
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair2.rpt
  }

  # CLOCK LAYERS AFTER THE REPAIRS
  # The incremental routes also take nets whose pins did not move, clock nets included, and route
  # them on any signal layer. In run bagot_iotlb_route_16 a compare-and-swap clock net went from
  # 10 to 163 guides on M2 and M3 and its leaf came 180.6 ps late at FF. A full route of the
  # repaired placement gives every clock net its layer range again, which took that database
  # from -107.6 to -68.0 ps of setup and from -71.3 to -20.4 ps of hold.
  # In run bagot_iotlb_route_18 this route still had 5 edges one track over after 30 rounds
  # (39 min), all in the centre band below u_port1's west end, and stopped the stage (GRT-0116).
  # The detailed router takes so few, so the route keeps its overflow after 10 rounds.
  global_route -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
}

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
