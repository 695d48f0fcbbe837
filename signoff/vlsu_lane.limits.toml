# Lane partition limits, from the specification

kind = "block"
kit = "asap7"

# Planned 21,000 cells; synthesis settings alone move the count by half
cells = 42000

[limits]
# 3% per rail at 1.25 times the heaviest load is 2.4% at the workload's
# load, shared out as 0.4% in the partition and 2.0% in the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# Scan shift phase at the partition's clock port
[[timing.clock]]
name = ["clk"]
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

# Index to check and tag bit at the partition outputs, conflict-free hit
[[goal]]
figure = "bench_index_check_cycles"
max = 6
