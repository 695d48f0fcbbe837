# Layout reports

LAYOUT_OUT ?= build/layout
LAYOUT_THREADS ?= 3
LAYOUT_LANE ?= build/lane/results/asap7/vlsu_lane/$(LANE_VARIANT)
LAYOUT_TOP ?= build/top/results/asap7/vlsu/$(TOP_VARIANT)
LAYOUT_MODES = func shift
LAYOUT_CORNERS = slow fast

# Any database of the top with its power grid, for the M7 straps over a lane:
# by default the placed database of the run being judged, named without the
# eco variant's folder, which the top has only after its ECO
LAYOUT_TOP_GRID ?= $(dir $(LAYOUT_TOP))base/3_place.odb

# Sources of the workload around each netlist
# A run on an older database names the bench and package of its own RTL.
LAYOUT_PACKAGE ?= rtl/vlsu_pkg.sv
LAYOUT_MACRO_MODELS ?= $(wildcard rtl/macros/*.sv)
LAYOUT_LANE_BENCH ?= tb/vlsu_lane_tb.sv
LAYOUT_TOP_BENCH ?= tb/vlsu_tb.sv
LAYOUT_LANE_LIB ?= build/lane/views/vlsu_lane_slow.lib

LAYOUT_RUN = scripts/layout/run_report.sh
LAYOUT_OPENROAD = openroad -no_init -exit -threads $(LAYOUT_THREADS)
LAYOUT_STA = sta -no_splash -exit -threads $(LAYOUT_THREADS)
LAYOUT_LANE_REPORTS = utilization slvt hold scan skew timing ir
LAYOUT_TOP_REPORTS = slvt hold scan skew timing ir

LAYOUT_WORKLOAD = scripts/layout/workload.sh scripts/layout/workload_trace.sv scripts/layout/cell_models.tcl \
  $(LAYOUT_PACKAGE) $(LAYOUT_MACRO_MODELS)

.PHONY: layout-lane layout-top layout-cases $(addprefix layout-lane-,$(LAYOUT_LANE_REPORTS) workload) \
  $(addprefix layout-top-,$(LAYOUT_TOP_REPORTS) routed workload)

# Place the top's DRC markers of M4.W.3 against the lanes' SRAMs
# Sign-off reads the lanes' SRAMs at the top as the empty cells of the lane's
# GDS, not as black boxes with their LEF pins as at the lane's own sign-off,
# so the landing pads of the lane's SRAM grid break M4.W.3 there. This check
# stands in for that rule (LAYOUT_TOP_DRC: a sign-off run's drc folder).
LAYOUT_TOP_DRC ?= build/signoff/vlsu/drc
LAYOUT_SRAM_LEFS = $(foreach macro,fakeram7_256x34 fakeram_256x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
LAYOUT_JUDGED_RULES = M2.S.6 M3.S.6 M4.AUX.3 M4.S.1 M4.S.2 M5.AUX.3 M5.S.1 M5.S.2 M6.AUX.3 M6.S.1 M6.S.2 \
  M7.S.1 M7.S.2 V3.S.1 V3.S.2 V3.W.1 V4.S.1-2-3 V4.W.1 V5.S.1-2-3 V6.S.1-2-3
.PHONY: layout-top-drc-macros layout-case-drc-macros
layout-top-drc-macros:
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/top_drc_macros.log python3 scripts/layout/drc_nested_macros.py \
	  --violations $(LAYOUT_TOP_DRC)/violations.txt --top-def $(LAYOUT_TOP)/6_final.def \
	  --partition-def $(LAYOUT_LANE)/6_final.def --partition vlsu_lane --partition-lef build/lane/views/vlsu_lane.lef \
	  --lef $(LAYOUT_SRAM_LEFS) --judged $(LAYOUT_JUDGED_RULES)

# Run every report of a level, each whatever the others gave
layout-lane:
	@failed=""; for report in $(LAYOUT_LANE_REPORTS); do \
	  $(MAKE) --no-print-directory layout-lane-$$report || failed="$$failed $$report"; \
	done; \
	echo "layout: lane reports failing:$${failed:- none}"; [ -z "$$failed" ]

layout-top:
	@failed=""; for report in $(LAYOUT_TOP_REPORTS); do \
	  $(MAKE) --no-print-directory layout-top-$$report || failed="$$failed $$report"; \
	done; \
	echo "layout: top reports failing:$${failed:- none}"; [ -z "$$failed" ]

# Measure the lane's utilization and cell shares
layout-lane-utilization:
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/lane_utilization.log env LAYOUT_ODB=$(LAYOUT_LANE)/6_final.odb \
	  $(LAYOUT_OPENROAD) scripts/layout/utilization.tcl

layout-lane-slvt:
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/lane_slvt.log env LAYOUT_ODB=$(LAYOUT_LANE)/6_final.odb \
	  $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl

layout-lane-hold:
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/lane_hold.log env LAYOUT_ODB=$(LAYOUT_LANE)/6_final.odb \
	  $(LAYOUT_OPENROAD) scripts/layout/hold_share.tcl

# Check the lane's chains against its database
layout-lane-scan:
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/lane_scan.log env LAYOUT_LANE_SCAN=$(LAYOUT_LANE)/scan_chains.txt \
	  LAYOUT_LANE_ODB=$(LAYOUT_LANE)/6_final.odb $(LAYOUT_OPENROAD) scripts/layout/scan_chains.tcl

# Time the lane in one session for each mode and corner
LAYOUT_LANE_STA = LAYOUT_LANE_NETLIST=$(LAYOUT_LANE)/6_final.v LAYOUT_LANE_SPEF=$(LAYOUT_LANE)/6_final.spef

layout-lane-skew layout-lane-timing: layout-lane-%:
	@failed=0; for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	  $(LAYOUT_RUN) $(LAYOUT_OUT)/lane_$*_$${mode}_$${corner}.log env $(LAYOUT_LANE_STA) LAYOUT_MODE=$$mode \
	    LAYOUT_CORNER=$$corner LAYOUT_SDC=flow/lane/$$mode.sdc \
	    $(LAYOUT_STA) scripts/layout/$(if $(filter skew,$*),clock_skew,flat_timing).tcl || failed=$$((failed + 1)); \
	done; done; \
	echo "layout: lane $*, $$failed of 4 sessions failing"; [ $$failed -eq 0 ]

# Trace the workload on the lane's final netlist
layout-lane-workload: $(LAYOUT_OUT)/lane_workload/workload.vcd

$(LAYOUT_OUT)/lane_workload/workload.vcd: $(LAYOUT_LANE)/6_final.v $(LAYOUT_LANE_BENCH) $(LAYOUT_WORKLOAD)
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/lane_workload.log env LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  scripts/layout/workload.sh $(LAYOUT_OUT)/lane_workload vlsu_lane_tb \
	  $(LAYOUT_PACKAGE) $(LAYOUT_MACRO_MODELS) $(LAYOUT_LANE)/6_final.v $(LAYOUT_LANE_BENCH)

# Solve the lane's IR drop in both modes
layout-lane-ir: $(LAYOUT_OUT)/lane_workload/workload.vcd
	@failed=0; for mode in $(LAYOUT_MODES); do \
	  $(LAYOUT_RUN) $(LAYOUT_OUT)/lane_ir_$$mode.log env LAYOUT_LEVEL=lane LAYOUT_MODE=$$mode LAYOUT_OUT=$(LAYOUT_OUT) \
	    LAYOUT_ODB=$(LAYOUT_LANE)/6_final.odb LAYOUT_SPEF=$(LAYOUT_LANE)/6_final.spef LAYOUT_SDC=flow/lane/$$mode.sdc \
	    LAYOUT_VCD=$(LAYOUT_OUT)/lane_workload/workload.vcd LAYOUT_VCD_SCOPE=workload_trace/bench/dut \
	    LAYOUT_TOP_GRID=$(LAYOUT_TOP_GRID) $(LAYOUT_OPENROAD) scripts/layout/ir_drop.tcl || failed=$$((failed + 1)); \
	done; \
	echo "layout: lane ir, $$failed of 2 modes failing"; [ $$failed -eq 0 ]

# Stop the top's reports until a routed top exists
layout-top-routed:
	@for file in 6_final.odb 6_final.v 6_final.spef scan_chains.txt; do \
	  if [ ! -f $(LAYOUT_TOP)/$$file ]; then \
	    echo "NOT RUN layout top: no routed top, $(LAYOUT_TOP)/$$file is missing"; exit 1; \
	  fi; \
	done

layout-top-slvt: layout-top-routed
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/top_slvt.log env LAYOUT_ODB=$(LAYOUT_TOP)/6_final.odb \
	  $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl

layout-top-hold: layout-top-routed
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/top_hold.log env LAYOUT_ODB=$(LAYOUT_TOP)/6_final.odb \
	  $(LAYOUT_OPENROAD) scripts/layout/hold_share.tcl

# Check both levels' chains and each phase's share
layout-top-scan: layout-top-routed
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/top_scan.log env LAYOUT_LANE_SCAN=$(LAYOUT_LANE)/scan_chains.txt \
	  LAYOUT_LANE_ODB=$(LAYOUT_LANE)/6_final.odb LAYOUT_TOP_SCAN=$(LAYOUT_TOP)/scan_chains.txt \
	  LAYOUT_TOP_ODB=$(LAYOUT_TOP)/6_final.odb $(LAYOUT_OPENROAD) scripts/layout/scan_chains.tcl

# Time the top flat with every lane instance
layout-top-skew layout-top-timing: layout-top-%: layout-top-routed
	@failed=0; for mode in $(LAYOUT_MODES); do for corner in $(LAYOUT_CORNERS); do \
	  $(LAYOUT_RUN) $(LAYOUT_OUT)/top_$*_$${mode}_$${corner}.log env $(LAYOUT_LANE_STA) \
	    LAYOUT_TOP_NETLIST=$(LAYOUT_TOP)/6_final.v LAYOUT_TOP_SPEF=$(LAYOUT_TOP)/6_final.spef LAYOUT_MODE=$$mode \
	    LAYOUT_CORNER=$$corner LAYOUT_SDC=flow/top/$$mode.sdc \
	    $(LAYOUT_STA) scripts/layout/$(if $(filter skew,$*),clock_skew,flat_timing).tcl || failed=$$((failed + 1)); \
	done; done; \
	echo "layout: top $*, $$failed of 4 sessions failing"; [ $$failed -eq 0 ]

# Trace the workload on the top's and the lane's netlists
layout-top-workload: layout-top-routed $(LAYOUT_OUT)/top_workload/workload.vcd

$(LAYOUT_OUT)/top_workload/workload.vcd: $(LAYOUT_LANE)/6_final.v $(LAYOUT_TOP)/6_final.v $(LAYOUT_TOP_BENCH) $(LAYOUT_WORKLOAD)
	@$(LAYOUT_RUN) $(LAYOUT_OUT)/top_workload.log env LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  scripts/layout/workload.sh $(LAYOUT_OUT)/top_workload vlsu_tb \
	  $(LAYOUT_PACKAGE) $(LAYOUT_MACRO_MODELS) $(LAYOUT_LANE)/6_final.v $(LAYOUT_TOP)/6_final.v $(LAYOUT_TOP_BENCH)

# Solve the top's IR drop from the bumps, each lane at its own run's power
# The lane's own IR verdict stands apart: the top needs only the power and
# drop figures it writes, which a lane that misses its share writes too.
layout-top-ir: layout-top-workload
	@$(MAKE) --no-print-directory layout-lane-ir || echo "layout: the lane's IR misses; the top's IR goes on with its figures"
	@for mode in $(LAYOUT_MODES); do \
	  for file in power_lane_$$mode.txt ir_lane_$$mode.txt; do \
	    [ -s $(LAYOUT_OUT)/$$file ] || { echo "layout: top ir needs $(LAYOUT_OUT)/$$file from the lane's IR run"; exit 1; }; \
	  done; \
	done
	@failed=0; for mode in $(LAYOUT_MODES); do \
	  $(LAYOUT_RUN) $(LAYOUT_OUT)/top_ir_$$mode.log env LAYOUT_LEVEL=top LAYOUT_MODE=$$mode LAYOUT_OUT=$(LAYOUT_OUT) \
	    LAYOUT_ODB=$(LAYOUT_TOP)/6_final.odb LAYOUT_SPEF=$(LAYOUT_TOP)/6_final.spef LAYOUT_SDC=flow/top/$$mode.sdc \
	    LAYOUT_VCD=$(LAYOUT_OUT)/top_workload/workload.vcd LAYOUT_VCD_SCOPE=workload_trace/bench/dut \
	    LAYOUT_BUMPS=signoff/vlsu_bumps.toml LAYOUT_LANE_LIB=$(LAYOUT_LANE_LIB) \
	    LAYOUT_LANE_POWER=$(LAYOUT_OUT)/power_lane_$$mode.txt LAYOUT_LANE_IR=$(LAYOUT_OUT)/ir_lane_$$mode.txt \
	    $(LAYOUT_OPENROAD) scripts/layout/ir_drop.tcl || failed=$$((failed + 1)); \
	done; \
	echo "layout: top ir, $$failed of 2 modes failing"; [ $$failed -eq 0 ]

# Show that each report fails on a bad input
# $(1) case, $(2) the line it must print, $(3) the command
# Arguments of call cannot hold commas, so the patterns match them with dots.
define layout_case
	@mkdir -p $(LAYOUT_OUT)
	@echo "layout case: $(1)"
	@if $(3) > $(LAYOUT_OUT)/case_$(1).log 2>&1; then \
	  echo "layout case: $(1) passed, but must fail"; false; \
	elif grep -E '$(2)' $(LAYOUT_OUT)/case_$(1).log; then \
	  echo "layout case: $(1) failed as it must"; \
	else \
	  echo "layout case: $(1) failed without the expected line, see $(LAYOUT_OUT)/case_$(1).log"; false; \
	fi
endef

LAYOUT_CASES = utilization slvt hold scan skew timing ir ir-grid drc-macros

.PHONY: $(addprefix layout-case-,$(LAYOUT_CASES)) layout-case-scan-input

layout-cases:
	@failed=""; for case in $(LAYOUT_CASES); do \
	  $(MAKE) --no-print-directory layout-case-$$case || failed="$$failed $$case"; \
	done; \
	echo "layout cases not failing as they must:$${failed:- none}"; [ -z "$$failed" ]

# Fail a block with too few cells, half of them SLVT, most of their area hold buffers
layout-case-utilization:
	$(call layout_case,utilization,^FAIL utilization: 8\.1% of the core,\
	  env LAYOUT_DEF=tests/cases/layout_cells.def $(LAYOUT_OPENROAD) scripts/layout/utilization.tcl)

layout-case-slvt:
	$(call layout_case,slvt,^FAIL slvt share: 3 of 6 cells SLVT,\
	  env LAYOUT_DEF=tests/cases/layout_cells.def $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl)

layout-case-hold:
	$(call layout_case,hold,^FAIL hold share: 2 hold buffers,\
	  env LAYOUT_DEF=tests/cases/layout_cells.def $(LAYOUT_OPENROAD) scripts/layout/hold_share.tcl)

# Fail a chain of 251 flops beside one of 250
layout-case-scan:
	$(call layout_case,scan,^FAIL lane chains: 2 chains. 501 flops. longest 251 \(at most 250\). over: chain 0$$,\
	  env LAYOUT_LANE_SCAN=tests/cases/scan_long_chain.txt $(LAYOUT_OPENROAD) scripts/layout/scan_chains.tcl)

layout-case-scan-input:
	@{ echo "# Generated by make layout-case-scan-input (mk/layout_checks.mk); do not edit"; \
	  for chain in 0 1; do \
	    count=$$((251 - chain)); printf 'chain %d %d' $$chain $$count; \
	    for bit in $$(seq 0 $$((count - 1))); do printf ' u_case.shift\\[%d\\]$$_DFF_P_' $$((chain * 1000 + bit)); done; \
	    printf '\n'; \
	  done; } > tests/cases/scan_long_chain.txt

# Fail the routed lane on skew and IR limits that it cannot meet
layout-case-skew:
	$(call layout_case,skew,^FAIL clock skew: func slow clk partition,\
	  env LAYOUT_TARGETS=tests/cases/layout_tight_targets.tcl $(LAYOUT_LANE_STA) LAYOUT_MODE=func LAYOUT_CORNER=slow \
	  LAYOUT_SDC=flow/lane/func.sdc $(LAYOUT_STA) scripts/layout/clock_skew.tcl)

layout-case-ir:
	$(call layout_case,ir,^FAIL ir drop: lane shift VDD,\
	  env LAYOUT_TARGETS=tests/cases/layout_tight_targets.tcl LAYOUT_LEVEL=lane LAYOUT_MODE=shift \
	  LAYOUT_OUT=$(LAYOUT_OUT) LAYOUT_ODB=$(LAYOUT_LANE)/6_final.odb LAYOUT_SPEF=$(LAYOUT_LANE)/6_final.spef \
	  LAYOUT_SDC=flow/lane/shift.sdc LAYOUT_TOP_GRID=$(LAYOUT_TOP_GRID) $(LAYOUT_OPENROAD) scripts/layout/ir_drop.tcl)

# Fail the lane's IR check on a top grid database that is not there
# It stops before it reads the lane, so it needs no layout.
layout-case-ir-grid:
	$(call layout_case,ir-grid,grid database tests/cases/no_top_grid.odb .LAYOUT_TOP_GRID. cannot be read,\
	  env LAYOUT_LEVEL=lane LAYOUT_MODE=func LAYOUT_OUT=$(LAYOUT_OUT) LAYOUT_TOP_GRID=tests/cases/no_top_grid.odb \
	  $(LAYOUT_OPENROAD) scripts/layout/ir_drop.tcl)

# Fail the check of DRC markers over the lanes' SRAMs on a marker beside the SRAM
layout-case-drc-macros:
	$(call layout_case,drc-macros,^FAIL drc nested macros: markers of M4.W.3 lie outside the SRAMs,\
	  python3 scripts/layout/drc_nested_macros.py --violations tests/cases/nested_markers.txt \
	  --top-def tests/cases/nested_top.def --partition-def tests/cases/nested_lane.def --partition vlsu_lane \
	  --partition-lef tests/cases/nested.lef --lef tests/cases/nested.lef)

# Fail the routed lane's netlist with parasitics of its clock input alone
layout-case-timing:
	$(call layout_case,timing,drivers with loads have no parasitics,\
	  env LAYOUT_LANE_NETLIST=$(LAYOUT_LANE)/6_final.v LAYOUT_LANE_SPEF=tests/cases/clock_only.spef LAYOUT_MODE=func \
	  LAYOUT_CORNER=slow LAYOUT_SDC=flow/lane/func.sdc $(LAYOUT_STA) scripts/layout/flat_timing.tcl)
