# Project checks outside the sign-off command

TOP ?= arlon_cov
BUILD ?= build/$(TOP)
LOGS ?= $(BUILD)/logs
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
OPENROAD ?= openroad -exit -no_init
CHECKS_DIR := $(BUILD)/checks

# Check the routed design once it exists, else the placed one (CHECK_STAGE=placed or final to choose)
CHECK_STAGE ?= $(if $(and $(wildcard $(BUILD)/final/$(TOP).v),$(wildcard $(BUILD)/route/final.odb)),final,placed)
ifeq ($(CHECK_STAGE),final)
CHECK_NETLIST := $(BUILD)/final/$(TOP).v
CHECK_DB := $(BUILD)/route/final.odb
else
CHECK_NETLIST := $(CHECKS_DIR)/placed.v
CHECK_DB := $(BUILD)/place/placed.odb
endif

.PHONY: scan-sim latencies latency-repeaters outline own-checks check-netlist lockstep

# Write the placed netlist, stitched chains included
$(CHECKS_DIR)/placed.v: $(BUILD)/place/placed.odb
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@
	echo 'read_db $<; write_verilog $@' | $(OPENROAD) -log $(LOGS)/placed_netlist.log > /dev/null
	@test -s $@

check-netlist: $(CHECK_NETLIST)
	@echo $(CHECK_NETLIST)

# Shift every chain in Icarus
scan-sim: $(CHECK_NETLIST)
	@mkdir -p $(LOGS)
	scripts/scan_shift_sim.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan_sim 2>&1 | tee $(LOGS)/scan_sim.log
	@grep -q '^SCAN SHIFT PASS' $(LOGS)/scan_sim.log

# Pass-through and stage X registers
latencies: $(CHECK_NETLIST)
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/latencies.log
	CHECK_NETLIST=$(CHECK_NETLIST) $(OPENROAD) -log $(LOGS)/latencies.log scripts/check_latencies.tcl > /dev/null || true
	@grep '^latency:\|^LATENCY' $(LOGS)/latencies.log || true
	@grep -q '^LATENCY PASS' $(LOGS)/latencies.log

# Repeaters on a pass-through wire, which the latency check must accept
latency-repeaters: $(CHECK_NETLIST)
	@mkdir -p $(LOGS) $(CHECKS_DIR)
	@rm -f $(LOGS)/latency_repeaters.log $(CHECKS_DIR)/repeaters.v
	CHECK_NETLIST=$(CHECK_NETLIST) EDITED_NETLIST=$(CHECKS_DIR)/repeaters.v NETLIST_EDIT=repeaters \
		$(OPENROAD) -log $(LOGS)/latency_edit.log tests/latency_edit.tcl > /dev/null
	CHECK_NETLIST=$(CHECKS_DIR)/repeaters.v $(OPENROAD) -log $(LOGS)/latency_repeaters.log scripts/check_latencies.tcl > /dev/null || true
	@grep '^edit:' $(LOGS)/latency_edit.log
	@grep '^latency:\|^LATENCY' $(LOGS)/latency_repeaters.log || true
	@grep -q '^LATENCY PASS' $(LOGS)/latency_repeaters.log

# Starting utilization and outline
outline: $(CHECK_DB) $(SYNTH_NETLIST)
	@mkdir -p $(LOGS)
	@rm -f $(LOGS)/outline.log
	CHECK_DB=$(CHECK_DB) SYNTH_NETLIST=$(SYNTH_NETLIST) $(OPENROAD) -log $(LOGS)/outline.log scripts/check_outline.tcl > /dev/null || true
	@grep '^outline:\|^OUTLINE' $(LOGS)/outline.log || true
	@grep -q '^OUTLINE PASS' $(LOGS)/outline.log

# Every own check, ending with the four-state reset simulation
own-checks: scan-sim latencies latency-repeaters outline lockstep
	scripts/reset_xcheck.sh $(CHECKS_DIR)/xcheck
	@echo "own-checks: PASS on the $(CHECK_STAGE) design"

# Release 1.0's RTL and the current RTL side by side on every output port (needs the git history)
lockstep:
	scripts/gating_lockstep.sh $(CHECKS_DIR)/lockstep

# Recovery analysis: cell area by class at each stage, and register enables, SRAM selects and
# power by unit on the workload, the latter after a sign-off run in build/signoff
.PHONY: area-stages duty
area-stages:
	AREA_BUILD=$(BUILD) AREA_OUT=$(BUILD)/analysis $(OPENROAD) -threads 4 scripts/area_by_stage.tcl

duty:
	python3 scripts/enable_duty.py $(BUILD)/analysis/duty --release $(dir $(BUILD))
