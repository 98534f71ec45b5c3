# FLOORPLAN
# Utilization counts the partitions and the SRAMs as macros.
set utilization_pct 52
set utilization_tolerance_pct 2
set max_routing_layer M7
set max_supply_layer M9
set config_file flow/bagot_iotlb/config.mk

# Partitions 0 and 1 own scan bits 0 to 31 at the north edge, 2 and 3 bits 32 to 63 at the
# south edge. The first pattern that matches a port gives its edge.
set pin_edges {
  north {port0_* port1_* clk_port0 clk_port1 {scan_*\[[0-9]\]} {scan_*\[[12][0-9]\]} {scan_*\[3[01]\]}}
  south {port2_* port3_* clk_port2 clk_port3 {scan_*\[3[2-9]\]} {scan_*\[[45][0-9]\]} {scan_*\[6[0-3]\]}}
  west  {rdn_in_*}
  east  {walk_* cas_* inv_* apb_* rdn_out_* clk_core clk_apb rst_core_n scan_* test_mode}
}
set supply_pin_layer M9
set macro_orientations {
  u_port0 R0
  u_port1 R0
  u_port2 MX
  u_port3 MX
  fakeram_* {R0 MY}
}
set max_channel_um 12

# SCAN
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_length 300
set sync_first_stage {*sync*.stage1*}

# HOLD BUFFERS AND SLVT
# Hold repair names its buffers hold*. Partition cells are not counted at the top.
set hold_buffer_pct 10
set hold_buffer_pattern hold*
set slvt_pct 35
