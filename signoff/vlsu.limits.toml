# VLSU top-level limits, from the specification

kind = "block"
kit = "asap7"

# Planned 17,000 cells of the top's own; synthesis settings alone move
# the count by half
cells = 34000

[limits]
# 3% per rail at 1.25 times the heaviest load is 2.4% at the workload's
# load, shared out as 2.0% in the top and 0.4% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

# Scan shift clocks
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = ["scan_phase*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.600]

# Issue and register file
[[timing.port]]
name = ["iss_*", "vrf_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# L1 ports
[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Tag-controller link
[[timing.port]]
name = ["tc_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite control, on the divided clock
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained rates
[[goal]]
figure = "bench_unit_stride_bytes_per_cycle"
min = 128

[[goal]]
figure = "bench_strided_elements_per_cycle"
min = 16

[[goal]]
figure = "bench_indexed_elements_per_cycle"
min = 16
