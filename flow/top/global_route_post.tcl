# Top global routing, after

# Route the nets that a repair changed
# The calls go past the wrapper that global_route_pre.tcl puts in place.
proc ::route_repaired {report} {
    ::global_route_stock -start_incremental
    detailed_placement
    ::global_route_stock -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/$report
    estimate_parasitics -global_routing
}

# Repair slew and capacitance on the routed wires
# The placement's estimate misses wires that detour round the lanes. With no
# repair after global routing, r16 read -548 ps of setup on its global route,
# where one BUFx3 drove 69 fF of route to lane 0's tag_rsp_data[29] in a
# single 501 ps stage (runs/top_route_6.rst).
estimate_parasitics -global_routing
repair_design_helper
route_repaired congestion_post_repair_design.rpt

# Repair setup within a bounded number of moves
# Hold was repaired after the tree with a 15 ps margin, which the routed
# wires move by a few picoseconds.
repair_timing_helper -setup -max_iterations 300
route_repaired congestion_post_repair_timing.rpt

# Report the repaired route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# List the worst endpoints and paths on the routed wires
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -fields {fanout capacitance slew} -format full_clock_expanded
