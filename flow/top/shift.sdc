# Top level, shift mode

# Scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Scan phases
# The phase generator in vlsu_clocks counts scan_clk in a ring of registers,
# so each phase has half duty and rises 5 ns after the one before. A phase is
# created where it enters its clock muxes, those of the top's register group p
# and of lanes p and p+4, so that its register and buffers count in its
# latency whatever polarity synthesis gave the register.
foreach phase {0 1 2 3} edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}} {
    set inputs {}
    foreach mux [get_cells -hierarchical -filter "ref_name == AO22x1_ASAP7_75t_R" *u_mux*] {
        set name [get_full_name $mux]
        if {[regexp {g_group\[(\d+)\]} $name -> index] && $index == $phase || [regexp {g_lane\[(\d+)\]} $name -> index] && $index % 4 == $phase} {
            lappend inputs [get_pins -of_objects $mux -filter "lib_pin_name == B1"]
        }
    }
    create_generated_clock -name scan_phase$phase -source [get_ports scan_clk] -edges $edges $inputs
}

# Uncertainty
set_clock_uncertainty -setup 600 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift
# The tester holds both scan pins at 1 and both resets released while it
# shifts. The ctl_clk gate's test enable then passes scan_phase0.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ctl_rst_n]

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

# Budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
source flow/port_budget.tcl
set phase_of [phase_ports]
set references [dict create none [at_mean_arrival scan_clk]]
foreach phase {0 1 2 3} {
    dict set references $phase [at_mean_arrival scan_phase$phase]
}

# Functional ports
# Every register takes its scan input in shift, so these carry no data. They
# keep their functional budgets, each against the phase of the registers
# behind it. A port that meets no register counts from scan_clk.
phase_budget $phase_of $references {iss_* vrf_*} 560
phase_budget $phase_of $references l1_* 500
phase_budget $phase_of $references tc_* 680
phase_budget $phase_of $references {ctl_aw* ctl_w* ctl_b* ctl_ar* ctl_rvalid ctl_rready ctl_rdata* ctl_rresp*} 1250
phase_budget $phase_of $references clk_div_phase 625

# Scan chains
# The tester drives and samples each chain on the phase that clocks it, and
# leaves 2 ns outside. The phases reach their registers 0.5 to 0.7 ns later
# than scan_clk reaches the phase generator's own registers.
phase_budget $phase_of $references {scan_in* scan_out*} 2000

# No register takes a functional input in shift
# With scan_en held at 1, every scan flop's multiplexer selects its scan
# input, so a functional input's paths to D pins (in the lanes too, behind
# their pins) end in no capture. Their hold in this mode is false: r29's
# routed top read -126.2 ps at FF on 2,449 such endpoints, all functional
# inputs into lane pins, since each lane's model takes its hold from the
# functional mode. Assertion: the scan shift bench
# (scripts/scan_shift/vlsu_shift_tb.sv) leaves every functional input
# floating, so unknown in the netlist, and requires each chain bit to come
# out as a known 0 or 1 as predicted; a functional input that reached a
# captured value would turn it unknown. The path from each input is false
# in this mode only; scan inputs, the resets and the scan pins stay timed.
set_false_path -from [get_ports -filter "direction == input" {iss_* vrf_* l1_* tc_* ctl_aw* ctl_w* ctl_b* ctl_ar* ctl_r*}]
