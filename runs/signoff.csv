name,figure,value
iotlb_port,bench_bank_lookups_per_cycle,1
iotlb_port,bench_port_hits_per_cycle,1
iotlb_port,cell_area_um2,3587.12
iotlb_port,core_area_um2,5652.11
iotlb_port,die_area_um2,5903.06
iotlb_port,excepted_endpoints,554
iotlb_port,exceptions,12
iotlb_port,hold_slack_ns,0.006706
iotlb_port,max_delays_ns,1
iotlb_port,period_ns,1.25
iotlb_port,power_mw,10.0719
iotlb_port,setup_slack_ns,0.012814
iotlb_port,synth_cells,22568
iotlb_port,timed_endpoints,24099
iotlb_port,wire_length_um,135204
