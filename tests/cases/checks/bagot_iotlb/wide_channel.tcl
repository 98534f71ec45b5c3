# Moves the west data SRAM of bank 1 four microns west, which widens its pin channel to 14 um.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank\D*1.*way\D*0} [$inst getName]]} {
    set ram $inst
  }
}
set location [$ram getLocation]
$ram setPlacementStatus PLACED
$ram setLocation [expr {[lindex $location 0] - 4 * $dbu}] [lindex $location 1]
$ram setPlacementStatus FIRM
