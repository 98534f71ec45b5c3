# Usage: HANDOFF_STEP=netlist|lef|lib|sdc HANDOFF_DB=6_final.odb HANDOFF_DIR=dir [HANDOFF_MACRO_LIBS="a.lib b_%.lib"] openroad -exit handoff.tcl

set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]

# LIBRARIES
proc read_corner {corner {scene ""}} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_${process}_nldm_2\[12\]*]
  set macros [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]
  foreach macro $macros {
    lappend files [string map [list % $corner] $macro]
  }
  foreach file $files {
    if {$scene eq ""} { read_liberty $file } else { read_liberty -corner $scene $file }
  }
}

# NETLISTS
# Cells without a timing view (taps, fillers) stay out of the plain netlist, so that any
# timer can link it. The netlist with supplies keeps every cell.
if {$step eq "netlist"} {
  read_corner slow
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  write_verilog -include_pwr_gnd $out/$design.pg.v
  exit
}

# LEF
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# TIMING MODEL AT ONE CORNER
# As for the partition's views, the constraints hold clocks alone, because the model writer
# counts an input driver into every arc.
if {$step eq "lib"} {
  set corner $::env(HANDOFF_CORNER)
  define_corners $corner
  read_corner $corner $corner
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  exit
}

# CONSTRAINTS OF ONE MODE AT ONE CORNER
# The session reads as the sign-off does, parasitics first and one corner alone, so that the
# working constraints pick the same reference registers. The parasitics are read again after
# the constraints because the loads that they set are timed wrongly until then.
if {$step ne "sdc"} {
  error "handoff: unknown step $step"
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
define_corners $corner
read_corner $corner $corner
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set written $out/${design}_${mode}_$corner.written.sdc
write_sdc -no_timestamp $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

# CLOCK ARRIVALS AS NUMBERS
# The working constraints count port delays from the clock pin of the register nearest the
# clock's mean arrival (at_mean_arrival), which a plain timer has no way to find. Each such delay
# is written against the ideal edge instead, moved by that register's arrival: later for an
# input, earlier for an output, with the late arrival for -max and the early one for -min, as
# the timer takes them from the reference pin.
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
sta::worst_slack_cmd max
set arrivals {}
foreach line $lines {
  if {[string first -reference_pin $line] < 0} continue
  if {![regexp $pattern $line -> command kind delay clock middle pin rest]} {
    error "handoff: a reference pin in a line that this script does not read: $line"
  }
  set edge [expr {[string match "* -clock_fall*" $middle] ? "fall" : "rise"}]
  if {[dict exists $arrivals $pin $clock $edge]} continue
  set vertex [lindex [[get_pins $pin] vertices] 0]
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      if {$key eq [list $clock $corner $edge]} {
        dict set arrivals $pin $clock $edge $corner $side [sta::time_sta_ui $time]
      }
    }
  }
}

set source_name [string map [list $::env(IOTLB_ROOT)/ {}] [file normalize $::env(HANDOFF_SDC)]]
set text [list "# Written by flow/common/handoff.tcl from $source_name for the $corner corner."]
if {[dict size $arrivals]} {
  lappend text "# Port delays count from the ideal clock edge. These reference registers' clock arrivals"
  lappend text "# (ps, early and late) were added to the input delays and taken from the output delays:"
  dict for {pin clocks} $arrivals {
    dict for {clock edges} $clocks {
      dict for {edge times} $edges {
        lappend text [format "#   %-10s %-4s %8.2f %8.2f  %s" $clock $edge \
                        [dict get $times $corner min] [dict get $times $corner max] $pin]
      }
    }
  }
}
lappend text "set_units -time ps -capacitance fF"
foreach line $lines {
  if {![regexp $pattern $line -> command kind delay clock middle pin rest]} {
    lappend text $line
    continue
  }
  # A delay for both sides becomes one line for each.
  set edge [expr {[string match "* -clock_fall*" $middle] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[string match "* -$side *" "$middle $rest "]} { lappend sides $side }
  }
  if {$sides eq ""} {
    set sides {min max}
    set middle "$middle -SIDE"
  }
  foreach side $sides {
    set arrival [dict get $arrivals $pin $clock $edge $corner $side]
    set moved [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    lappend text [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $moved $clock \
                    [string map [list -SIDE -$side] $middle] $rest]
  }
}
set target [open $out/${design}_${mode}_$corner.sdc w]
puts -nonewline $target [join $text \n]
close $target
