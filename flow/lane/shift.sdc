# Lane partition, shift mode

# Scan phase at the clock port
create_clock -name clk -period 20000 [get_ports clk]
set_clock_uncertainty -setup 600 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift
# The tester holds both scan pins at 1 and keeps the core reset released
# while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]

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

# Functional ports
# Every register takes its scan input in shift, so these carry no data. They
# keep their functional budgets, which the 20 ns phase meets with room.
port_budget $outside vrf_* 620
port_budget $outside l1_* 560
port_budget $outside {seq_* flt_*} 1100
port_budget $outside tag_* 900
port_budget $outside lane_number 100

# Scan chains
# The top's scan ports are timed against the 5 ns scan clock, and the lane
# leaves one such period to the path outside.
port_budget $outside {scan_in* scan_out*} 5000
