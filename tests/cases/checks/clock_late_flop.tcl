# Moves one flop of the clk_core tree behind four hold buffers in a copy of the top netlist,
# which delays it well beyond the 65 ps that the flops may spread.
set source [open $env(FLAT_TOP_NETLIST)]
set text [read $source]
close $source
if {![regexp -indices {\.CLK\((clknet_\w*clk_core)\)} $text found leaf]} {
  error "no flop on a clk_core leaf net in $env(FLAT_TOP_NETLIST)"
}
set leaf_net [string range $text {*}$leaf]
set text [string replace $text {*}$found ".CLK(late_clock_4)"]
set buffers "  wire late_clock_1, late_clock_2, late_clock_3, late_clock_4;\n"
set from $leaf_net
foreach stage {1 2 3 4} {
  append buffers "  HB4xp67_ASAP7_75t_R late_clock_buffer_$stage (.A($from), .Y(late_clock_$stage));\n"
  set from late_clock_$stage
}
set end [string last endmodule $text]
set text [string replace $text $end [expr {$end + 8}] "${buffers}endmodule"]
set copy [open $work/late_flop.v w]
puts -nonewline $copy $text
close $copy
set env(FLAT_TOP_NETLIST) $work/late_flop.v
