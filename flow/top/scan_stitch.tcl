# Top scan chain stitching

set block [ord::get_db_block]
set longest 250

source [file join [file dirname [file normalize [info script]]] .. scan_chain.tcl]

# Find a flop's clock group from the clock mux or gate that drives it
# The ctl_clk gate hangs off group 0's clock, so its registers shift with
# group 0.
proc clock_group {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    if {[regexp {g_group\\?\[(\d)} $name -> group]} {
      return $group
    }
    if {[string match {*u_ctl_gate*} $name]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  error "top scan stitch: no clock group for [$flop getName]"
}

# Sort the scan flops into their groups, with their places
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend groups [clock_group $inst] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName] $inst]
  }
}

# Count the top's own chains, the scan ports that no lane takes
set ports 0
set lanes 0
foreach bterm [$block getBTerms] {
  incr ports [regexp {^scan_in\[\d+\]$} [$bterm getName]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vlsu_lane"} {
    set lane_master [$inst getMaster]
    incr lanes
  }
}
set lane_chains [llength [lsearch -all -glob [lmap mterm [$lane_master getMTerms] {$mterm getName}] {scan_in*}]]
set chains [expr {$ports - $lanes * $lane_chains}]

# Give each group the chains it needs, and the spare ones to the fullest
set share [dict create]
set given 0
dict for {group flops} $groups {
  dict set share $group [expr {max(1, ([llength $flops] + $longest - 1) / $longest)}]
  incr given [dict get $share $group]
}
for {} {$given < $chains} {incr given} {
  set fullest [lindex [lsort -real -decreasing -index 1 [lmap {group flops} $groups {
    list $group [expr {double([llength $flops]) / [dict get $share $group]}]
  }]] 0 0]
  dict incr share $fullest
}

# Find the top's scan ports along the north edge
# Each chain starts and ends there, with 625 ps of the cycle outside.
set port_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit] && $bit < $chains} {
    set box [$bterm getBBox]
    lappend port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {![llength $port_x]} {
  error "top scan stitch: no top scan ports found"
}
set ports_centre [expr {[tcl::mathop::+ {*}$port_x] / [llength $port_x]}]

# Order a chain out from the ports and back on each side
# Cut west to east, a chain of the tag link's group spanned lane 0's stage
# registers, and its ends lay 600 um from the ports: scan_out[6] missed
# setup by 332 ps at placement (run r23). A chain goes out from the ports
# through every second flop of a side and comes back through the others, so
# both ends lie near the ports and each step stays short.
proc fold {flops centre} {
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $centre} {
      set west [linsert $west 0 $flop]
    } else {
      lappend east $flop
    }
  }
  set order {}
  foreach side [list $west $east] {
    set out {}
    set back {}
    set index 0
    foreach flop $side {
      if {$index % 2 == 0} {
        lappend out $flop
      } else {
        lappend back $flop
      }
      incr index
    }
    lappend order {*}$out {*}[lreverse $back]
  }
  return $order
}

# Deal each group's flops into its chains by place, and fold each chain
# Where the groups need more chains than the top has, the flops are cut in
# group order into equal chains instead, and a chain that passes from one
# group to the next gets a lockup latch there.
set parts {}
if {$given <= $chains} {
  dict for {group flops} $groups {
    set flops [lmap flop [lsort -integer -index 0 $flops] {list $group {*}$flop}]
    set count [dict get $share $group]
    for {set part 0} {$part < $count} {incr part} {
      set dealt {}
      for {set index $part} {$index < [llength $flops]} {incr index $count} {
        lappend dealt [lindex $flops $index]
      }
      lappend parts [fold $dealt $ports_centre]
    }
  }
} else {
  # Cut from each group sorted west to east, a chain held one stretch of the
  # spine, and a stretch far from the ports ended far from them: on r28,
  # scan_out[10] in functional mode missed setup by 224.2 ps at placement,
  # its last flop 600 um away behind 14 wire buffers. Each group's flops are
  # now dealt out by place, every n-th to a stretch of the order, so a chain
  # samples its group across the spine, and each group's run in a chain is
  # folded about the ports.
  utl::warn FLW 31 "top scan stitch: the clock groups need $given chains of at most $longest, and the top has $chains, so chains cross groups through lockup latches"
  set total 0
  dict for {group flops} $groups {
    incr total [llength $flops]
  }
  set ordered {}
  dict for {group flops} $groups {
    set flops [lsort -integer -index 0 $flops]
    set count [expr {max(1, int(ceil(double([llength $flops]) * $chains / $total)))}]
    for {set part 0} {$part < $count} {incr part} {
      for {set index $part} {$index < [llength $flops]} {incr index $count} {
        lappend ordered [list $group {*}[lindex $flops $index]]
      }
    }
  }
  for {set part 0} {$part < $chains} {incr part} {
    set cut [lrange $ordered [expr {$part * [llength $ordered] / $chains}] [expr {($part + 1) * [llength $ordered] / $chains - 1}]]
    set folded {}
    foreach group [lsort -unique -integer [lmap flop $cut {lindex $flop 0}]] {
      set run [lsearch -all -inline -exact -integer -index 0 $cut $group]
      lappend folded {*}[fold [lsort -integer -index 1 $run] $ports_centre]
    }
    lappend parts $folded
  }
}

# End each chain on its flop nearest the chain's scan_out port
# The last flop drives the port in functional mode too, within the 625 ps
# left inside the cycle; only the shift path into it grows.
proc nearest_last {block part port} {
  set box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set last_group [lindex $part end 0]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $part {
    if {[lindex $flop 0] == $last_group} {
      set flop_box [[lindex $flop 3] getBBox]
      set distance [expr {abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - $port_x) +
                          abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return [list {*}[lreplace $part $best $best] [lindex $part $best]]
}

# Hold a chain's data through a lockup latch on the clock of the flop before
proc lockup {block flop net} {
  regexp {_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> flavour
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_$flavour] "[$flop getName]_lockup"]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $block "[$flop getName]_lockup_q"]
  [$latch findITerm Q] connect $output
  return $output
}

# Thread each chain from scan_in through SI and QN to scan_out
set description {}
set chain 0
set latches 0
set buffered 0
foreach part $parts {
  set part [nearest_last $block $part "scan_out\[$chain\]"]
  set net [chain_start $block "scan_in\[$chain\]"]
  set names {}
  set previous {}
  foreach flop $part {
    lassign $flop group x name inst
    if {[llength $previous] && [lindex $previous 0] != $group} {
      set net [lockup $block [lindex $previous 1] $net]
      lappend names lockup
      incr latches
    }
    rewire [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      $output connect $net
    }
    lappend names $name
    set previous [list $group $inst]
  }
  set end [chain_end $block "scan_out\[$chain\]"]
  if {[string match *dbBTerm* $end]} {
    set end [buffer_port $block $end]
    incr buffered
  }
  rewire $end $net
  set groups_in [lsort -unique [lmap flop $part {lindex $flop 0}]]
  lappend description "chain $chain groups [join $groups_in ,] [llength $part] [join $names { }]"
  puts "Top scan stitch: chain $chain, groups [join $groups_in ,], [llength $part] flops"
  incr chain
}
puts "Top scan stitch: $chain chains, $latches lockup latches, $buffered scan outputs buffered"

# Write the chain description
# Every flop gives QN to the next SI, so the data inverts at each stage.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $description "\n"]
close $file

# Local leaf buffers on the scan enable, ahead of repair's tree above them
source [file join [file dirname [file normalize [info script]]] .. scan_enable.tcl]
scan_enable_leaves $block scan_en BUFx4_ASAP7_75t_L 16 10
