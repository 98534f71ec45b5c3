# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

# Partition views come from the partition's own build unless another folder is named.
export PORT_VIEWS ?= $(TOP_REPO)/build/iotlb_port/views
RAMS = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) \
                         $(PORT_VIEWS)/iotlb_port.lef
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib) \
                         $(PORT_VIEWS)/iotlb_port_slow.lib

# SYNTHESIS
# The partition is a black box known by its Liberty view, so its own RTL stays
# out: the parameter on its instances would not match the view.
TOP_RTL := $(shell python3 -c 'import json,sys; print(*json.load(open(sys.argv[1]))["files"])' $(TOP_REPO)/designs/bagot_iotlb.json)
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(addprefix $(TOP_REPO)/,$(filter-out rtl/iotlb_port.sv,$(TOP_RTL)))
export SYNTH_BLACKBOXES       = iotlb_port
export SDC_FILE               = $(TOP_REPO)/flow/bagot_iotlb/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE         =
