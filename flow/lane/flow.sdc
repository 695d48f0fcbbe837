# Lane partition, flow constraints

# Leave the scan pins free, so that repair sees shift paths as well
set ::scan_free 1
source flow/lane/func.sdc

# Clock slew
# Two leaf pins reached 67 ps at TT against sign-off's 60 ps clock slew limit
# (runs/lane_route_3.rst). The tree's repair aims at 50 ps; sign-off's
# constraints keep the library's limits.
set_max_transition 50 -clock_path [get_clocks clk]
