# CLOCKS
# The tester drives one test clock into both clock ports.
create_clock -name clk_test -period 10000 [get_ports {clk_port clk_core}]
set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Capture keeps the test mode and clocks one functional cycle with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ALL DATA PORTS
# The tester applies inputs and strobes outputs half a test cycle from the clock, and the
# top spends 40 ps between its pins and this partition.
set test_clock [at_mean_arrival clk_test]
set test_inputs [get_ports {req_valid req_iova[*] req_pasid[*] req_vmid[*] req_write req_tag[*] rsp_ready
  core_req_ready core_rsp_* core_inv_valid core_inv_kind[*] core_inv_vmid[*] core_inv_pasid[*] core_inv_vpn[*]
  rst_port_n rst_core_n scan_in[*]}]
set test_outputs [all_outputs]
set_input_delay {*}$test_clock -max 5040 $test_inputs
set_input_delay {*}$test_clock -min 0 $test_inputs
set_output_delay {*}$test_clock -max 5040 $test_outputs
set_output_delay {*}$test_clock -min 0 $test_outputs
