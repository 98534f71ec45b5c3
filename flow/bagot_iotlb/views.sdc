# The timing model counts an input driver into every arc, and the chip drives these pins with
# its own buffers, so the views are written from clocks alone. The scan controls stay free so
# that the shift paths get arcs too.

# CLOCKS
create_clock -name clk_core -period 1250 [get_ports clk_core]
foreach n {0 1 2 3} {
  create_clock -name clk_port$n -period 1000 [get_ports clk_port$n]
}
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# RESETS
# Every raw reset is asynchronous, as in the functional constraints.
set_false_path -hold -from [get_ports {rst_core_n port*_rst_n apb_presetn}]
