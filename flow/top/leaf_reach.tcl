# Hang each far register of a clock leaf on the nearest leaf of its own tree
# Sourced by cts_post.tcl right after the tree is built.
# The tree builder clusters sinks by load, and a cluster can take a register
# far from the rest. On r26's tree 25 registers hung 40 to 143 um from their
# leaf buffer; moving them took clock group 2's latest register from 1,028
# to 996 ps at SS on placement's estimates, and setup from -167.7 to -163.4
# ps (runs/top_route_15.rst). A register farther than the limit from its
# leaf buffer moves to the nearest leaf buffer of the same tree (the same
# root net) when that one is at most half as far. The builder balances the
# leaves of one root to one latency, and no clock gate sits between a leaf
# and its registers.
proc leaf_reach {block limit_um} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
      dict lappend leaves $root $inst
    }
  }
  set moved 0
  set farthest 0
  dict for {root insts} $leaves {
    # Each leaf's output net and centre
    set outs {}
    foreach inst $insts {
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
      }
      if {$net eq ""} continue
      set box [$inst getBBox]
      lappend outs [list $inst $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach out $outs {
      lassign $out inst net x y
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} continue
        set box [$sink getBBox]
        set sx [expr {([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance <= $limit} continue
        set best ""
        set best_distance $distance
        foreach other $outs {
          lassign $other other_inst other_net ox oy
          if {$other_net eq $net} continue
          set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
          if {$d < $best_distance} {
            set best $other_net
            set best_distance $d
          }
        }
        if {$best eq "" || $best_distance > $distance / 2} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
        set farthest [expr {max($farthest, $distance)}]
        utl::info FLW 981 [format "Leaf reach: %s from %s (%.1f um) to %s (%.1f um)" [$sink getName] \
          [$inst getName] [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
  utl::info FLW 982 [format "Leaf reach: %d registers moved to a nearer leaf, the farthest from %.1f um" \
    $moved [expr {$farthest / double($dbu)}]]
  return $moved
}
