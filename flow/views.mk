# The Makefile's default goal stays as it is, wherever this file is included
default_goal := $(.DEFAULT_GOAL)

VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef _SS.lib _FF.lib .v .spef .sdc)
VIEWS_PORT ?= lsu_req_valid

# Outputs held constant in function mode, which have no arc in the models:
# the low bits of the aligned PCs, bit 0 of the AXI responses, and scan_out,
# which the gate with scan_en holds low
VIEWS_CONSTANT_OUTPUTS := fe_retire_pc[0] fe_retire_pc[1] fe_retire_pc[32] fe_retire_pc[33] \
  fe_trap_pc[0] fe_trap_pc[1] axi_bresp[0] axi_rresp[0] $(foreach chain,0 1 2 3 4 5 6 7,scan_out[$(chain)])
CHECK_VIEWS = $(PYTHON) scripts/check_views.py $(1) '$(VIEWS_PORT)' $(foreach output,$(VIEWS_CONSTANT_OUTPUTS),'$(output)')
CHECKS ?= build/checks/$(notdir $(BUILD))

.PHONY: views check-views check-views-fails

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef: $(BUILD)/9_final.odb flow/views.tcl
	$(call run,views_abstract,env VIEW=abstract $(OPENROAD) flow/views.tcl)

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/9_final.odb $(BUILD)/9_final.spef flow/views.tcl flow/config.mk $(SDC_FILES)
	$(call run,views_$*,env VIEW=$* $(OPENROAD) flow/views.tcl)

$(addprefix $(VIEWS)/$(DESIGN),.v .spef .sdc): $(VIEWS)/$(DESIGN).%: $(BUILD)/9_final.%
	@mkdir -p $(VIEWS)
	cp $< $@

# Every view present, an arc on each output of the LEF, the two corners apart
check-views: $(VIEW_FILES)
	$(call CHECK_VIEWS,$(VIEWS))

# The views check must fail on an FF model that is the SS one renamed, on an
# output with its arcs taken out, and on an empty SPEF. The unchanged views
# are linked, not copied.
check-views-fails: $(VIEW_FILES)
	@rm -rf $(CHECKS)/tests/views_mixed $(CHECKS)/tests/views_bare $(CHECKS)/tests/views_empty
	@mkdir -p $(CHECKS)/tests/views_mixed $(CHECKS)/tests/views_bare $(CHECKS)/tests/views_empty
	@for folder in views_mixed views_bare views_empty; do \
	  ln -s $(abspath $(VIEW_FILES)) $(CHECKS)/tests/$$folder/; done
	rm $(CHECKS)/tests/views_mixed/$(DESIGN)_FF.lib
	sed 's/^library ($(DESIGN)_SS)/library ($(DESIGN)_FF)/' $(VIEWS)/$(DESIGN)_SS.lib > $(CHECKS)/tests/views_mixed/$(DESIGN)_FF.lib
	@if $(call CHECK_VIEWS,$(CHECKS)/tests/views_mixed) > $(CHECKS)/tests/views_mixed.check 2>&1; \
	  then cat $(CHECKS)/tests/views_mixed.check; echo "check-views passed an FF model that is the SS one"; exit 1; fi
	@grep -F "FAIL views: $(VIEWS_PORT) clock-to-output at FF is 100% of that at SS" $(CHECKS)/tests/views_mixed.check
	rm $(CHECKS)/tests/views_bare/$(DESIGN)_FF.lib
	$(PYTHON) tests/drop_output_arcs.py $(VIEWS)/$(DESIGN)_FF.lib "$(VIEWS_PORT)" $(CHECKS)/tests/views_bare/$(DESIGN)_FF.lib
	@if $(call CHECK_VIEWS,$(CHECKS)/tests/views_bare) > $(CHECKS)/tests/views_bare.check 2>&1; \
	  then cat $(CHECKS)/tests/views_bare.check; echo "check-views passed an output with no arc"; exit 1; fi
	@grep -E "^FAIL views: .*_FF.lib: 1 of [0-9]+ output ports have no timing arc, first $(VIEWS_PORT)$$" $(CHECKS)/tests/views_bare.check
	rm $(CHECKS)/tests/views_empty/$(DESIGN).spef
	touch $(CHECKS)/tests/views_empty/$(DESIGN).spef
	@if $(call CHECK_VIEWS,$(CHECKS)/tests/views_empty) > $(CHECKS)/tests/views_empty.check 2>&1; \
	  then cat $(CHECKS)/tests/views_empty.check; echo "check-views passed an empty SPEF"; exit 1; fi
	@grep -E "^FAIL views: spef view .* is empty$$" $(CHECKS)/tests/views_empty.check
	@echo "check-views fails as it should on all three bad inputs"

.DEFAULT_GOAL := $(default_goal)
