# Hold the tag link's merge registers at the spine's centre
#
# The link merges the heads of its two request chains, each head under the
# lane beside the centre, and the sequencer reduces the lanes' fault records
# into its trim registers. A placer left free drew these registers toward the
# lanes (runs/top_route_2.rst). They are therefore set out on a grid 200 um
# wide in the spine, centred on the channel between lanes 3 and 4, and held
# there through global placement, so that the merge's logic gathers round
# them; they are freed for legalization and repair afterwards
# (global_place_post.tcl). Holding every register of the link there overflowed
# global routing at the centre (40,794). A placement region would serve as
# well, but the global placer counted 15,520 um2 of fixed cells into a 10,260
# um2 region and diverged. The chains' own registers are left to the placer,
# which puts each stage under its lane (runs/top_route_9.rst).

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

# The link's merge registers, and the sequencer's trim registers, which the
# first-fault reduction writes from the lanes' records in one cycle
set held {u_tag_link.merge_* u_seq.trim_*}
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

# Order the registers by name
set flops [lsort -dictionary -index 0 $flops]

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
