kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name = "clk_port"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# OUTLINE AT RTL FREEZE
# Die 80.676 x 73.17 um, core 79.596 x 71.01 um for 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5903.1
