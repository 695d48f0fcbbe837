# Top level, flow constraints

# Leave scan enable free, so that repair buffers its net and sees the shift
# paths into every SI pin
# With scan_en held at 0, repair treated the net as a constant and left it
# unbuffered: 5,312 pins on one net at global routing (run r12's log).
# scan_mode stays at 0, since it selects the clocks at their muxes.
set ::scan_free 1
source flow/top/func.sdc
set_case_analysis 0 [get_ports scan_mode]

# No setup from scan_en in the flow
# Sign-off holds scan_en constant in both modes (0 in func, 1 in shift), so
# no mode of sign-off times a path from it, and the flow leaves it free only
# for repair's buffering and the SI paths. Timed against clk, its tree across
# the top took the whole of the clock tree's setup repair: 6,007 endpoints,
# worst -416 ps at an SE pin (run r13's first clock tree stage).
set_false_path -setup -from [get_ports scan_en]

# No setup from the scan inputs in the flow
# Functional mode holds scan_en at 0 and sign-off takes the scan inputs'
# paths as false there (flow/top/func.sdc); in shift they have 20 ns phases.
# The flow keeps them for hold repair only: their setup against clk stopped
# r29's first ECO setup repair at -49.8 ps on lane 4's scan_in[22].
set_false_path -setup -from [get_ports scan_in*]
