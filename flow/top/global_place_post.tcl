# Top global placement, after

# Free the registers that fence.tcl held, for legalization and repair
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 7 "$freed held registers freed after global placement"

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
