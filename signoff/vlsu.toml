# Top-level sign-off

# Feed the grid at the bumps
# Without sources sign-off feeds each net over every M9 strap, end to end,
# which leaves out the 50 um bump grid that the specification sets.
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_bumps.toml"]
design = "design.json"

# The constraint audit steps through about 16,000 ports, which took over
# the 60 minutes that a patience of 3 gives on the routed top (run r14)
patience = 6

# The routed top after its ECO stage; -D variant=base judges the routed top,
# -D top=FOLDER another run's results
[vars]
top = "build/top"
variant = "eco"

[files]
synth = "$top/results/asap7/vlsu/base/1_2_yosys.v"
odb = "$top/results/asap7/vlsu/$variant/6_final.odb"
gds = "$top/results/asap7/vlsu/$variant/6_final.gds"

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

# Functional ports in shift mode, against the scan phase of their registers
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

# Lockup latches of the scan chains
# A chain that passes from one clock group to the next gets a DLLx1 on the
# clock of the group it leaves (doc/integration.rst, Scan chains), as the
# requirements' scan paragraph asks where a chain crosses between phases.
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches where a scan chain crosses from one clock group's phase to the next"

# Constant and unread ports
[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_bresp[1]", "ctl_rresp[0]", "ctl_rresp[1]"]
reason = "every AXI4-Lite transfer ends OKAY; unmapped addresses read 0 and ignore writes (doc/interface.rst, AXI4-Lite registers)"

[[allow]]
what = "unread_input"
names = [
         "iss_cap[109]", "iss_cap[110]", "iss_cap[111]", "iss_cap[112]", "iss_cap[113]", "iss_cap[118]", "iss_cap[119]",
         "iss_cap[120]", "iss_cap[121]", "iss_cap[122]", "iss_cap[123]", "iss_cap[124]", "iss_cap[125]", "iss_cap[126]",
         "iss_cap[127]"]
reason = "capability fields the unit does not check: uperms, the permissions other than the four load and store ones, the reserved bits and the flag (doc/interface.rst, capability decode)"

[[allow]]
what = "unread_input"
names = [
         "ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]", "ctl_wdata[2]", "ctl_wdata[3]", "ctl_wdata[4]",
         "ctl_wdata[5]", "ctl_wdata[6]", "ctl_wdata[7]", "ctl_wdata[8]", "ctl_wdata[9]", "ctl_wdata[10]", "ctl_wdata[11]",
         "ctl_wdata[12]", "ctl_wdata[13]", "ctl_wdata[14]", "ctl_wdata[15]", "ctl_wdata[16]", "ctl_wdata[17]", "ctl_wdata[18]",
         "ctl_wdata[19]", "ctl_wdata[20]", "ctl_wdata[21]", "ctl_wdata[22]", "ctl_wdata[23]", "ctl_wdata[24]", "ctl_wdata[25]",
         "ctl_wdata[26]", "ctl_wdata[27]", "ctl_wdata[28]", "ctl_wdata[29]", "ctl_wdata[30]", "ctl_wdata[31]", "ctl_wstrb[1]",
         "ctl_wstrb[2]", "ctl_wstrb[3]"]
reason = "AXI4-Lite registers are 32-bit words at word addresses, and the writable fields are ENABLE and FLUSH in bits 1:0 of CTRL, in its lowest byte"

# Both resets assert asynchronously and release through synchronizers on
# clk: two flops for the core and control domains, three for each lane's
# port gates, which must open no earlier than the core
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously"

# Scan inputs in functional mode
# The functional constraints take the scan inputs' paths as false
# (flow/top/func.sdc), so the check reads them as asynchronous inputs into
# the lanes' scan_in pins. With scan_en at 0 no register takes them: inside
# each lane they reach only SI pins (make scan-inputs on both netlists).
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan inputs, which reach only SI pins, and scan_en holds every scan flop on its functional input in this mode"

# Sustained capability gather
# The SRAMs sit inside the lanes, and each lane counts with its own run's
# power, SRAM estimates included (signoff/vlsu_lane.toml), so the top names
# no macro power of its own.
[power]
workload = "test=workload"
from_ns = "gather_start_ns"
to_ns = "gather_end_ns"
