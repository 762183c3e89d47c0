# Lane slip ECO on release 1.0's final database
# ECO1_THREADS sets the ECO's own thread count, since a THREADS given to make is part of every
# release 1.0 stage's hash and would rebuild release 1.0.

ECO1_START := $(BUILD)/final.odb
ECO1_THREADS := $(THREADS)
ECO1_RTL = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SOURCE)/design.json"))["files"]))')

.PHONY: eco1 eco1_synth eco1_image

# Hash a stage's inputs, with the patched copy's RTL files listed when the recipe runs
define eco1_hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^) $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run an ECO stage into its log and record its run time
define eco1_stage
	@mkdir -p $(ECO1_BUILD)/logs
	@echo "$(1): running, log in $(ECO1_BUILD)/logs/$(1).log"
	@start=$$(date +%s); $(2) > $(ECO1_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO1_BUILD)/logs/times.txt; \
	  if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(ECO1_BUILD)/logs/$(1).log | tail -5; fi; exit $$status
endef

# Build the ECO level unless BUILD already names its folder
# make views, lane_spread or lane_phase with BUILD=$(ECO1_BUILD) reads the ECO's database as a level of
# its own, and these rules would then override release 1.0's rules for the same files.
ifneq ($(BUILD),$(ECO1_BUILD))

# Synthesis of the patched copy, which equivalence holds the ECO's netlist to
$(ECO1_BUILD)/synth.hash: $(ECO1_SOURCE)/design.json flow/synth.tcl flow/settings.tcl flow/abc_delay.script \
    $(KIT)/views.hash FORCE
	$(call eco1_hash_inputs,$(CCK_COLUMNS),$(ECO1_RTL))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.hash | $(KIT)/views.done
	$(call eco1_stage,synth,BUILD_DIR=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)" yosys -c flow/synth.tcl)
	@awk '/^=== $(DESIGN) ===/ {top = 1} top && / cells$$/ {print "eco1 synth: " $$1 " cells, " $$2 " um2 with the SRAMs"; exit}' \
	  $(ECO1_BUILD)/synth_stat.txt

eco1_synth: $(ECO1_BUILD)/synth.v

# The ECO logic alone, mapped as synthesis maps the design
$(ECO1_BUILD)/eco1_logic.hash: $(ECO1_SOURCE)/design.json eco/rxfe_lane_slip_eco.sv flow/eco1_logic.tcl \
    flow/eco1_netlist.py flow/settings.tcl flow/abc_delay.script $(KIT)/views.hash FORCE
	$(call eco1_hash_inputs,,$(ECO1_SOURCE)/rtl/rxfe_lane_slip.sv)

$(ECO1_BUILD)/eco1_logic/logic.tcl: $(ECO1_BUILD)/eco1_logic.hash | $(KIT)/views.done
	$(call eco1_stage,eco1_logic,BUILD_DIR=$(ECO1_BUILD) yosys -c flow/eco1_logic.tcl)
	@python3 flow/eco1_netlist.py $(ECO1_BUILD)/eco1_logic/logic.json $@ --top rxfe_lane_slip_eco
	@sed -n '/Chip area/p' $(ECO1_BUILD)/eco1_logic/stat.txt

# The ECO on release 1.0's final database, with extraction before and after in sessions of their own
$(ECO1_BUILD)/eco1.hash: $(ECO1_START) $(ECO1_BUILD)/eco1_logic/logic.tcl flow/eco1.tcl flow/eco1_report.tcl \
    flow/extract.tcl flow/counts.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(ECO1_THREADS) $(PDK_ROOT))

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/eco1.hash
	$(call eco1_stage,eco1_extract_slow,$(call EXTRACT,$(ECO1_START),slow,$(ECO1_BUILD)/eco1_before_slow.spef))
	$(call eco1_stage,eco1_extract_fast,$(call EXTRACT,$(ECO1_START),fast,$(ECO1_BUILD)/eco1_before_fast.spef))
	$(call eco1_stage,eco1,BUILD_DIR=$(ECO1_BUILD) ECO1_START=$(ECO1_START) THREADS=$(ECO1_THREADS) \
	  $(OPENROAD) flow/eco1.tcl)
	$(call eco1_stage,eco1_extract_slow_after,$(call EXTRACT,$@,slow,$(ECO1_BUILD)/eco1_after_slow.spef))
	$(call eco1_stage,eco1_extract_fast_after,$(call EXTRACT,$@,fast,$(ECO1_BUILD)/eco1_after_fast.spef))
	$(call eco1_stage,eco1_report,BUILD_DIR=$(ECO1_BUILD) THREADS=$(ECO1_THREADS) $(OPENROAD) flow/eco1_report.tcl)
	@grep -E "^eco1(:| box| antenna)|^router violations" $(ECO1_BUILD)/logs/eco1.log
	@sed -n '/^eco1 cells added$$/,/^$$/p' $(ECO1_BUILD)/logs/eco1.log
	@sed -n '/^eco1 counts$$/,/^$$/p' $(ECO1_BUILD)/logs/eco1_report.log

# GDS, streamed from the ECO's DEF
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb flow/stream_gds.py
	$(call eco1_stage,gds,klayout -b -rd design=$(DESIGN) -rd in_def=$(ECO1_BUILD)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$@ -r flow/stream_gds.py)

endif

eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/synth.v

# Picture of the box for the run record, with the ECO's cells marked
$(ECO1_BUILD)/eco1.png: $(ECO1_BUILD)/final.gds scripts/eco1_layout_image.py
	$(call eco1_stage,eco1_image,$(KLAYOUT_PYTHON) scripts/eco1_layout_image.py $< $(ECO1_BUILD)/eco1_cells.txt $@)

eco1_image: $(ECO1_BUILD)/eco1.png

# Both levels are built before either is signed off
signoff release: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/synth.v

# The block's share of the lane phase bound at ss and ff, on a level's database and sign-off extraction
# BUILD picks the level (build/pianette_rxfe_eco1 for release 1.1); PHASE_BUDGET can tighten the 1.67 ns budget.
PHASE_BUDGET := 1.67

lane_phase:
	@mkdir -p $(BUILD)/logs
	@status=0; \
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  name=$${corner%%:*}; spef=$(SIGNOFF_PARASITICS)/$${corner#*:}.spef; \
	  echo "lane_phase: $$name running, log in $(BUILD)/logs/lane_phase_$$name.log"; \
	  PHASE_DATABASE=$(BUILD)/final.odb PHASE_CORNER=$$name PHASE_SPEF=$$spef PHASE_BUDGET=$(PHASE_BUDGET) \
	    $(OPENROAD) scripts/lane_phase.tcl > $(BUILD)/logs/lane_phase_$$name.log 2>&1 || status=1; \
	  grep -E "^lane difference|^LANE PHASE|FAIL" $(BUILD)/logs/lane_phase_$$name.log; \
	done; \
	echo "lane_phase: exit $$status"; exit $$status

.PHONY: lane_phase
