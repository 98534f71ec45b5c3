# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the cell rows of the
# partitions, and a mesh of M7, M8 and M9 over the whole die. M9 carries the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand every 20 rows, as in the partitions. Every strap drops a via stack onto
# each rail, and at a pitch of 2.16 um their M4 landings took 35% of the M4 tracks in the centre
# band, which global routing barely counts (bagot_iotlb_route_13).
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4

# M5 PHASE
# The rows in a channel between two macros draw their current from the M5 straps inside it
# alone. With one strap of a rail there, the far ends of the rows hang on 5 um of M1 and M2
# rail, and the worst VDD drop of the top sat at such an end (bagot_iotlb_route_23). The phase
# of the straps is chosen so that every channel holds two straps of each rail, as far from its
# edges as it can. The grid cuts a strap within the macro halo plus one spacing of a macro.
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set halo 1.0
set keep_out [expr {$halo + $m5_spacing}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set channels [macro_channels $block 13.0]
if {[llength $channels] == 0} {
  utl::error FLW 1030 "no channel between macros found for the M5 phase"
}

set m5_offset ""
set best_margin -1.0
for {set step 0} {$step < 450} {incr step} {
  set offset [expr {$step * 0.012}]
  set margin 1e9
  foreach channel $channels {
    lassign $channel left right
    set low [expr {$left + $keep_out}]
    set high [expr {$right - $keep_out}]
    set first [expr {$core_left + $offset - $m5_width / 2.0}]
    set first [expr {$first + ceil(($low - $first) / $m5_pitch - 1e-9) * $m5_pitch}]
    set last [expr {$first + $m5_pitch + $pair_width}]
    set margin [expr {min($margin, $first - $low, $high - $last)}]
  }
  if {$margin > $best_margin + 1e-9} {
    set best_margin $margin
    set m5_offset $offset
  }
}
if {$best_margin < 0} {
  utl::error FLW 1031 "no M5 phase gives every channel two straps of each rail"
}
utl::info FLW 1032 [format "M5 straps at offset %.3f um: two of each rail in each of %d channels, %.2f um from their edges" \
  $m5_offset [llength $channels] $best_margin]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing of the sign-off deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply pins are M4 rails across the whole width: M5 straps drop
# onto them from the M6 straps of the core grid.
define_pdn_grid -macro -name rams -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# PARTITIONS
# Each partition brings its own M5 straps as supply pins, and the M6
# straps of the core grid cross them.
define_pdn_grid -macro -name partitions -cells iotlb_port -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}
