# Whole sign-off of both levels

SIGNOFF_THREADS ?= 8
SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-lane signoff-top

# Run every level's sign-off and the project's own checks
# Each check runs whatever the others gave, and the target fails if any did.
# The top is built and judged after a failing lane too, since a listed miss
# of the lane's would otherwise stop make before the top.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_LANE_BUILT=1 || status=1; \
	echo "signoff: both levels $$([ $$status -eq 0 ] && echo passed || echo failed)"; exit $$status

# The lane's IR check reads the M7 straps over a lane from the top's placed
# grid (LAYOUT_TOP_GRID), so the top is placed first if that database is
# missing, as the first stage of top-build places it.
signoff-lane: lane-views
	@status=0; \
	signoff run signoff/vlsu_lane.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/vlsu_lane || status=1; \
	[ -f $(LAYOUT_TOP_GRID) ] || $(TOP_BUILD) top-place TOP_LANE_FINAL=1 TOP_CORES=$(TOP_PLACE_CORES) || status=1; \
	$(MAKE) --no-print-directory layout-lane || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist LEVEL=lane || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=lane || status=1; \
	$(MAKE) --no-print-directory scan-inputs LEVEL=lane || status=1; \
	echo "signoff: lane checks $$([ $$status -eq 0 ] && echo passed || echo failed)"; exit $$status

# The top is built to its eco variant, whose database the hand-off comes from;
# the check of the DRC markers against the lanes' SRAMs, which stands in for
# sign-off's M4.W.3 at the top, reads the top's sign-off run
signoff-top: $(if $(SIGNOFF_LANE_BUILT),,lane-views)
	@status=0; \
	$(MAKE) --no-print-directory -j1 top-build || status=1; \
	signoff run signoff/vlsu.toml -D variant=$(TOP_VARIANT) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/vlsu || status=1; \
	$(MAKE) --no-print-directory layout-top-drc-macros LAYOUT_TOP_DRC=$(SIGNOFF_OUT)/vlsu/drc || status=1; \
	$(MAKE) --no-print-directory layout-top || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist LEVEL=top || status=1; \
	$(MAKE) --no-print-directory scan-shift LEVEL=top || status=1; \
	$(MAKE) --no-print-directory scan-inputs LEVEL=top || status=1; \
	echo "signoff: top checks $$([ $$status -eq 0 ] && echo passed || echo failed)"; exit $$status
