source $::env(TOP_REPO)/constraints/bagot_iotlb/func.sdc

# The flow runs with the scan enable and test mode free, so that scan_en gets
# its buffer tree and the stitched shift paths are repaired with the rest.
unset_case_analysis [get_ports {scan_en test_mode}]

# CLUSTER INPUT HOLD
# At this level clk_portN reaches registers only inside the partitions, so the cluster inputs'
# budgets count from the ideal edge, about 330 ps ahead of the partitions' port registers, and
# holding them here would take about 270 ps of delay on each input. Their hold is judged by flat
# timing, where those registers are seen, and by the partition's own sign-off.
set_false_path -hold -from [get_ports -filter "direction == input" "port*_req_* port*_rsp_*"]
