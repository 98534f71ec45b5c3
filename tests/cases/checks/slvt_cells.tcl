# Swaps every other logic cell to its SLVT flavour.
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem]} continue
  if {[incr count] % 2} continue
  set slvt [$db findMaster ${stem}SL]
  if {$slvt ne "NULL"} { $inst swapMaster $slvt }
}
