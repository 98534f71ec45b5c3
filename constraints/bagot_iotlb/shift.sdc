# CLOCKS
# The tester drives one test clock into all six clock ports.
set clock_ports [get_ports {clk_core clk_port0 clk_port1 clk_port2 clk_port3 clk_apb}]
create_clock -name clk_test -period 10000 $clock_ports
set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold 10 [get_clocks clk_test]

# TEST CONTROLS
# The tester holds scan_en and test_mode high through the shift. They are held at the scan
# flops and the partitions' pins rather than at the ports, because OpenSTA passes no rising
# edge through the kit's clock gate whose test enable is constant, and every register behind
# a gate would then go untimed. The gates' test enables stay free, and the two ports are
# timed into them for hold.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # Scan enable of the top's scan flops
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
# Scan enable and test mode of the partitions
set_case_analysis 1 [get_pins {u_port*/scan_en u_port*/test_mode}]

# The tester changes scan_en and test_mode only between modes, and holds them for the whole
# mode, as the case analysis above states at their loads. It stops the test clock for two
# periods after a change, so their paths into the gates' test enables are bounded at 20 ns
# instead of one period, and keep their hold check. The scan enable's buffer tree spans the
# die and takes up to 6.2 ns at SS after the 5 ns input budget.
set_max_delay 20000 -from [get_ports {scan_en test_mode}]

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

# TESTER INTERFACE
# Resets and data ports alike follow the test clock while shifting.
set test [at_mean_arrival clk_test]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$test -max 5000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 5000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]
