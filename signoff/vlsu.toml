# Top-level sign-off

include = "signoff/vlsu.limits.toml"
design = "design.json"

[files]
synth = "build/top/results/asap7/vlsu/base/1_2_yosys.v"
odb = "build/top/results/asap7/vlsu/base/6_final.odb"
gds = "build/top/results/asap7/vlsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

# Hardened lane partition, with views written one corner a session
[[macro]]
name = "vlsu_lane"
lef = "build/lane/views/vlsu_lane.lef"
gds = "build/lane/results/asap7/vlsu_lane/eco/6_final.gds"
lib = { slow = "build/lane/views/vlsu_lane_slow.lib", typical = "build/lane/views/vlsu_lane_typical.lib", fast = "build/lane/views/vlsu_lane_fast.lib" }

# SRAMs inside the lanes
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.*v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.*v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.*v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# Functional ports in shift mode, against the tester's scan clock
[[timing.port]]
name = ["iss_*", "vrf_*"]
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["l1_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tc_*"]
modes = ["shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["ctl_*"]
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# Registered clock phase marker
[[timing.port]]
name = ["clk_div_phase"]
output_ns = [0.0, 0.625]

# Scan chains, on clk in functional mode and on the scan clock in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Both resets assert asynchronously and release through two-flop synchronizers on clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously"

# Sustained capability gather; SRAM power at full rate is an estimate from the specification
[power]
workload = "test=workload"
from_ns = "gather_start_ns"
to_ns = "gather_end_ns"
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x34 = 2.5, fakeregfile_64x64 = 3.0 }
