# Setup ECO by threshold swap, on the lane or the top

# SWAP_LEVEL names the level (lane by default, or top); SWAP_INPUT the
# database, the variant's 6_1_fill.odb by default.
set level [expr {[info exists ::env(SWAP_LEVEL)] ? $::env(SWAP_LEVEL) : "lane"}]
set label [expr {$level eq "lane" ? "Lane swap" : "Top swap"}]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the ECO's result with sign-off's extraction and functional mode
# The flow's constraints leave scan_en free, so its tree would count as
# a setup path that sign-off holds constant. A swap to the SLVT twin keeps the footprint and the pins, so the routed
# wires and the extraction stay valid and only the GDS is written again.
read_db [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco::read_parasitics $::env(SWAP_PARASITICS) $label
set ::clock_tree_built 1
source flow/$level/func.sdc

# Swap the slowest cell of each path short of the margin, a round at a time
# Ten rounds left r28's lane 11.4 ps short on 43 endpoints behind one tag
# bank's read index, each round still swapping cells on them
# (runs/lane_route_6.rst); the swap goes on until no path is short or no
# cell is left to swap, within a bound on the rounds.
set margin [expr {[info exists ::env(SWAP_MARGIN_PS)] ? $::env(SWAP_MARGIN_PS) : 3.0}]
set rounds [expr {[info exists ::env(SWAP_ROUNDS)] ? $::env(SWAP_ROUNDS) : 40}]
set swapped {}
set masters [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set chosen {}
  foreach end $ends {
    set slowest ""
    set slowest_delay 0
    set previous_arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {$previous_arrival ne "" && $cell ne "" && [get_property $pin direction] eq "output"} {
        set master [get_property $cell ref_name]
        set delay [expr {$arrival - $previous_arrival}]
        if {[regexp {^(.*_ASAP7_75t_)[RL]$} $master -> stem] && ![regexp {DFF|SDF|ICG|DHL|DLL} $master] &&
            ![string match clk* [get_full_name $cell]] && [llength [get_lib_cells -quiet */${stem}SL]] &&
            $delay > $slowest_delay} {
          set slowest $cell
          set slowest_delay $delay
        }
      }
      set previous_arrival $arrival
    }
    if {$slowest ne "" && [lsearch -exact $chosen [get_full_name $slowest]] < 0} {
      lappend chosen [get_full_name $slowest]
    }
  }
  if {![llength $chosen]} {
    break
  }
  foreach name $chosen {
    set cell [get_cells $name]
    regexp {^(.*_ASAP7_75t_)[RL]$} [get_property $cell ref_name] -> stem
    dict set masters $name [get_property $cell ref_name]
    puts "$label: round $round, $name from [get_property $cell ref_name] to ${stem}SL"
    replace_cell $cell [lindex [get_lib_cells */${stem}SL] 0]
    lappend swapped $name
  }
}
puts [format "%s: %d cells swapped, setup %.1f ps, hold %.1f ps" $label [llength $swapped] \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Swap back each cell that now sits on a hold miss, if asked
# A faster cell also shortens the short paths through it. With SWAP_HOLD_BACK
# set, a swapped cell with a pin under 0 ps of hold gets its old master again.
if {[info exists ::env(SWAP_HOLD_BACK)] && $::env(SWAP_HOLD_BACK) eq "1"} {
  set back 0
  foreach name $swapped {
    set cell [get_cells $name]
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < 0} {
      set old [dict get $masters $name]
      puts [format "%s: %s back to %s, hold %.1f ps" $label $name $old $worst]
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      incr back
    }
  }
  puts [format "%s: %d cells swapped back, setup %.1f ps, hold %.1f ps" $label $back \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

write_db [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "$::env(RESULTS_DIR)/6_1_fill.odb"}]
