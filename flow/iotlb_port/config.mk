IOTLB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export IOTLB_ROOT
PORT_FLOW   := $(IOTLB_ROOT)/flow/iotlb_port
COMMON_FLOW := $(IOTLB_ROOT)/flow/common

# DESIGN
export DESIGN_NAME     = iotlb_port
export DESIGN_NICKNAME = iotlb_port
export PLATFORM        = asap7
PORT_RTL ?= $(addprefix $(IOTLB_ROOT)/,$(shell python3 -c 'import json,sys; print(*json.load(open(sys.argv[1]))["files"])' $(IOTLB_ROOT)/designs/iotlb_port.json))
export VERILOG_FILES = $(PORT_RTL)
export SDC_FILE      = $(PORT_FLOW)/flow.sdc

# LIBRARIES AND CORNERS
# LVT gives the flops and the clock buffers. SLVT is kept out of synthesis by the
# DONT_USE_CELLS list that Makefile.inc passes, and repair may use it afterwards.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# FLOORPLAN
# Core of 1474 sites by 263 rows (79.596 by 71.01 um), sized in the specification (Floorplan, Partition).
export DIE_AREA  = 0 0 80.676 73.170
export CORE_AREA = 0.540 1.080 80.136 72.090
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en
export PDN_TCL            = $(PORT_FLOW)/pdn.tcl

# The taps are the top's RVT ones, not the platform's choice after the first VT (LVT). Sign-off
# at the top counts only the tap masters that the top itself uses, and found all 528 n-well rows
# of the four partitions untapped with LVT taps inside them (run bagot_iotlb_route_16).
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/set_rc.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_FLOW)/global_connect.tcl
export SCAN_IN_PORT                  = scan_in
export SCAN_OUT_PORT                 = scan_out
export SCAN_MAX_LENGTH               = 300
export SCAN_SYNC_FIRST_STAGE         = */stage1*
export PRE_IO_PLACEMENT_TCL          = $(PORT_FLOW)/io.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# TIMING REPAIR
# Hold inside a block reads a few ps worse in the top's flat timing than alone, so hold repair
# leaves 15 ps.
export HOLD_SLACK_MARGIN = 15
