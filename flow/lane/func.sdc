# Lane partition, functional mode

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan off
# Functional operation holds both scan pins at 0. The flow's own constraints
# leave them free, so that repair also sees the shift paths.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The kit's SRAM views are typical only, so the macros take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
source flow/port_budget.tcl
set outside [at_mean_arrival clk]

# Register file and L1 slices
# The spine passes these through to the top's ports, adding about 60 ps to
# the top's external delays of 560 and 500 ps.
port_budget $outside vrf_* 620
port_budget $outside l1_* 560

# Spine registers
# A lane register, its buffer and the wire to the pin take about 155 ps, so
# the spine keeps 1,000 ps of the fault records' paths. The broadcast's
# inputs also carry the hold buffers that the fast corner needs, so the
# spine keeps 960 ps of those (doc/plan.rst, port budgets).
set broadcast {seq_valid* seq_opn* seq_kind* seq_store* seq_eew* seq_cap_elem*
    seq_masked* seq_vl* seq_base* seq_stride* seq_lo* seq_top*
    seq_cause* seq_load_cap* seq_store_cap* seq_us_first* seq_us_end* seq_us_cause*
    seq_gen* seq_flush* seq_req_done* seq_op_done* seq_overlap* seq_apart* seq_lines* seq_token*}
port_budget $outside $broadcast 960
port_budget $outside {seq_lane_* flt_*} 1000
# The link's ready reaches the lane's 175 request flops as an enable, which
# takes about 340 ps inside the lane, and the link drives it from a register
# at most about 560 um away, so the spine keeps 800 ps of these paths.
port_budget $outside tag_* 800

# Reset from the top's synchronizer
port_budget $outside rst_n 625

# Lane number
# The spine ties it off, so it never switches.
port_budget $outside lane_number 100

# Scan ports
# The chains' end flops also serve the function, so their outputs are timed
# like any other register's. Where the flow leaves the scan pins free, they
# get half a period outside.
port_budget $outside {scan_in* scan_out*} 625
if {[info exists ::scan_free]} {
    port_budget $outside {scan_en scan_mode} 625
}
