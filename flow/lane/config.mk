# Lane partition flow settings

export DESIGN_NAME = vlsu_lane
export PLATFORM = asap7

LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(LANE_FLOW)/../..)

# Sources
export SYNTH_HDL_FRONTEND = slang
LANE_RTL = vlsu_lane.sv lane_*.sv tag_*.sv return_buffer.sv sram_*.sv rf_64x64.sv cell_*.sv
export VERILOG_FILES ?= $(PROJECT)/rtl/vlsu_pkg.sv $(sort $(wildcard $(addprefix $(PROJECT)/rtl/,$(LANE_RTL))))
export SDC_FILE = $(LANE_FLOW)/flow.sdc

# SRAMs
LANE_MACROS = fakeram7_256x34 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Map at the slow corner with all three flavours. The stock adder map and
# Yosys's own ABC pass are left out, because both favour area on the carry
# chains that limit this clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, for the lane's timing models alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export LANE_UTILIZATION = 53
export LANE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
# The core's M5 straps stop 1.08 um below an array and end at the last rail
# they cross, so the two rows beneath them had rails with no via: a clock
# buffer there dropped 0.73% below VSS against 0.4%, fed along 11 um of M1
# and M2 rails (runs/lane_route_4.rst). Rows end 1.62 um below an array,
# where the straps' vias still reach.
export MACRO_ROWS_HALO_Y = 1.62
export TAPCELL_TCL = $(LANE_FLOW)/tapcell.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Repair
# The floorplan's repair on unplaced cells ran for over ten minutes on this
# design, so the synthesis buffers are removed there instead. Later repair works
# on the worst 5% of endpoints, which bounds its run time.
export REMOVE_ABC_BUFFERS = 1
export TNS_END_PERCENT = 5
# The routed lane missed setup by 13.8 ps on the seq_ inputs and left 38 pins
# over the 0.32 ns slew limit at SS, worst 0.329 ns (runs/lane_route_2.rst).
# Repair aims 20 ps inside setup. With 15% inside the slew limit, 10 pins of
# a 78-load net still reached 0.3225 ns at FF (runs/lane_route_3.rst), which
# repair does not time, so it aims 25% inside.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 25

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl

# Clock tree
# Repair waits until the SDC is read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_post.tcl
export LANE_SDC = $(LANE_FLOW)/flow.sdc
export HOLD_SLACK_MARGIN = 15
