include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing repair after the tree runs in POST_CTS_TCL, once the constraints have been sourced
# again with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PORT_FLOW)/cts.tcl
export PORT_SDC               = $(PORT_FLOW)/flow.sdc

# Mean insertion at SS that the root delay brings each tree to, in ps. Placement parasitics
# read the trees 19 ps (clk_port) and 12 ps (clk_core) slower than the extracted layout, so the
# targets stand that much above the plan's 325 ps and 250 ps.
export PORT_CLOCK_INSERTION = clk_port 345 clk_core 262

# Late entry of clk_core at the partition pin in the top, in ps, for capture-mode hold repair
export PORT_CORE_ENTRY = slow 330 fast 190

# GLOBAL ROUTE
# Worst setup slack, in ps, below which detailed routing does not start
export POST_GLOBAL_ROUTE_TCL = $(PORT_FLOW)/grt.tcl
export PORT_GRT_SETUP_FLOOR  = -10
