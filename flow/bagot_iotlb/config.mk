export TOP_REPO := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_REPO)/flow/bagot_iotlb

export PLATFORM        = asap7
export DESIGN_NAME     = bagot_iotlb
export DESIGN_NICKNAME = bagot_iotlb
export WORK_HOME      ?= $(TOP_REPO)/build/bagot_iotlb
export NUM_CORES       = 6

include $(TOP_FLOW)/synth.mk

# FLOORPLAN
# Core 2:1 at 52% with the partitions and SRAMs counted as macros
export DIE_AREA  = 0 0 437.40 219.78
export CORE_AREA = 1.08 1.08 436.32 218.70
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1
# The M5 straps stop 1.07 um from a macro, so at 1 um the rail of the row next to a macro's top or
# bottom edge got no via and was fed along 8 to 19 um of rail (pdn_check.tcl on the first tree
# stage of bagot_iotlb_route_24). At 1.2 um that rail lies under the straps' ends.
export MACRO_ROWS_HALO_Y   = 1.2
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pdn_check.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
# At 0.55 the cells packed into the centre band, where detailed routing left most of its
# violations on M2 (bagot_iotlb_route_02). At 0.45 the nets shorter than 20 um alone asked for
# about half of the M2 tracks east of the SRAMs (bagot_iotlb_route_13), so the cells are spread
# further.
export PLACE_DENSITY        = 0.38
# The placer's routability loop reverted to its first snapshot 16 times at a weighted congestion
# of 1.2, which it estimates with the platform's 25% reserve on M4 to M7. Global routing keeps
# less there (grt_layers.tcl) and judges congestion itself.
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# SCAN CHAINS
# The top's own flops are stitched by location after global placement, before the pins are
# placed. The pattern takes the first stages of the iotlb_sync instances and none of the
# stage1_* pipeline registers of the banks and the scoreboard.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl

# The crossbar's return registers stand at the partitions' core_rsp_ pins.
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/return_registers.tcl
export SCAN_MAX_LENGTH               = 300
export SCAN_SYNC_FIRST_STAGE         = *sync*.stage1*
