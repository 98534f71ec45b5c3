# Drops the output delays of the cluster's response valid from the partition's constraints at SS.
set sdc $views/iotlb_port_${mode}_slow.sdc
set source [open $sdc]
set text [read $source]
close $source
if {![regsub -all -line {^set_output_delay .*\[get_ports \{rsp_valid\}\]\n} $text {} text]} {
  error "no output delay on rsp_valid in $sdc"
}
file delete $sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
