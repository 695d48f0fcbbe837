# Reset and scan simulations

SIMS_BUILD ?= build/sims
LANE_FINAL ?= build/lane/results/asap7/vlsu_lane/$(LANE_VARIANT)
TOP_FINAL ?= build/top/results/asap7/vlsu/$(TOP_VARIANT)

# Netlists and scan descriptions, the final ones unless given
LEVEL ?= lane
LANE_NETLIST ?= $(LANE_FINAL)/6_final.v
LANE_CHAINS ?= $(LANE_FINAL)/scan_chains.txt
TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
TOP_CHAINS ?= $(TOP_FINAL)/scan_chains.txt
NETLIST ?= $(if $(filter top,$(LEVEL)),$(TOP_NETLIST),$(LANE_NETLIST))
CHAINS ?= $(if $(filter top,$(LEVEL)),$(TOP_CHAINS),$(LANE_CHAINS))

RESET_SIM = python3 scripts/reset_sim/reset_sim.py
SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py

.PHONY: reset-sim reset-sim-netlist reset-sim-case scan-shift scan-shift-case

# Show from a netlist that no register takes a scan input in functional mode
# The top's functional constraints take the scan inputs' paths as false
# (flow/top/func.sdc); this holds the netlist to the reason given there.
SCAN_INPUTS = python3 scripts/scan_shift/scan_inputs.py
.PHONY: scan-inputs scan-inputs-case
scan-inputs:
	$(SCAN_INPUTS) --netlist $(NETLIST)

# Show that the check fails on a scan input that reaches a D pin, and only there
scan-inputs-case:
	@echo "scan inputs case: scan_in[1] reaches a D pin"
	@mkdir -p $(SIMS_BUILD)
	@$(SCAN_INPUTS) --netlist tests/cases/scan_input_to_d.v > $(SIMS_BUILD)/scan_inputs_case.out 2>&1; \
	status=$$?; cat $(SIMS_BUILD)/scan_inputs_case.out; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan inputs vlsu: 1 problems$$' $(SIMS_BUILD)/scan_inputs_case.out && \
	   grep -q 'scan_in\[1\] reaches stray (SDFHx1_ASAP7_75t_R) pin D' $(SIMS_BUILD)/scan_inputs_case.out; then \
	  echo "scan inputs case: the check failed on the D pin alone, as it must"; \
	else \
	  echo "scan inputs case: the check did not fail on the D pin alone"; false; \
	fi

# Run both levels' RTL, and fail if either fails
reset-sim:
	@status=0; \
	$(RESET_SIM) --level vlsu_lane --build $(SIMS_BUILD)/reset || status=1; \
	$(RESET_SIM) --level vlsu --build $(SIMS_BUILD)/reset || status=1; \
	exit $$status

# Run one level's netlist; the top takes the lane's netlist too
reset-sim-netlist:
	$(RESET_SIM) --level $(if $(filter top,$(LEVEL)),vlsu --netlist $(TOP_NETLIST),vlsu_lane) \
	  --netlist $(LANE_NETLIST) --build $(SIMS_BUILD)/reset

# Show that the check fails on a lane whose fault valid has no reset, and there alone
reset-sim-case:
	@echo "reset sim case: a lane whose flt_valid register has no reset"
	@mkdir -p $(SIMS_BUILD)
	@$(RESET_SIM) --level vlsu_lane --rtl tests/cases/reset_unknown_valid.sv --build $(SIMS_BUILD)/reset_case \
	  > $(SIMS_BUILD)/reset_case.out 2>&1; \
	status=$$?; grep -E '^(reset sim: [a-z_]+: unknown|PASS|FAIL)' $(SIMS_BUILD)/reset_case.out; \
	if [ $$status -ne 0 ] && [ "$$(grep -c ': unknown in' $(SIMS_BUILD)/reset_case.out)" -eq 1 ] && \
	   grep -q '^reset sim: flt_valid: unknown in 64 cycles' $(SIMS_BUILD)/reset_case.out; then \
	  echo "reset sim case: the check failed on flt_valid alone, as it must"; \
	else \
	  echo "reset sim case: the check did not fail on flt_valid alone"; false; \
	fi

# Shift every chain of a netlist; LEVEL=top also needs the lane's netlist and description
scan-shift:
	$(SCAN_SHIFT) --level $(LEVEL) --netlist $(NETLIST) --chains $(CHAINS) --build $(SIMS_BUILD)/scan \
	  $(if $(filter top,$(LEVEL)),--lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_CHAINS))

# Show that the shift fails on a lane netlist with chain 3 cut, and on that chain alone
scan-shift-case:
	@echo "scan shift case: chain 3 of the lane cut at flop 100"
	@mkdir -p $(SIMS_BUILD)
	@$(SCAN_SHIFT) --level lane --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
	  --break-chain tests/cases/scan_break_chain.txt --build $(SIMS_BUILD)/scan_case > $(SIMS_BUILD)/scan_case.out 2>&1; \
	status=$$?; grep -E '(FAIL|test case|chains passed)' $(SIMS_BUILD)/scan_case.out; \
	if [ $$status -ne 0 ] && grep -q '^FAIL scan shift lane, failing chains 3$$' $(SIMS_BUILD)/scan_case.out; then \
	  echo "scan shift case: the shift failed on chain 3 alone, as it must"; \
	else \
	  echo "scan shift case: the shift did not fail on chain 3 alone"; false; \
	fi
