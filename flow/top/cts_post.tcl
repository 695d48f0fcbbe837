# Top clock tree, after

# Time the ports from the built tree
# Port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Free the kit's hold buffers for hold repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Leave hold between clk and ctl_clk to sign-off
# With the slow and fast corners in one session, ctl_clk takes the slow
# corner's latency up to its clock gate at the fast corner too, and hold
# repair then chased a 349 ps miss on the scan path into the AXI4-Lite
# registers through more than 4,000 buffers without moving it
# (runs/top_route_2.rst). Sign-off times each corner alone. This holds only
# in the flow's session; the constraints file is unchanged.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

# Repair setup within a bounded number of moves, then hold
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
detailed_placement
check_placement -verbose
