source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# OpenRCX rewrites the wires that it extracts (min-area patches and segments are lost), and a
# detailed route of that database then starts from hundreds of thousands of violations. The
# ECO's parasitics therefore come from this session of their own, which writes nothing else.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
file delete $::env(DESIGN_NAME).totCap
