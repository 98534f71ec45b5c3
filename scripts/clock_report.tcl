# Usage: the inputs of flat_timing.tcl with FLAT_MODE=func, and CLOCK_SRAMS=count,
#        sta -no_init -no_splash -exit clock_report.tcl

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set sram_count [setting CLOCK_SRAMS 16]

# TARGETS
# Insertion is judged at SS, where the specification sets it, and skew at both corners. The
# specification gives the SRAM lead and the APB insertion as "about" a value; the bands around
# them are ours.
set judge_insertion [expr {$corner eq "slow"}]
set sram_lead_ps 35
set sram_lead_band_ps 10
set apb_insertion_ps 450
set apb_band_ps 50

# ACTIVE EDGES
# A register's edge is the one that launches its output, read once for each Liberty cell.
proc active_edge {instance} {
  set cell [get_property $instance ref_name]
  if {![info exists ::edge_of($cell)]} {
    set ::edge_of($cell) ""
    set library_cell [get_lib_cells -quiet */$cell]
    if {[llength $library_cell]} {
      foreach arc_set [[lindex $library_cell 0] timing_arc_sets] {
        if {[$arc_set role] ne "Reg Clk to Q"} continue
        set ::edge_of($cell) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::edge_of($cell)
}

# Insertion at a clock pin is the arrival of its active edge less the edge's time at the source,
# midway between early and late, so that the 5% derate does not count as skew.
proc insertion {pin edge clock} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
  set source [sta::time_sta_ui [$clock time $edge]]
  return [expr {($early + $late) / 2 - $source}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc judge {clock what passed measured} {
  puts [format "%s: %-9s %-34s %-24s %s" $::label $clock $what $measured [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} { fail "$clock $what: $measured" }
}

# REGISTERS
# Flops are every edge-triggered register except the SRAMs, which are listed apart.
set arrival_at {}
set clocked {}
set summary {}
set sram_at {}
set lead_at {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set instance [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $instance ref_name]]} continue
    set pin_name [get_full_name $pin]
    set edge [active_edge $instance]
    if {$edge eq ""} { stop "$pin_name: no clock-to-output arc in [get_property $instance ref_name]" }
    set time [insertion $pin $edge $clock]
    if {$time eq ""} { stop "$pin_name: no arrival of clock $name" }
    dict set arrival_at $pin_name $time
    dict set clocked $pin_name 1
    lappend values $time
  }
  if {![llength $values]} { stop "clock $name reaches no flop" }
  dict set summary $name flops $values
}

set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] flops are reached by no clock, first [lindex $unclocked 0]"
}
set latches [llength [all_registers -level_sensitive -cells]]
if {$latches} { puts "$label: $latches level-sensitive registers are left out of the flop counts" }

# SRAMS
# The lead of an SRAM is the mean insertion of the flops that drive its inputs less its own.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
if {[llength $srams] != $sram_count} { fail "[llength $srams] SRAMs, expected $sram_count" }
foreach sram $srams {
  set sram_name [get_full_name $sram]
  set clock_pin [get_pins $sram_name/clk]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    fail "$sram_name/clk is reached by [llength $clocks] clocks"
    continue
  }
  set clock [lindex $clocks 0]
  set name [get_name $clock]
  set time [insertion $clock_pin rise $clock]
  if {$time eq ""} { stop "$sram_name/clk: no arrival of clock $name" }

  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set drivers {}
  foreach instance [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    foreach pin [get_pins -quiet -of_objects $instance] {
      set pin_name [get_full_name $pin]
      if {[dict exists $arrival_at $pin_name]} { lappend drivers [dict get $arrival_at $pin_name] }
    }
  }
  if {![llength $drivers]} {
    fail "$sram_name: no flop drives its inputs"
    continue
  }
  lassign [spread $drivers] low mean high
  dict lappend sram_at $name $time
  dict lappend lead_at $name [expr {$mean - $time}]
  puts [format "%s: sram %-40s %-9s insertion %6.1f ps  driving flops %4d at %6.1f to %6.1f ps  lead %5.1f ps" \
          $label $sram_name $name $time [llength $drivers] $low $high [expr {$mean - $time}]]
}

# TABLE
puts [format "%s: %-9s %6s  %-26s %6s  %4s %-26s %s" $label clock flops "flop insertion min/mean/max" skew \
        srams "SRAM insertion min/mean/max" "SRAM lead min/mean/max"]
dict for {name data} $summary {
  set flops [dict get $data flops]
  lassign [spread $flops] low mean high
  set srams {}
  set sram_text "-"
  set lead_text "-"
  set sram_low $low
  set sram_high $high
  if {[dict exists $sram_at $name]} {
    set srams [dict get $sram_at $name]
    lassign [spread $srams] sram_low sram_mean sram_high
    set sram_text [format "%.1f / %.1f / %.1f" $sram_low $sram_mean $sram_high]
    set lead_text [format "%.1f / %.1f / %.1f" {*}[spread [dict get $lead_at $name]]]
  }
  puts [format "%s: %-9s %6d  %-26s %6.1f  %4d %-26s %s" $label $name [llength $flops] \
          [format "%.1f / %.1f / %.1f" $low $mean $high] [expr {$high - $low}] \
          [llength $srams] $sram_text $lead_text]
  dict set summary $name figures [list $low $mean $high [expr {min($low, $sram_low)}] [expr {max($high, $sram_high)}]]
}

# JUDGEMENT
dict for {name data} $summary {
  lassign [dict get $data figures] low mean high all_low all_high
  set skew [expr {$high - $low}]
  if {$name eq "clk_core"} {
    if {$judge_insertion} {
      judge $name "insertion at most 600 ps" [expr {$all_high <= 600}] [format "max %.1f ps" $all_high]
    }
    judge $name "skew with SRAMs at most 100 ps" [expr {$all_high - $all_low <= 100}] \
      [format "%.1f ps" [expr {$all_high - $all_low}]]
    judge $name "flops within 65 ps" [expr {$skew <= 65}] [format "%.1f ps" $skew]
    if {$judge_insertion && [dict exists $lead_at $name]} {
      lassign [spread [dict get $lead_at $name]] lead_low lead_mean lead_high
      set passed [expr {$lead_low >= $sram_lead_ps - $sram_lead_band_ps && $lead_high <= $sram_lead_ps + $sram_lead_band_ps}]
      judge $name "SRAM lead $sram_lead_ps +- $sram_lead_band_ps ps" $passed \
        [format "%.1f to %.1f ps" $lead_low $lead_high]
    }
  } elseif {[string match clk_port* $name]} {
    if {$judge_insertion} {
      judge $name "insertion 300 to 350 ps" [expr {$mean >= 300 && $mean <= 350}] [format "mean %.1f ps" $mean]
    }
    judge $name "skew at most 80 ps" [expr {$skew <= 80}] [format "%.1f ps" $skew]
  } elseif {$name eq "clk_apb"} {
    if {$judge_insertion} {
      judge $name "insertion $apb_insertion_ps +- $apb_band_ps ps" \
        [expr {abs($mean - $apb_insertion_ps) <= $apb_band_ps}] [format "mean %.1f ps" $mean]
    }
    judge $name "skew at most 80 ps" [expr {$skew <= 80}] [format "%.1f ps" $skew]
  } else {
    puts "$label: $name has no target"
  }
}

if {$failures} {
  puts "$label: $failures failures"
  exit 1
}
puts "$label: every target met"
