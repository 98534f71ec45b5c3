# The timing model counts an input driver into every arc, and the top drives these pins with
# its own port buffers, so the views are written from clocks alone. Port delays, loads and
# derates would be set aside by the model writer anyway, and the scan controls stay free so
# that the shift paths get arcs too.

# CLOCKS
create_clock -name clk_port -period 1000 [get_ports clk_port]
create_clock -name clk_core -period 1250 [get_ports clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# RESETS
# Both raw resets are asynchronous, as in the functional constraints.
set_false_path -hold -from [get_ports {rst_port_n rst_core_n}]
