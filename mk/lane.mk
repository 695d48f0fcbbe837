# Lane partition flow

LANE_WORK = $(CURDIR)/build/lane
LANE_BASE_RESULTS = $(LANE_WORK)/results/asap7/vlsu_lane/base
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/vlsu_lane/eco
# The thread count of the lane of record (r31); the placer and router repeat
# exactly only at a fixed one
LANE_THREADS ?= 12

# Run ORFS on the lane
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
LANE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(LANE_WORK) \
	NUM_CORES=$(LANE_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"
LANE_FLOW = $(LANE_ORFS) FLOW_VARIANT=base

# The ECO works on the routed database and keeps its results apart
LANE_ECO_FLOW = $(LANE_ORFS) FLOW_VARIANT=eco

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-base-parasitics lane-eco lane-swap-base lane-vt-swap lane-views lane-views-early lane-early lane-report lane-picture lane-route-picture

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan:
	$(LANE_FLOW) floorplan

lane-place:
	$(LANE_FLOW) place
	ln -sf results/asap7/vlsu_lane/base/3_place.odb $(LANE_WORK)/placed.odb

lane-cts: lane-place
	$(LANE_FLOW) cts

lane-route: lane-cts
	$(LANE_FLOW) route

lane-final: lane-route
	$(LANE_FLOW) finish

# Split slow nets on the routed lane, against sign-off's own extraction
# The stage reads the parasitics of a sign-off run on the routed lane before
# it (lane-base-parasitics), splits each net whose loads see slew near the
# limit, and routes the changed nets again into the eco variant, the lane
# for the views, sign-off and the top.
LANE_ECO_PARASITICS ?= build/signoff/vlsu_lane_base/parasitics
lane-base-parasitics: lane-final
	signoff run signoff/vlsu_lane.toml -D variant=base -j $(LANE_THREADS) --only parasitics \
	  --out build/signoff/vlsu_lane_base

lane-eco: lane-base-parasitics
	$(LANE_ECO_FLOW) ECO_PARASITICS=$(abspath $(LANE_ECO_PARASITICS)) run RUN_SCRIPT=$(CURDIR)/flow/lane/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(LANE_ECO_FLOW) do-6_final.sdc do-6_report do-gds
	$(MAKE) --no-print-directory lane-vt-swap

# Swap the slowest cell of each path short of setup to its SLVT twin
# The ECO stage has no setup repair: repair_timing in its session stopped
# with RSZ-0074 on a scan-enable net (runs/top_route_14.rst). A swap keeps
# footprint and pins, so only the final database and GDS are written again,
# from sign-off's extraction of the ECO's result in functional mode.
LANE_SWAP_PARASITICS ?= build/signoff/vlsu_lane_eco_parasitics/parasitics
lane-vt-swap:
	signoff run signoff/vlsu_lane.toml -D variant=eco -j $(LANE_THREADS) --only parasitics \
	  --out $(patsubst %/parasitics,%,$(LANE_SWAP_PARASITICS))
	$(LANE_ECO_FLOW) SWAP_PARASITICS=$(abspath $(LANE_SWAP_PARASITICS)) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl \
	  RUN_LOG_NAME_STEM=6_0_vt_swap
	$(LANE_ECO_FLOW) do-6_final.sdc do-6_report do-gds

# Swap cells on the routed base variant into the eco variant, with no ECO
# r31's ECO router stopped at 1,862 violations after the stage had rerouted
# 2,021 nets (runs/lane_route_8.rst), so its lane of record (commit 38608bf)
# is the routed lane with the swap alone, LANE_ECO=0.
# The eco variant takes the routed lane's constraints and scan description
# with the swapped database, as the ECO stage's eco::finish gives them.
lane-swap-base: lane-base-parasitics
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_BASE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/5_route.sdc
	cp $(LANE_BASE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	cp $(LANE_BASE_RESULTS)/scan_chains.txt $(LANE_ECO_RESULTS)/scan_chains.txt
	$(LANE_ECO_FLOW) SWAP_PARASITICS=$(abspath $(LANE_ECO_PARASITICS)) \
	  SWAP_INPUT=$(LANE_BASE_RESULTS)/6_1_fill.odb SWAP_OUTPUT=$(LANE_ECO_RESULTS)/6_1_fill.odb \
	  run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap
	$(LANE_ECO_FLOW) do-6_final.sdc do-6_report do-gds

# Write the lane's abstract and a timing model for each corner
# The ECO stage and its swap come first (LANE_ECO=1): on r33's routed lane
# sign-off found 17 pins over the slew limit on one scan-enable net, which
# the stage's slew repair mended with one buffer and 214 nets routed again.
LANE_ECO ?= 1
lane-views: $(if $(filter 0,$(LANE_ECO)),lane-swap-base,lane-eco)
	for corner in slow typical fast; do \
	  $(LANE_ORFS) FLOW_VARIANT=$(LANE_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lane/views.tcl VIEW_CORNER=$$corner \
	    LANE_VIEWS=$(LANE_WORK)/views RUN_LOG_NAME_STEM=lane_views_$$corner || exit 1; \
	done

# Views from the lane's global route, clock tree built, for an early top
# The top's tree and repairs can start on them while the lane is routed in
# detail; the top's sign-off reads the routed lane's views.
LANE_EARLY_STAGE ?= 5_1_grt
lane-views-early:
	for corner in slow fast; do \
	  $(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/views.tcl VIEW_CORNER=$$corner VIEW_STAGE=$(LANE_EARLY_STAGE) \
	    LANE_VIEWS=$(LANE_WORK)/views_early RUN_LOG_NAME_STEM=lane_views_early_$$corner || exit 1; \
	done

# Hold the placed lane's constraints and taps to the limits
lane-early:
	signoff run signoff/vlsu_lane.toml -j $(LANE_THREADS) --early build/lane/placed.odb --out build/flow_scratch/early

# Report timing and cells of a stage, the placed lane by default
LANE_STAGE ?= 3_place
lane-report:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/report.tcl REPORT_STAGE=$(LANE_STAGE) RUN_LOG_NAME_STEM=lane_report_$(LANE_STAGE)

# Draw the placed lane
lane-picture:
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lane/picture.tcl REPORT_STAGE=3_place RUN_LOG_NAME_STEM=lane_picture
	klayout -zz -rd boxes=$(LANE_WORK)/objects/asap7/vlsu_lane/base/3_place_boxes.txt -rd picture=runs/lane_place.png -r flow/lane/picture.py

# Draw the routed lane from its GDS
lane-route-picture:
	klayout -zz -rd gds=$(LANE_WORK)/results/asap7/vlsu_lane/$(LANE_VARIANT)/6_final.gds -rd picture=runs/lane_route.png \
	  -r flow/gds_picture.py
