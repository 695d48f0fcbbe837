# Top level flow settings

export PLATFORM = asap7
export DESIGN_NAME = vlsu
export DESIGN_NICKNAME = vlsu

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# Lane abstract and timing model, written from the lane's placed database
LANE_LEF ?= $(PROJECT_ROOT)/build/top/lane_views/vlsu_lane.lef
LANE_LIB ?= $(wildcard $(dir $(LANE_LEF))vlsu_lane_slow.lib)
export ADDITIONAL_LEFS = $(LANE_LEF)

# Slang checks a black box's body too, so it needs the lane's SRAM cells.
LANE_MACROS = fakeram7_256x34 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LIBS = $(LANE_LIB) $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Sources, with the lanes as black boxes
# Once the lane has a timing model, its cell stands for the lane. Before, the
# lane's RTL is read and blackboxed.
export SYNTH_HDL_FRONTEND = slang
TOP_RTL ?= $(PROJECT_ROOT)/rtl/vlsu_pkg.sv \
  $(filter-out %/vlsu_pkg.sv $(if $(LANE_LIB),%/vlsu_lane.sv),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = $(if $(LANE_LIB),,vlsu_lane)
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth.tcl
TOP_SDC ?= $(PROJECT_ROOT)/flow/top/func.sdc
export SDC_FILE = $(TOP_SDC)

# Synthesis for 800 MHz at the slow corner
# RVT first with the stock adder map left the fault reduction a ripple of MAJ
# cells, 400 ps short after placement. LVT first, with SLVT allowed and no
# ABC pass inside Yosys's own script, gained 330 ps there.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Outline from the lane size
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl $(LANE_LEF) 2>/dev/null)
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl $(LANE_LEF) core 2>/dev/null)
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Scan flops after the floorplan, chains by clock group after placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Power mesh up to M9
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Skip the stock metric reports
# scan_mode selects the clocks ahead of their reference pins, and the reports'
# paths from the inputs then never end.
export SKIP_REPORT_METRICS = 1
