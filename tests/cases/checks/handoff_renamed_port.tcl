# Renames the cluster's request valid in the partition's constraints at SS, so that two input
# delays name a port that the netlist does not have.
set sdc $views/iotlb_port_${mode}_slow.sdc
set source [open $sdc]
set text [read $source]
close $source
if {![regsub -all {\[get_ports \{req_valid\}\]} $text {[get_ports {req_valid_q}]} text]} {
  error "no delay on req_valid in $sdc"
}
file delete $sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
