include = "signoff/iotlb_port.limits.toml"
design = "designs/iotlb_port.json"

[files]
synth = "build/iotlb_port/results/asap7/iotlb_port/base/1_2_yosys.v"
odb = "build/iotlb_port/results/asap7/iotlb_port/base/6_final.odb"
gds = "build/iotlb_port/results/asap7/iotlb_port/base/6_final.gds"

# BENCH AT THE PARTITION'S OWN PORTS
# The design's bench is the top's, run at dut.u_port0. This one drives both
# clocks and the core_ ports directly, which the top's bench cannot reach.
[[extra_bench]]
top = "iotlb_port_tb"
files = ["tb/iotlb_port_tb.sv"]
plusargs = [
  "+test=hits,stale_slots,held_over,generation",
  "+test=invalidation",
  "+test=resets",
  "+test=traffic +seed=1",
  "+test=traffic,invalidation +seed=2 +port_ns=3.3",
  "+test=held_over,stale_slots,resets +port_ns=4.7",
  "+test=traffic,resets,invalidation +seed=3 +ones +port_ns=2.1",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iotlb_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_port/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iotlb_port/capture.sdc"]

# TEST CLOCK IN CAPTURE
[[timing.clock]]
name = "clk_test"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLUSTER SIDE
# The top's cluster budgets (400 ps in, 450 ps out) plus 40 ps for the top's port buffer
# and wire between its pin and this partition's north edge.
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.060, 0.440]
output_ns = [-0.030, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# RETURN REGISTER AT THE SOUTH PINS
[[timing.port]]
name = ["core_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CROSSBAR AND INVALIDATION SIDE
[[timing.port]]
name = ["core_req_*", "core_inv_*", "core_link_up"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 1.060]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN PINS IN FUNCTIONAL MODE
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.060, 0.440]
output_ns = [-0.030, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLOCKS, RESETS AND TEST CONTROLS IN FUNCTIONAL MODE
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# TEST MODES
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.04]
output_ns = [0.0, 5.04]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement, while the RTL ties the scan outputs low"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.write_binary[3]", "u_request_fifo.read_gray", "u_request_fifo.read_binary[3]",
        "u_response_fifo.write_gray", "u_response_fifo.write_binary[3]", "u_response_fifo.read_gray", "u_response_fifo.read_binary[3]"]
gated_by = ["u_link_reset.a_request", "u_link_reset.u_sync_request_b.q", "u_link_reset.u_sync_acknowledge_b.q", "u_link_reset.u_sync_pin_b.q",
            "u_link_reset.b_request", "u_link_reset.u_sync_request_a.q", "u_link_reset.u_sync_acknowledge_a.q", "u_link_reset.u_sync_pin_a.q"]
reason = "Gray-coded FIFO pointers, one iotlb_sync for each bit. Synthesis merges the top Gray bit with the equal top bit of the binary count, so that register is named too. Each synchronizer is cleared by the link clear of its own clock, which the link reset's registers of that clock decode."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.a_request", "u_link_reset.a_acknowledge", "u_link_reset.b_request", "u_link_reset.b_acknowledge"]
reason = "Link reset request and acknowledge levels, each held until the other side has answered."

[[crossing]]
scheme = "synchroniser"
from = ["inv_request", "inv_ack_port"]
reason = "Invalidation request and acknowledge levels of a four-phase handshake."

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.memory", "u_response_fifo.memory"]
reason = "FIFO words are written before the write pointer moves and read only behind the synchronized pointer."

[[crossing]]
scheme = "qualified"
from = ["inv_kind", "inv_vmid", "inv_pasid", "inv_vpn"]
reason = "Invalidation operands are held in the core clock from the request until the acknowledge, and the port clock takes them behind the synchronized request."

[[crossing]]
scheme = "reset"
from = ["rst_port_n", "rst_core_n"]
modes = ["func"]
reason = "Raw asynchronous resets, each into its own clock's reset synchronizer."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition has no clock gate, so test_mode has no load here. It stays a port so that every partition and the top share one scan interface."

[[allow]]
what = "unread_input"
names = ["core_rsp_slot[3]"]
reason = "The generation bit of an answer needs no check, because the core half drops stale answers by its own slot state."

# SRAMS OF THE TOP, SIMULATED WITH THE BENCH
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
