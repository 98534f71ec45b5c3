# RETURN REGISTERS AT THE PARTITION PINS
# The crossbar's return registers (cycle 4 of a lookup) belong at the partition's core_rsp_ pins,
# since the partition spends most of the cycle after them: the slot bits fan out to the response
# queue's write decode. Placement had pulled the west ports' registers towards their input logic
# in the east, about 350 um from their pins, and the flat setup of the slot bits into port 2 came
# to -211 ps (bagot_iotlb_route_23). Each register, with the buffers and inverters between it and
# its pin, is moved to just outside the partition's core edge in front of its pin, and detailed
# placement legalizes it there. The route from the banks and the fill unit then takes the cycle
# before the register, as the lookup pipeline plans it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set edge_distance [expr {round(3.0 * $dbu)}]

# The pass-through fences admit no other cell, so a target inside one moves to its nearer side.
set fences {}
foreach region [$block getRegions] {
  foreach fence_box [$region getBoundaries] {
    lappend fences [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]]
  }
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# The register behind an input pin, and the repeaters between them
proc register_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return {} }
    lappend chain $driver
    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} { return $chain }
    if {![is_repeater $driver]} { return {} }
    set net ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {$net eq ""} { return {} }
  }
  return {}
}

set moved 0
set unregistered {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "iotlb_port"} continue
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    if {![string match core_rsp_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set chain [register_chain $iterm]
    if {[llength $chain] == 0} {
      lappend unregistered "[$partition getName]/[[$iterm getMTerm] getName]"
      continue
    }

    # In front of the pin, outside the partition's row halo
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $edge_distance}]
    } else {
      set y [expr {[$box yMax] + $edge_distance}]
    }
    set margin [expr {round(1.0 * $dbu)}]
    foreach fence $fences {
      lassign $fence left bottom right top
      if {$pin_x >= $left && $pin_x <= $right && $y >= $bottom && $y <= $top} {
        set pin_x [expr {$pin_x - $left < $right - $pin_x ? $left - $margin : $right + $margin}]
      }
    }
    foreach inst $chain {
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      $inst setLocation $x $y
      incr moved
    }
  }
}
if {[llength $unregistered] > 0} {
  utl::error FLW 1037 "no register drives [llength $unregistered] core_rsp_ pins: [lrange $unregistered 0 9]"
}
if {$moved == 0} {
  utl::error FLW 1038 "no return register found at the partitions' core_rsp_ pins"
}
utl::info FLW 1039 "moved $moved return registers and repeaters to the partitions' core_rsp_ pins"
