export DESIGN := spg_tile
export RTL_FILES ?= rtl/spg_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
export SYNTH_BLACKBOXES :=
export SDC_FUNC := constraints/spg_tile_func.sdc
export SDC_SHIFT := constraints/spg_tile_shift.sdc
export SDC_COMMON := constraints/spg_tile_common.sdc
UNITS := spg_tile_ports spg_a_queue spg_symbolic spg_b_request spg_rank spg_issue_check spg_lane spg_drain \
         spg_row_buffers

# macros
export MACRO_MASTERS := fakeregfile_128x64 fakeram_256x64
export MACRO_LEFS := $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)
export BLOCK_LEFS :=
export BLOCK_LIBS_SS :=
export BLOCK_LIBS_TT :=
export BLOCK_LIBS_FF :=
LEVEL_DEPS :=

# floorplan
export DIE_AREA := 0 0 165.564 146
export CORE_AREA := 1.08 1.08 164.484 144.92
export MACRO_HALO := 2.0 2.0
export PIN_LAYERS := M5 M3
export PIN_SIDES := *:N
export PIN_ACCESS_LAYERS := M4 M6

# grid and taps
export TAP_DISTANCE := 25

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6

# spares and scan
export SPARE_AREA_PCT := 3
export SPARE_PITCH := 56
export SCAN_CHAINS := 4
export SCAN_STITCHED := 1

# placement
export PLACE_DENSITY := 0.72
export SETUP_TARGET_PS := -45
export UTIL_TARGET := 0.62
export UTIL_TOLERANCE := 0.03
