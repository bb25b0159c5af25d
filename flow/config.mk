# Kit
PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS := fakeram7_64x28 fakeregfile_32x46
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Cell libraries by threshold voltage and corner. LVT is the base flavour
# (flops, clock tree and logic); SLVT is left to timing repair.
VT_TAGS := L SL
VT_NAMES := LVT SLVT
lib_files = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
SC_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SLOW_LIBS := $(call lib_files,$(VT_NAMES),SS) $(MACRO_LIBS)
FAST_LIBS := $(call lib_files,$(VT_NAMES),FF) $(MACRO_LIBS)

# Synthesis
SYNTH_LIBS := $(call lib_files,LVT,SS) $(MACRO_LIBS)
SYNTH_ABC_SCRIPT := /opt/orfs/flow/scripts/abc_speed.script
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*
SYNTH_DRIVER := BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF := 3.9
SYNTH_TIE_HIGH := TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW := TIELOx1_ASAP7_75t_L L

# Floorplan. The core is release 1.0's, which its netlist's 48% starting
# utilization at 1.4:1 gave. It stays fixed, so that later netlists keep the
# outline, pins, macro places and grid.
CORE_WIDTH := 182.736
CORE_HEIGHT := 130.68
CORE_MARGIN := 2.16
RING_INSET := 4.0
MACRO_HALO := 2.0
KEEPOUT_SIZE := 12.0
# Rows stop this far short of the keep-out's west and east edges. A buffer
# abutting its west edge left an M2 spacing marker to the obstruction that
# the router had not cleared after 19 passes (run release_1_1).
KEEPOUT_ROW_GAP := 0.216
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
PIN_LAYER_HORIZONTAL := M4
PIN_LAYER_VERTICAL := M5
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7

# Power grid
SUPPLY_PIN_LAYER := M9

# Placement
PLACE_DENSITY := 0.62
CELL_PAD_SITES := 1
# The read multiplexers' cells have the most pins per area, and take a site on
# either side
PIN_DENSE_MASTERS := OA22x2_ASAP7_75t_L OA222x2_ASAP7_75t_L OA22x2_ASAP7_75t_SL OA222x2_ASAP7_75t_SL
SETUP_MARGIN_PS := 50
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DHL* DLL* SDFL*
