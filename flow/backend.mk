# Scan
PORT_BUFFER := BUFx2_ASAP7_75t_L
SCAN_OUT_GATE := AND2x2_ASAP7_75t_L

# Clock tree
CTS_BUFFER := BUFx12_ASAP7_75t_L
CTS_WIRE_LAYER := M5
CTS_CLUSTER_SIZE := 30
CTS_CLUSTER_DIAMETER := 40
# Register rows' clocks: the gates' output nets (no dollar sign, which the
# stamp would read), the gate cell, the leaf buffers a row and their share
# of the way to the gate
ROW_CLOCK_NETS := ^registers\.gen_row\\?\[([0-9]+)\\?\]\.row_clock
ROW_GATE := ICGx4_ASAP7_75t_L
ROW_LEAF_BUFFERS := 8
ROW_LEAF_PULL := 0.35
# Cells tried for each macro clock pin's gate, the first until the tree is built
MACRO_GATE_CELLS := ICGx4_ASAP7_75t_L ICGx8DC_ASAP7_75t_L ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
# Leaves of the builder's with more sinks than this over a wider box, or
# with a slower flop clock pin at SS on placement wires, are split
LEAF_SPLIT_SINKS := 12
LEAF_SPLIT_SPAN := 40
LEAF_SPLIT_SLEW_PS := 45

# Timing repair after the tree
HOLD_MARGIN_PS := 10
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ECO on the extracted routes. Setup is repaired to a small margin only,
# since a larger one would touch many cells that already pass.
ECO_SETUP_MARGIN_PS := 10

# The ECO stage runs between routing and fill. ECO=0 leaves it out, for a
# look at the routed layout as the router left it.
ECO ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),8_eco,8_route)

# Global route: share of each layer's tracks held back, more on the crowded
# lower layers, which detailed routing finds hardest
ROUTE_ADJUSTMENTS := M2 0.55 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.1
# and more in bins of 5 um with more than 16 pins a square micron
PIN_DENSE_BIN := 5
PIN_DENSE_LIMIT := 16
PIN_DENSE_ADJUSTMENTS := M2 0.65 M3 0.5
MAX_SETUP_LOSS_PS := 100
SLEW_MARGIN_PCT := 20
# The ECO stage's slew margin, on the extracted routes
ECO_SLEW_MARGIN_PCT := 10

# ECO: clock leaves with a flop pin over this slew at SS become BUFx24
ECO_CLOCK_SLEW_PS := 64
CLOCK_LEAF_UPSIZE := BUFx24_ASAP7_75t_L

# Detailed routing runs until no marker is left. A route that has not
# converged after the router's own default of 64 passes fails its stage.
ROUTE_PASSES := 64

# Fill, with the SLVT fillers too, since a row gap beside an SLVT cell takes
# only a filler of its own flavour
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Stream out
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fake.*
PYTHON_EXE ?= python3

export PORT_BUFFER SCAN_OUT_GATE CTS_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER ROW_CLOCK_NETS ROW_GATE ROW_LEAF_BUFFERS ROW_LEAF_PULL MACRO_GATE_CELLS LEAF_SPLIT_SINKS LEAF_SPLIT_SPAN LEAF_SPLIT_SLEW_PS HOLD_MARGIN_PS HOLD_CELLS ECO_SETUP_MARGIN_PS ROUTE_ADJUSTMENTS PIN_DENSE_BIN PIN_DENSE_LIMIT PIN_DENSE_ADJUSTMENTS MAX_SETUP_LOSS_PS SLEW_MARGIN_PCT ECO_SLEW_MARGIN_PCT ECO_CLOCK_SLEW_PS CLOCK_LEAF_UPSIZE ROUTE_PASSES FINISH_FROM FILL_CELLS

.PHONY: scan cts route eco finish backend signoff own-checks

cts: $(BUILD)/5_cts.odb
scan: $(BUILD)/6_scan.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
finish: $(BUILD)/9_final.gds
backend: finish

BACKEND_FILES := flow/open.tcl flow/config.mk $(SDC_FILES)
BACKEND_SETTINGS := DONT_USE CELL_PAD_SITES SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS
$(eval $(call stamp,cts,flow/cts.tcl $(BACKEND_FILES),CTS_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER ROW_CLOCK_NETS ROW_GATE ROW_LEAF_BUFFERS ROW_LEAF_PULL MACRO_GATE_CELLS LEAF_SPLIT_SINKS LEAF_SPLIT_SPAN LEAF_SPLIT_SLEW_PS $(BACKEND_SETTINGS)))
$(eval $(call stamp,scan,flow/scan.tcl $(BACKEND_FILES),PORT_BUFFER SCAN_OUT_GATE $(BACKEND_SETTINGS)))
$(eval $(call stamp,global_route,flow/global_route.tcl $(BACKEND_FILES),ROUTE_ADJUSTMENTS PIN_DENSE_BIN PIN_DENSE_LIMIT PIN_DENSE_ADJUSTMENTS MAX_SETUP_LOSS_PS SLEW_MARGIN_PCT $(BACKEND_SETTINGS)))
$(eval $(call stamp,detail_route,flow/detail_route.tcl $(BACKEND_FILES),SIGNAL_LAYERS CLOCK_LAYERS ROUTE_PASSES))
$(eval $(call stamp,extract,flow/extract.tcl,))
$(eval $(call stamp,eco,flow/eco.tcl flow/reroute.tcl flow/electrical.tcl $(BACKEND_FILES),ECO_SETUP_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_CLOCK_SLEW_PS CLOCK_LEAF_UPSIZE ROUTE_PASSES $(BACKEND_SETTINGS)))
$(eval $(call stamp,finish,flow/finish.tcl $(BACKEND_FILES),FILL_CELLS TAP_CELL FINISH_FROM))
$(eval $(call stamp,gds,$(KLAYOUT_TECH),GDS_FILES GDS_ALLOW_EMPTY))

# The chains are stitched after the tree, so that they can follow its leaves
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(STAMPS)/cts
	$(call run,5_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/6_scan.odb: $(BUILD)/5_cts.odb $(STAMPS)/scan
	$(call run,6_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/7_groute.odb: $(BUILD)/6_scan.odb $(STAMPS)/global_route
	$(call run,7_groute,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/8_route.odb: $(BUILD)/7_groute.odb $(STAMPS)/detail_route
	$(call run,8_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/8_route.spef: $(BUILD)/8_route.odb $(STAMPS)/extract
	$(call run,8_extract,$(OPENROAD) flow/extract.tcl)

# Last timing repair on the extracted routes
$(BUILD)/8_eco.odb: $(BUILD)/8_route.odb $(BUILD)/8_route.spef $(STAMPS)/eco
	@rm -f $(BUILD)/8_eco_slew_nets.txt $(BUILD)/8_eco_first.odb $(BUILD)/8_eco_first.spef
	$(call run_retry,8_eco,$(OPENROAD) flow/eco.tcl,$(BUILD)/8_eco_retry_nets.txt)

$(BUILD)/9_final.odb: $(BUILD)/$(FINISH_FROM).odb $(STAMPS)/finish
	$(call run,9_final,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl)

# Written with the final database
$(BUILD)/9_final.v $(BUILD)/9_final.def $(BUILD)/9_final.spef $(BUILD)/9_final.sdc: $(BUILD)/9_final.odb ;

# The technology file names its LEFs from the DEF's folder, or the GDS loses
# its vias with only a warning
$(BUILD)/9_final.gds: $(BUILD)/9_final.odb $(STAMPS)/gds
	$(PYTHON_EXE) /opt/orfs/flow/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/9_final.lyt --reference-dir $(BUILD) --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
	$(call run,9_gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD)/9_final.def -rd in_files='$(GDS_FILES)' -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/9_final.lyt -r /opt/orfs/flow/util/def2stream.py)

# Sign-off: the project's own checks on the final database and netlist, then
# the sign-off command over everything. The own checks run first, since the
# command's exit status ends the recipe.
own-checks: $(BUILD)/9_final.gds
	$(MAKE) check-floorplan check-floorplan-scan-fails FLOORPLAN_DATABASE=$(BUILD)/9_final.odb SCAN_DATABASE=$(BUILD)/9_final.odb
	$(MAKE) check-scan check-scan-fails SCAN_DATABASE=$(BUILD)/9_final.odb
	$(MAKE) check-four-state FOUR_STATE_NETLIST=$(BUILD)/9_final.v
	$(MAKE) check-slvt SLVT_DATABASE=$(BUILD)/9_final.odb
	$(MAKE) check-views check-views-fails

# Sign-off: the A stepping's own checks, the B stepping built by its ECO
# rounds and its own checks, then both configurations. Both are run, so that
# a failure of one still shows the other's verdict.
SIGNOFF_CONFIG_B := signoff/$(DESIGN)_b.toml
SIGNOFF_FLAGS ?=
signoff: own-checks own-checks-b
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG_B) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Static drop of the last sign-off run split by layer and via level. It
# reads the final database as it is and never builds it, since sign-off's
# folder belongs to that database. The failing twin gives the split
# currents a tenth too low, which its agreement with sign-off's pin
# voltages must catch.
IR_DIR ?= build/signoff/$(DESIGN)/ir
IR_SUPPLY := 0.7
.PHONY: ir-split ir-split-fails ir-network
ir-split:
	@for net in VDD VSS; do \
	  $(MAKE) -s ir-network IR_NET=$$net || exit 1; \
	  kind=power; [ $$net = VSS ] && kind=ground; \
	  $(PYTHON) scripts/ir_split.py $(BUILD)/reports/ir_$$net.sp $(IR_DIR)/$$net.current.csv $(IR_DIR)/$$net.voltage.csv \
	    $(IR_DIR)/$$net.tcl $(IR_SUPPLY) $$kind $(BUILD)/reports/ir_split_$$net.rpt || exit 1; \
	done

ir-network:
	$(call run,ir_network_$(IR_NET),env IR_DATABASE=$(BUILD)/9_final.odb IR_NET=$(IR_NET) IR_DIR=$(IR_DIR) \
	  IR_SUPPLY=$(IR_SUPPLY) IR_SPICE=$(BUILD)/reports/ir_$(IR_NET).sp $(OPENROAD) flow/ir_split.tcl)

ir-split-fails:
	@$(MAKE) -s ir-network IR_NET=VDD
	@awk -F, 'NR == 1 {print; next} {OFS = ","; $$7 = $$7 * 0.9; print}' $(IR_DIR)/VDD.current.csv > $(BUILD)/reports/ir_low.current.csv
	@if $(PYTHON) scripts/ir_split.py $(BUILD)/reports/ir_VDD.sp $(BUILD)/reports/ir_low.current.csv $(IR_DIR)/VDD.voltage.csv \
	  $(IR_DIR)/VDD.tcl $(IR_SUPPLY) power $(BUILD)/reports/ir_split_low.rpt; \
	  then echo "ir_split.py passed currents a tenth too low"; exit 1; fi
	@echo "ir_split.py fails as it should on currents a tenth too low"

# Nets whose wires an ECO changed. Reads two routed databases, so it is a
# target of its own and no stage depends on it.
WIRES_BEFORE ?= $(BUILD)/8_route.odb
WIRES_AFTER ?= $(BUILD)/8_eco.odb

.PHONY: wire-changes
wire-changes:
	@$(OPENROAD_PYTHON) scripts/wire_changes.py $(WIRES_BEFORE) $(WIRES_AFTER) $(BUILD)/reports/wire_changes.txt > $(BUILD)/reports/wire_changes.rpt 2>&1; \
	  status=$$?; \
	  grep -v ORD-0039 $(BUILD)/reports/wire_changes.rpt; \
	  exit $$status
