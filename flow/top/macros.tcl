# Lane placement

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Find the lanes and order them west to east by index
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vlsu_lane"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 10 "lane [$inst getName] has no index"
  }
  lappend lanes [list $index $inst]
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 8} {
  utl::error FLW 11 "found [llength $lanes] lanes, not 8"
}

# Place them in one row above the spine
set master [[lindex $lanes 0 1] getMaster]
set outline [::outline::top_outline [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
foreach entry $lanes origin [dict get $outline origins] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 12 "[$inst getName] at $origin"
}
