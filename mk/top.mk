# Top level flow

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(CURDIR)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/vlsu/base
TOP_CORES ?= 4

# Bar DFFHQx4, which has no scan twin, besides the platform's own list
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Lane views, written from the lane's placed database, or the lane's final ones
LANE_PLACED ?= build/lane/placed.odb
LANE_VIEWS = $(if $(TOP_LANE_FINAL),$(CURDIR)/build/lane/views,$(TOP_WORK)/lane_views)

# Run ORFS from the project root, where the constraints find their sources
TOP_ORFS_ANY = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  LANE_LEF=$(LANE_VIEWS)/vlsu_lane.lef \
  NUM_CORES=$(TOP_CORES) OMP_NUM_THREADS=$(TOP_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS = $(TOP_ORFS_ANY) FLOW_VARIANT=base
# The ECO works on the routed database and keeps its results apart
TOP_ECO_ORFS = $(TOP_ORFS_ANY) FLOW_VARIANT=eco

.PHONY: top-synth top-place top-clean top-lane-views top-report top-congestion top-picture top-bumps \
  top-route-picture

# Write the lane's abstract and slow-corner model from its placed database
# The model is written in a session with one corner, since a session with
# several gives every view the slow clock-to-output.
top-lane-views: $(LANE_VIEWS)/vlsu_lane.lef

$(LANE_VIEWS)/vlsu_lane.lef: $(LANE_PLACED)
	@echo "top: lane views from $(LANE_PLACED)"
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	  WORK_HOME=$(LANE_VIEWS) FLOW_VARIANT=base NUM_CORES=$(TOP_CORES) CORNERS= \
	  LANE_VIEW_ODB=$(abspath $(LANE_PLACED)) LANE_VIEW_DIR=$(LANE_VIEWS) \
	  RUN_SCRIPT=$(CURDIR)/flow/top/lane_views.tcl RUN_LOG_NAME_STEM=lane_views run

top-synth:
	@echo "top: synthesis with the lanes as black boxes"
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	@grep -m1 " cells$$" $(TOP_WORK)/reports/asap7/vlsu/base/synth_stat.txt

# Bring the lane's own placement up to date first, unless another is given
# With TOP_LANE_FINAL=1 the lane's own final views stand in place.
top-place: top-synth
	$(if $(TOP_LANE_FINAL),,$(if $(filter build/lane/placed.odb,$(LANE_PLACED)),$(MAKE) --no-print-directory -j1 lane-place))
	$(if $(TOP_LANE_FINAL),,$(MAKE) --no-print-directory top-lane-views)
	@echo "top: floorplan, lanes, pins, grid and global placement"
	$(TOP_ORFS) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb

# Report timing, cells and paths of the placed top
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=top_report_place

# Route the placed top globally for its congestion map
top-congestion:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report.tcl REPORT_STAGE=3_place REPORT_ROUTE=1 RUN_LOG_NAME_STEM=top_congestion_place

# List the bumps' feed points on the top's grid for the power check
top-bumps:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/bumps.tcl BUMPS_FILE=$(CURDIR)/signoff/vlsu_bumps.toml \
	  RUN_LOG_NAME_STEM=top_bumps

# Draw the placed top
top-picture:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/picture.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=top_picture
	klayout -zz -rd boxes=$(TOP_WORK)/objects/asap7/vlsu/base/3_place_boxes.txt -rd picture=runs/top_place.png \
	  -rd width=1400 -r flow/top/picture.py

# Draw the routed top from its GDS, with the lanes' layouts in place
# The straps on M8 and M9 cover most of the die, so they are left out.
top-route-picture:
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd picture=runs/top_route.png -rd width=1600 \
	  -rd skip=80/0,90/0 -r flow/gds_picture.py

top-clean:
	rm -rf $(TOP_WORK)

# Clock tree, routing and the final database
# The lane views must come from the routed lane with a model for each corner.
.PHONY: top-cts top-route top-final top-post-place
top-cts: top-place
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory top-clock-balance
	$(MAKE) --no-print-directory top-ctl-hold

# Repair hold after the tree: both corners in one session, then the
# crossings between clk and ctl_clk one corner a session
# The tree's own session mixes the corners' latencies of ctl_clk and leaves
# hold between clk and ctl_clk out (flow/top/ctl_hold.tcl). The session of
# both corners weighs each hold buffer against setup at the slow corner; the
# slow corner's session then reads the tree as balanced, and the fast one's
# writes the database that global routing reads.
.PHONY: top-ctl-hold
top-ctl-hold:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/ctl_hold.tcl HOLD_CORNER=both \
	  HOLD_ODB_IN=$(TOP_HOLD_IN) HOLD_ODB_OUT=$(TOP_RESULTS)/4_2_hold_both.odb RUN_LOG_NAME_STEM=4_2_hold_both
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/ctl_hold.tcl HOLD_CORNER=slow HOLD_SCOPE=crossings \
	  HOLD_ODB_IN=$(TOP_RESULTS)/4_2_hold_both.odb HOLD_ODB_OUT=$(TOP_RESULTS)/4_2_hold_slow.odb RUN_LOG_NAME_STEM=4_2_hold_slow
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/ctl_hold.tcl HOLD_CORNER=fast HOLD_SCOPE=crossings \
	  HOLD_ODB_IN=$(TOP_RESULTS)/4_2_hold_slow.odb HOLD_ODB_OUT=$(TOP_RESULTS)/4_cts.odb RUN_LOG_NAME_STEM=4_3_hold_fast

top-route: top-cts
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Put the routed lane's abstract in place of the placed lane's
# The tree and routing must see the routed lane's obstructions. The top as
# placed on the earlier abstract is kept beside its results.
.PHONY: top-lane-swap
top-lane-swap:
	$(if $(TOP_LANE_FINAL),,$(error top-lane-swap needs TOP_LANE_FINAL=1))
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed_lane_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/lane_swap.tcl SWAP_ODB_IN=$(TOP_WORK)/placed_lane_place.odb \
	  SWAP_ODB_OUT=$(TOP_RESULTS)/3_place.odb SWAP_LEF=$(LANE_VIEWS)/vlsu_lane.lef RUN_LOG_NAME_STEM=lane_swap

# Swap the lane's final abstract into a later stage of the top
# A top whose tree was built on the views of the lane's global route
# (build/lane/views_early) takes the routed lane's abstract before its own
# global route, then repairs hold again on the final models (top-ctl-hold
# with TOP_HOLD_IN set to the swapped stage).
TOP_SWAP_STAGE ?= 4_cts
.PHONY: top-lane-reswap
top-lane-reswap:
	$(if $(TOP_LANE_FINAL),,$(error top-lane-reswap needs TOP_LANE_FINAL=1))
	cp $(TOP_RESULTS)/$(TOP_SWAP_STAGE).odb $(TOP_WORK)/$(TOP_SWAP_STAGE)_before_swap.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/lane_swap.tcl SWAP_ODB_IN=$(TOP_WORK)/$(TOP_SWAP_STAGE)_before_swap.odb \
	  SWAP_ODB_OUT=$(TOP_RESULTS)/$(TOP_SWAP_STAGE).odb SWAP_LEF=$(LANE_VIEWS)/vlsu_lane.lef SWAP_LIB_NAME=vlsu_lane_final \
	  RUN_LOG_NAME_STEM=lane_reswap_$(TOP_SWAP_STAGE)

# Clock tree to GDS on the top as placed, with the lane's final views
# The top may be placed on the views of the lane's placed database, to start
# while the lane is routed; the tree and the repairs after it then read the
# routed lane's models (TOP_LANE_FINAL=1). The stages run without make's
# date checks, which would otherwise synthesize again for the newer models.
# Hold between clk and ctl_clk is repaired after the tree (top-ctl-hold).
TOP_POST_PLACE_STEPS ?= do-route do-finish do-gds

.PHONY: top-tree top-post-tree
top-post-place:
	$(MAKE) --no-print-directory top-tree
	$(MAKE) --no-print-directory top-post-tree

top-tree:
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory top-clock-balance
	$(MAKE) --no-print-directory top-ctl-hold

top-post-tree:
	$(TOP_ORFS) $(TOP_POST_PLACE_STEPS)

# Repair the routed top against sign-off's extraction
# top-base-parasitics extracts the routed top (base variant) with sign-off;
# top-eco repairs slew, then setup and hold within a bound, routes the
# changed nets again and writes the eco variant to GDS. Sign-off reads it
# with -D variant=eco.
TOP_ECO_PARASITICS ?= $(TOP_WORK)/signoff_parasitics/parasitics
# Only the changed nets lose their wires, and the router gets up to five
# rounds: routing every net again on r22, whose router had left 27,318
# violations, took sign-off setup to -4.69 ns. The router's first round
# still passes over the whole die, at about four minutes a tenth on r23
# (runs/top_route_9.rst).
TOP_ECO_ROUTE_ARGS ?= -verbose 1 -droute_end_iter 4
TOP_ECO_SETUP ?= 1
TOP_ECO_HOLD ?= 1
TOP_ECO_REROUTE_ALL ?= 0
.PHONY: top-base-parasitics top-eco
top-base-parasitics:
	signoff run signoff/vlsu.toml -D top=$(TOP_WORK) -D variant=base -j $(TOP_CORES) --only parasitics \
	  --out $(TOP_WORK)/signoff_parasitics

top-eco:
	$(TOP_ECO_ORFS) ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)) ECO_SETUP=$(TOP_ECO_SETUP) \
	  ECO_INPUT_ODB=$(TOP_ECO_INPUT_ODB) ECO_EXTRA_NETS=$(TOP_ECO_EXTRA_NETS) ECO_CHANGED_INSTS=$(TOP_ECO_CHANGED_INSTS) \
	  ECO_HOLD=$(TOP_ECO_HOLD) ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) ECO_ROUTE_ARGS='$(TOP_ECO_ROUTE_ARGS)' run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/vlsu/eco

# Route the ECO's result further, from its own wires and violations
TOP_ECO_MORE_ROUTE_ARGS ?= -verbose 1 -drc_report_iter_step 5
.PHONY: top-eco-route
top-eco-route:
	$(TOP_ECO_ORFS) ECO_ROUTE_ARGS='$(TOP_ECO_MORE_ROUTE_ARGS)' run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_route
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# Swap the slowest cell of each path short of setup to its SLVT twin
# The routed ECO result is timed on sign-off's extraction of it in
# functional mode (flow/vt_swap.tcl, as the lane's); a swap keeps footprint
# and pins, so only the final database and GDS are written again. A swapped
# cell that then sits on a hold miss gets its old master back.
TOP_SWAP_PARASITICS ?= $(TOP_WORK)/signoff_eco_parasitics/parasitics
.PHONY: top-vt-swap
top-vt-swap:
	signoff run signoff/vlsu.toml -D top=$(TOP_WORK) -D variant=eco -j $(TOP_CORES) --only parasitics \
	  --out $(patsubst %/parasitics,%,$(TOP_SWAP_PARASITICS))
	$(TOP_ECO_ORFS) SWAP_LEVEL=top SWAP_HOLD_BACK=1 SWAP_PARASITICS=$(abspath $(TOP_SWAP_PARASITICS)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# List the signal nets in the router's last violations
# Passed as TOP_ECO_EXTRA_NETS, they lose their wires in the ECO and are
# routed again with the changed nets, since the incremental route leaves
# the wires of untouched nets as they are.
.PHONY: top-eco-drc-nets
top-eco-drc-nets:
	grep -o 'net:[^ ]*' $(TOP_WORK)/reports/asap7/vlsu/base/5_route_drc.rpt | sed 's/^net://' | \
	  grep -v -x -E 'VDD|VSS' | sort -u > $(TOP_WORK)/eco_drc_nets.txt
	@echo "top: $$(wc -l < $(TOP_WORK)/eco_drc_nets.txt) nets in the router's violations"
TOP_ECO_INPUT_ODB ?=
TOP_ECO_EXTRA_NETS ?=
TOP_ECO_CHANGED_INSTS ?=

# Repair shift-mode hold on the routed top, ahead of the ECO
# A fast-corner session on sign-off's extraction of the base variant
# (flow/top/shift_hold.tcl) buffers the scan inputs whose shift hold is
# missed; the ECO then reads its database (TOP_ECO_INPUT_ODB) and legalizes
# and routes the cells it lists (TOP_ECO_CHANGED_INSTS).
TOP_SHIFT_HOLD_OUT = $(TOP_WORK)/results/asap7/vlsu/base/6_0_shift_hold.odb
TOP_SHIFT_HOLD_INSTS = $(TOP_WORK)/shift_hold_insts.txt
TOP_SHIFT_HOLD_MARGIN_PS ?= 15
TOP_SHIFT_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
TOP_SHIFT_HOLD_CELL_PS ?= 35
.PHONY: top-shift-hold
top-shift-hold:
	$(TOP_ORFS) SHIFT_HOLD_ODB_IN=$(TOP_RESULTS)/6_final.odb SHIFT_HOLD_SPEF=$(abspath $(TOP_ECO_PARASITICS))/FF.spef \
	  SHIFT_HOLD_MARGIN_PS=$(TOP_SHIFT_HOLD_MARGIN_PS) SHIFT_HOLD_CELL=$(TOP_SHIFT_HOLD_CELL) \
	  SHIFT_HOLD_CELL_PS=$(TOP_SHIFT_HOLD_CELL_PS) SHIFT_HOLD_INSTS=$(TOP_SHIFT_HOLD_INSTS) \
	  SHIFT_HOLD_ODB_OUT=$(TOP_SHIFT_HOLD_OUT) RUN_SCRIPT=$(CURDIR)/flow/top/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_shift_hold run

# Balance the scan phases and trim the functional tree's skew
# Both stages run after the tree, before hold repair and routing, on
# placement's wire estimates (TOP_CLOCK_SPEF empty). On a routed top they
# can run ahead of the ECO instead, on sign-off's extraction: then
# TOP_CLOCK_SPEF names its parasitics folder, TOP_CLOCK_VARIANT=eco, and the
# ECO reads TOP_CLOCK_OUT with the nets listed in TOP_CLOCK_DIR.
# Delay cells go ahead of each early phase multiplexer
# (flow/top/phase_balance.tcl): the fast corner's session measures, the slow
# corner's inserts, and a last fast session reports the result. The trim
# (flow/top/skew_trim.tcl) splits leaves whose far registers lag by 15 ps and
# delays the earliest leaves into a 90 ps window at the slow corner; a fast
# session reports the result.
TOP_CLOCK_VARIANT ?= base
TOP_CLOCK_DIR ?= $(TOP_RESULTS)
TOP_CLOCK_IN ?= $(TOP_RESULTS)/4_1_cts.odb
TOP_CLOCK_OUT ?= $(TOP_CLOCK_DIR)/4_1_trimmed.odb
TOP_CLOCK_SPEF ?=
TOP_CLOCK_SPEF_SS = $(if $(TOP_CLOCK_SPEF),$(abspath $(TOP_CLOCK_SPEF))/SS.spef)
TOP_CLOCK_SPEF_FF = $(if $(TOP_CLOCK_SPEF),$(abspath $(TOP_CLOCK_SPEF))/FF.spef)
TOP_CLOCK_ORFS = $(TOP_ORFS_ANY) FLOW_VARIANT=$(TOP_CLOCK_VARIANT)
# Lane clock latency behind its pin in shift, 158 to 223 ps at the slow
# corner and 98 to 147 ps at the fast one in r23's flat timing
TOP_BALANCE_LANE_LATENCY_PS_slow ?= 190
TOP_BALANCE_LANE_LATENCY_PS_fast ?= 120
# Tolerances of a phase's lag at each corner: the functional ports' shortest
# paths into the lanes took about 150 ps at SS and 60 ps at FF on r23
TOP_BALANCE_TOLERANCE_PS_slow ?= 150
TOP_BALANCE_TOLERANCE_PS_fast ?= 60
TOP_BALANCE_DELAY_CELL ?= HB4xp67_ASAP7_75t_SL
TOP_BALANCE_ORFS = $(TOP_CLOCK_ORFS) BALANCE_DELAY_CELL=$(TOP_BALANCE_DELAY_CELL) \
  RUN_SCRIPT=$(CURDIR)/flow/top/phase_balance.tcl
# The lanes' registers sat 172 to 210 ps behind their clock pins at SS in
# r23's flat timing, and about 130 to 165 ps at FF.
TOP_TRIM_ORFS = $(TOP_CLOCK_ORFS) RUN_SCRIPT=$(CURDIR)/flow/top/skew_trim.tcl TRIM_WINDOW_PS=90
# The trim is left out by default (TOP_SKEW_TRIM=0): on r24's placed top it
# inserted 1,306 cells and widened the spread at SS from 167.7 to 258.9 ps
# (runs/top_route_11.rst).
TOP_SKEW_TRIM ?= 0
TOP_HOLD_IN = $(if $(filter 1,$(TOP_SKEW_TRIM)),$(TOP_CLOCK_OUT),$(TOP_CLOCK_DIR)/4_1_balanced.odb)
.PHONY: top-clock-balance top-phase-balance top-skew-trim
top-clock-balance: $(if $(filter 1,$(TOP_SKEW_TRIM)),top-skew-trim,top-phase-balance)
top-phase-balance:
	mkdir -p $(TOP_CLOCK_DIR)
	$(TOP_BALANCE_ORFS) BALANCE_STEP=measure BALANCE_CORNER=fast BALANCE_ODB_IN=$(TOP_CLOCK_IN) \
	  BALANCE_SPEF=$(TOP_CLOCK_SPEF_FF) BALANCE_LANE_LATENCY_PS=$(TOP_BALANCE_LANE_LATENCY_PS_fast) \
	  BALANCE_MEASURE_OUT=$(TOP_CLOCK_DIR)/phase_fast.txt run RUN_LOG_NAME_STEM=4_1_phase_measure_fast
	$(TOP_BALANCE_ORFS) BALANCE_STEP=insert BALANCE_CORNER=slow BALANCE_ODB_IN=$(TOP_CLOCK_IN) \
	  BALANCE_SPEF=$(TOP_CLOCK_SPEF_SS) BALANCE_LANE_LATENCY_PS=$(TOP_BALANCE_LANE_LATENCY_PS_slow) \
	  BALANCE_MEASURE_IN=$(TOP_CLOCK_DIR)/phase_fast.txt BALANCE_TOLERANCE_PS=$(TOP_BALANCE_TOLERANCE_PS_slow) \
	  BALANCE_OTHER_TOLERANCE_PS=$(TOP_BALANCE_TOLERANCE_PS_fast) BALANCE_ODB_OUT=$(TOP_CLOCK_DIR)/4_1_balanced.odb \
	  BALANCE_NETS_OUT=$(TOP_CLOCK_DIR)/phase_balance_nets.txt run RUN_LOG_NAME_STEM=4_1_phase_insert_slow
	$(TOP_BALANCE_ORFS) BALANCE_STEP=measure BALANCE_CORNER=fast BALANCE_ODB_IN=$(TOP_CLOCK_DIR)/4_1_balanced.odb \
	  BALANCE_SPEF=$(TOP_CLOCK_SPEF_FF) BALANCE_LANE_LATENCY_PS=$(TOP_BALANCE_LANE_LATENCY_PS_fast) \
	  BALANCE_MEASURE_OUT=$(TOP_CLOCK_DIR)/phase_fast_after.txt run RUN_LOG_NAME_STEM=4_1_phase_check_fast

top-skew-trim: top-phase-balance
	$(TOP_TRIM_ORFS) TRIM_STEP=trim TRIM_CORNER=slow TRIM_ODB_IN=$(TOP_CLOCK_DIR)/4_1_balanced.odb \
	  TRIM_SPEF=$(TOP_CLOCK_SPEF_SS) TRIM_LANE_EARLY_PS=172 TRIM_LANE_LATE_PS=210 \
	  TRIM_SPLIT_PS=15 TRIM_CELL_PS=28 TRIM_FINE_CELL_PS=10 TRIM_DELAY_CELL=BUFx2_ASAP7_75t_R \
	  TRIM_FINE_CELL=BUFx4f_ASAP7_75t_SL TRIM_NETS_OUT=$(TOP_CLOCK_DIR)/skew_trim_nets.txt \
	  TRIM_ODB_OUT=$(TOP_CLOCK_OUT) run RUN_LOG_NAME_STEM=4_1_skew_trim_slow
	$(TOP_TRIM_ORFS) TRIM_STEP=report TRIM_CORNER=fast TRIM_ODB_IN=$(TOP_CLOCK_OUT) \
	  TRIM_SPEF=$(TOP_CLOCK_SPEF_FF) TRIM_LANE_EARLY_PS=130 TRIM_LANE_LATE_PS=165 \
	  run RUN_LOG_NAME_STEM=4_1_skew_trim_fast
	cat $(TOP_CLOCK_DIR)/phase_balance_nets.txt $(TOP_CLOCK_DIR)/skew_trim_nets.txt > $(TOP_CLOCK_DIR)/prepared_nets.txt

# Build the top from a clean folder to its eco variant, the database of record
# The lane is routed first (lane-views), so the top is placed, its tree built
# and its hold repaired on the routed lane's abstract and models from the
# start. r26 built its tree on the views of the lane's global route and took
# the routed lane's in after it: setup went from -167.7 to -232.2 ps with
# the swap, and hold was repaired twice (runs/top_route_14.rst). Each stage
# keeps the thread count of the run of record, since the placer and router
# repeat exactly only at a fixed one.
TOP_PLACE_CORES ?= 4
TOP_TREE_CORES ?= 8
TOP_ROUTE_CORES ?= 13
TOP_ECO_CORES ?= 12
TOP_BUILD = $(MAKE) --no-print-directory -j1 TOP_WORK=$(TOP_WORK)
.PHONY: top-build
top-build:
	$(TOP_BUILD) top-place TOP_LANE_FINAL=1 TOP_CORES=$(TOP_PLACE_CORES)
	$(TOP_BUILD) top-tree TOP_LANE_FINAL=1 TOP_CORES=$(TOP_TREE_CORES)
	$(TOP_BUILD) top-post-tree TOP_LANE_FINAL=1 TOP_CORES=$(TOP_TREE_CORES) TOP_POST_PLACE_STEPS=do-5_1_grt
	$(TOP_BUILD) top-post-tree TOP_LANE_FINAL=1 TOP_CORES=$(TOP_ROUTE_CORES) \
	  TOP_POST_PLACE_STEPS="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds"
	$(TOP_BUILD) top-eco-drc-nets
	$(TOP_BUILD) top-base-parasitics TOP_CORES=$(TOP_TREE_CORES)
	$(TOP_BUILD) top-shift-hold TOP_LANE_FINAL=1 TOP_CORES=$(TOP_TREE_CORES)
	$(TOP_BUILD) top-eco TOP_LANE_FINAL=1 TOP_CORES=$(TOP_ECO_CORES) TOP_ECO_EXTRA_NETS=$(TOP_WORK)/eco_drc_nets.txt \
	  TOP_ECO_INPUT_ODB=$(TOP_SHIFT_HOLD_OUT) TOP_ECO_CHANGED_INSTS=$(TOP_SHIFT_HOLD_INSTS)
	$(TOP_BUILD) top-eco-route TOP_LANE_FINAL=1 TOP_CORES=$(TOP_ECO_CORES)
	$(TOP_BUILD) top-vt-swap TOP_LANE_FINAL=1 TOP_CORES=$(TOP_TREE_CORES)
