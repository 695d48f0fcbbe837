# Lane partition sign-off

include = "signoff/vlsu_lane.limits.toml"
design = "designs/vlsu_lane.json"

# The routed lane after its ECO stage; -D variant=base judges the routed lane
# before it, whose extraction the ECO reads.
[vars]
variant = "eco"

[files]
synth = "build/lane/results/asap7/vlsu_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/vlsu_lane/$variant/6_final.odb"
gds = "build/lane/results/asap7/vlsu_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/shift.sdc"]

# SRAMs, with models that have the LEF's pins and overwrite on a write
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.*v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.*v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.*v"]

# Constant and unread ports
[[allow]]
what = "constant_output"
names = [
         "l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[53]", "l1_req_addr[54]", "l1_req_addr[55]", "l1_req_addr[56]",
         "l1_req_addr[57]", "l1_req_addr[58]", "l1_req_addr[59]", "l1_req_addr[60]", "l1_req_addr[61]", "l1_req_addr[62]", "l1_req_addr[63]",
         "l1_req_addr[64]", "l1_req_addr[65]", "l1_req_addr[66]", "l1_req_addr[117]", "l1_req_addr[118]", "l1_req_addr[119]", "l1_req_addr[120]",
         "l1_req_addr[121]", "l1_req_addr[122]", "l1_req_addr[123]", "l1_req_addr[124]", "l1_req_addr[125]", "l1_req_addr[126]", "l1_req_addr[127]"]
reason = "L1 addresses are 8-byte aligned, and tag memory covers 2^53 bytes, so bits 2:0 and 63:53 of each port's address are 0"

[[allow]]
what = "unread_input"
names = ["l1_rsp_id[3]", "l1_rsp_id[7]", "scan_mode"]
reason = "each port's entries number below 8, so the top bit of a response's 4-bit entry is never read; the lane has no clock mux for scan_mode to select"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# Port budgets, from the plan's partition budgets
# The register-file and L1 slices pass through the spine, which adds about
# 60 ps to the top's external delays.
[[timing.port]]
name = ["vrf_*"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["l1_*"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Broadcast in and fault record out, straight from and to spine registers
# The broadcast's inputs carry the fast corner's hold buffers, so the spine
# keeps 0.96 ns of them (doc/plan.rst, port budgets).
[[timing.port]]
name = [
  "seq_valid*", "seq_opn*", "seq_kind*", "seq_store*", "seq_eew*",
  "seq_cap_elem*", "seq_masked*", "seq_vl*", "seq_base*", "seq_stride*",
  "seq_lo*", "seq_top*", "seq_cause*", "seq_load_cap*", "seq_store_cap*",
  "seq_us_first*", "seq_us_end*", "seq_us_cause*", "seq_gen*", "seq_flush*",
  "seq_req_done*", "seq_op_done*", "seq_overlap*", "seq_apart*", "seq_lines*", "seq_token*",
]
input_ns = [0.0, 0.960]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["seq_lane_*", "flt_*"]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Merged tag request out, fills and invalidations in
# The link's ready enables the lane's 175 request flops, so the spine keeps
# 0.80 ns of these paths.
[[timing.port]]
name = ["tag_*"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Synchronized core reset, across the row from the spine's center
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lane number, tied off in the spine
[[timing.port]]
name = ["lane_number"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained capability gather; SRAM power at full rate is an estimate from the specification
[power]
workload = "test=workload"
from_ns = "gather_start_ns"
to_ns = "gather_end_ns"
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x34 = 2.5, fakeregfile_64x64 = 3.0 }
