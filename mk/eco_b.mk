# stepping B: both changes on a copy of the tree, and the tile's change on the routed tile
ECO_B_BASE ?= HEAD
ECO_B_PATCHES := eco/spg_tile_b_arbitration.patch eco/spg_tile_b_flag.patch eco/spg_engine_b_flag.patch
ECO_B_TREE := $(BUILD_ROOT)/eco/stepping_b
ECO_A_TREE := $(BUILD_ROOT)/eco/stepping_a
ECO_B_BUILD := $(BUILD_ROOT)/spg_tile_b
ECO_B_SOURCE ?= $(BUILD_ROOT)/spg_tile/route.odb

.PHONY: spares-left spg_tile_b-rtl spg_tile_b-bench spg_engine_b-bench spg_engine_b-bad-inputs spg_tile_b \
        spg_tile_b-equivalence spg_tile_b-arbitration spg_tile_b-timing spg_tile_b-timing-before signoff-inputs \
        base-layers-check base-layers-test clock-wires-check clock-wires-test m1-cut-changes

spg_tile_b-rtl: $(ECO_B_TREE)/.patched

# both trees are taken again at every call, so that they follow ECO_B_BASE
$(ECO_B_TREE)/.patched: $(ECO_B_PATCHES) FORCE
	rm -rf $(ECO_B_TREE)
	mkdir -p $(ECO_B_TREE)
	git archive $(ECO_B_BASE) rtl tb designs tests | tar -x -C $(ECO_B_TREE)
	for patch in $(ECO_B_PATCHES); do patch -p1 -d $(ECO_B_TREE) < $$patch || exit 1; done
	touch $@

$(ECO_A_TREE)/.extracted: FORCE
	rm -rf $(ECO_A_TREE)
	mkdir -p $(ECO_A_TREE)
	git archive $(ECO_B_BASE) rtl tb designs tests | tar -x -C $(ECO_A_TREE)
	touch $@

# every run of the engine bench and the directed runs of both changes on the patched RTL, and the directed
# runs on stepping A's RTL, where TILE_FLAGS reads 0 and lane 0 wins every conflict
ECO_B_BENCH := $(BUILD_ROOT)/eco/stepping_b_bench

spg_engine_b-bench: $(ECO_B_TREE)/.patched $(ECO_A_TREE)/.extracted
	rm -rf $(ECO_B_BENCH)/b $(ECO_B_BENCH)/a
	status=0; \
	scripts/eco_bench.sh $(ECO_B_TREE) $(ECO_B_BENCH)/b b all || status=1; \
	scripts/eco_bench.sh $(ECO_A_TREE) $(ECO_B_BENCH)/a a directed || status=1; \
	exit $$status

spg_tile_b-bench: spg_engine_b-bench

# Each directed run must fail on its bad inputs: stepping A's RTL run as stepping B, and the patched RTL with
# the patches of a folder of tests/cases/checks/. The target fails when a run passes on a bad input.
ECO_B_BAD := stepping_a:column_flag stepping_a:lane_priority column_flag_wrong_clear:column_flag \
             column_flag_clear_address:column_flag column_flag_not_sticky:column_flag \
             lane_priority_signed_rank:lane_priority

spg_engine_b-bad-inputs: $(ECO_B_TREE)/.patched $(ECO_A_TREE)/.extracted
	rm -rf $(ECO_B_BENCH)/bad
	status=0; \
	for entry in $(ECO_B_BAD); do \
	  bad=$${entry%%:*}; run=$${entry#*:}; tree=$(ECO_A_TREE); \
	  if [ $$bad != stepping_a ]; then \
	    tree=$(ECO_B_BENCH)/bad/$$bad/tree; \
	    mkdir -p $$tree && cp -r $(ECO_B_TREE)/. $$tree || exit 1; \
	    for patch in tests/cases/checks/$$bad/*.patch; do patch -s -p1 -d $$tree < $$patch || exit 1; done; \
	  fi; \
	  if scripts/eco_bench.sh $$tree $(ECO_B_BENCH)/bad/$$bad b $$run; then \
	    echo "$$run passed on the bad input $$bad"; status=1; \
	  else \
	    echo "$$run failed on the bad input $$bad, as it must"; \
	  fi; \
	done; \
	exit $$status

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

# the spare cells that the change connected, simulated beside the patched RTL's issue check on its kept nets
ECO_B_CONE := $(BUILD_ROOT)/eco/spg_tile_b_cone

spg_tile_b-arbitration: $(ECO_B_BUILD)/route.odb $(ECO_B_TREE)/.patched scripts/spare_cone.py \
  tests/checks/arbitration_harness.sv
	@rm -rf $(ECO_B_CONE)
	@mkdir -p $(ECO_B_CONE)
	scripts/spare_cone.py $(ECO_B_BUILD)/route.v spare_issue_0 $(ECO_B_CONE)/spare_cone.v
	scripts/kit_cells.sh $(ECO_B_CONE)/cells tables
	tools/four_state_sim.sh netlist arbitration_harness $(ECO_B_CONE)/work $(ECO_B_TREE)/rtl/spg_pkg.sv \
	  $(ECO_B_TREE)/rtl/lib/spg_keep_buffer.sv $(ECO_B_TREE)/rtl/tile/spg_issue_check.sv tests/checks/cell_models.v \
	  $(ECO_B_CONE)/cells/SEQ_L.v $(ECO_B_CONE)/cells/SIMPLE_SL.v $(ECO_B_CONE)/cells/INVBUF_SL.v \
	  $(ECO_B_CONE)/cells/AO_SL.v $(ECO_B_CONE)/cells/OA_SL.v $(ECO_B_CONE)/spare_cone.v \
	  tests/checks/arbitration_harness.sv > $(ECO_B_CONE)/sim.log 2>&1 || { tail -20 $(ECO_B_CONE)/sim.log; exit 1; }
	@grep -h '^cycles\|ARBITRATION' $(ECO_B_CONE)/sim.log

# parasitics from the open tool's extraction, and timing at both corners, of the change (spg_tile_b-timing)
# and of the routed tile that it starts from (spg_tile_b-timing-before), extracted the same way
ECO_B_BEFORE := $(ECO_B_BUILD)/before

$(ECO_B_BUILD)/timing.spef: TIMED_DB := $(ECO_B_BUILD)/route.odb
$(ECO_B_BEFORE)/timing.spef: TIMED_DB := $(ECO_B_SOURCE)
$(ECO_B_BUILD)/timing.spef: $(ECO_B_BUILD)/route.odb
$(ECO_B_BEFORE)/timing.spef: $(ECO_B_SOURCE)
$(ECO_B_BUILD)/timing.spef $(ECO_B_BEFORE)/timing.spef: scripts/timing_views.tcl
	@mkdir -p $(@D)/logs
	IN_DEF=$(TIMED_DB:.odb=.def) RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT_NETLIST=$(@D)/timing.v \
	  OUT_SPEF=$@ $(call run_view,scripts/timing_views.tcl,$(@D)/logs/timing_views.log)

spg_tile_b-timing: $(ECO_B_BUILD)/reports/timing.rpt
spg_tile_b-timing-before: $(ECO_B_BEFORE)/reports/timing.rpt

$(ECO_B_BUILD)/reports/timing.rpt $(ECO_B_BEFORE)/reports/timing.rpt: %/reports/timing.rpt: %/timing.spef \
  eco/spg_tile_b_timing.tcl
	@mkdir -p $(@D)
	NETLIST=$*/timing.v SPEF=$< REPORT=$@ CORNERS="SS FF" \
	  $(call run_pnr,eco/spg_tile_b_timing.tcl,$*/logs/timing.log)
	@cat $@
endif

ifeq ($(LEVEL),spg_engine)
ECO_TOP_BUILD := $(BUILD_ROOT)/spg_engine_b
ECO_TOP_SOURCE ?= $(BUILD_ROOT)/spg_engine/route.odb
# the change is timed with the stepping-B tile's views once they exist, and with stepping A's until then
ECO_TOP_TILE := $(BUILD_ROOT)/spg_tile$(if $(wildcard $(BUILD_ROOT)/spg_tile_b/abstract/spg_tile.lef),_b)/abstract
ECO_TOP_VIEWS := BLOCK_LEFS=$(ECO_TOP_TILE)/spg_tile.lef BLOCK_LIBS_SS=$(ECO_TOP_TILE)/spg_tile_SS.lib \
                 BLOCK_LIBS_TT=$(ECO_TOP_TILE)/spg_tile_TT.lib BLOCK_LIBS_FF=$(ECO_TOP_TILE)/spg_tile_FF.lib

.PHONY: spg_engine_b spg_engine_b-equivalence spg_engine_b-timing

spg_engine_b: $(ECO_TOP_BUILD)/route.odb

# The routed top is taken as it stands, as the tile's is.
$(ECO_TOP_BUILD)/route.odb: eco/spg_engine_b.tcl
	@test -f $(ECO_TOP_SOURCE) || { echo "no routed top $(ECO_TOP_SOURCE)"; exit 1; }
	@mkdir -p $(ECO_TOP_BUILD)/logs
	IN_DB=$(ECO_TOP_SOURCE) OUT_DB=$@ BUILD_DIR=$(ECO_TOP_BUILD) CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1 \
	  $(ECO_TOP_VIEWS) $(call run_pnr,eco/spg_engine_b.tcl,$(ECO_TOP_BUILD)/logs/eco.log)

# the changed top netlist against the patched RTL, the tile compared at its pins
spg_engine_b-equivalence: $(ECO_TOP_BUILD)/route.odb $(ECO_B_TREE)/.patched
	RTL_FILES="$(addprefix $(ECO_B_TREE)/,$(RTL_FILES))" $(ECO_TOP_VIEWS) \
	  tools/equivalence/eco_check.sh $(ECO_TOP_BUILD)/route.v $(BUILD_ROOT)/eq/spg_engine_b $(ECO_TOP_BUILD)/registers.txt

# the flag and clear paths of every tile at SS and FF in both modes, on the final top and its parasitics
spg_engine_b-timing: $(ECO_TOP_BUILD)/final.odb eco/spg_engine_b_timing.tcl
	@mkdir -p $(ECO_TOP_BUILD)/reports
	for mode in func shift; do \
	  NETLIST=$(ECO_TOP_BUILD)/final.v SPEF=$(ECO_TOP_BUILD)/final.spef SDC_MODE=constraints/spg_engine_$$mode.sdc \
	    REGISTERS=$(ECO_TOP_BUILD)/registers.txt CHANGED_NETS=$(ECO_TOP_BUILD)/reports/eco_b.nets REPORT=$(ECO_TOP_BUILD)/reports/flag_paths_$$mode.rpt CORNERS="SS FF" \
	    $(ECO_TOP_VIEWS) $(call run_pnr,eco/spg_engine_b_timing.tcl,$(ECO_TOP_BUILD)/logs/flag_paths_$$mode.log) || exit 1; \
	done
endif

# The design descriptions of stepping B name the patched tree. They stand beside it, because the tree is
# taken again at every call.
STEPPING_B_DESIGNS := $(BUILD_ROOT)/eco/designs

$(STEPPING_B_DESIGNS)/%_b.json: designs/%.json $(ECO_B_TREE)/.patched scripts/patched_design.py
	@mkdir -p $(@D)
	scripts/patched_design.py $< $(ECO_B_TREE) $@

ifeq ($(STEPPING),b)
# synthesis of the patched RTL, the netlist that sign-off compares the changed level with
PATCHED_RTL := $(addprefix $(ECO_B_TREE)/,$(RTL_FILES))

$(STAMPS)/synth.sha: $(ECO_B_TREE)/.patched FORCE $(LEVEL_DEPS)
	$(call stamp,$@,$(PATCHED_RTL) $(SYNTH_FILES) $(BLOCK_LEFS) $(BLOCK_LIBS_SS),patched $(SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(BUILD)/stages
	RTL_FILES="$(PATCHED_RTL)" SYNTH_STAGES=$(BUILD)/stages $(call run_synth,$@.tmp,$(BUILD)/logs/synth.log) && mv $@.tmp $@

# what signoff/<level>_b.toml reads beside the hand-off views
signoff-inputs: $(BUILD)/synth.v $(STEPPING_B_DESIGNS)/$(LEVEL)_b.json
else

# every layer through M1 and every cell placement of the level's stepping B against its stepping A
base-layers-check: $(BUILD_ROOT)/$(LEVEL)_b/final.gds $(BUILD)/final.gds scripts/check_base_layers.py
	@mkdir -p $(BUILD_ROOT)/$(LEVEL)_b/reports
	scripts/check_base_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --report $(BUILD_ROOT)/$(LEVEL)_b/reports/base_layers.rpt $(BUILD)/final.gds $(BUILD_ROOT)/$(LEVEL)_b/final.gds

# the nets whose V1 cuts stepping B changes, which signoff/<level>_b.toml names under [frozen] except
m1-cut-changes: $(BUILD_ROOT)/$(LEVEL)_b/final.gds $(BUILD)/final.gds scripts/m1_cut_changes.py
	scripts/m1_cut_changes.py $(BUILD)/final.def $(BUILD_ROOT)/$(LEVEL)_b/final.def

# the level's spares by kind in stepping A and stepping B: used, left, and the farthest point from an unused one
spares-left: $(BUILD_ROOT)/$(LEVEL)_b/final.gds $(BUILD)/final.gds scripts/spares_left.tcl
	@mkdir -p $(BUILD)/reports $(BUILD_ROOT)/$(LEVEL)_b/reports
	IN_DEF=$(BUILD)/final.def $(call run_view,scripts/spares_left.tcl,$(BUILD)/reports/spares_left.rpt) || \
	  { cat $(BUILD)/reports/spares_left.rpt; exit 1; }
	IN_DEF=$(BUILD_ROOT)/$(LEVEL)_b/final.def \
	  $(call run_view,scripts/spares_left.tcl,$(BUILD_ROOT)/$(LEVEL)_b/reports/spares_left.rpt) || \
	  { cat $(BUILD_ROOT)/$(LEVEL)_b/reports/spares_left.rpt; exit 1; }
	@echo "== stepping A"; grep -v '^used ' $(BUILD)/reports/spares_left.rpt
	@echo "== stepping B"; grep -v '^used ' $(BUILD_ROOT)/$(LEVEL)_b/reports/spares_left.rpt

# every clock net of the level's stepping B, wire for wire, against its stepping A
clock-wires-check: $(BUILD_ROOT)/$(LEVEL)_b/final.gds $(BUILD)/final.gds scripts/check_clock_wires.py
	@mkdir -p $(BUILD_ROOT)/$(LEVEL)_b/reports
	scripts/check_clock_wires.py --report $(BUILD_ROOT)/$(LEVEL)_b/reports/clock_wires.rpt $(BUILD)/final.def \
	  $(BUILD_ROOT)/$(LEVEL)_b/final.def

# It must fail on a copy of stepping A's tile with one clock segment moved by one database unit.
MOVED_CLOCK := $(ECO_B_BUILD)/moved_clock_wire

clock-wires-test: $(BUILD_ROOT)/spg_tile/final.def tests/checks/moved_clock_wire.py scripts/check_clock_wires.py
	@mkdir -p $(MOVED_CLOCK)
	tests/checks/moved_clock_wire.py $< $(MOVED_CLOCK)/final.def
	scripts/check_clock_wires.py --report $(MOVED_CLOCK)/clock_wires.rpt $< $(MOVED_CLOCK)/final.def \
	  > $(MOVED_CLOCK)/clock_wires.log 2>&1; status=$$?; cat $(MOVED_CLOCK)/clock_wires.log; \
	  [ $$status -eq 1 ] && grep -q '^moved ' $(MOVED_CLOCK)/clock_wires.log && grep -q '^FAIL ' $(MOVED_CLOCK)/clock_wires.log

# The check must fail on a copy of the changed tile in which one cell has moved by one placement site.
MOVED_CELL := $(ECO_B_BUILD)/moved_cell

base-layers-test: $(ECO_B_BUILD)/final.gds $(BUILD_ROOT)/spg_tile/final.gds tests/checks/moved_cell.py \
  scripts/check_base_layers.py
	@mkdir -p $(MOVED_CELL)
	tests/checks/moved_cell.py $(ECO_B_BUILD)/final.gds NAND2x2_ASAP7_75t_L 0.054 $(MOVED_CELL)/final.gds
	scripts/check_base_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(MOVED_CELL)/base_layers.rpt \
	  $(BUILD_ROOT)/spg_tile/final.gds $(MOVED_CELL)/final.gds > $(MOVED_CELL)/base_layers.log 2>&1; \
	  status=$$?; grep -E '^(moved|removed|added|FAIL|PASS)' $(MOVED_CELL)/base_layers.log; \
	  [ $$status -eq 1 ] && grep -q '^moved ' $(MOVED_CELL)/base_layers.log && grep -q '^FAIL ' $(MOVED_CELL)/base_layers.log
endif
