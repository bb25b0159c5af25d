# The Makefile's default goal stays as it is, wherever this file is included
default_goal := $(.DEFAULT_GOAL)

# B stepping, 833 MHz: timing ECO rounds on a copy of the routed A database
A_BUILD ?= build/$(DESIGN)
A_DATABASE ?= $(A_BUILD)/9_final.odb
A_SPEF ?= $(A_BUILD)/9_final.spef
B_BUILD ?= build/$(DESIGN)_b
B_THREADS ?= $(THREADS)
B_OPENROAD := openroad -no_init -no_splash -exit -threads $(B_THREADS)
B_OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(B_THREADS)
B_CHECKS ?= build/checks/$(notdir $(B_BUILD))

# Setup is repaired to 15 ps over the 1.20 ns, enough for the reroute of
# the few resized and new cells. Hold keeps 3 ps at FF.
ECO_SETUP_TARGET_PS ?= 15
ECO_HOLD_MARGIN_PS ?= 3
ECO_SWAP_PASSES ?= 10
ECO_SWAPS_PER_PASS ?= 200

# ECO_ROUTE=0 ends a round after legalization and incremental global route
ECO_ROUTE ?= 1

ECO_SETTINGS = B_BUILD=$(B_BUILD) THREADS=$(B_THREADS) ECO_SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) \
  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SWAP_PASSES=$(ECO_SWAP_PASSES) \
  ECO_SWAPS_PER_PASS=$(ECO_SWAPS_PER_PASS) ECO_ROUTE=$(ECO_ROUTE)

# A round that ends with status 3 runs again, as the A ECO stage does
# (run_retry), after a router stop on a pin without access point or a
# resizer stop on a net whose tree it cannot build from its wires
define eco_run
	@mkdir -p $(B_BUILD)/logs $(B_BUILD)/reports
	@echo "$(1): $(B_BUILD)/logs/$(1).log"
	@rm -f $(B_BUILD)/$(1)_retry_nets.txt $(B_BUILD)/$(1)_resizer_nets.txt
	@for attempt in 1 2 3; do \
	  env $(ECO_SETTINGS) ECO_FROM=$(2) ECO_FROM_SPEF=$(3) /usr/bin/time -v -o $(B_BUILD)/logs/$(1).time \
	    $(B_OPENROAD) eco/$(1).tcl > $(B_BUILD)/logs/$(1).log 2>&1; \
	  status=$$?; \
	  cp $(B_BUILD)/logs/$(1).log $(B_BUILD)/logs/$(1)_attempt$$attempt.log; \
	  [ $$status -eq 3 ] || break; \
	  echo "$(1): attempt $$attempt stopped, $$(cat $(B_BUILD)/$(1)_retry_nets.txt $(B_BUILD)/$(1)_resizer_nets.txt 2>/dev/null | wc -l) nets listed for the next"; \
	done; \
	[ $$status -eq 0 ] || { tail -n 40 $(B_BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }
endef

.PHONY: eco-b eco-b-dry gds-b eco-budget eco-budget-fails

eco-b: $(B_BUILD)/9_final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-budget
gds-b: $(B_BUILD)/9_final.gds

# The rounds never read the A database itself. Its files are not made
# here: a missing one stops the target instead of starting the A flow.
$(B_BUILD)/0_start.odb: $(wildcard $(A_DATABASE) $(A_SPEF))
	@test -f $(A_DATABASE) || { echo "no A database $(A_DATABASE)"; exit 1; }
	@test -f $(A_SPEF) || { echo "no A parasitics $(A_SPEF)"; exit 1; }
	@mkdir -p $(B_BUILD)
	cp $(A_DATABASE) $@
	cp $(A_SPEF) $(B_BUILD)/0_start.spef

# Round 1 is redone when the content of its scripts or settings changes
ECO_FILES := eco/round1.tcl eco/start_round.tcl eco/end_round.tcl flow/reroute.tcl flow/electrical.tcl flow/open.tcl flow/config.mk \
  constraints/func_b.sdc constraints/func.sdc constraints/boundary.sdc
$(eval $(call stamp,eco_b_round1,$(ECO_FILES),ECO_SETUP_TARGET_PS ECO_HOLD_MARGIN_PS ECO_SWAP_PASSES ECO_SWAPS_PER_PASS ECO_ROUTE ROUTE_PASSES B_THREADS))
$(B_BUILD)/1_eco.odb: $(B_BUILD)/0_start.odb $(STAMPS)/eco_b_round1
	$(call eco_run,round1,$(B_BUILD)/0_start.odb,$(B_BUILD)/0_start.spef)

# Round 1 up to incremental global route, timed on the A parasitics
eco-b-dry: $(B_BUILD)/0_start.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) ECO_ROUTE=0 eco-b-round1

.PHONY: eco-b-round1
eco-b-round1: $(B_BUILD)/0_start.odb
	$(call eco_run,round1,$(B_BUILD)/0_start.odb,$(B_BUILD)/0_start.spef)

# The last round writes the final views
$(B_BUILD)/9_final.odb $(B_BUILD)/9_final.v $(B_BUILD)/9_final.def $(B_BUILD)/9_final.spef: $(B_BUILD)/1_eco.odb ;

$(B_BUILD)/9_final.gds: $(B_BUILD)/9_final.odb
	$(PYTHON_EXE) /opt/orfs/flow/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(B_BUILD)/9_final.lyt --reference-dir $(B_BUILD) --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
	env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(B_BUILD)/9_final.def -rd in_files='$(GDS_FILES)' -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(B_BUILD)/9_final.lyt -r /opt/orfs/flow/util/def2stream.py \
	  > $(B_BUILD)/logs/9_gds.log 2>&1 || { tail -n 40 $(B_BUILD)/logs/9_gds.log; exit 1; }

# ECO budget over all rounds: at most 5% of the A database's cells added,
# resized, moved or with pins swapped, and at most 25% SLVT
B_DATABASE ?= $(B_BUILD)/9_final.odb
eco-budget:
	@mkdir -p $(B_CHECKS)
	$(B_OPENROAD_PYTHON) scripts/eco_budget.py $(A_DATABASE) $(B_DATABASE) > $(B_CHECKS)/eco_budget.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) eco budget" $(B_CHECKS)/eco_budget.log || echo "FAIL eco budget: no verdict, see $(B_CHECKS)/eco_budget.log"; \
	  grep -q "^PASS eco budget" $(B_CHECKS)/eco_budget.log && [ $$status -eq 0 ]

# The budget check must fail on a B database with 6% of the cells resized,
# on one with the pins of 6% of the cells swapped, and on a missing B database
eco-budget-fails: tests/eco_budget_resized.py tests/eco_budget_pins_swapped.py
	@mkdir -p $(B_CHECKS)/tests
	$(B_OPENROAD_PYTHON) tests/eco_budget_resized.py $(A_DATABASE) $(B_CHECKS)/tests/resized_6pct.odb
	@if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) eco-budget B_DATABASE=$(B_CHECKS)/tests/resized_6pct.odb > $(B_CHECKS)/tests/resized_6pct.check 2>&1; \
	  then cat $(B_CHECKS)/tests/resized_6pct.check; echo "eco-budget passed a database with 6% of the cells resized"; exit 1; fi
	@grep -E "^FAIL eco budget: [0-9]+ of [0-9]+ A instances touched, 6\.[0-9]+% against 5% \(0 added, [0-9]+ resized" $(B_CHECKS)/tests/resized_6pct.check
	$(B_OPENROAD_PYTHON) tests/eco_budget_pins_swapped.py $(A_DATABASE) $(B_CHECKS)/tests/pins_swapped_6pct.odb
	@if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) eco-budget B_DATABASE=$(B_CHECKS)/tests/pins_swapped_6pct.odb > $(B_CHECKS)/tests/pins_swapped_6pct.check 2>&1; \
	  then cat $(B_CHECKS)/tests/pins_swapped_6pct.check; echo "eco-budget passed a database with the pins of 6% of the cells swapped"; exit 1; fi
	@grep -E "^FAIL eco budget: [0-9]+ of [0-9]+ A instances touched, 6\.[0-9]+% against 5% \(0 added, 0 resized, 0 moved, [0-9]+ with pins swapped" $(B_CHECKS)/tests/pins_swapped_6pct.check
	@if $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) eco-budget B_DATABASE=$(B_CHECKS)/tests/missing.odb > $(B_CHECKS)/tests/missing.check 2>&1; \
	  then echo "eco-budget passed a missing database"; exit 1; fi
	@grep "^FAIL eco budget: no database" $(B_CHECKS)/tests/missing.check
	@echo "eco-budget fails as it should on all three bad inputs"

# The round must stop on a start that breaks the slew limit and write only
# its _failed database. The A stepping's routed database before its ECO
# stage has 15 pins over the limit on three nets off the setup paths, which
# round 1 does not repair. It runs in a folder of its own with the same
# settings, so the B build's stamp stays.
B_STOP_BUILD := build/checks/$(DESIGN)_b_stop
.PHONY: eco-b-fails
eco-b-fails:
	rm -rf $(B_STOP_BUILD)
	@mkdir -p $(B_STOP_BUILD)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(B_STOP_BUILD)/1_eco.odb B_BUILD=$(B_STOP_BUILD) \
	  A_DATABASE=$(A_BUILD)/8_route.odb A_SPEF=$(A_BUILD)/8_route.spef > $(B_STOP_BUILD)/make.log 2>&1; \
	  then echo "the B round passed a start with pins over the slew limit"; exit 1; fi
	@grep -E "^Error: .*[0-9]+ slew or capacitance violations after round 1" $(B_STOP_BUILD)/logs/round1.log
	@test -f $(B_STOP_BUILD)/1_eco_failed.odb
	@for file in 1_eco.odb 1_eco_unchecked.odb 1_eco_unchecked.def 1_eco_unchecked.v 1_eco_unchecked.sdc 9_final.odb 9_final.def 9_final.v 9_final.sdc; do \
	  if [ -e $(B_STOP_BUILD)/$$file ]; then echo "the failed round left $$file"; exit 1; fi; done
	@echo "the B round stops as it should on a start over the slew limit"

# Hand-off views of the B database, its function mode at 1.20 ns
B_VIEW_MODES := func_b shift
$(eval $(call views_of,$(B_BUILD),constraints/func_b.sdc))

.PHONY: views-b check-views-b own-checks-b
views-b: $(call view_files,$(B_BUILD),$(B_VIEW_MODES))

check-views-b: views-b
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-views check-views-fails \
	  VIEWS_BUILD=$(B_BUILD) VIEW_MODES="$(B_VIEW_MODES)" CHECKS=$(B_CHECKS)

# The project's own checks on the B database: ECO budget, views, floorplan
# and pins against the A floorplan, scan chains as stitched in A, four-state
# netlist and SLVT share
own-checks-b: eco-b eco-budget-fails check-views-b
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan FLOORPLAN_DATABASE=$(B_DATABASE) CHECKS=$(B_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-scan SCAN_DATABASE=$(B_DATABASE) SCAN_CHAINS=$(A_BUILD)/reports/scan_chains.txt CHECKS=$(B_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-four-state FOUR_STATE_NETLIST=$(B_BUILD)/9_final.v CHECKS=$(B_CHECKS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-slvt SLVT_DATABASE=$(B_DATABASE) CHECKS=$(B_CHECKS)

.DEFAULT_GOAL := $(default_goal)
