# Hold the tag link's registers at the spine's centre
#
# The link merges the requests of every lane in one cycle. Left free, the
# placer drew each lane's registered payload toward that lane, and the merge
# again spanned the spine: -459 ps at placement, through a 300 ps wire from a
# request register and a 400 ps select tree (runs/top_route_2.rst). The
# merge's registers are therefore set out on a grid 200 um wide in the spine,
# centred on the channel between lanes 3 and 4, and held there through global
# placement, so that the merge's logic gathers round them; they are freed for
# legalization and repair afterwards (global_place_post.tcl). Holding every
# register of the link there as well overflowed global routing at the centre
# (40,794); holding only the merge's and the fault records' registers left
# 921 and placed 34 ps better (runs/top_route_2.rst). A placement region
# would serve as well, but the global placer counted 15,520 um2 of fixed
# cells into a 10,260 um2 region and diverged.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_lane3] getBBox]
set east [[$block findInst u_lane4] getBBox]
set centre [expr {([$west xMax] + [$east xMin]) / 2}]
set half [expr {round(100 * $dbu)}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [expr {[$core yMin] + $row_height}]
set top [expr {[$west yMin] - round(2.16 * $dbu)}]

# The link's request payload and merge registers, and the spine's registers
# of the lanes' fault records and done reports, which feed the first-fault
# reduction beside it
set held {u_tag_link.seen_* u_tag_link.merge_* flt_*_q* lane_done*_q*}
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $held {
    if {[string match $pattern [$inst getName]]} {
      lappend flops [list [$inst getName] $inst]
      break
    }
  }
}

# Order the registers west to east by lane
# Sorted by name alone, each field of all eight lanes shared a column, so
# every lane's wires for its fields on the other side crossed the spine's
# centre: about 760 a side, and global routing overflowed 2,866 times there
# (runs/top_route_3.rst). Each lane's payload now sits on its own side of
# the centre, with the merge and fault registers between lanes 3 and 4, and
# only the merged request crosses.
set ordered {}
foreach flop $flops {
  set slot 4
  if {[regexp {^u_tag_link\.seen_[a-z]+\\?\[(\d)} [lindex $flop 0] -> lane]} {
    set slot [expr {$lane < 4 ? $lane : $lane + 1}]
  }
  lappend ordered [list $slot {*}$flop]
}
set flops [lmap flop [lsort -integer -index 0 [lsort -dictionary -index 1 $ordered]] {lrange $flop 1 end}]

# Every second row, in columns across the region
set rows [expr {($top - $bottom) / (2 * $row_height)}]
set columns [expr {([llength $flops] + $rows - 1) / $rows}]
set pitch [expr {(2 * $half) / $columns}]
set index 0
foreach flop $flops {
  set inst [lindex $flop 1]
  set x [expr {$centre - $half + ($index / $rows) * $pitch}]
  set y [expr {$bottom + ($index % $rows) * 2 * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 6 [format "merge and fault records: %d registers held in %d columns from x %.1f to %.1f um, y %.1f to %.1f um" \
  [llength $flops] $columns [expr {($centre - $half) / double($dbu)}] [expr {($centre + $half) / double($dbu)}] \
  [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]

# Hold each lane's clock multiplexer under that lane's clock pin
# Left free, the placer kept the eight multiplexers at the spine's centre
# with the rest of vlsu_clocks, so each lane's clock ran up to 600 um from
# its multiplexer through a chain of repair buffers and reached the lane's
# pin with a slew of 232 ps (lane 6, run r16's clock tree). Held here, the
# clock tree carries clk to the lanes, and the multiplexer's output wire is
# short. They are freed with the registers after global placement.
set muxes 0
for {set lane 0} {$lane < 8} {incr lane} {
  set macro [$block findInst u_lane$lane]
  set pin [$macro findITerm clk]
  if {$pin eq "NULL"} {
    utl::error FLW 8 "no clk pin on lane $lane"
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [[$macro getBBox] yMin]
  set y [expr {(($pin_y - [$core yMin]) / $row_height - 2) * $row_height + [$core yMin]}]
  set x $pin_x
  foreach part {u_select u_invert} {
    # The database keeps the generate block's brackets escaped
    set inst [$block findInst "u_clocks.g_lane\\\[$lane\\\].u_mux.$part"]
    if {$inst eq "NULL"} {
      utl::error FLW 9 "no clock multiplexer cell u_clocks.g_lane\[$lane\].u_mux.$part"
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr muxes
  }
}
utl::info FLW 10 "lane clock multiplexers: $muxes cells held under the lanes' clock pins"
