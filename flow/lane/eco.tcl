# Lane ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed lane and its parasitics at both corners
# Sign-off's own extraction (ECO_PARASITICS, the parasitics folder of a
# sign-off run) when given: the flow's SPEF differed from it, and repairs on
# the flow's SPEF lost setup and hold at sign-off (runs/lane_eco_1.rst).
set base [file join [file dirname $::env(RESULTS_DIR)] base]
read_db $base/6_final.odb
source [file join [file dirname [file dirname [file normalize [info script]]]] eco_common.tcl]
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  eco::read_parasitics $::env(ECO_PARASITICS) "Lane ECO"
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
  }
}
set ::clock_tree_built 1
source $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Record every instance's master and place
set before [eco::record $block]

# Open the routing for changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Give each scan output a buffer of its own
# The chains are stitched after the ports were buffered, so the last flop of
# each chain drives its port straight.
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  regexp {\[(\d+)\]} $name -> bit
  # The stitch buffers them now; only a flop's own output gets one here
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && ![$driver isSequential]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] 2.0]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location $location \
    -buffer_name scan_out_buffer_$bit -net_name scan_out_driver_$bit
  incr buffered
}
puts "Lane ECO: $buffered scan outputs buffered"

# Repair slew against the routed parasitics, then setup if asked
# Repair of slew alone splits a slow net without moving other paths; the
# setup round swapped threshold voltages across u_ctrl and lost hold at the
# seq_ inputs (runs/lane_eco_1.rst), so it runs only with ECO_SETUP=1.
repair_design -slew_margin 5
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) eq "1"} {
  repair_timing -setup -max_iterations 200
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Lighten hold buffers on paths that miss setup
# The flow's hold repair put an HB4xp67 (134 ps at SS) on each of seven seq_
# inputs, which then missed setup at sign-off by up to 9.0 ps while holding
# 41 to 46 ps of hold at FF (runs/lane_route_5.rst). A hold buffer whose
# output misses ECO_SETUP_AIM of setup takes the next lighter hold cell, as
# long as its output keeps ECO_HOLD_KEEP of hold.
set setup_aim [expr {[info exists ::env(ECO_SETUP_AIM)] ? $::env(ECO_SETUP_AIM) : 5}]
set hold_keep [expr {[info exists ::env(ECO_HOLD_KEEP)] ? $::env(ECO_HOLD_KEEP) : 15}]
set lighter {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
set lightened 0
foreach cell [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*"] {
  set output [get_pins [get_full_name $cell]/Y]
  if {[get_property $output slack_max] >= $setup_aim} {
    continue
  }
  set original [get_property $cell ref_name]
  regexp {^(HB\dxp67)_(ASAP7_75t_\w+)$} $original -> kind flavour
  set kept $original
  foreach next [lrange $lighter [expr {[lsearch $lighter $kind] + 1}] end] {
    set setup [get_property $output slack_max]
    replace_cell $cell ${next}_$flavour
    if {[get_property $output slack_min] < $hold_keep || [get_property $output slack_max] <= $setup} {
      replace_cell $cell $kept
      break
    }
    set kept ${next}_$flavour
    if {[get_property $output slack_max] >= $setup_aim} {
      break
    }
  }
  if {$kept ne $original} {
    puts [format "Lane ECO: %s from %s to %s, setup %.1f ps, hold %.1f ps" [get_full_name $cell] $original $kept \
      [get_property $output slack_max] [get_property $output slack_min]]
    incr lightened
  }
}
puts "Lane ECO: $lightened hold buffers on paths short of setup lightened"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Split nets whose loads still see slew near the limit
# Repair counted a net of 115 loads at 0.334 ns (limit 0.32 ns, the kit's
# default) as a violation and left it, as its driver was already the largest
# buffer; the same net made the lane's worst setup paths, 169 ps in one NAND
# (lane run r5's sign-off). Its loads are split by place into groups of at
# most ECO_SPLIT_LOADS, each behind a buffer of its own at the group's middle.
set split_slew [expr {[info exists ::env(ECO_SPLIT_SLEW)] ? $::env(ECO_SPLIT_SLEW) : 288}]
set split_loads [expr {[info exists ::env(ECO_SPLIT_LOADS)] ? $::env(ECO_SPLIT_LOADS) : 32}]
set split_nets 0
set split_buffers 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  if {[llength $loads] <= $split_loads} {
    continue
  }
  set worst 0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst < $split_slew} {
    continue
  }
  set placed {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend placed [list $x $y $pin]
  }
  set placed [lsort -real -index 0 $placed]
  set groups [expr {([llength $placed] + $split_loads - 1) / $split_loads}]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  set name [get_full_name $net]
  for {set first 0} {$first < [llength $placed]} {incr first $size} {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                       [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins [lmap item $group {lindex $item 2}] \
      -location $location -buffer_name eco_split_$split_buffers -net_name eco_split_net_$split_buffers
    incr split_buffers
  }
  puts "Lane ECO: net $name, [llength $loads] loads at up to [format %.1f $worst] ps, split into $groups"
  incr split_nets
}
puts "Lane ECO: $split_nets nets split by $split_buffers buffers"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold, if asked (ECO_HOLD=1), with the kit's hold buffers
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5
  report_worst_slack -min -digits 1
}

# Move only new and resized cells into legal sites
eco::legalize $block $before

# Destroy the wires of the nets on changed instances and of unchanged cells
# within 2 um of a changed one
eco::destroy_wires $block [eco::touched_nets $block $before "Lane ECO" 2 0]

# Route the changed nets again
# A pin left without an access point by the wires around it stops the router
# (DRT-1231), so the wires of the cells near that pin are destroyed and the
# router started again.
global_route -end_incremental
eco::detailed_route_retrying $block "Lane ECO" 2 6 [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]

# Fill and hand the database to the final report
eco::finish $base
