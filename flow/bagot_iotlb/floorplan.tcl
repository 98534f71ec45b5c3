set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros are placed on the M4 and M5 track grid, rows of 0.27 um included.
set grid_x 0.432
set grid_y 2.16

# Room between the core edge and the macros for the pin jogs
set edge_margin 2.16

# Gap between a partition and its bank, and the channel between facing SRAMs
set partition_gap 12.0
set channel 10.0

# INSTANCES BY MASTER
set partitions {}
set data_rams {}
set tag_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    iotlb_port {
      if {![regexp {port\D*(\d)} [$inst getName] -> index]} {
        utl::error FLW 903 "no port number in partition instance [$inst getName]"
      }
      set partition($index) [$inst getName]
      lappend partitions [$inst getName]
    }
    fakeram_256x128 { lappend data_rams [$inst getName] }
    fakeram_256x64 { lappend tag_rams [$inst getName] }
  }
}
if {[llength $partitions] != 4 || [llength $data_rams] != 8 || [llength $tag_rams] != 8} {
  utl::error FLW 901 "expected 4 partitions, 8 data and 8 tag SRAMs, found [llength $partitions], [llength $data_rams] and [llength $tag_rams]"
}

set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set data_master [[$block findInst [lindex $data_rams 0]] getMaster]
set tag_master [[$block findInst [lindex $tag_rams 0]] getMaster]
set ram_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# SRAM WAYS BY BANK
# Each SRAM is known by the bank and way in its hierarchical name.
foreach name [concat $data_rams $tag_rams] {
  if {![regexp {bank\D*(\d).*way\D*(\d)} $name -> bank way]} {
    utl::error FLW 902 "no bank and way in SRAM instance $name"
  }
  set kind [expr {[lsearch -exact $data_rams $name] >= 0 ? "data" : "tag"}]
  set ram($bank,$kind,$way) $name
}

# Snapping moves a macro towards its neighbour on the west or the core edge
# beside it, so no gap grows past its value and no margin shrinks below it.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# PARTITIONS
# Ports 0 and 1 stand upright against the north edge, 2 and 3 mirrored
# against the south edge, so every partition has its cluster pins outside.
set north_y [snap [expr {$core_top - $edge_margin - $partition_height}] $grid_y]
set south_y [snap_up [expr {$core_bottom + $edge_margin}] $grid_y]
set band_width [expr {6 * $ram_width + 3 * $channel}]
set row_width [expr {2 * $partition_width + 2 * $partition_gap + $band_width}]
set west_x [snap [expr {$core_left + 0.2 * ($core_right - $core_left - $row_width)}] $grid_x]
set band_x [snap [expr {$west_x + $partition_width + $partition_gap}] $grid_x]
set east_x [snap [expr {$band_x + $band_width + $partition_gap}] $grid_x]

foreach index {0 1 2 3} x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] orient {R0 R0 MX MX} {
  place_macro -macro_name $partition($index) -location [list $x $y] -orientation $orient
}

# SRAM BANDS
# Three pairs per bank from west to east: data ways 0 and 1, the tag
# stacks, data ways 2 and 3. The left SRAM of a pair is mirrored so that
# both face their pins, on the left edge of the master, across the channel.
# Backs of neighbouring pairs abut.
set north_ram_y [snap [expr {$core_top - $edge_margin - $data_height}] $grid_y]
set south_ram_y $south_y

# The two tag SRAMs of a stack stand one grid step apart, the lower one of the north bank
# reaching that far into the centre band. Abutted, the lowest read-data pin of the upper SRAM
# lay within M4 spacing of the obstruction below it (run bagot_iotlb_route_16). The gap lies
# inside the macros' row halo, so it holds no row. A hard blockage there as well cut the free
# area that global placement counted in the pass-through fences by 163 um2, and the east fence
# diverged (GPL-0307).
set stack_gap $grid_y
foreach bank {0 1} ram_y [list $north_ram_y $south_ram_y] {
  set lower_y [expr {$bank == 0 ? $ram_y - $stack_gap : $ram_y}]
  set upper_y [expr {$lower_y + $tag_height + $stack_gap}]
  set x $band_x
  foreach pair {{0 1} tags {2 3}} {
    set right_x [expr {$x + $ram_width + $channel}]
    if {$pair eq "tags"} {
      foreach way {0 1} y [list $lower_y $upper_y] {
        place_macro -macro_name $ram($bank,tag,$way) -location [list $x $y] -orientation MY
      }
      foreach way {2 3} y [list $lower_y $upper_y] {
        place_macro -macro_name $ram($bank,tag,$way) -location [list $right_x $y] -orientation R0
      }
    } else {
      place_macro -macro_name $ram($bank,data,[lindex $pair 0]) -location [list $x $ram_y] -orientation MY
      place_macro -macro_name $ram($bank,data,[lindex $pair 1]) -location [list $right_x $ram_y] -orientation R0
    }
    set x [expr {$right_x + $ram_width}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL MOUTHS
# Soft blockages keep logic out of the open end of each SRAM channel, where
# the pair's address, write data and read data wires enter from the centre
# band. The channel itself stays open for the pair's input registers.
set mouth_depth 6.0
set mouth_apron 4.0
foreach bank {0 1} ram_y [list $north_ram_y $south_ram_y] {
  if {$bank == 0} {
    set mouth_bottom [expr {$ram_y - $mouth_apron}]
    set mouth_top [expr {$ram_y + $mouth_depth}]
  } else {
    set mouth_bottom [expr {$ram_y + $data_height - $mouth_depth}]
    set mouth_top [expr {$ram_y + $data_height + $mouth_apron}]
  }
  for {set pair 0} {$pair < 3} {incr pair} {
    set left [expr {$band_x + $pair * (2 * $ram_width + $channel) + $ram_width}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($mouth_bottom * $dbu)}] \
      [expr {round(($left + $channel) * $dbu)}] [expr {round($mouth_top * $dbu)}]]
    $blockage setSoft
  }
}

# PASS-THROUGH STRIPS
# The read-data network registers at the west edge and again at the east
# edge. Fences hold each stage in its strip, so the cycle between them
# carries the whole crossing of the die.
proc fence {block name left bottom right top patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 904 "fence $name matches no instance ($patterns)"
  }
  utl::info FLW 905 "fence $name holds $members instances"
}

# Each strip is a whole number of sites wide, so that legal cells lie inside. Half of a strip
# is taken by taps, rails and pins, and the buffers of timing-driven placement doubled its cell
# area, so at 112 sites its fence sat at the placement density and global placement did not
# converge in it (GPL-0307).
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set strip_width [expr {160 * $site_width}]
fence $block rdn_west $core_left $core_bottom [expr {$core_left + $strip_width}] $core_top {*u_passthru.west_* *u_passthru.u_gate_west*}
fence $block rdn_east [expr {$core_right - $strip_width}] $core_bottom $core_right $core_top {*u_passthru.out_* *u_passthru.u_gate_east*}
