# SRAM CLOCK PINS
# The tree builder would hang the SRAMs on the partitions' macro tree, well ahead of the
# registers that drive them. Their clock pins come off the clock net here and are tapped from
# the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { utl::error FLW 960 "SRAM [$inst getName] has no clock net" }
  lappend ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 961 "[expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off for the tree build."

# PARTITION CLOCK PINS
# The partitions' clk_core pins come off too. The tree builder would balance the top's
# registers against the insertion that the partition's view states, on a macro tree across the
# die, which came to 785 ps at the registers. They are fed from the clk_core port after the
# build instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iotlb_port"} continue
  [$inst findITerm clk_core] disconnect
}
