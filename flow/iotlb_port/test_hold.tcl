source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TEST_HOLD_INPUT) 4_cts.sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Hold in the test modes is repaired on the functional constraints, so that repair sees the
# functional setup slack at both corners. The test modes add three kinds of hold check.

# CROSSINGS
# One test clock drives both clock pins, so every path between the trees gets a hold check
# at the same edge. The functional periods of 1000 and 1250 ps have coincident edges, which
# gives exactly that check once the false paths are lifted.
unset_path_exceptions -hold -from [get_clocks clk_port] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_port]

# PORTS
# The test modes count port delays from the mean arrival of all registers, which lies below
# the port tree's mean and above the core tree's. Inputs timed to clk_port take the larger
# offset of both corners. Outputs timed to clk_core take the smaller, the fast corner's,
# because at the slow corner those paths are far longer than the offset.
set port_count [llength [all_registers -clock clk_port]]
set core_count [llength [all_registers -clock clk_core]]
set input_offset 0
set output_offset ""
foreach corner {slow fast} {
  set port_mean [mean_clock_arrival clk_port $corner]
  set core_mean [mean_clock_arrival clk_core $corner]
  set test_mean [expr {($port_count * $port_mean + $core_count * $core_mean) / ($port_count + $core_count)}]
  set input_offset [expr {max($input_offset, $port_mean - $test_mean)}]
  set offset [expr {$test_mean - $core_mean}]
  if {$output_offset eq "" || $offset < $output_offset} { set output_offset $offset }
}
utl::info FLW 950 [format "Test-mode port offsets: inputs %.1f ps, outputs %.1f ps." $input_offset $output_offset]
set port_inputs [get_ports {req_valid req_iova[*] req_pasid[*] req_vmid[*] req_write req_tag[*] rsp_ready scan_in[*]}]
set core_outputs [get_ports {core_req_valid core_req_vpn[*] core_req_pasid[*] core_req_vmid[*] core_req_write core_req_slot[*] core_inv_ack core_link_up scan_out[*]}]
set_input_delay {*}[at_mean_arrival clk_port] -min -add_delay [expr {-$input_offset}] $port_inputs

# The raw resets are inputs like any other in the test modes.
set resets [get_ports {rst_port_n rst_core_n}]
unset_path_exceptions -hold -from $resets
set_input_delay {*}[at_mean_arrival clk_port] -min [expr {-$input_offset}] $resets
set_output_delay {*}[at_mean_arrival clk_core] -min -add_delay [expr {-$output_offset}] $core_outputs

# The delay cells give about three times the hold delay of BUFx2 for their area.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
report_worst_slack -min
repair_timing_helper -hold

# CORE CLOCK ENTRY OF THE TOP
# In the top, clk_core reaches this partition's pin after the core trunk while clk_port enters
# beside its pin. A temporary chain of buffers on the clk_core pin stands in for the trunk, so
# that the hold checks from the port tree into the core tree see the top's difference at each
# corner. Checks the other way become easier meanwhile, and were repaired without the chain.
# Ports keep their own budgets, which move with the mean arrival.
set entry_buffer BUFx4f_ASAP7_75t_L
set term [$block findBTerm clk_core]
set box [$term getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
set before(slow) [mean_clock_arrival clk_core slow]
set before(fast) [mean_clock_arrival clk_core fast]
set target [dict get $::env(PORT_CORE_ENTRY) slow]
set chain {}
while {[mean_clock_arrival clk_core slow] - $before(slow) < $target} {
  if {[llength $chain] == 60} { utl::error FLW 951 "The clk_core entry chain needs more than 60 buffers." }
  insert_buffer -buffer_cell $entry_buffer -net [[$term getNet] getName] -location $location \
    -buffer_name clk_core_entry -net_name clk_core_entry
  estimate_parasitics -placement
  set chain [get_cells clk_core_entry*]
}
utl::info FLW 952 [format "clk_core entry: %d buffers, %.1f ps at SS and %.1f ps at FF." [llength $chain] \
  [expr {[mean_clock_arrival clk_core slow] - $before(slow)}] [expr {[mean_clock_arrival clk_core fast] - $before(fast)}]]
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]
report_worst_slack -min
repair_timing_helper -hold

# remove_buffers strips every buffer when it matches nothing, so the chain goes by exact names.
set names [lmap inst $chain {get_full_name $inst}]
if {[llength $names] == 0} { utl::error FLW 953 "No clk_core entry chain to remove." }
set instances [llength [$block getInsts]]
remove_buffers {*}$names
if {[llength [$block getInsts]] != $instances - [llength $names]} {
  utl::error FLW 954 "Removing the clk_core entry chain removed other cells too."
}
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/$::env(TEST_HOLD_OUTPUT)
