# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
foreach n {0 1 2 3} {
  create_clock -name clk_port$n -period 1000 [get_ports clk_port$n]
}
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_port*]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Scan shift and the test enables of the clock gates are off in this mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
# Every cell and wire gets 5% of on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CLUSTER PORTS
foreach n {0 1 2 3} {
  set cluster [at_mean_arrival clk_port$n]
  set inputs [get_ports -filter "direction == input" "port${n}_req_* port${n}_rsp_*"]
  set outputs [get_ports -filter "direction == output" "port${n}_req_* port${n}_rsp_*"]
  set_input_delay {*}$cluster -max 400 $inputs
  set_input_delay {*}$cluster -min 60 $inputs
  set_output_delay {*}$cluster -max 450 $outputs
  set_output_delay {*}$cluster -min -30 $outputs
}

# EAST INTERFACES
set core [at_mean_arrival clk_core]
set east_inputs [get_ports -filter "direction == input" "walk_* cas_* inv_*"]
set east_outputs [get_ports -filter "direction == output" "walk_* cas_* inv_*"]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 60 $east_inputs
set_output_delay {*}$core -max 550 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# READ-DATA NETWORK
set_input_delay {*}$core -max 600 [get_ports rdn_in_*]
set_input_delay {*}$core -min 50 [get_ports rdn_in_*]
set_output_delay {*}$core -max 600 [get_ports rdn_out_*]
set_output_delay {*}$core -min -50 [get_ports rdn_out_*]

# APB
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB TO CORE CROSSING
# The request and acknowledge pass two-flop synchronizers, and the address,
# write data and read data stay held until the far side has taken them. One
# core period bounds every held bit, so it has settled before the synchronized
# request or acknowledge can select it, whatever the phase of the two clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# RESETS
# Raw resets are asynchronous and reach only the reset synchronizers of each
# domain, here and inside the port partitions. One period of the fastest
# clock that they reach keeps the copies of a reset within a cycle of each
# other.
set resets [get_ports {rst_core_n port*_rst_n apb_presetn}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN PORTS
# The chains carry no data in this mode. scan_in reaches only chain heads,
# which scan_en = 0 deselects, and scan_out follows chain tails that the
# tester reads only while shifting. Both are bounded like asynchronous pins.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
