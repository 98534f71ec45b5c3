include = "signoff/bagot_iotlb.limits.toml"
design = "designs/bagot_iotlb.json"

[vars]
port_views = "build/iotlb_port/views"

[files]
synth = "build/bagot_iotlb/results/asap7/bagot_iotlb/base/1_2_yosys.v"
odb = "build/bagot_iotlb/results/asap7/bagot_iotlb/base/6_final.odb"
gds = "build/bagot_iotlb/results/asap7/bagot_iotlb/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bagot_iotlb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagot_iotlb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bagot_iotlb/capture.sdc"]

# CAPTURE MODE
[[timing.clock]]
name = "clk_test"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLOCK CROSSINGS
[[crossing]]
scheme = "other"
from = ["port*_rst_n", "rst_core_n"]
to = ["g_port[*].u_port.rst_port_n", "g_port[*].u_port.rst_core_n"]
modes = ["func"]
reason = "raw resets into the partitions, which synchronize each of them in both of their clocks under their own sign-off"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_port[*].u_port.scan_in"]
modes = ["func"]
reason = "scan inputs hold still in functional mode, and inside a partition they reach only chain heads that scan_en = 0 deselects"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "apb_presetn"]
to = ["u_*"]
modes = ["func"]
reason = "raw resets of the top, synchronized by two-flop chains in every domain that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_apb.core_ack"]
reason = "request and acknowledge of the APB to core handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_link_reset.a_request", "u_apb.u_link_reset.b_request", "u_apb.u_link_reset.a_acknowledge", "u_apb.u_link_reset.b_acknowledge"]
reason = "reset handshake that takes both halves of the APB crossing down together"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_write", "u_apb.apb_addr", "u_apb.apb_wdata", "u_apb.apb_wdata_top"]
reason = "APB access held from the request until the acknowledge returns; the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata", "u_apb.core_error"]
reason = "read data and error held from the acknowledge until the request drops; the APB side takes them on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "iotlb_port"
lef = "$port_views/iotlb_port.lef"
gds = "build/iotlb_port/results/asap7/iotlb_port/base/6_final.gds"
lib = { slow = "$port_views/iotlb_port_slow.lib", typical = "$port_views/iotlb_port_typical.lib", fast = "$port_views/iotlb_port_fast.lib" }
