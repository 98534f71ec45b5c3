# Usage: VIEW_STAGE=6_final VIEW_CORNER=slow|typical|fast|lef VIEW_DIR=dir openroad -exit views.tcl

set results $::env(RESULTS_DIR)
set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)
read_db $results/$stage.odb

# LEF
if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/iotlb_port.lef
  exit
}

# ONE CORNER
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${lib_corner}_nldm_2\[12\]*] {
  read_liberty -corner $corner $lib
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(IOTLB_ROOT)/flow/iotlb_port/views.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(IOTLB_ROOT)/flow/common/set_rc.tcl
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
# The top adds its own clock entry, so the model holds only the tree inside the partition.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name iotlb_port_$corner -cell_name iotlb_port $::env(VIEW_DIR)/iotlb_port_$corner.lib
