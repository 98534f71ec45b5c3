include = "signoff/bagot_iotlb.limits.toml"
design = "designs/bagot_iotlb.json"

[files]
synth = "build/bagot_iotlb/results/asap7/bagot_iotlb/base/1_2_yosys.v"
odb = "build/bagot_iotlb/results/asap7/bagot_iotlb/base/6_final.odb"
gds = "build/bagot_iotlb/results/asap7/bagot_iotlb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bagot_iotlb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bagot_iotlb/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "iotlb_port"
lef = "build/iotlb_port/views/iotlb_port.lef"
gds = "build/iotlb_port/results/asap7/iotlb_port/base/6_final.gds"
lib = { slow = "build/iotlb_port/views/iotlb_port_slow.lib", typical = "build/iotlb_port/views/iotlb_port_typical.lib", fast = "build/iotlb_port/views/iotlb_port_fast.lib" }
