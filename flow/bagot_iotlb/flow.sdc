source $::env(TOP_REPO)/constraints/bagot_iotlb/func.sdc

# The flow runs with the scan enable and test mode free, so that scan_en gets
# its buffer tree and the stitched shift paths are repaired with the rest.
unset_case_analysis [get_ports {scan_en test_mode}]
