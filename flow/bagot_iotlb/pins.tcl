set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iotlb_port" && [regexp {port\D*(\d)} [$inst getName] -> index]} {
    set partition($index) $inst
  }
}

# CLUSTER PINS
# A cluster's pins and its partition's scan chains sit on the die edge over
# the outer edge of its partition.
foreach n {0 1 2 3} edge {top top bottom bottom} {
  set box [$partition($n) getBBox]
  set chains {}
  for {set chain [expr {16 * $n}]} {$chain < 16 * ($n + 1)} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set from [expr {[$box xMin] / double($dbu)}]
  set to [expr {[$box xMax] / double($dbu)}]
  set_io_pin_constraint -region $edge:$from-$to -pin_names [concat [get_ports port${n}_*] [get_ports $chains]]
}

# CLUSTER CLOCKS
# Each clock enters straight over the clock pin of its partition.
foreach n {0 1 2 3} y [list $die_top $die_top $die_bottom $die_bottom] {
  set box [[$partition($n) findITerm clk_port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name clk_port$n -layer M5 -location [list $x $y] -pin_size {0.024 0.4} -force_to_die_boundary
}

# WEST EDGE
set_io_pin_constraint -region left:* -pin_names [get_ports rdn_in_*]

# EAST EDGE
# The core clock enters at the middle of the east edge, next to the trunk
# along the centre band.
place_pin -pin_name clk_core -layer M4 -location [list $die_right [expr {($die_bottom + $die_top) / 2.0}]] \
  -pin_size {0.4 0.024} -force_to_die_boundary
# The top's own chains follow the partitions' 64 on the scan ports.
set top_chains {}
for {set chain 64} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east [get_ports {walk_* cas_* inv_* apb_* rdn_out_* clk_apb rst_core_n scan_en test_mode}]
set_io_pin_constraint -region right:* -pin_names [concat $east [get_ports $top_chains]]
