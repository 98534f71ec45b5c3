set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
  utl::error FLW 900 "Scan enable port $::env(SCAN_ENABLE_PORT) has no net."
}

# SCAN SWAP
# Scan inputs stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $name."
  }

  # The scan twin has more pins, so odb can't swap the master in place.
  set old_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${old_name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_inst findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $old_name
  incr swapped
}

# Flops that have no scan twin would stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 903 "[$inst getName] ([$master getName]) has no scan twin."
  }
}
utl::info FLW 904 "Swapped $swapped flops to scan flops."
