# Clock tree, routing, hand-off views and sign-off

CTS_DB := $(BUILD)/cts/cts.odb
ROUTED_DB := $(BUILD)/route/routed.odb
ECO_DB := $(BUILD)/route/eco.odb
FINAL_DB := $(BUILD)/route/final.odb
FINAL_DIR := $(BUILD)/final

FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
MODELS := $(FINAL_DIR)/$(TOP)_slow.lib $(FINAL_DIR)/$(TOP)_fast.lib

KLAYOUT := klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT_LEFS := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

.PHONY: cts route eco finish models gds views hand-off clock-report port-budgets load-compare power-sources signoff record release

# Every later stage runs OpenROAD on 8 threads
$(CTS_DB) $(ROUTED_DB) $(ECO_DB) $(FINAL_DB) $(MODELS): export FLOW_THREADS = 8

$(STAMPS)/cts.sum: FORCE | $(PLACED_DB)
	$(call stamp,$(PLACED_DB) flow/setup.tcl flow/repair.tcl flow/cts.tcl $(FUNC_SDC))
$(STAMPS)/route.sum: FORCE | $(CTS_DB)
	$(call stamp,$(CTS_DB) flow/setup.tcl flow/repair.tcl flow/route.tcl flow/parasitics.tcl $(FUNC_SDC))
$(STAMPS)/eco.sum: FORCE | $(ROUTED_DB)
	$(call stamp,$(ROUTED_DB) flow/setup.tcl flow/repair.tcl flow/eco.tcl flow/parasitics.tcl $(FUNC_SDC))
$(STAMPS)/finish.sum: FORCE | $(ECO_DB)
	$(call stamp,$(ECO_DB) flow/setup.tcl flow/finish.tcl flow/parasitics.tcl $(FUNC_SDC))

# Clock tree, bank branch and timing repair at both corners
cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null
	@! grep -E $(SDC_MISMATCH) $(LOGS)/cts.log
	@grep '^cts:' $(LOGS)/cts.log

# Global route, antennas, fill and detailed route, timed with extracted parasitics
route: $(ROUTED_DB)
$(ROUTED_DB): $(STAMPS)/route.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl > /dev/null || { grep '^route:' $(LOGS)/route.log; exit 1; }
	@! grep -E $(SDC_MISMATCH) $(LOGS)/route.log
	@grep '^route:' $(LOGS)/route.log

# Timing repair on the routed design in up to three rounds, each after the first on the previous one's
# extraction, a fourth round on the shift mode's paths, then the shift mode's check, which keeps a
# design that fails it as eco_rejected.odb for reading
# A round after the first ends at once where the targets are met. Run 52's second round repaired setup
# to +0.082 ns on its estimates and extracted at +0.038 ns, since the resizer estimates the nets that
# it changes from their placement. A third round repairs on that extraction, and first buffers the
# slow drivers on the paths near the target, which repair_timing leaves on routed nets. The fourth
# buffers the slow drivers that the shift mode alone times.
eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco.sum
	@mkdir -p $(LOGS)
	for round in 1 2 3 4; do \
		ECO_ROUND=$$round $(OPENROAD) -log $(LOGS)/eco_$$round.log flow/eco.tcl > /dev/null || { status=$$?; grep '^eco:' $(LOGS)/eco_$$round.log; \
			echo "eco: round $$round ended with exit status $$status"; rm -f $@; exit 1; }; \
		! grep -E $(SDC_MISMATCH) $(LOGS)/eco_$$round.log || { rm -f $@; exit 1; }; \
		grep '^eco:' $(LOGS)/eco_$$round.log | grep -v ': buffered '; \
	done
	$(MAKE) shift-check || { mv -f $@ $(BUILD)/route/eco_rejected.odb; exit 1; }

# Shift mode timing with the ECO's extracted parasitics
.PHONY: shift-check
shift-check:
	SHIFT_DB=$(ECO_DB) SHIFT_SPEF_DIR=$(BUILD)/route/eco SHIFT_SDC=$(SHIFT_SDC) SHIFT_REPORT=$(BUILD)/route/shift_hold.rpt \
		$(OPENROAD) -log $(LOGS)/shift_check.log scripts/shift_check.tcl > /dev/null || { grep '^shift:' $(LOGS)/shift_check.log; exit 1; }
	@! grep -E $(SDC_MISMATCH) $(LOGS)/shift_check.log
	@grep '^shift:' $(LOGS)/shift_check.log

# Final database, DEF, netlists, abstract, pin order and parasitics
finish: $(FINAL_DB)
$(FINAL_DB): $(STAMPS)/finish.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl > /dev/null
	@grep '^finish:' $(LOGS)/finish.log

# Views that the finish stage writes beside the database
$(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef: $(FINAL_DB) ;

# Liberty models, one session a corner
models: $(MODELS)
$(FINAL_DIR)/$(TOP)_%.lib: $(FINAL_DB) flow/timing_model.tcl $(FUNC_SDC)
	MODEL_CORNER=$* $(OPENROAD) -log $(LOGS)/model_$*.log flow/timing_model.tcl > /dev/null
	@grep '^model:' $(LOGS)/model_$*.log

# GDS streamed from the DEF with the kit's cell layouts
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DB) scripts/stream_gds.py
	$(KLAYOUT) -b -r scripts/stream_gds.py -rd in_def=$(FINAL_DIR)/$(TOP).def -rd out_gds=$@ -rd top=$(TOP) \
		-rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(KIT_LEFS)" -rd cell_gds="$(KIT_GDS)" > $(LOGS)/gds.log 2>&1 || { tail $(LOGS)/gds.log; exit 1; }
	@grep '^stream: written' $(LOGS)/gds.log

# The kit's DRC decks, main and extra rules, on windows around every SRAM macro with the macros' own
# layouts in them, since sign-off reads the kit's macros as black boxes (scripts/macro_drc.py says how)
MACRO_DRC_DIR := $(BUILD)/macro_drc
.PHONY: macro-drc
macro-drc: $(FINAL_GDS) scripts/macro_drc.py
	@mkdir -p $(LOGS)
	rm -rf $(MACRO_DRC_DIR)
	python3 scripts/macro_drc.py $(FINAL_GDS) $(TOP) $(MACRO_DRC_DIR) --jobs 4 > $(LOGS)/macro_drc.log 2>&1; \
		status=$$?; grep -v ' at the cut: ' $(LOGS)/macro_drc.log; exit $$status

# Hand-off views in one folder, with each mode's constraints written out as numbers
# The abstract and both models are headed with a line that names their generator, as the
# repository's views folder holds them; sign-off's rebuilt check compares the two.
VIEWS_DIR := $(BUILD)/views
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .pins)
VIEW_HEADED := $(addprefix $(VIEWS_DIR)/$(TOP),.lef _slow.lib _fast.lib)
VIEW_FILES := $(VIEW_COPIES) $(VIEW_HEADED) $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef \
	$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
views: $(FINAL_GDS) $(MODELS) $(VIEW_FILES)
	@echo "views: $(VIEWS_DIR)"; cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

$(FINAL_DIR)/$(TOP).pins: $(FINAL_DB) ;
$(VIEW_COPIES): $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).def scripts/lef_antenna.py
	@mkdir -p $(@D)
	python3 scripts/lef_antenna.py $< $(FINAL_DIR)/$(TOP).def \
		'# $(TOP) LEF abstract, generated by make views from flow/finish.tcl, with pin antenna areas from scripts/lef_antenna.py' \
		$(KIT_LEFS) > $@.new
	mv $@.new $@
$(VIEWS_DIR)/$(TOP)_slow.lib: $(FINAL_DIR)/$(TOP)_slow.lib
	@mkdir -p $(@D)
	{ echo '/* $(TOP) timing model at 1.08 V and 125 C, generated by make views from flow/timing_model.tcl */'; cat $<; } > $@
$(VIEWS_DIR)/$(TOP)_fast.lib: $(FINAL_DIR)/$(TOP)_fast.lib
	@mkdir -p $(@D)
	{ echo '/* $(TOP) timing model at 1.32 V and -40 C (SRAMs at -55 C), generated by make views from flow/timing_model.tcl */'; cat $<; } > $@

# The constraints are read on the final design after its parasitics, as sign-off reads them
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_DB) $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef constraints/%.sdc scripts/write_views.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEW_MODE=$* $(OPENROAD) -log $(LOGS)/views_$*.log scripts/write_views.tcl > /dev/null
	@! grep -E $(SDC_MISMATCH) $(LOGS)/views_$*.log
	@grep '^views:' $(LOGS)/views_$*.log

# Views that neighbouring blocks read, copied into the repository's views folder and read back
HAND_OFF_DIR := views
HAND_OFF := $(addprefix $(HAND_OFF_DIR)/$(TOP),.lef _slow.lib _fast.lib .pins)
hand-off: $(HAND_OFF)
	@mkdir -p $(LOGS)
	HAND_OFF_DIR=$(HAND_OFF_DIR) $(OPENROAD) -log $(LOGS)/hand_off.log scripts/write_views.tcl > /dev/null \
		|| { grep '^hand-off:\|ERROR' $(LOGS)/hand_off.log; exit 1; }
	@! grep -E '\[(WARNING|ERROR) ' $(LOGS)/hand_off.log
	@grep '^hand-off:' $(LOGS)/hand_off.log
$(HAND_OFF): $(HAND_OFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Clock arrival at the port registers and the banks, at both corners
CLOCK_REPORT := $(FINAL_DIR)/clock_report.txt
$(CLOCK_REPORT): $(FINAL_DB) $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef scripts/clock_report.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/clock_report.log scripts/clock_report.tcl > /dev/null \
		|| { grep '^clock:\|ERROR\|Error' $(LOGS)/clock_report.log; exit 1; }
	grep '^clock:' $(LOGS)/clock_report.log > $@
clock-report: $(CLOCK_REPORT)
	@cat $<

# Synchronized resets into the outputs that they clear or gate, and scan_en in shift, one mode a session
.PHONY: reset-timing
reset-timing: $(FINAL_DB) $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef
	@mkdir -p $(LOGS)
	status=0; for mode in func shift; do \
		RESET_MODE=$$mode $(OPENROAD) -log $(LOGS)/reset_timing_$$mode.log scripts/reset_timing.tcl > /dev/null || status=1; \
		grep '^reset:' $(LOGS)/reset_timing_$$mode.log; \
		! grep -E $(SDC_MISMATCH) $(LOGS)/reset_timing_$$mode.log || status=1; \
	done; exit $$status

# Ports whose model arcs leave the neighbour less than the budget, counted from the clock pin, from the
# models' clock tree and from the mean register arrival of the clock report
port-budgets: $(MODELS) $(CLOCK_REPORT)
	python3 scripts/port_budgets.py --arrivals $(CLOCK_REPORT) $(MODELS) signoff/$(TOP).limits.toml doc/spec.rst $(FINAL_DIR)/$(TOP).pins

# Estimated against extracted load of the heavy nets on the routed design
load-compare: $(ROUTED_DB)
	ROUTED_DB=$(ROUTED_DB) SLOW_SPEF=$(BUILD)/route/slow.spef LOAD_CSV=$(BUILD)/route/load.csv \
		$(OPENROAD) -log $(LOGS)/load_compare.log scripts/load_compare.tcl > /dev/null
	@grep '^load:' $(LOGS)/load_compare.log

# Placement and global-route estimates against extraction on the routed design, for the repair margins
.PHONY: slack-compare
slack-compare: $(ROUTED_DB)
	COMPARE_DB=$(ROUTED_DB) COMPARE_SPEF_DIR=$(BUILD)/route COMPARE_OUT=$(BUILD)/analysis/slack \
		$(OPENROAD) -threads 4 -log $(LOGS)/slack_compare.log scripts/slack_compare.tcl > /dev/null
	@grep '^compare:' $(LOGS)/slack_compare.log | tail -3

# Feed points where the chip's TopMetal2 straps cross the block's supply pins, for [power] sources
power-sources: $(FINAL_DB)
	POWER_DB=$(FINAL_DB) POWER_SOURCES=$(FINAL_DIR)/power_sources.toml $(OPENROAD) -log $(LOGS)/power_sources.log scripts/power_sources.tcl > /dev/null
	@grep '^sources:' $(LOGS)/power_sources.log

# Whole sign-off from a clean checkout, then the project's own checks on the final design
# The own checks run even when sign-off or one of them fails, and any failure fails the target.
SIGNOFF_FLAGS ?=
signoff: views
	status=0; signoff run -j 8 signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-floorplan own-checks reset-timing macro-drc CHECK_STAGE=final || status=1; \
	exit $$status

# Sign-off that writes its figures to runs/signoff.csv, for a kept layout (CI can't record)
record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

# Sign-off with the release bars, which compares the figures with runs/signoff.csv
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
