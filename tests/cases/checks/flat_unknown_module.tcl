# Gives the fourth partition a module name that neither netlist defines, in a copy of the top
# netlist.
set source [open $env(FLAT_TOP_NETLIST)]
set text [read $source]
close $source
if {![regsub {\miotlb_port(\s+u_port3\s*\()} $text {iotlb_port_old\1} text]} {
  error "no instance u_port3 in $env(FLAT_TOP_NETLIST)"
}
set copy [open $work/unknown_module.v w]
puts -nonewline $copy $text
close $copy
set env(FLAT_TOP_NETLIST) $work/unknown_module.v
