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
to = ["u_port*.rst_port_n", "u_port*.rst_core_n"]
modes = ["func"]
reason = "raw resets into the partitions, which synchronize each of them in both of their clocks under their own sign-off"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs hold still in functional mode, and in the partitions and at the top they reach only chain heads that scan_en = 0 deselects"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset into the two-flop reset synchronizers of the top; the partitions take it on their own pins"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "raw APB reset, synchronized by a two-flop chain in the APB clock"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cas_req_addr[0]", "cas_req_addr[1]", "cas_req_addr[2]"]
reason = "leaf descriptors are 8-byte words, so the low address bits of a compare-and-swap are always zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are decoded on word addresses"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has writable bits in pwdata[30:8]"

[[allow]]
what = "unread_input"
names = ["walk_fill_data[123]", "walk_fill_data[124]", "walk_fill_data[125]", "walk_fill_data[126]", "walk_fill_data[127]", "walk_fill_data[128]", "walk_fill_data[129]", "walk_fill_data[130]", "walk_fill_data[131]", "walk_fill_data[132]", "walk_fill_data[133]", "walk_fill_data[134]", "walk_fill_data[135]", "walk_fill_data[136]", "walk_fill_data[137]", "walk_fill_data[138]", "walk_fill_data[139]", "walk_fill_data[140]", "walk_fill_data[141]", "walk_fill_data[142]", "walk_fill_data[143]", "walk_fill_data[144]", "walk_fill_data[145]", "walk_fill_data[146]", "walk_fill_data[147]", "walk_fill_data[148]", "walk_fill_data[149]", "walk_fill_data[150]", "walk_fill_data[151]", "walk_fill_data[152]", "walk_fill_data[153]", "walk_fill_data[154]", "walk_fill_data[155]", "walk_fill_data[156]", "walk_fill_data[157]", "walk_fill_data[158]", "walk_fill_data[159]", "walk_fill_data[160]", "walk_fill_data[161]", "walk_fill_data[162]", "walk_fill_data[163]", "walk_fill_data[164]", "walk_fill_data[165]", "walk_fill_data[166]", "walk_fill_data[167]", "walk_fill_data[168]", "walk_fill_data[169]", "walk_fill_data[170]", "walk_fill_data[171]", "walk_fill_data[172]", "walk_fill_data[173]", "walk_fill_data[174]", "walk_fill_data[175]", "walk_fill_data[176]", "walk_fill_data[177]", "walk_fill_data[178]", "walk_fill_data[179]", "walk_fill_data[180]", "walk_fill_data[181]", "walk_fill_data[182]", "walk_fill_data[183]", "walk_fill_data[184]", "walk_fill_data[185]", "walk_fill_data[186]", "walk_fill_data[187]", "walk_fill_data[188]", "walk_fill_data[189]", "walk_fill_data[190]", "walk_fill_data[191]"]
reason = "reserved bits of the walker fill word, which the block ignores"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's 40 chains on scan_in[103:64] and scan_out[103:64] after global placement, while the RTL leaves those inputs unread and ties those outputs low"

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
