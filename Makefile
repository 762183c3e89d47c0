# pianette-rxfe flow

DESIGN := pianette_rxfe
BUILD := build/$(DESIGN)
KIT := build/kit
THREADS := 8
CCK_COLUMNS := 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
CI_STAGE := global_place

export BUILD_DIR := $(BUILD)
export KIT_DIR := $(KIT)
export THREADS CCK_COLUMNS RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
FLOW_COMMON := flow/settings.tcl flow/kit.tcl
FLOW_BACKEND := $(FLOW_COMMON) flow/backend.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

.PHONY: all kit synth floorplan pdn global_place place report image check early ci clean FORCE
.PHONY: scan cts route eco finish signoff release xcheck scan_shift duty stage_power
all: place

# Hash a stage's inputs
# The hash file is rewritten only when the hash changes, so that a stage is redone when the
# content of its inputs changes and not when their dates do. $(1) holds settings given on the
# command line.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run a stage into its log and record its run time
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): running, log in $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); $(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/logs/times.txt; \
	  if [ $$status -ne 0 ]; then grep -E "ERROR|Error" $(BUILD)/logs/$(1).log | tail -5; fi; exit $$status
endef

# Kit views
$(KIT)/views.hash: scripts/kit_views.py FORCE
	$(call hash_inputs,$(PDK_ROOT))

$(KIT)/views.done: $(KIT)/views.hash
	python3 scripts/kit_views.py $(KIT) --corner slow=max --corner fast=min
	@touch $@

kit: $(KIT)/views.done

# Synthesis
$(BUILD)/synth.hash: $(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/abc_delay.script $(KIT)/views.hash FORCE
	$(call hash_inputs,$(CCK_COLUMNS) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.hash | $(KIT)/views.done
	$(call run_stage,synth,yosys -c flow/synth.tcl)
	@awk '/^=== $(DESIGN) ===/ {top = 1} top && / cells$$/ {print "synth: " $$1 " cells, " $$2 " um2 with the SRAMs"; exit}' $(BUILD)/synth_stat.txt

synth: $(BUILD)/synth.v

# Floorplan
$(BUILD)/floorplan.hash: $(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(KIT)/views.hash FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan.odb

# Power grid
$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(BUILD)/pdn.odb

# Scan replacement and global placement
$(BUILD)/global_place.hash: $(BUILD)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

global_place: $(BUILD)/global_place.odb

# Placement repair and legalization
$(BUILD)/place.hash: $(BUILD)/global_place.odb flow/place.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

place: $(BUILD)/place.odb

# Scan chains, stitched by location
$(BUILD)/scan.hash: $(BUILD)/place.odb flow/scan.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call run_stage,scan,$(OPENROAD) flow/scan.tcl)

scan: $(BUILD)/scan.odb

# Clock trees and timing repair
$(BUILD)/cts.hash: $(BUILD)/scan.odb flow/cts.tcl flow/clock_balance.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

cts: $(BUILD)/cts.odb

# Routing
$(BUILD)/route.hash: $(BUILD)/cts.odb flow/route.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

route: $(BUILD)/route.odb

# ECO on the routed database: repair on extracted parasitics and route the changes
# Each extraction runs in a session of its own, since a second extraction in one session crashed.
# Hold is repaired in the functional view, then in the shift view in a session of its own, since
# constraints can't be dropped within one.
EXTRACT = EXTRACT_DATABASE=$(1) EXTRACT_CORNER=$(2) EXTRACT_SPEF=$(3) $(OPENROAD) flow/extract.tcl

ECO_SCRIPTS := flow/eco.tcl flow/eco_nets.tcl flow/eco_shift.tcl flow/sram_inputs.tcl flow/clock_nets.tcl flow/lane_inputs.tcl flow/eco_route.tcl flow/eco_snapshot.tcl flow/eco_report.tcl

$(BUILD)/eco.hash: $(BUILD)/route.odb $(ECO_SCRIPTS) flow/extract.tcl flow/counts.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS) $(PDK_ROOT))

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(call run_stage,eco_extract_slow,$(call EXTRACT,$(BUILD)/route.odb,slow,$(BUILD)/eco_before_slow.spef))
	$(call run_stage,eco_extract_fast,$(call EXTRACT,$(BUILD)/route.odb,fast,$(BUILD)/eco_before_fast.spef))
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_shift,$(OPENROAD) flow/eco_shift.tcl)
	$(call run_stage,eco_route,$(OPENROAD) flow/eco_route.tcl)
	$(call run_stage,eco_extract_slow_after,$(call EXTRACT,$(BUILD)/eco.odb,slow,$(BUILD)/eco_after_slow.spef))
	$(call run_stage,eco_extract_fast_after,$(call EXTRACT,$(BUILD)/eco.odb,fast,$(BUILD)/eco_after_fast.spef))
	$(call run_stage,eco_report,$(OPENROAD) flow/eco_report.tcl)
	@sed -n '/^eco counts$$/,/^$$/p' $(BUILD)/logs/eco_report.log

eco: $(BUILD)/eco.odb

# Final database, views and extraction
$(BUILD)/final.hash: $(BUILD)/eco.odb flow/finish.tcl $(FLOW_BACKEND) $(CONSTRAINTS) FORCE
	$(call hash_inputs,$(THREADS))

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

# GDS, streamed from the final DEF with the kit's views read in place
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
STREAM_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT)/$(master).lef)
STREAM_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream_gds.py
	$(call run_stage,gds,klayout -b -rd design=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$@ -r flow/stream_gds.py)

finish: $(BUILD)/final.gds

# Sign-off run: the signoff command on every check, then the project's own scripts
signoff: $(BUILD)/final.gds $(BUILD)/synth.v
	THREADS=$(THREADS) SIGNOFF_RELEASE=0 scripts/signoff.sh $(DESIGN)

# The same run under the release bars
release: $(BUILD)/final.gds $(BUILD)/synth.v
	THREADS=$(THREADS) SIGNOFF_RELEASE=1 scripts/signoff.sh $(DESIGN)

# Timing of the placed design in each mode at the slow corner, and its congestion
$(BUILD)/place.timing.txt: $(BUILD)/place.odb flow/report_timing.tcl flow/report_congestion.tcl $(CONSTRAINTS)
	$(call run_stage,report_func,MODE=func STAGE=place $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,report_shift,MODE=shift STAGE=place $(OPENROAD) flow/report_timing.tcl)
	$(call run_stage,report_congestion,$(OPENROAD) flow/report_congestion.tcl)
	@cat $(BUILD)/logs/report_func.log $(BUILD)/logs/report_shift.log | grep -A7 "setup at the slow corner" > $@
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/logs/report_congestion.log >> $@
	@cat $@

report: $(BUILD)/place.timing.txt

# Placement picture for the run records
$(BUILD)/place.png: $(BUILD)/place.odb scripts/placement_image.py
	$(call run_stage,image,$(KLAYOUT_PYTHON) scripts/placement_image.py $(BUILD)/place.def $@)

image: $(BUILD)/place.png

# Four-state simulation after reset
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

# Clock gate duty on the workload run
duty:
	scripts/duty.sh $(BUILD)/duty

# Power of a placed or clock-tree database on the workload run
STAGE_POWER_STAGE := place

stage_power: $(BUILD)/$(STAGE_POWER_STAGE).odb
	scripts/stage_power.sh $(BUILD)/$(STAGE_POWER_STAGE).odb $(BUILD)/stage_power_$(STAGE_POWER_STAGE)

# Scan shift simulation through every chain
SCAN_DATABASE := $(BUILD)/final.odb

scan_shift: $(SCAN_DATABASE)
	scripts/scan_shift.sh $(SCAN_DATABASE) $(BUILD)/scan_shift

# Floorplan and scan targets
check: $(BUILD)/$(CI_STAGE).odb
	CHECK_DATABASE=$(BUILD)/$(CI_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

# Early sign-off on the placed database
early: $(BUILD)/$(CI_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CI_STAGE).odb

# Continuous integration
# Every step runs, so that one failure does not hide another; the target fails if any step did.
ci:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) $(CI_STAGE) && $(MAKE) early check || status=1; \
	echo "ci: exit $$status"; exit $$status

clean:
	rm -rf $(BUILD) $(KIT)

# Hand-off views, from the final database and the extraction that sign-off timed
# The inputs are checked here rather than made, so that a missing database or extraction stops the
# target instead of starting the flow or a sign-off run. The views are remade when an input's
# content changes.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_DATABASE := $(BUILD)/final.odb
VIEWS_GDS := $(BUILD)/final.gds
VIEWS_DEF := $(BUILD)/final.def
SIGNOFF_PARASITICS := build/signoff/$(notdir $(BUILD))/parasitics
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_INPUTS = $(VIEWS_DATABASE) $(VIEWS_GDS) $(VIEWS_DEF) $(VIEWS_CORNERS:%=$(SIGNOFF_PARASITICS)/%.spef)
VIEWS_TIMING_INPUTS := $(VIEWS_WORK)/inputs.hash scripts/views.tcl flow/settings.tcl $(CONSTRAINTS)
VIEWS_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/pin_map.rst \
  $(VIEWS_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) \
  $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc
VIEWS_CHECKS := abstract netlist supply_netlist liberty gds constraints_func_ss_100C_1v60 \
  constraints_func_tt_025C_1v80 constraints_shift_ff_n40C_1v95

# SRAM views, with % for the macro's name
# The kit's own typical view serves every corner, as in sign-off. The flow's copies are renamed
# by corner, and constraints written with them would name libraries that the chip does not have.
SRAM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib

# Run a view's read-back into its log and print its findings
define check_view
	@mkdir -p $(BUILD)/logs $(@D)
	@echo "$(1): running, log in $(BUILD)/logs/$(1).log"
	@$(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; grep -E "^views check|^VIEWS CHECK" $(BUILD)/logs/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^VIEWS CHECK PASS" $(BUILD)/logs/$(1).log; then echo "$(1): failed"; exit 1; fi
	@touch $@
endef

$(VIEWS_WORK)/inputs.hash: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_INPUTS); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing; build it with make finish and make signoff"; exit 1; fi; \
	done
	@{ echo '$(VIEWS_INPUTS)'; sha256sum $(VIEWS_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: inputs changed"; fi

$(VIEWS)/$(DESIGN).gds: $(VIEWS_WORK)/inputs.hash
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS)/pin_map.rst: $(VIEWS_WORK)/inputs.hash scripts/pin_map.py
	@mkdir -p $(@D)
	python3 scripts/pin_map.py $(VIEWS_DEF) -o $@

$(VIEWS_WORK)/abstract.done: $(VIEWS_WORK)/inputs.hash scripts/views.tcl flow/settings.tcl
	$(call run_stage,views_abstract,VIEWS_STEP=abstract VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS) \
	  $(OPENROAD) scripts/views.tcl)
	@touch $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_TIMING_INPUTS)
	$(call run_stage,views_liberty_$*,VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_SPEF=$(SIGNOFF_PARASITICS)/$*.spef \
	  VIEWS_SRAM=$(SRAM_LIBERTY) VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/views.tcl)

$(VIEWS)/$(DESIGN).%.sdc: $(VIEWS_TIMING_INPUTS)
	$(call run_stage,views_sdc_$*,VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_CORNER=ss_100C_1v60 \
	  VIEWS_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef VIEWS_SRAM=$(SRAM_LIBERTY) \
	  VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/views.tcl)

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS_WORK)/inputs.hash
	@mkdir -p $(@D)
	cp $(SIGNOFF_PARASITICS)/$*.spef $@

# Read each view back
$(VIEWS_WORK)/check_abstract.done $(VIEWS_WORK)/check_netlist.done $(VIEWS_WORK)/check_supply_netlist.done: \
    $(VIEWS_WORK)/check_%.done: $(VIEWS_WORK)/abstract.done scripts/views_check.tcl
	$(call check_view,views_check_$*,VIEWS_CHECK=$* VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/views_check.tcl)

$(VIEWS_WORK)/check_liberty.done: $(VIEWS_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS_WORK)/abstract.done scripts/views_check.tcl
	$(call check_view,views_check_liberty,VIEWS_CHECK=liberty VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_DIR=$(VIEWS) \
	  sta -no_init -no_splash -exit scripts/views_check.tcl)

$(VIEWS_WORK)/check_gds.done: $(VIEWS)/$(DESIGN).gds $(VIEWS_WORK)/abstract.done scripts/views_gds.py
	$(call check_view,views_check_gds,$(KLAYOUT_PYTHON) scripts/views_gds.py $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(DESIGN))

$(VIEWS_WORK)/check_constraints_%.done: $(VIEWS_FILES) $(VIEWS_WORK)/abstract.done scripts/views_check.tcl
	$(call check_view,views_check_constraints_$*,VIEWS_CHECK=constraints VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) VIEWS_SRAM=$(SRAM_LIBERTY) \
	  VIEWS_DIR=$(VIEWS) sta -no_init -no_splash -exit scripts/views_check.tcl)

views: $(VIEWS_CHECKS:%=$(VIEWS_WORK)/check_%.done)
	@echo "views: every view read back, in $(VIEWS)"
	@ls -l $(VIEWS)

# Lane spread and forwarded-clock insertion at ss and ff
# The extraction must be sign-off's for this database; LANE_ESTIMATE=1 times the placement's estimate instead.
LANE_DATABASE := $(BUILD)/final.odb
LANE_PARASITICS := $(SIGNOFF_PARASITICS)
LANE_ESTIMATE := 0

lane_spread:
	@mkdir -p $(BUILD)/logs
	@status=0; \
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  name=$${corner%%:*}; spef=$(LANE_PARASITICS)/$${corner#*:}.spef; \
	  if [ "$(LANE_ESTIMATE)" = 1 ]; then \
	    spef=; echo "lane_spread: $$name corner on parasitics estimated from placement, as asked"; \
	  elif [ ! -s $$spef ]; then \
	    echo "lane_spread: $$spef is missing; run sign-off first, or give LANE_ESTIMATE=1 for estimates"; status=1; continue; \
	  fi; \
	  echo "lane_spread: $$name running, log in $(BUILD)/logs/lane_spread_$$name.log"; \
	  LANE_DATABASE=$(LANE_DATABASE) LANE_CORNER=$$name LANE_SPEF=$$spef \
	    $(OPENROAD) scripts/lane_spread.tcl > $(BUILD)/logs/lane_spread_$$name.log 2>&1 || status=1; \
	  grep -v -E "^\[(INFO|WARNING STA-1010)" $(BUILD)/logs/lane_spread_$$name.log; \
	done; \
	echo "lane_spread: exit $$status"; exit $$status

# The block's share of the lane phase bound at ss and ff, on the final database and sign-off's extraction
# PHASE_BUDGET can tighten the 1.67 ns budget.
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

.PHONY: views lane_spread lane_phase
