source $::env(IOTLB_ROOT)/constraints/iotlb_port/func.sdc

# Repair runs with the scan enable and test mode free, so the stitched shift paths are
# repaired in the same session as the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
