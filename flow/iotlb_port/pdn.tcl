set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M5 straps are the supply pins, since M6 and above belong to the top. They stand every
# 20 rows in VDD and VSS pairs, centred on the core.
set rail_width [expr {double([[$tech findLayer M1] getWidth]) / $dbu}]
set strap_pitch [expr {20 * $row_height}]
set strap_width 0.12
set strap_spacing 0.072
set strap_offset [expr {fmod($core_width, $strap_pitch) / 2 + ($strap_pitch - 2 * $strap_width - $strap_spacing) / 2}]

define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid partition -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid partition -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
