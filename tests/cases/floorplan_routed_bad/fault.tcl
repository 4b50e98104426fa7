# ----------------------------------------------------------------------------
# fault.tcl  Cells taken out of a routed tile
# ----------------------------------------------------------------------------
# About 300 um2 of cells go, which leaves the tile below 57%
set removed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set removed [expr {$removed + [um [$master getWidth]] * [um [$master getHeight]]}]
    odb::dbInst_destroy $inst
    if {$removed > 300.0} {
      break
    }
  }
}
