# FLOORPLAN
set utilization_pct 58
set utilization_tolerance_pct 2
set max_routing_layer M5
set config_file flow/iotlb_port/config.mk
set pin_edges {
  north {req_* rsp_* clk_port rst_port_n scan_* test_mode}
  south {core_* clk_core rst_core_n}
}
set supply_pin_layer M5
set macro_orientations {}
set max_channel_um {}

# SCAN
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_length 300
set sync_first_stage {*/stage1*}

# CELLS
# The plan gives about 22,000 cells to a partition. More than 20% above it needs a new
# entry count or a new floorplan.
set planned_cells 22000
set cells_tolerance_pct 20
set hold_buffer_pct 8
set hold_buffer_pattern hold*
set slvt_pct 35

# TIMING SESSIONS
set liberty_files [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*]
set mode_sdc {
  func    constraints/iotlb_port/func.sdc
  shift   constraints/iotlb_port/shift.sdc
  capture constraints/iotlb_port/capture.sdc
}

# Inputs whose only bound is a set_max_delay into a synchronizer
set asynchronous_inputs {rst_port_n rst_core_n}
