kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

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
name = "clk_port*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLUSTER PORTS
[[timing.port]]
name = "port*"
modes = ["func"]
input_ns = [0.060, 0.400]
output_ns = [-0.030, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# EAST INTERFACES
[[timing.port]]
name = ["walk_*", "cas_*", "inv_*"]
modes = ["func"]
input_ns = [0.060, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# READ-DATA NETWORK PASS-THROUGH
[[timing.port]]
name = "rdn_*"
modes = ["func"]
input_ns = [0.050, 0.600]
output_ns = [-0.050, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLOCKS, RESETS AND TEST PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_port_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_bank_lookups_per_cycle"
min = 1.0

# OUTLINE AT RTL FREEZE
# Die 437.40 x 219.78 um, core 435.24 x 217.62 um for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 96131.8
