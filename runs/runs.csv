run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
iotlb_port_synth_01,iotlb_port,synthesis,,,,,,2891.6,21407,first RTL; 3835 flops; cells per unit in iotlb_port_synth_01.rst
iotlb_port_place_01,iotlb_port,placement,0.0091,0.0,,,,3021,20247,RTL of 2774 um2; worst setup slack at SS with ideal clocks; utilization 53.0% in 80.028 x 71.55 um; supply pins of placement cells open; early sign-off FAIL
iotlb_port_place_02,iotlb_port,placement,0.0208,0.0,,,,3278,22151,RTL of 3009 um2; utilization 63.1% in 76.356 x 68.04 um; early sign-off PARTIAL
iotlb_port_place_03,iotlb_port,placement,0.0189,0.0,,,,3251,21878,RTL of 2973 um2 and 22495 cells; utilization 57.5% in 79.596 x 71.01 um; clk_port slack 0.1547; early sign-off PARTIAL
