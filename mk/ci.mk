# Continuous integration

CI_DIR = build/ci
CI_THREADS ?= 4
CI_JOBS ?= 4
# Threads of the lane's placement in CI, beside the other steps
CI_LANE_THREADS ?= 6
CI_LEVELS = vlsu vlsu_lane

# Levels whose mutants run; a level joins once its bench passes
CI_MUTANTS ?= vlsu_lane vlsu
CI_CHECKS = lock,design,bench,coverage$(if $(filter $(1),$(CI_MUTANTS)),$(comma)mutants)
comma = ,

CI_STEPS = $(addprefix signoff-,$(CI_LEVELS)) lane-flow lane-early top-early floorplan floorplan-case model \
  reset-sim own-cases

# Run one step, keep its log and record its verdict
# A step never stops make, so that every step runs and is counted.
define ci_step
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then verdict=passed; else verdict=failed; fi; \
	echo $$verdict > $(CI_DIR)/status/$(1); \
	echo "ci: $(1) $$verdict in $$(( $$(date +%s) - start )) s, log $(CI_DIR)/$(1).log"; \
	if [ $$verdict = failed ]; then tail -n 15 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef

# Fail a step whose input step failed
define ci_needs
[ "$$(cat $(CI_DIR)/status/$(1))" = passed ] || { echo "ci: needs step $(1), which failed"; false; }
endef

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS)) check-floorplan check-floorplan-case

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/status
	@echo "ci: steps $(CI_STEPS)"
	@date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@echo "ci: all steps took $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s"
	@passed=$$(grep -lx passed $(CI_DIR)/status/* | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	for step in $(CI_STEPS); do \
	  printf '%-20s %s\n' $$step "$$(cat $(CI_DIR)/status/$$step 2>/dev/null || echo missing)"; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Function checks of both levels
$(addprefix ci-signoff-,$(CI_LEVELS)): ci-signoff-%:
	$(call ci_step,signoff-$*,signoff run signoff/$*.toml -j $(CI_THREADS) --only $(call CI_CHECKS,$*) --out $(CI_DIR)/$*)

# Lane flow through global placement, held to its logs
# ORFS's own makefile runs its steps one at a time, so the flow steps start
# their makes with -j1 and keep their threads in NUM_CORES.
ci-lane-flow:
	$(call ci_step,lane-flow,$(MAKE) --no-print-directory -j1 lane-place LANE_THREADS=$(CI_LANE_THREADS) && scripts/check_flow_logs.sh build/lane/logs/asap7/vlsu_lane/base)

# Early sign-off of the placed lane and the synthesized top
ci-lane-early: ci-lane-flow
	$(call ci_step,lane-early,$(call ci_needs,lane-flow) && signoff run signoff/vlsu_lane.toml -j $(CI_THREADS) --early build/lane/placed.odb --out $(CI_DIR)/vlsu_lane.early)

ci-top-early:
	$(call ci_step,top-early,$(MAKE) --no-print-directory -j1 top-synth && signoff run signoff/vlsu.toml -j $(CI_THREADS) --early build/top/synth.v --out $(CI_DIR)/vlsu.early)

# Floorplan and scan targets of the placed lane, and the check's failing case
ci-floorplan: ci-lane-flow
	$(call ci_step,floorplan,$(call ci_needs,lane-flow) && $(MAKE) --no-print-directory check-floorplan)

ci-floorplan-case:
	$(call ci_step,floorplan-case,$(MAKE) --no-print-directory check-floorplan-case)

# Reference model tests
ci-model:
	$(call ci_step,model,python3 -m pytest -q tests)

# Four-state reset simulation of both levels' RTL
ci-reset-sim:
	$(call ci_step,reset-sim,$(MAKE) --no-print-directory reset-sim SIMS_BUILD=$(CI_DIR)/sims)

# The own checks' failing cases that need no layout
ci-own-cases:
	$(call ci_step,own-cases,$(MAKE) --no-print-directory reset-sim-case SIMS_BUILD=$(CI_DIR)/sims && \
	  $(MAKE) --no-print-directory scan-inputs-case SIMS_BUILD=$(CI_DIR)/sims && \
	  $(MAKE) --no-print-directory layout-case-utilization layout-case-slvt layout-case-hold layout-case-scan layout-case-ir-grid layout-case-drc-macros \
	  LAYOUT_OUT=$(CI_DIR)/layout)

# Hold the placed lane to the floorplan and scan targets
check-floorplan:
	CHECK_LEVEL=lane CHECK_ODB=build/lane/placed.odb openroad -exit -no_init -threads $(CI_THREADS) scripts/check_floorplan.tcl

# Show that the check fails on a pin off the south edge, and only there
check-floorplan-case:
	@echo "floorplan case: a lane with one pin on the east edge"
	@mkdir -p $(CI_DIR)
	@CHECK_LEVEL=lane CHECK_DEF=tests/cases/pin_edge.def openroad -exit -no_init scripts/check_floorplan.tcl > $(CI_DIR)/pin_edge.out 2>&1; \
	status=$$?; cat $(CI_DIR)/pin_edge.out | grep -E '^(PASS|FAIL|NOTE)'; \
	if [ $$status -ne 0 ] && grep -q '^FAIL pins: 1 of 6 .*tag_rsp_ready (M4, east)' $(CI_DIR)/pin_edge.out && [ $$(grep -c '^FAIL' $(CI_DIR)/pin_edge.out) -eq 1 ]; then \
	  echo "floorplan case: the check failed on the pin, as it must"; \
	else \
	  echo "floorplan case: the check did not fail on the pin alone"; false; \
	fi
