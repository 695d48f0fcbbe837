# Top resizing, before

# Let repair buffer scan_mode
# The flow's constraints hold scan_mode at 0, since it selects the clocks at
# their muxes, and repair then left its net unbuffered: at sign-off of run
# r14 its loads, the clock muxes' selects and the ctl_clk gate's test enable,
# saw slews of 5.8 to 8.9 ns against 320 ps. The case analysis is lifted for
# this step alone, and the next step reads the constraints again.
unset_case_analysis [get_ports scan_mode]
utl::info FLW 43 "resize: scan_mode left free for repair_design"
