source [file join [file dirname [info script]] func.sdc]

# PARTITION CROSSINGS
# Timed flat, the crossings inside each partition join its port clock to clk_core. They keep
# the partition's own bounds: one port cycle for the Gray-coded FIFO pointers and the held data
# behind them, and no hold check between the asynchronous clocks.
for {set n 0} {$n < 4} {incr n} {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_port$n] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_port$n] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_port$n]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_port$n]
}
