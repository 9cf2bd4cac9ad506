# stepping B of the tile: the RTL change on a copy of the tree, and the change itself on the routed tile
ECO_B_BASE ?= HEAD
ECO_B_TREE := $(BUILD_ROOT)/eco/spg_tile_b
ECO_B_BUILD := $(BUILD_ROOT)/spg_tile_b
ECO_B_SOURCE ?= $(BUILD_ROOT)/spg_tile/route.odb

.PHONY: spg_tile_b-rtl spg_tile_b spg_tile_b-equivalence spg_tile_b-timing

spg_tile_b-rtl: $(ECO_B_TREE)/.patched

$(ECO_B_TREE)/.patched: eco/spg_tile_b_arbitration.patch
	rm -rf $(ECO_B_TREE)
	mkdir -p $(ECO_B_TREE)
	git archive $(ECO_B_BASE) rtl tb designs tests | tar -x -C $(ECO_B_TREE)
	patch -p1 -d $(ECO_B_TREE) < $<
	touch $@

ifeq ($(LEVEL),spg_tile)
spg_tile_b: $(ECO_B_BUILD)/route.odb

# The routed tile is taken as it stands, so that no make of stepping B rebuilds the level's own stages.
$(ECO_B_BUILD)/route.odb: eco/spg_tile_b.tcl
	@test -f $(ECO_B_SOURCE) || { echo "no routed tile $(ECO_B_SOURCE)"; exit 1; }
	@mkdir -p $(ECO_B_BUILD)/logs
	IN_DB=$(ECO_B_SOURCE) OUT_DB=$@ BUILD_DIR=$(ECO_B_BUILD) CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1 \
	  $(call run_pnr,eco/spg_tile_b.tcl,$(ECO_B_BUILD)/logs/eco.log)

# the changed netlist against the patched RTL
spg_tile_b-equivalence: $(ECO_B_BUILD)/route.odb $(ECO_B_TREE)/.patched
	RTL_FILES="$$(ls $(ECO_B_TREE)/rtl/spg_pkg.sv $(ECO_B_TREE)/rtl/lib/*.sv $(ECO_B_TREE)/rtl/tile/*.sv)" \
	  tools/equivalence/eco_check.sh $(ECO_B_BUILD)/route.v $(BUILD_ROOT)/eq/spg_tile_b $(ECO_B_BUILD)/registers.txt

# parasitics from the open tool's extraction, and timing at both corners
$(ECO_B_BUILD)/timing.spef: $(ECO_B_BUILD)/route.odb scripts/timing_views.tcl
	IN_DEF=$(ECO_B_BUILD)/route.def RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT_NETLIST=$(ECO_B_BUILD)/timing.v \
	  OUT_SPEF=$@ $(call run_view,scripts/timing_views.tcl,$(ECO_B_BUILD)/logs/timing_views.log)

spg_tile_b-timing: $(ECO_B_BUILD)/timing.spef eco/spg_tile_b_timing.tcl
	@mkdir -p $(ECO_B_BUILD)/reports
	NETLIST=$(ECO_B_BUILD)/timing.v SPEF=$< REPORT=$(ECO_B_BUILD)/reports/timing.rpt CORNERS="SS FF" \
	  $(call run_pnr,eco/spg_tile_b_timing.tcl,$(ECO_B_BUILD)/logs/timing.log)
	@cat $(ECO_B_BUILD)/reports/timing.rpt
endif
