include = "signoff/iotlb_port.limits.toml"
design = "designs/iotlb_port.json"

[files]
synth = "build/iotlb_port/results/asap7/iotlb_port/base/1_2_yosys.v"
odb = "build/iotlb_port/results/asap7/iotlb_port/base/6_final.odb"
gds = "build/iotlb_port/results/asap7/iotlb_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iotlb_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iotlb_port/shift.sdc"]
