# Renames the third partition in a copy of the top netlist, so that its parasitics have no
# instance to go to.
set source [open $env(FLAT_TOP_NETLIST)]
set text [read $source]
close $source
if {![regsub {(\miotlb_port\s+)u_port2(\s*\()} $text {\1u_port_2\2} text]} {
  error "no instance u_port2 in $env(FLAT_TOP_NETLIST)"
}
set copy [open $work/renamed.v w]
puts -nonewline $copy $text
close $copy
set env(FLAT_TOP_NETLIST) $work/renamed.v
