# Holds scan_en and test_mode at the ports in shift, so the clock gates' test enables are constant.
file mkdir $work/sdc
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
file copy -force $root/constraints/bagot_iotlb/shift.sdc $work/sdc/shift.sdc
set file [open $work/sdc/shift.sdc a]
puts $file "set_case_analysis 1 \[get_ports {scan_en test_mode}\]"
close $file
set env(FLAT_SDC_DIR) $work/sdc
