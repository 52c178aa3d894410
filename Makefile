# arlon_cov implementation flow

TOP := arlon_cov
BUILD := build/$(TOP)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export BUILD_DIR := $(BUILD)
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC)

YOSYS := yosys
OPENROAD := openroad -exit -no_init
CONVERT := convert

# An SDC line that names nothing makes OpenSTA warn, and such a warning fails the stage
SDC_MISMATCH := '\[WARNING STA-[0-9]+\].*(not found|matches nothing|no valid objects|not allowed)'

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/floorplan.odb
PDN_DB := $(BUILD)/floorplan/pdn.odb
PLACED_DB := $(BUILD)/place/placed.odb
PLACE_REPORT := $(BUILD)/place/reports/timing.txt
LAYOUT_PICTURE := $(BUILD)/place/layout.png

.PHONY: all synth floorplan pdn place place-report picture check-floorplan early ci-place count function xcheck ci clean FORCE
all: place-report picture

# Stage stamps hold checksums of every input, so a stage reruns when content changes, not dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# The RTL list is read from design.json, so its bench entries alone do not rerun synthesis
$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl)
$(STAMPS)/floorplan.sum: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl $(FUNC_SDC))
$(STAMPS)/pdn.sum: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) flow/setup.tcl flow/pdn.tcl)
$(STAMPS)/place.sum: FORCE | $(PDN_DB)
	$(call stamp,$(PDN_DB) flow/setup.tcl flow/repair.tcl flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC))
$(STAMPS)/place-report.sum: FORCE | $(PLACED_DB)
	$(call stamp,$(PLACED_DB) flow/setup.tcl flow/report_place.tcl $(FUNC_SDC))

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth/cells.txt

# Trial cell counts at both legal values of L
count: $(BUILD)/count_L3/cells.txt $(BUILD)/count_L4/cells.txt
	@for size in 3 4; do echo "L = $$size:"; cat $(BUILD)/count_L$$size/cells.txt; done
$(BUILD)/count_L%/cells.txt: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD)/count_L$* SYNTH_L=$* RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -l $(LOGS)/count_L$*.log -c flow/synth.tcl

# Floorplan, macros, pins and scan flops
floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null
	@! grep -E $(SDC_MISMATCH) $(LOGS)/floorplan.log
	@grep '^floorplan:' $(LOGS)/floorplan.log

# Power grid
pdn: $(PDN_DB)
$(PDN_DB): $(STAMPS)/pdn.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null
	@grep 'PSM-0040\|^pdn:' $(LOGS)/pdn.log

# Global placement, scan stitching, repair and legalization
place: $(PLACED_DB)
$(PLACED_DB): $(STAMPS)/place.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl > /dev/null
	@! grep -E $(SDC_MISMATCH) $(LOGS)/place.log
	@grep '^scan:\|^place:' $(LOGS)/place.log
	@if [ -s $(BUILD)/place/check_setup.rpt ]; then cat $(BUILD)/place/check_setup.rpt; exit 1; fi

# Timing, density and congestion at placement
place-report: $(PLACE_REPORT)
$(PLACE_REPORT): $(STAMPS)/place-report.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/place_report.log flow/report_place.tcl > /dev/null
	@! grep -E $(SDC_MISMATCH) $(LOGS)/place_report.log
	@grep '^report:' $(LOGS)/place_report.log
	@sed -n '/GRT-0096/,/^Total/p' $(LOGS)/place_report.log
	@if [ -s $(BUILD)/place/reports/check_setup.rpt ]; then cat $(BUILD)/place/reports/check_setup.rpt; exit 1; fi

picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(PLACE_REPORT)
	$(CONVERT) $(BUILD)/place/layout.svg $@
	@echo "picture: $@"

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACED_DB)
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	@grep '^check:' $(LOGS)/check_floorplan.log

# Constraints and taps before routing
early: $(PLACED_DB)
	signoff run -j 4 signoff/$(TOP).toml --early $(PLACED_DB) --out $(BUILD)/early

# Continuous integration through placement
ci-place: place check-floorplan early

# Bench, mutants, coverage and the lock, from the RTL alone
function:
	signoff run -j 4 signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/function

# Four-state reset check in Icarus
xcheck:
	scripts/reset_xcheck.sh $(BUILD)/xcheck

# What CI runs on every landing
ci: function xcheck ci-place

clean:
	rm -rf $(BUILD)

FORCE:

# Later stages and the project's own checks
-include flow/backend.mk flow/checks.mk
