# The Makefile's default goal stays as it is, wherever this file is included
default_goal := $(.DEFAULT_GOAL)

VIEWS_PORT ?= lsu_req_valid

# Outputs held constant in function mode, which have no arc in the models:
# the low bits of the aligned PCs, bit 0 of the AXI responses, and scan_out,
# which the gate with scan_en holds low
VIEWS_CONSTANT_OUTPUTS := fe_retire_pc[0] fe_retire_pc[1] fe_retire_pc[32] fe_retire_pc[33] \
  fe_trap_pc[0] fe_trap_pc[1] axi_bresp[0] axi_rresp[0] $(foreach chain,0 1 2 3 4 5 6 7,scan_out[$(chain)])

# The views of a final database in its build folder: abstract, Liberty at SS
# and FF, netlist, parasitics and the constraints of each mode
view_files = $(addprefix $(1)/views/$(DESIGN),.lef _SS.lib _FF.lib .v .spef) \
  $(foreach mode,$(2),$(1)/views/$(DESIGN)_$(mode).sdc)

define view_run
	@mkdir -p $(1)/logs
	@echo "$(2): $(1)/logs/$(2).log"
	@env BUILD=$(1) $(3) /usr/bin/time -v -o $(1)/logs/$(2).time $(OPENROAD) flow/views.tcl > $(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(1)/logs/$(2).log; echo "$(2) failed"; exit 1; }
endef

# Rules for the views of build folder $(1), whose function mode reads $(2).
# Each Liberty corner is written in a session of its own.
define views_of
$(1)/views/$(DESIGN).lef: $(1)/9_final.odb flow/views.tcl
	$$(call view_run,$(1),views_abstract,VIEW=abstract)

$(1)/views/$(DESIGN)_%.lib: $(1)/9_final.odb $(1)/9_final.spef flow/views.tcl flow/config.mk $(SDC_FILES) $(2)
	$$(call view_run,$(1),views_$$*,VIEW=$$* VIEW_SDC=$(2))

$(1)/views/$(DESIGN)_%.sdc: $(1)/9_final.odb flow/views.tcl flow/config.mk $(SDC_FILES) $(2)
	$$(call view_run,$(1),views_sdc_$$*,VIEW=sdc VIEW_SDC=constraints/$$*.sdc)

$(addprefix $(1)/views/$(DESIGN),.v .spef): $(1)/views/$(DESIGN).%: $(1)/9_final.%
	@mkdir -p $(1)/views
	cp $$< $$@
endef

$(eval $(call views_of,$(BUILD),constraints/func.sdc))

# The views that the checks read: the A stepping's unless a B target names
# the B folder and modes
VIEWS_BUILD ?= $(BUILD)
VIEW_MODES ?= func shift
VIEWS := $(VIEWS_BUILD)/views
VIEW_FILES = $(call view_files,$(VIEWS_BUILD),$(VIEW_MODES))
CHECK_VIEWS = $(PYTHON) scripts/check_views.py $(1) '$(subst $(space),$(comma),$(VIEW_MODES))' '$(VIEWS_PORT)' \
  $(foreach output,$(VIEWS_CONSTANT_OUTPUTS),'$(output)')
CHECKS ?= build/checks/$(notdir $(BUILD))
comma := ,
space := $(subst ,, )

.PHONY: views check-views check-views-fails

views: $(call view_files,$(BUILD),func shift)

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
