include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CORNERS
# Repair after placement sees both corners. The SRAMs have one view, which serves both.
RAM_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(PORT_VIEWS)/iotlb_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(PORT_VIEWS)/iotlb_port_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_REPO)/flow/common/set_rc.tcl

# Hold inside the top keeps the same margin as the partition. On the second trees setup repair
# stalled with 1,972 endpoints failing, on paths into the page registers' clock-gate enables
# that waited for the same-cycle allocation (run bagot_iotlb_cts_02). Those enables now come
# from registers, so setup repair runs again. Hold repair with the cluster inputs left out
# stopped at its cap of a twentieth of the instance count, 3,453 buffers and 2.71% of the cell
# area, with -42.5 ps left on shift paths (bagot_iotlb_cts_03), so the cap went to 8%.
# At 8% it stopped again at 5,421 buffers (4.18% of the cell area) with 5,924 endpoints under the
# margin (bagot_iotlb_route_09). The budget is 10% of the cell area, and 14% of the instances
# is about 7% of it.
export HOLD_SLACK_MARGIN       = 15
export TOP_SETUP_REPAIR        = 1
export TOP_SETUP_PASSES        = 100
export TOP_HOLD_REPAIR         = 1
export TOP_HOLD_BUFFER_PERCENT = 14

# CLOCK TREE
# The tree is built for the registers and the partitions' pins. The SRAM clock pins come off
# before the build and are tapped from the register tree afterwards, and timing repair runs
# once the constraints have been sourced again with propagated clocks.
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# LVT clock buffers took the registers' mean arrival at SS from 679 to 581 ps after the build
# (run bagot_iotlb_cts_02).
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Sink clustering with an unbalance ratio of 0.8. The default left 42 leaves wider than 60 um
# (424 registers), which cts_post.tcl then had to split, and 0.8 left 20 (241 registers) on the
# placed top of run bagot_iotlb_route_16. CTS_ARGS replaces the flow's own arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clustering_unbalance_ratio 0.8
export TOP_SDC                = $(TOP_FLOW)/flow.sdc

# Clock wires are read on global routes (global_route) or on the placement estimate (placement)
# while the tree is balanced.
export TOP_CLOCK_WIRES        = global_route
export TOP_ROUTING_LAYERS     = MIN_ROUTING_LAYER $(MIN_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER $(MIN_CLK_ROUTING_LAYER) \
                               MAX_ROUTING_LAYER $(MAX_ROUTING_LAYER)

# Mean clk_core insertion inside a partition at SS, from the routed partition's view (245 to 264 ps), in ps
export PORT_CORE_INSERTION = 255

# Mean clk_apb insertion that its root delay brings the tree to at SS, in ps
export TOP_APB_INSERTION = 450

# GLOBAL ROUTE
# Worst setup and hold slack, in ps, below which detailed routing does not start. The first pass
# routes the top however far its timing is from met, so that closure starts from sign-off's
# reports (run bagot_iotlb_route_01), and its floors stop nothing. Closure sets them to -20 and 0.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt.tcl
export TOP_GRT_SETUP_FLOOR   = -1000
export TOP_GRT_HOLD_FLOOR    = -1000

# The flow's own repair after global routing also repairs hold, which is too slow here, so it is
# skipped and grt.tcl repairs slew, capacitance and setup alone.
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_GRT_REPAIR          = 1
export TOP_GRT_SETUP_PASSES    = 200

# DETAILED ROUTE
# The router runs to the end, and the antenna repair after it routes again where it puts a
# diode. Earlier passes were stopped after two rounds, with 17,777 and 20,073 violations left
# (bagot_iotlb_route_07 and bagot_iotlb_route_11).

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the final report's grid analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export SKIP_REPORT_METRICS  = 1

# GDS
# The partition's layout is merged in. The SRAM models come with an abstract and no layout.
export ADDITIONAL_GDS  = $(PORT_GDS)
export GDS_ALLOW_EMPTY = fakeram_.*
