# Usage: IMAGE_DB=placed.odb IMAGE=picture.png openroad -exit -no_init scripts/save_layout_image.tcl

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

set ::image_resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
set units {}
# A flat netlist keeps the hierarchy in its names, with '.' after a unit's instance name.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^([^/]+)/} $name -> unit] || [regexp {^((?:u|g)_[^.]+)\.} $name -> unit]} {
    dict lappend units $unit $name
  }
}

# Units by size, the largest in the first highlight colour.
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} [lmap {unit names} $units {list $unit $names}]]
set ::highlights {}
set group 0
foreach entry $order {
  lassign $entry unit names
  if {$group > 7} break
  lappend ::highlights $group $names
  puts "colour $group: $unit ([llength $names] cells)"
  incr group
}

# Highlights need the GUI, which runs offscreen here.
gui::show {
  foreach {group names} $::highlights {
    foreach name $names { gui::highlight_inst $name $group }
  }
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::image_resolution $::env(IMAGE)
} false
