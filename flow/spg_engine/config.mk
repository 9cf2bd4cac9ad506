export DESIGN := spg_engine
export RTL_FILES ?= rtl/spg_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
                    $(sort $(wildcard rtl/top/*.sv)) rtl/spg_engine.sv
export SYNTH_BLACKBOXES := spg_tile
export SDC_FUNC := constraints/spg_engine_func.sdc
export SDC_SHIFT := constraints/spg_engine_shift.sdc
export SDC_COMMON := constraints/spg_engine_common.sdc
UNITS := reg_front csr axi_rd dispatcher fetcher xbar allocator write_merge axi_wr

# macros and the hardened tile
export MACRO_MASTERS := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
export MACRO_LEFS := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
TILE_ABSTRACT := $(BUILD_ROOT)/spg_tile$(STEPPING_SUFFIX)/abstract
export BLOCK_LEFS := $(TILE_ABSTRACT)/spg_tile.lef
export BLOCK_LIBS_SS := $(TILE_ABSTRACT)/spg_tile_SS.lib
export BLOCK_LIBS_TT := $(TILE_ABSTRACT)/spg_tile_TT.lib
export BLOCK_LIBS_FF := $(TILE_ABSTRACT)/spg_tile_FF.lib
LEVEL_DEPS := spg_tile-abstract

# floorplan: outline from the tile abstract, see outline.tcl
export DIE_AREA :=
export CORE_AREA :=
export ASPECT_RATIO := 2.2
export CORE_MARGIN := 2.16
export TILE_CHANNEL := 10.8
export BANK_CHANNEL := 14.04
export NORTH_BAND := 18.0
export WEST_BAND := 10.8
export SLICE_WIDTH := 30.24
export PIN_CHANNEL := 8.64
export PIN_EDGE_GAP := 4.32
export MACRO_HALO := 2.16 2.16
export PIN_LAYERS := M5 M4
export PIN_SIDES := axi_*:N reg_*:W clk:W rst_n:W test_mode:W scan_*:W

# grid and taps
export TAP_DISTANCE := 25

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# spares and scan
export SPARE_AREA_PCT := 2
export SPARE_PITCH := 56
# the top's logic grows by about 41% from the spare stage to the routed layout
export SPARE_GROWTH := 1.5

# timing
# scan_en has no delay in the func constraints, where case analysis holds it
export SCAN_ENABLE_DELAY_PS := 0
export SCAN_CHAINS := 4
export SCAN_FIRST_PORT := 16
export SCAN_STITCHED := 1

# placement
export PLACE_DENSITY := 0.75
export SETUP_TARGET_PS := -45

# routing repair: the global-route estimate read a tile-to-crossbar path 3.4 ps better than sign-off's
# extraction, which missed it by 2.7 ps
export ROUTE_SETUP_MARGIN_PS := 10

# pictures
export IMAGE_DENSITY := 1
