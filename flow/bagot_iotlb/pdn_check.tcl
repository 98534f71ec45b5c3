# CHANNEL STRAPS
# Every channel between macros must hold two M5 straps of each supply net over its whole height.
source [file join [file dirname [info script]] channels.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channels [macro_channels $block 13.0]
if {[llength $channels] == 0} {
  utl::error FLW 1033 "no channel between macros to check"
}

set short 0
foreach channel $channels {
  lassign $channel left right bottom top
  foreach name {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set x_low [expr {[$box xMin] / double($dbu)}]
        set x_high [expr {[$box xMax] / double($dbu)}]
        set y_low [expr {[$box yMin] / double($dbu)}]
        set y_high [expr {[$box yMax] / double($dbu)}]
        if {$x_low >= $left && $x_high <= $right && $y_low <= $bottom + 1.0 && $y_high >= $top - 1.0} {
          incr straps
        }
      }
    }
    if {$straps < 2} {
      utl::warn FLW 1034 [format "channel x %.3f to %.3f, y %.3f to %.3f holds %d M5 straps of %s" \
        $left $right $bottom $top $straps $name]
      incr short
    }
  }
}
if {$short > 0} {
  utl::error FLW 1035 "$short channel rails have fewer than two M5 straps"
}
utl::info FLW 1036 "[llength $channels] channels between macros hold two M5 straps of each rail"

# RAIL FEEDS
# Every point of every row's two rails must lie within max_feed of a via stack from the M5
# straps. A strap stops at the macro halo, so the rail of a row beside a macro's edge may get
# no via at all.
set max_feed 3.5
set feeds {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[[[$box getBlockVia] getBottomLayer] getName] ne "M2"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend feeds $y [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
dict for {y xs} $feeds {
  dict set feeds $y [lsort -integer $xs]
}

set tolerance [expr {round(0.01 * $dbu)}]
set limit [expr {$max_feed * $dbu}]
set unfed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach rail_y [list [$box yMin] [$box yMax]] {
    set xs {}
    dict for {y row_xs} $feeds {
      if {abs($y - $rail_y) <= $tolerance} {
        foreach x $row_xs {
          if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend xs $x }
        }
      }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] == 0} {
      set worst [expr {[$box xMax] - [$box xMin]}]
    } else {
      set worst [expr {max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end])}]
      foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set worst [expr {max($worst, ($right - $left) / 2)}]
      }
    }
    if {$worst > $limit} {
      if {$unfed < 10} {
        utl::warn FLW 1040 [format "row %s, rail at y %.3f: a point %.2f um from the nearest via stack" \
          [$row getName] [expr {$rail_y / double($dbu)}] [expr {$worst / double($dbu)}]]
      }
      incr unfed
    }
  }
}
if {$unfed > 0} {
  utl::error FLW 1041 "$unfed row rails have points more than $max_feed um from a via stack"
}
utl::info FLW 1042 "every row rail lies within $max_feed um of a via stack"
