# Every plain flop becomes the scan flop of the same drive and Vt, under the
# same name, with its scan enable on the scan_en port. Scan inputs stay open
# until the chains are stitched. SRAMs and partitions are macros and keep
# their own test access.
# The scan flop has two pins more, which swapMaster refuses, so each flop is
# rebuilt in place.

set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  utl::error FLW 910 "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

# A standard-cell register left without a scan twin would stay out of every chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 912 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 913 "swapped $swapped flops to scan flops"
