# CHANNELS BETWEEN MACROS
# Each channel is {left right bottom top} in um: the space between two macros side by side
# (SRAM and SRAM, or partition and SRAM) that is at most max_width wide, over the height that
# both macros share.
proc macro_channels {block max_width} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  set channels {}
  foreach west $boxes {
    lassign $west west_left west_bottom west_right west_top
    foreach east $boxes {
      lassign $east east_left east_bottom east_right east_top
      set width [expr {$east_left - $west_right}]
      set bottom [expr {max($west_bottom, $east_bottom)}]
      set top [expr {min($west_top, $east_top)}]
      if {$width > 0.01 && $width <= $max_width && $top > $bottom} {
        lappend channels [list $west_right $east_left $bottom $top]
      }
    }
  }
  return [lsort -unique $channels]
}
