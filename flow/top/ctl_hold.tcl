# Top hold repair, one corner a session

# Read one corner's libraries and the top after its clock tree
# With both corners in one session, ctl_clk takes the slow corner's latency
# up to its gate at the fast corner too, so the tree's repair leaves hold
# between clk and ctl_clk out (cts_post.tcl). Sign-off of r22 then found
# 34 registers of the AXI4-Lite read data missing hold by up to 208 ps at SS
# and 159 ps at FF (runs/top_route_9.rst). Each corner's session here sees
# that corner's latencies alone and repairs every hold miss in it.
set corner $::env(HOLD_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOLD_ODB_IN)
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] place.tcl]
estimate_parasitics -placement

# Repair hold with the kit's hold buffers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
puts [format "ctl hold, %s: before repair, hold %.1f ps, setup %.1f ps" $corner \
  [sta::worst_slack -min] [sta::worst_slack -max]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "ctl hold, %s: after repair, hold %.1f ps, setup %.1f ps" $corner \
  [sta::worst_slack -min] [sta::worst_slack -max]]
write_db $::env(HOLD_ODB_OUT)
