# Top level, functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# Control clock
# The clock gate in vlsu_clocks passes every second pulse of clk, so ctl_clk
# keeps clk's high time. It is created on the gate's output, since the tree
# builder stops at a clock created on a divider's own register.
set ctl_gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_ctl_gate*]
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $ctl_gate -filter "direction == output"]

# Idle scan clock
# The scan phase generator is held in reset in functional mode, but its
# registers stay clocked so that every register has a clock.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 35 [get_clocks {clk ctl_clk scan_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ctl_clk scan_clk}]

# Scan off
# Functional operation holds both scan pins at 0, so the clock muxes select
# clk. The flow's own constraints leave them free for the shift paths' repair.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Constant L1 address bits
set constant_address {}
foreach bit {0 1 2 53 54 55 56 57 58 59 60 61 62 63} {
    foreach port {0 1} { lappend constant_address "u_lane*/l1_req_addr\[[expr {$port * 64 + $bit}]\]" }
}
# Hold the lanes' constant L1 address bits at 0
# Each lane ties bits 2:0 and 63:53 of both its L1 request addresses to 0,
# since L1 addresses are 8-byte aligned and tag memory covers 2^53 bytes.
# Its timing model has no arc to those pins, which left the top's ports
# unconstrained.
set_case_analysis 0 [get_pins $constant_address]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" {iss_* vrf_* l1_*}]

# Budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
source flow/port_budget.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# South buses
port_budget $core {iss_* vrf_*} 560
port_budget $core l1_* 500

# Tag controller link
port_budget $core tc_* 680

# AXI4-Lite slave
port_budget $control {ctl_aw* ctl_w* ctl_b* ctl_ar* ctl_rvalid ctl_rready ctl_rdata* ctl_rresp*} 1250

# Clock phase marker
port_budget $core clk_div_phase 625

# Scan ports
# The chains' end flops also serve the function, so their outputs are timed
# like any other register's. Where the flow leaves the scan pins free, they
# get half a period outside.
port_budget $core {scan_in* scan_out*} 625
if {[info exists ::scan_free]} {
    port_budget $core {scan_en scan_mode} 625
}

# No register takes a scan input in functional mode
# With scan_en held at 0, every scan flop's multiplexer selects its
# functional input, and each scan input port reaches only chain heads' SI
# pins, at the top or inside a lane behind its scan_in pin. Its paths are
# false in this mode: r29's routed top read setup -55.0 ps at SS from
# scan_in[190] into lane 4's scan_in[22] and hold -15.8 ps at SS from
# scan_in[23], neither of which can change a register. Proof on each
# level's final netlist (make scan-inputs, scripts/scan_shift/scan_inputs.py):
# the scan inputs reach, through buffers alone, only SI pins and the lanes'
# scan_in pins, and every scan flop's SE pin hangs on scan_en. Assertion: the
# top bench (tb/vlsu_tb.sv) drives every scan input with new pseudo-random
# bits on each falling clk edge while scan_en is 0, and its checks must still
# pass on the netlists. The flow's constraints (flow/top/flow.sdc) keep these
# paths for hold repair, since they are the shift paths there.
if {![info exists ::scan_free]} {
    set_false_path -from [get_ports scan_in*]
}

# Asynchronous resets
# Both resets assert asynchronously and are released through synchronizers
# on clk, so they are bounded to one clk period with no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
