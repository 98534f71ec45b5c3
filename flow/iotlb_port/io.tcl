set block [ord::get_db_block]

# PIN EDGES
# The partition stands in R0 at the top's north edge and in MX at its south edge, so north is
# always the outer edge, facing the cluster, and south faces the crossbar.
set north_patterns {req_* rsp_* clk_port rst_port_n scan_* test_mode}
set south_patterns {core_* clk_core rst_core_n}

set north {}
set south {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} { lappend north $name; break }
  }
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} { lappend south $name; break }
  }
  if {($name in $north) == ($name in $south)} {
    utl::error FLW 920 "Port $name must match exactly one edge."
  }
}

set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
