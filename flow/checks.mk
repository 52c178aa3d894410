# Project checks outside the sign-off command

TOP ?= arlon_cov
BUILD ?= build/$(TOP)
LOGS ?= $(BUILD)/logs
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
OPENROAD ?= openroad -exit -no_init
CHECKS_DIR := $(BUILD)/checks
FINAL_DB ?= $(BUILD)/route/final.odb
FINAL_DIR ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views

# Check the final design once it exists, else the placed one (CHECK_STAGE=placed or final to choose)
CHECK_STAGE ?= $(if $(and $(wildcard $(FINAL_DIR)/$(TOP).v),$(wildcard $(FINAL_DB))),final,placed)
ifeq ($(CHECK_STAGE),final)
CHECK_NETLIST := $(FINAL_DIR)/$(TOP).v
CHECK_DB := $(FINAL_DB)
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
own-checks: scan-sim latencies latency-repeaters outline lockstep compare-views compare-views-fault
	scripts/reset_xcheck.sh $(CHECKS_DIR)/xcheck
	@echo "own-checks: PASS on the $(CHECK_STAGE) design"

# The hand-off LEF abstract and pin table against release 1.0's (needs the git history)
# Outline, pins, their layers and shapes, the supply pattern and the pin order must be equal. The
# fault target moves one pin by a track in a copy and must see the comparison fail.
VIEWS_REFERENCE := 95f9102
VIEWS_BUILT := $(VIEWS_DIR)
.PHONY: compare-views compare-views-fault
$(CHECKS_DIR)/views_1_0/$(TOP).lef $(CHECKS_DIR)/views_1_0/$(TOP).pins: $(CHECKS_DIR)/views_1_0/%:
	@mkdir -p $(@D)
	git show $(VIEWS_REFERENCE):views/$* > $@.new
	mv $@.new $@
compare-views: $(CHECKS_DIR)/views_1_0/$(TOP).lef $(CHECKS_DIR)/views_1_0/$(TOP).pins
	python3 scripts/compare_views.py $^ $(VIEWS_BUILT)/$(TOP).lef $(VIEWS_BUILT)/$(TOP).pins
compare-views-fault: $(CHECKS_DIR)/views_1_0/$(TOP).lef $(CHECKS_DIR)/views_1_0/$(TOP).pins
	sh tests/faults/pin_moved.sh $(VIEWS_BUILT)/$(TOP).lef $(CHECKS_DIR)/pin_moved.lef
	python3 scripts/compare_views.py $^ $(CHECKS_DIR)/pin_moved.lef $(VIEWS_BUILT)/$(TOP).pins > $(CHECKS_DIR)/pin_moved.log; \
		status=$$?; cat $(CHECKS_DIR)/pin_moved.log; \
		if [ $$status -eq 1 ] && grep -q 'pin ahb_haddr\[0\] shapes differ' $(CHECKS_DIR)/pin_moved.log; \
		then echo "compare-views-fault: the moved pin was caught"; \
		else echo "compare-views-fault: FAIL, the moved pin was not caught"; exit 1; fi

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
