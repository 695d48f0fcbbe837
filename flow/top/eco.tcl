# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed top and sign-off's extraction at both corners
# The repairs after global routing are left out of the top's flow (they took
# 46 minutes for slew alone on r20), so slew, setup and hold are repaired
# here against the routed wires. The parasitics come from a sign-off run on
# the routed top (ECO_PARASITICS, its parasitics folder).
# A second round reads the first round's variant (ECO_BASE_VARIANT), or a
# database that a stage of its own changed from it (ECO_INPUT_ODB), with the
# nets that stage left without wires (ECO_EXTRA_NETS).
set base_variant [expr {[info exists ::env(ECO_BASE_VARIANT)] && $::env(ECO_BASE_VARIANT) ne "" ? $::env(ECO_BASE_VARIANT) : "base"}]
set base [file join [file dirname $::env(RESULTS_DIR)] $base_variant]
if {[info exists ::env(ECO_INPUT_ODB)] && $::env(ECO_INPUT_ODB) ne ""} {
  read_db $::env(ECO_INPUT_ODB)
} else {
  read_db $base/6_final.odb
}
source [file join [file dirname [file dirname [file normalize [info script]]]] eco_common.tcl]
if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) eq ""} {
  utl::error FLW 941 "Top ECO: ECO_PARASITICS names no parasitics folder"
}
eco::read_parasitics $::env(ECO_PARASITICS) "Top ECO"
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
# The flow's steps bar their cells themselves (set_dont_use), and so must
# this session: without it, the first ECO of r22 took 464 HB1xp67 and a
# NOR2x1p5 for its repairs.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] place.tcl]
set block [ord::get_db_block]

# Leave hold between clk and ctl_clk to sign-off, as after the tree
# (cts_post.tcl): with both corners in one session, ctl_clk takes the slow
# corner's latency up to its gate at the fast corner too.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

proc ::eco_report {what} {
  puts [format "Top ECO, %s: setup %.1f ps, hold %.1f ps, TNS %.1f ps" $what \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
eco_report "as routed"

# Record every instance's master and place
# Where the phase balance and skew trim ran on the routed database
# (ECO_INPUT_ODB), their cells count as changed, so that the nets of their
# neighbours are routed again too. Cells they placed before routing are
# routed already.
# A stage that lists its new and resized cells (ECO_CHANGED_INSTS, such as
# the shift hold repair, flow/top/shift_hold.tcl) has those alone count as
# changed.
set before [eco::record $block]
if {[info exists ::env(ECO_CHANGED_INSTS)] && $::env(ECO_CHANGED_INSTS) ne ""} {
  set stream [open $::env(ECO_CHANGED_INSTS) r]
  set listed 0
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    if {![dict exists $before $name]} {
      utl::error FLW 943 "Top ECO: instance $name of $::env(ECO_CHANGED_INSTS) is not in the database"
    }
    dict unset before $name
    incr listed
  }
  close $stream
  puts "Top ECO: $listed instances of the earlier stage count as changed"
} elseif {[info exists ::env(ECO_INPUT_ODB)] && $::env(ECO_INPUT_ODB) ne ""} {
  foreach pattern {phase_delay_* skew_trim_* *_far} {
    foreach name [dict keys $before $pattern] {
      dict unset before $name
    }
  }
}

# Open the routing for changes
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Repair slew and capacitance against the routed wires
# scan_mode is held at 0 by the flow's constraints; it is freed for this
# repair, as in the placement's (resize_pre.tcl).
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_mode]
eco_report "after slew repair"

# Repair setup within a bound, then hold, if asked
# Buffer removal is left out: on r20's global route it took 250 buffers out
# and setup went from -428 to -488 ps.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) eq "1"} {
  repair_timing -setup -max_iterations 300 -skip_buffer_removal -verbose
  eco_report "after setup repair"
}
# The kit's hold buffers are freed for this repair alone. With no cell
# barred, they served slew repair as wire buffers on the first ECO of r22:
# an HB1xp67 drove 221 fF of route with 3.3 ns of slew at sign-off, since
# the session times each new net by wire load, without its wire.
# The hold repair is timed on placement's wire estimates. Timed on
# sign-off's extraction, the repair of r27 put HB4xp67 buffers at the tag
# controller's data ports, each driving the port's whole 41 fF wire with
# 0.98 ns of slew, since a new net had no wire in that session, and setup at
# sign-off fell to -589.8 ps through them. Slew is then repaired again with
# the hold buffers barred.
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"} {
  estimate_parasitics -placement
  eco_report "on placement's estimates"
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 5 -verbose
  eco_report "after hold repair"
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 5
  set_case_analysis 0 [get_ports scan_mode]
  eco_report "after the second slew repair"
}

# Move only new and resized cells into legal sites
eco::legalize $block $before

# Destroy the wires of the nets on changed cells and of cells within 2 um of
# one, the lanes left out, and route them again
# With ECO_REROUTE_ALL=1 every signal and clock wire is destroyed after the
# global route, and the router starts over on the guides. On r22 the
# incremental route stopped on D pins of unchanged flops whose hold buffers
# were new (DRT-1231), once per pin and ten minutes in each time, since
# kept wires of other nets covered every access point.
set touched [eco::touched_nets $block $before "Top ECO" 2 1]
if {[info exists ::env(ECO_EXTRA_NETS)] && $::env(ECO_EXTRA_NETS) ne ""} {
  set stream [open $::env(ECO_EXTRA_NETS) r]
  set extra 0
  foreach name [split [string trim [read $stream]] \n] {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 942 "Top ECO: net $name of $::env(ECO_EXTRA_NETS) is not in the database"
    }
    dict set touched $name 1
    incr extra
  }
  close $stream
  puts "Top ECO: $extra nets of the earlier stage added; [dict size $touched] to route again"
}
eco::destroy_wires $block $touched
global_route -end_incremental -allow_congestion
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"} {
  set all [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set all [$net getName] 1
    }
  }
  eco::destroy_wires $block $all
  puts "Top ECO: [dict size $all] more wires destroyed; every net is routed again on its guides"
}
source [file join [file dirname [file normalize [info script]]] detail_route_pre.tcl]
write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
eco::detailed_route_retrying $block "Top ECO" 2 6 \
  [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt {*}$::env(ECO_ROUTE_ARGS)]

# Fill and hand the database to the final report
eco::finish $base
