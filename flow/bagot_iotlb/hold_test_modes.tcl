# TEST-MODE HOLD
# In shift and capture one test clock drives all six clock ports, so the APB-to-core crossings get
# a hold check and every port counts its budget from the mean arrival of all the top's registers.
# Those checks are added to the func constraints for one repair, as in the partition's flow, and
# taken out again afterwards. Reading shift.sdc in this session is not possible, since an input
# delay with a reference pin can't be moved to clk_test, and the installed OpenROAD crashes when
# scenes of a second mode are defined next to the flow's corners (run bagot_iotlb_cts_12). The
# repair then also sees func setup at both corners.
# The func reading clocks the registers behind the clock gates as well, as the test modes' own
# SDC does by holding scan_en and test_mode at the scan flops and partition pins, not at the gates.

set margin $::env(HOLD_SLACK_MARGIN)
set corners {slow fast}

proc hold_misses {} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  return [list [llength $paths] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

lassign [hold_misses] count worst
utl::info FLW 996 [format "func before the test-mode repair: %d hold endpoints below 0, worst hold %.1f ps." $count $worst]

# MEAN ARRIVALS
# The test clock's mean is that of the core and APB registers together. Ports with a func budget
# keep its reference register and take the offset of the stricter corner. The others count from
# the ideal edge with the fast corner's mean, so at SS their inputs are judged about 200 ps early
# and their outputs about 200 ps late.
lassign [::clock_arrival::measure clk_core] name core_pins core_means
lassign [::clock_arrival::measure clk_apb] name apb_pins apb_means
set core_count [dict size $core_pins]
set apb_count [dict size $apb_pins]
set input_offset ""
set output_offset ""
set apb_input_offset ""
set apb_output_offset ""
set test_fast ""
foreach corner $corners {
  set core_mean [sta::time_sta_ui [dict get $core_means $corner]]
  set apb_mean [sta::time_sta_ui [dict get $apb_means $corner]]
  set test_mean [expr {($core_count * $core_mean + $apb_count * $apb_mean) / ($core_count + $apb_count)}]
  utl::info FLW 984 [format "%s: clk_core mean %.1f ps, clk_apb %.1f ps, test clock %.1f ps." \
    $corner $core_mean $apb_mean $test_mean]
  foreach {offset value} [list input_offset [expr {$test_mean - $core_mean}] \
                               output_offset [expr {$core_mean - $test_mean}] \
                               apb_input_offset [expr {$test_mean - $apb_mean}] \
                               apb_output_offset [expr {$apb_mean - $test_mean}]] {
    if {[set $offset] eq "" || $value < [set $offset]} { set $offset $value }
  }
  if {$corner eq "fast"} { set test_fast $test_mean }
}

# CLUSTER OUTPUTS
# A cluster output driven from a partition pin keeps its func budget when its func setup slack
# at SS is below 2.5 times the delay that its test-mode hold needs at FF. A hold buffer gives
# about twice its FF delay at SS, and the rest covers the derates and the load. Their budgets
# count from the ideal edge at this level (top port budget), and flat timing judges them.
set cluster_outputs [get_ports -filter "direction == output" "port*_req_* port*_rsp_*"]
set setup_slack [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -to $cluster_outputs \
                -group_path_count 100000 -endpoint_path_count 1] {
  dict set setup_slack [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]
}

# TEST-MODE BUDGETS
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival clk_apb]
set east_inputs [get_ports -filter "direction == input" "walk_* cas_* inv_* rdn_in_*"]
set east_outputs [get_ports -filter "direction == output" "walk_* cas_* inv_* rdn_out_*"]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set resets [get_ports {rst_core_n port*_rst_n apb_presetn}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -min $input_offset $east_inputs
set_output_delay {*}$core -min $output_offset $east_outputs
set_input_delay {*}$apb -min $apb_input_offset $apb_inputs
set_output_delay {*}$apb -min $apb_output_offset $apb_outputs
foreach n {0 1 2 3} {
  set_output_delay -clock clk_port$n -min [expr {-$test_fast}] \
    [get_ports -filter "direction == output" "port${n}_req_* port${n}_rsp_*"]
}

# Resets and scan ports have no func budget, so theirs count from the ideal edge and are taken
# out again after the repair.
unset_path_exceptions -hold -from $resets
unset_path_exceptions -hold -from $scan_inputs
unset_path_exceptions -hold -to $scan_outputs
set_input_delay -clock clk_core -min $test_fast [concat $resets $scan_inputs]
set_output_delay -clock clk_core -min [expr {-$test_fast}] $scan_outputs

# Crossings
unset_path_exceptions -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Cluster outputs left out
set kept {}
set kept_names {}
foreach path [find_timing_paths -path_delay min -scenes fast -to $cluster_outputs \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin}]] {
  set port [get_property $path endpoint]
  set name [get_full_name $port]
  set need [expr {$margin - [sta::time_sta_ui [$path slack]]}]
  if {[dict exists $setup_slack $name] && [dict get $setup_slack $name] < 2.5 * $need} {
    lappend kept $port
    lappend kept_names $name
  }
}
if {[llength $kept]} { set_false_path -hold -to $kept }
utl::info FLW 997 "[llength $kept] cluster outputs keep their func hold budget, for their func setup at SS: [lsort -dictionary $kept_names]"

# REPAIR
# One repair serves shift and capture. OpenSTA times D in shift and SI in capture as well, since
# the scan flop's hold arcs without a condition stay on under case analysis, so both modes give
# the same hold endpoints.
lassign [hold_misses] count worst
utl::info FLW 996 [format "shift and capture before repair: %d hold endpoints below 0, worst hold %.1f ps." $count $worst]
set before [llength [get_cells -quiet hold*]]
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 977 "Test-mode hold repair stopped: $message"
}
lassign [hold_misses] count worst
utl::info FLW 998 [format "shift and capture after repair: %d hold endpoints below 0, worst hold %.1f ps." $count $worst]
utl::info FLW 999 "[expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers for shift and capture."

# FUNC CONSTRAINTS AGAIN
# The ports without a func budget lose theirs first, then the func reading restores the rest.
if {[llength $kept]} { unset_path_exceptions -hold -to $kept }
unset_input_delay -clock clk_core -min [concat $resets $scan_inputs]
unset_output_delay -clock clk_core -min $scan_outputs
source $::env(TOP_SDC)
estimate_parasitics -placement
lassign [hold_misses] count worst
utl::info FLW 998 [format "func after the test-mode repair: %d hold endpoints below 0, worst hold %.1f ps." $count $worst]
