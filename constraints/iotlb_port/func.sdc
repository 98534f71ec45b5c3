# CLOCKS
create_clock -name clk_port -period 1000 [get_ports clk_port]
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_port]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks {clk_port clk_core}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLUSTER INTERFACE
set cluster_inputs [get_ports {req_valid req_iova[*] req_pasid[*] req_vmid[*] req_write req_tag[*] rsp_ready}]
set cluster_outputs [get_ports {req_ready rsp_valid rsp_addr[*] rsp_tag[*] rsp_fault[*]}]
set port_clock [at_mean_arrival clk_port]
set_input_delay {*}$port_clock -max 440 $cluster_inputs
set_input_delay {*}$port_clock -min 60 $cluster_inputs
set_output_delay {*}$port_clock -max 490 $cluster_outputs
set_output_delay {*}$port_clock -min -30 $cluster_outputs

# SHARED CACHE INTERFACE
set core_clock [at_mean_arrival clk_core]
set return_inputs [get_ports {core_rsp_valid core_rsp_slot[*] core_rsp_ppn[*] core_rsp_read core_rsp_write core_rsp_dirty core_rsp_fault[*] core_rsp_noinstall}]
set_input_delay {*}$core_clock -max 150 $return_inputs
set_input_delay {*}$core_clock -min 0 $return_inputs

set centre_inputs [get_ports {core_req_ready core_inv_valid core_inv_kind[*] core_inv_vmid[*] core_inv_pasid[*] core_inv_vpn[*]}]
set_input_delay {*}$core_clock -max 250 $centre_inputs
set_input_delay {*}$core_clock -min 0 $centre_inputs

set core_outputs [get_ports {core_req_valid core_req_vpn[*] core_req_pasid[*] core_req_vmid[*] core_req_write core_req_slot[*] core_inv_ack core_link_up}]
set_output_delay {*}$core_clock -max 1060 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN PORTS
# The flow splits the chains between the two clocks, so every scan pin is timed against both.
# The paths to the other clock's chains are crossings and take the bound below.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$port_clock -max 440 $scan_inputs
set_input_delay {*}$port_clock -min 60 $scan_inputs
set_input_delay {*}$core_clock -max 440 -add_delay $scan_inputs
set_input_delay {*}$core_clock -min 60 -add_delay $scan_inputs
set_output_delay {*}$port_clock -max 490 $scan_outputs
set_output_delay {*}$port_clock -min -30 $scan_outputs
set_output_delay {*}$core_clock -max 490 -add_delay $scan_outputs
set_output_delay {*}$core_clock -min -30 -add_delay $scan_outputs

# RESETS
# Both raw resets are asynchronous and reach only the reset synchronizers of both clocks.
# The bound keeps the wire to the first stages within one port cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_port_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_port_n rst_core_n}]

# CLOCK CROSSINGS
# clk_port and clk_core are asynchronous. Every path between them is a Gray pointer or a
# handshake into a synchronizer, or FIFO or invalidation data held stable until its
# synchronized qualifier arrives. One port cycle bounds the skew between Gray pointer bits
# and keeps held data ahead of its qualifier, and no hold check applies between the clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_port] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_port] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_port]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_port]
