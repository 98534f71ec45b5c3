# Usage: CHECK_SETTINGS=flow/LEVEL/checks.tcl CHECK_DB=placed.odb openroad -exit -no_init scripts/check_floorplan.tcl

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "unknown layer $name" }
  return [$layer getRoutingLevel]
}
set top_level [level $max_routing_layer]

# Supply straps may go above the signal layers where the level carries its own mesh.
if {![info exists max_supply_layer]} { set max_supply_layer $max_routing_layer }
set supply_level [level $max_supply_layer]

# UTILIZATION
# Cells, taps and macros over the core, fill and decap aside.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (%.0f um2 over %.0f um2 of core, target %s%%)" $utilization $cell_area $core_area $utilization_pct]
if {abs($utilization - $utilization_pct) > $utilization_tolerance_pct} {
  fail [format "utilization %.1f%% is more than %s points from %s%%" $utilization $utilization_tolerance_pct $utilization_pct]
}

# PIN EDGES AND LAYERS
set die [$block getDieArea]
foreach term [$block getBTerms] {
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    if {[$pin getPlacementStatus] eq "NONE"} { fail "pin of $name is not placed" }
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} { fail "supply pin $name is on [$layer getName], not $supply_pin_layer" }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} { fail "pin $name is on [$layer getName], above $max_routing_layer" }
      set edge ""
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {[$box yMin] == [$die yMin]} { set edge south }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box xMax] == [$die xMax]} { set edge east }
      set expected ""
      foreach {side patterns} $pin_edges {
        foreach pattern $patterns {
          if {$expected eq "" && [string match $pattern $name]} { set expected $side }
        }
      }
      if {$expected eq ""} {
        fail "port $name has no edge in the settings"
      } elseif {$edge ne $expected} {
        fail "pin $name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, not $expected"
      }
    }
  }
}

# ROUTING LAYERS AND KEEP-OUTS
# Layers above the top routing layer belong to the level above.
set config [read [open $config_file]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> configured] || $configured ne $max_routing_layer} {
  fail "$config_file does not set MAX_ROUTING_LAYER = $max_routing_layer"
}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getGeometry] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} { fail "obstruction on [$layer getName]" }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set allowed ""
  foreach {pattern orientations} $macro_orientations {
    if {$allowed eq "" && ([string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]])} {
      set allowed $orientations
    }
  }
  if {[$inst getOrient] ni $allowed} {
    fail "macro [$inst getName] stands in [$inst getOrient], allowed: $allowed"
  }
}
if {$max_channel_um ne ""} {
  foreach inst $macros {
    set box [$inst getBBox]
    set nearest ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
      set gap [expr {([$other_box xMin] - [$box xMax]) / $dbu}]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    if {$nearest ne "" && $nearest > $max_channel_um} {
      fail [format "channel east of %s is %.1f um, more than %s um" [$inst getName] $nearest $max_channel_um]
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
