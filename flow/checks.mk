# The Makefile's default goal stays as it is, wherever this file is included
default_goal := $(.DEFAULT_GOAL)

CHECKS ?= build/checks/$(notdir $(BUILD))
SCAN_DATABASE ?= $(BUILD)/6_scan.odb
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SLVT_DATABASE ?= $(EARLY_DATABASE)

.PHONY: check-gate-mutants check-gate-mutants-fails check-four-state check-four-state-fails check-scan check-scan-fails check-slvt check-slvt-fails

# No control output unknown after reset, on the RTL and on a netlist, the
# synthesized one unless the sign-off target names the final one
FOUR_STATE_NETLIST ?= $(BUILD)/1_synth.v
check-four-state: $(FOUR_STATE_NETLIST)
	bash scripts/check_four_state.sh rtl $(CHECKS)/four_state
	bash scripts/check_four_state.sh $(FOUR_STATE_NETLIST) $(CHECKS)/four_state

# The four-state check must fail on a netlist with lsu_commit[1] driven X and on a missing netlist
check-four-state-fails: $(BUILD)/1_synth.v
	@mkdir -p $(CHECKS)/tests
	$(PYTHON) tests/cut_output_driver.py $(BUILD)/1_synth.v "lsu_commit[1]" $(CHECKS)/tests/cut_output.v
	@if bash scripts/check_four_state.sh $(CHECKS)/tests/cut_output.v $(CHECKS)/tests > $(CHECKS)/tests/cut_output.check 2>&1; \
	  then cat $(CHECKS)/tests/cut_output.check; echo "check-four-state passed a netlist with lsu_commit[1] driven X"; exit 1; fi
	@grep "^FAIL four-state cut_output.v: 1 of .* lsu_commit " $(CHECKS)/tests/cut_output.check
	@if bash scripts/check_four_state.sh $(CHECKS)/tests/missing.v $(CHECKS)/tests > $(CHECKS)/tests/missing_netlist.check 2>&1; \
	  then echo "check-four-state passed a missing netlist"; exit 1; fi
	@grep "^FAIL four-state missing.v: no netlist" $(CHECKS)/tests/missing_netlist.check
	@echo "check-four-state fails as it should on both bad inputs"

# A pattern through every chain, out of its scan_out after the chain's length
check-scan: $(SCAN_DATABASE)
	bash scripts/check_scan.sh $(SCAN_DATABASE) $(SCAN_CHAINS) $(CHECKS)/scan

# The scan check must fail on chain 3 with one link open and on a missing chains file
check-scan-fails: $(SCAN_DATABASE)
	@mkdir -p $(CHECKS)/tests
	$(OPENROAD_PYTHON) tests/break_scan_link.py $(SCAN_DATABASE) $(SCAN_CHAINS) 3 $(CHECKS)/tests/broken_link.odb
	@if bash scripts/check_scan.sh $(CHECKS)/tests/broken_link.odb $(SCAN_CHAINS) $(CHECKS)/tests/broken_link > $(CHECKS)/tests/broken_link.check 2>&1; \
	  then cat $(CHECKS)/tests/broken_link.check; echo "check-scan passed a chain with an open link"; exit 1; fi
	@grep "^FAIL scan: 1 of 8 chains broken: chain 3 " $(CHECKS)/tests/broken_link.check
	@if bash scripts/check_scan.sh $(SCAN_DATABASE) $(CHECKS)/tests/missing_chains.txt $(CHECKS)/tests/missing_chains > $(CHECKS)/tests/missing_chains.check 2>&1; \
	  then echo "check-scan passed a missing chains file"; exit 1; fi
	@grep "^FAIL scan: no chains file" $(CHECKS)/tests/missing_chains.check
	@echo "check-scan fails as it should on both bad inputs"

# SLVT share of the standard cells against the specification's cap
check-slvt: $(SLVT_DATABASE)
	bash scripts/check_slvt.sh $(SLVT_DATABASE) $(CHECKS)/slvt/slvt.log

# The SLVT check must fail on a database with 30% SLVT and on a missing database
check-slvt-fails: $(SLVT_DATABASE)
	@mkdir -p $(CHECKS)/tests
	$(OPENROAD_PYTHON) tests/slvt_heavy.py $(SLVT_DATABASE) $(CHECKS)/tests/slvt_heavy.odb
	@if bash scripts/check_slvt.sh $(CHECKS)/tests/slvt_heavy.odb $(CHECKS)/tests/slvt_heavy.log > $(CHECKS)/tests/slvt_heavy.check 2>&1; \
	  then cat $(CHECKS)/tests/slvt_heavy.check; echo "check-slvt passed a database over the cap"; exit 1; fi
	@grep -E "^FAIL slvt: [0-9]+ of [0-9]+ standard cells SLVT" $(CHECKS)/tests/slvt_heavy.check
	@if bash scripts/check_slvt.sh $(CHECKS)/tests/missing.odb $(CHECKS)/tests/missing_database.log > $(CHECKS)/tests/missing_database.check 2>&1; \
	  then echo "check-slvt passed a missing database"; exit 1; fi
	@grep "^FAIL slvt: no database" $(CHECKS)/tests/missing_database.check
	@echo "check-slvt fails as it should on both bad inputs"

.DEFAULT_GOAL := $(default_goal)

# Both slice-table clock enable mutants stop on the wrapper's assertion
check-gate-mutants:
	bash scripts/check_gate_mutants.sh $(CHECKS)/gate_mutants

# The gate mutant check must fail on a copy of the RTL whose assertion always holds
GATE_BAD := $(CHECKS)/tests/gate_always_true
check-gate-mutants-fails:
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)
	cp -r design.json rtl sim tb tests scripts $(GATE_BAD)/
	sed -i 's/assert (!chip_enable || clock_enable || test_enable)/assert (!chip_enable || clock_enable || test_enable || chip_enable)/' $(GATE_BAD)/rtl/sram_64x28.sv
	@if (cd $(GATE_BAD) && bash scripts/check_gate_mutants.sh out) > $(GATE_BAD).check 2>&1; \
	  then cat $(GATE_BAD).check; echo "check-gate-mutants passed an assertion that always holds"; exit 1; fi
	@grep "^FAIL gate mutants: mutant no_write ran to the end" $(GATE_BAD).check
	@echo "check-gate-mutants fails as it should on an assertion that always holds"
