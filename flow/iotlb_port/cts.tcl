set block [ord::get_db_block]

# PROPAGATED CONSTRAINTS
# The flow unsets SDC_FILE before this step, so the constraints come under a name of their own.
# Sourcing them with the tree built moves the port budgets onto the mean register arrival.
set ::clock_tree_built 1
source $::env(PORT_SDC)
estimate_parasitics -placement

# ROOT DELAY
# The built trees are shorter than the plan's insertion (about 210 ps for clk_port and 150 ps
# for clk_core at SS), so buffers between the clock pin and the tree's root make up the rest.
# They delay every register of the clock alike, and the skew stays as built.
set root_buffer BUFx4f_ASAP7_75t_L
foreach {clock target} $::env(PORT_CLOCK_INSERTION) {
  set term [$block findBTerm $clock]
  set box [$term getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set count 0
  set before [mean_clock_arrival $clock slow]
  while {1} {
    set insertion [mean_clock_arrival $clock slow]
    if {$count > 0 && $insertion + $step / 2 >= $target} break
    if {$count == 0 && $insertion >= $target} break
    if {$count == 20} { utl::error FLW 931 "$clock needs more than 20 root buffers." }
    insert_buffer -buffer_cell $root_buffer -net [[$term getNet] getName] -location $location \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root
    estimate_parasitics -placement
    incr count
    set step [expr {([mean_clock_arrival $clock slow] - $before) / $count}]
  }
  utl::info FLW 930 [format "%s: %d root buffers, insertion %.1f ps at SS (from %.1f, target %s)." \
    $clock $count [mean_clock_arrival $clock slow] $before $target]
}
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
