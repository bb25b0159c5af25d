DESIGN := wattrelos
BUILD ?= build/$(DESIGN)
# Results differ with the thread count from the scan stage on, where one
# flop came out mirrored otherwise (run release_1_2_slew), so the records
# are made at this count
THREADS ?= 12
CLOCK_PERIOD_PS := 1250
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/boundary.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# CI stops at the global placement, whose stage ends with the flow's checks,
# and judges constraints, floorplan and supplies there. It places without
# timing, since none of its checks reads timing.
EARLY_DATABASE ?= $(BUILD)/4_global_place.odb
ifneq ($(filter ci,$(MAKECMDGOALS)),)
PLACE_TIMING_DRIVEN ?= 0
else
PLACE_TIMING_DRIVEN ?= 1
endif

include flow/config.mk
include flow/checks.mk

export DESIGN BUILD THREADS CLOCK_PERIOD_PS RTL_FILES PLATFORM_DIR
export TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS
export SYNTH_LIBS SYNTH_ABC_SCRIPT SYNTH_DONT_USE SYNTH_DRIVER SYNTH_LOAD_FF SYNTH_TIE_HIGH SYNTH_TIE_LOW
export CORE_WIDTH CORE_HEIGHT CORE_MARGIN RING_INSET MACRO_HALO KEEPOUT_SIZE KEEPOUT_ROW_GAP TAP_CELL TAP_DISTANCE
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL SIGNAL_LAYERS CLOCK_LAYERS SUPPLY_PIN_LAYER
export PLACE_DENSITY CELL_PAD_SITES PIN_DENSE_MASTERS PLACE_TIMING_DRIVEN SETUP_MARGIN_PS DONT_USE

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)
CHECK_FLOORPLAN := $(OPENROAD_PYTHON) scripts/check_floorplan.py

# Each stage runs under time, with its log in logs/ and its reports in reports/
define run
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@/usr/bin/time -v -o $(BUILD)/logs/$(1).time $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }
endef

# A stage whose router stops on a pin without access point lists that pin's
# net and ends with status 3 (flow/reroute.tcl), as does the ECO stage when a
# net comes out of its reroute over the slew limit (flow/eco.tcl). It then
# runs again from its input, at most three times in all, and each attempt's
# log is kept.
define run_retry
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@rm -f $(3)
	@for attempt in 1 2 3; do \
	  /usr/bin/time -v -o $(BUILD)/logs/$(1).time $(2) > $(BUILD)/logs/$(1).log 2>&1; \
	  status=$$?; \
	  cp $(BUILD)/logs/$(1).log $(BUILD)/logs/$(1)_attempt$$attempt.log; \
	  [ $$status -eq 3 ] || break; \
	  echo "$(1): attempt $$attempt stopped and listed nets for the next, running again from its input"; \
	done; \
	[ $$status -eq 0 ] || { tail -n 40 $(BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }
endef

# A stage is redone when the content of its inputs changes, not their dates,
# since a new checkout gives every file a new date. Each stage depends on a
# stamp of its files' checksums and its settings' values, which is rewritten
# only when one of them differs.
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(foreach setting,$(3),echo '$(setting) = $($(setting))';) } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn global-place place image image-final stages check-floorplan check-floorplan-fails bench early ci FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_global_place.odb
place: $(BUILD)/4_place.odb

$(eval $(call stamp,synth,$(RTL_FILES) design.json flow/synth.tcl flow/config.mk))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/open.tcl flow/pins.tcl flow/config.mk $(SDC_FILES)))
$(eval $(call stamp,pdn,flow/pdn.tcl flow/config.mk))
$(eval $(call stamp,global_place,flow/global_place.tcl flow/open.tcl flow/pins.tcl flow/config.mk $(SDC_FILES),PLACE_TIMING_DRIVEN))
$(eval $(call stamp,place,flow/place.tcl flow/open.tcl flow/config.mk $(SDC_FILES)))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)
	$(PYTHON) scripts/cell_count.py $(BUILD)/reports/synth_stat.json $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_global_place.odb: $(BUILD)/3_pdn.odb $(STAMPS)/global_place
	$(call run,4_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/4_place.odb: $(BUILD)/4_global_place.odb $(STAMPS)/place
	$(call run,4_place,$(OPENROAD) flow/place.tcl)
	$(PYTHON) scripts/stage_report.py $(BUILD)

stages:
	$(PYTHON) scripts/stage_report.py $(BUILD)

# Floorplan and scan targets on the placed design
FLOORPLAN_DATABASE ?= $(EARLY_DATABASE)
check-floorplan: $(FLOORPLAN_DATABASE)
	$(CHECK_FLOORPLAN) $(FLOORPLAN_DATABASE) $(BUILD)/2_floorplan.odb

# The same check must fail on a bank turned R90, on a signal wire on M8 and on a missing database
check-floorplan-fails: $(EARLY_DATABASE) tests/rotated_macro.tcl tests/wire_on_layer.py
	$(OPENROAD) tests/rotated_macro.tcl > $(BUILD)/logs/rotated_macro.log 2>&1
	@if $(CHECK_FLOORPLAN) $(BUILD)/tests/rotated_macro.odb $(BUILD)/2_floorplan.odb > $(BUILD)/tests/rotated_macro.check 2>&1; \
	  then echo "check-floorplan passed a bank turned R90"; exit 1; fi
	@grep "^FAIL macro orientation" $(BUILD)/tests/rotated_macro.check
	$(OPENROAD_PYTHON) tests/wire_on_layer.py $(EARLY_DATABASE) M8 $(BUILD)/tests/wire_on_m8.odb
	@if $(CHECK_FLOORPLAN) $(BUILD)/tests/wire_on_m8.odb $(BUILD)/2_floorplan.odb > $(BUILD)/tests/wire_on_m8.check 2>&1; \
	  then cat $(BUILD)/tests/wire_on_m8.check; echo "check-floorplan passed a signal wire on M8"; exit 1; fi
	@grep "^FAIL signal and clock wiring on M1-M7: .* on M8 (1 of " $(BUILD)/tests/wire_on_m8.check
	@if $(CHECK_FLOORPLAN) $(BUILD)/tests/missing.odb $(BUILD)/2_floorplan.odb > $(BUILD)/tests/missing.check 2>&1; \
	  then echo "check-floorplan passed a missing database"; exit 1; fi
	@grep "^FAIL input" $(BUILD)/tests/missing.check
	@echo "check-floorplan fails as it should on all three bad inputs"

# On the stitched database it must fail on chain 3 with its end gate tied high instead of on scan_en
.PHONY: check-floorplan-scan-fails
check-floorplan-scan-fails: $(SCAN_DATABASE) tests/tie_scan_out_gate.py
	@mkdir -p $(BUILD)/tests
	$(OPENROAD_PYTHON) tests/tie_scan_out_gate.py $(SCAN_DATABASE) 3 $(BUILD)/tests/tied_end_gate.odb
	@if $(CHECK_FLOORPLAN) $(BUILD)/tests/tied_end_gate.odb $(BUILD)/2_floorplan.odb > $(BUILD)/tests/tied_end_gate.check 2>&1; \
	  then cat $(BUILD)/tests/tied_end_gate.check; echo "check-floorplan passed an end gate tied high"; exit 1; fi
	@grep "^FAIL scan chains: chain 3 end gate scan_out_gate_3 takes B from scan_out_tie_3, driven by scan_out_tie_3 (TIEHI" $(BUILD)/tests/tied_end_gate.check
	@echo "check-floorplan fails as it should on the tied end gate"

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_DATABASE)

ci: bench global-place early check-floorplan check-floorplan-fails check-four-state check-four-state-fails check-slvt check-slvt-fails check-gate-mutants check-gate-mutants-fails

# Layout pictures of the placed and the final design
image: $(BUILD)/4_place.odb flow/image.tcl
	IMAGE_STAGE=4_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

image-final: $(BUILD)/9_final.odb flow/image.tcl
	IMAGE_STAGE=9_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# Macro clock pins at global route against their targets and tree arrivals
.PHONY: macro-clocks
macro-clocks: $(BUILD)/7_groute.odb scripts/macro_clocks.tcl
	$(OPENROAD) scripts/macro_clocks.tcl > $(BUILD)/logs/macro_clocks.log 2>&1 || { tail -n 20 $(BUILD)/logs/macro_clocks.log; exit 1; }
	cat $(BUILD)/reports/7_groute_macro_clocks.rpt

include flow/backend.mk
include flow/views.mk
include flow/stepping_b.mk
