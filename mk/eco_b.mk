# stepping B of the tile: the RTL change on a copy of the tree, and the change itself on the routed tile
ECO_B_BASE ?= HEAD
ECO_B_TREE := $(BUILD_ROOT)/eco/spg_tile_b
ECO_B_BUILD := $(BUILD_ROOT)/spg_tile_b
ECO_B_SOURCE ?= $(BUILD_ROOT)/spg_tile/route.odb

.PHONY: spg_tile_b-rtl spg_tile_b-bench spg_tile_b spg_tile_b-equivalence spg_tile_b-arbitration spg_tile_b-timing \
        spg_tile_b-timing-before spg_tile_b-synth spg_tile_b-final spg_tile_b-gds spg_tile_b-abstract spg_tile_b-views \
        stepping-b-designs base-layers-check base-layers-test

spg_tile_b-rtl: $(ECO_B_TREE)/.patched

$(ECO_B_TREE)/.patched: eco/spg_tile_b_arbitration.patch
	rm -rf $(ECO_B_TREE)
	mkdir -p $(ECO_B_TREE)
	git archive $(ECO_B_BASE) rtl tb designs tests | tar -x -C $(ECO_B_TREE)
	patch -p1 -d $(ECO_B_TREE) < $<
	touch $@

# design descriptions of both levels on the patched sources, for their stepping-B sign-off
STEPPING_B_DESIGNS := $(ECO_B_TREE)/designs/spg_tile_b.json $(ECO_B_TREE)/designs/spg_engine_b.json

stepping-b-designs: $(STEPPING_B_DESIGNS)

$(ECO_B_TREE)/designs/%_b.json: designs/%.json $(ECO_B_TREE)/.patched scripts/patched_design.py
	scripts/patched_design.py $< $(ECO_B_TREE) $@

# every run of the engine's bench on the patched RTL, in the four-state simulator
ECO_B_BENCH := $(BUILD_ROOT)/eco/spg_tile_b_bench

spg_tile_b-bench: $(ECO_B_TREE)/.patched
	@rm -rf $(ECO_B_BENCH)
	@mkdir -p $(ECO_B_BENCH)
	cd $(ECO_B_TREE) && \
	files="$$(python3 -c 'import json; d = json.load(open("designs/spg_engine.json")); print(" ".join(d["files"] + d["bench"]["files"]))')" && \
	runs="$$(python3 -c 'import json; print(" ".join(json.load(open("designs/spg_engine.json"))["bench"]["plusargs"]))')" && \
	status=0 && \
	for run in $$runs; do \
	  $(CURDIR)/tools/four_state_sim.sh rtl spg_tb $(CURDIR)/$(ECO_B_BENCH)/work $$files rtl/models/*.v \
	    tests/checks/cell_models.v $$run +period_ns=0.9 > $(CURDIR)/$(ECO_B_BENCH)/$${run#+test=}.log 2>&1 || status=1; \
	  echo "$$run $$(grep -h '^BENCH \|^FIGURE lane' $(CURDIR)/$(ECO_B_BENCH)/$${run#+test=}.log | tr '\n' ' ')"; \
	done && \
	[ $$(grep -l '^BENCH PASS' $(CURDIR)/$(ECO_B_BENCH)/*.log | wc -l) -eq $$(echo $$runs | wc -w) ] && [ $$status -eq 0 ]

ifeq ($(LEVEL),spg_tile)
spg_tile_b: $(ECO_B_BUILD)/route.odb

# The routed tile is taken as it stands, so that no make of stepping B rebuilds the level's own stages.
$(ECO_B_BUILD)/route.odb: eco/spg_tile_b.tcl
	@test -f $(ECO_B_SOURCE) || { echo "no routed tile $(ECO_B_SOURCE)"; exit 1; }
	@mkdir -p $(ECO_B_BUILD)/logs
	IN_DB=$(ECO_B_SOURCE) OUT_DB=$@ BUILD_DIR=$(ECO_B_BUILD) CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1 \
	  $(call run_pnr,eco/spg_tile_b.tcl,$(ECO_B_BUILD)/logs/eco.log)

# Fill, netlist and parasitics as stepping A's final stage writes them. The fill is placed again in the same
# rows around the same cells, so it must come out as stepping A's.
spg_tile_b-final: $(ECO_B_BUILD)/final.odb

$(ECO_B_BUILD)/final.odb: $(ECO_B_BUILD)/route.odb flow/final.tcl
	IN_DB=$< OUT_DB=$@ BUILD_DIR=$(ECO_B_BUILD) $(stage_env_final) \
	  $(call run_pnr,flow/final.tcl,$(ECO_B_BUILD)/logs/final.log)

spg_tile_b-gds: $(ECO_B_BUILD)/final.gds

$(ECO_B_BUILD)/final.gds: $(ECO_B_BUILD)/final.odb scripts/merge_gds.py
	$(call merge_gds,$(ECO_B_BUILD)/final.def,,,$(ECO_B_BUILD)/logs/gds.log)

# LEF and timing views for the top's stepping B, from the changed routed tile as stepping A's come from its own
spg_tile_b-abstract: $(ECO_B_BUILD)/abstract/$(DESIGN).lef $(foreach c,SS TT FF,$(ECO_B_BUILD)/abstract/$(DESIGN)_$(c).lib)

$(eval $(call abstract_rules,$(ECO_B_BUILD)/route.odb,$(ECO_B_BUILD)/abstract,$(ECO_B_BUILD)/logs))

# synthesis of the patched RTL, the netlist that sign-off compares the changed tile with
spg_tile_b-synth: $(ECO_B_BUILD)/synth.v

$(ECO_B_BUILD)/synth.v: $(ECO_B_TREE)/.patched $(SYNTH_FILES)
	@mkdir -p $(ECO_B_BUILD)/logs
	rm -rf $(ECO_B_BUILD)/stages
	RTL_FILES="$(addprefix $(ECO_B_TREE)/,$(RTL_FILES))" SYNTH_STAGES=$(ECO_B_BUILD)/stages \
	  $(call run_synth,$@.tmp,$(ECO_B_BUILD)/logs/synth.log) && mv $@.tmp $@

# every file that signoff/spg_tile_b.toml names
spg_tile_b-views: spg_tile_b-final spg_tile_b-gds spg_tile_b-abstract spg_tile_b-synth stepping-b-designs

# The check must fail on a copy of the changed tile in which one cell has moved by one placement site.
MOVED_CELL := $(ECO_B_BUILD)/moved_cell

base-layers-test: $(ECO_B_BUILD)/final.gds $(BUILD)/final.gds tests/checks/moved_cell.py scripts/check_base_layers.py
	@mkdir -p $(MOVED_CELL)
	tests/checks/moved_cell.py $(ECO_B_BUILD)/final.gds NAND2x2_ASAP7_75t_L 0.054 $(MOVED_CELL)/final.gds
	scripts/check_base_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(MOVED_CELL)/base_layers.rpt \
	  $(BUILD)/final.gds $(MOVED_CELL)/final.gds > $(MOVED_CELL)/base_layers.log 2>&1; \
	  status=$$?; grep -E '^(moved|removed|added|xor|FAIL|PASS)' $(MOVED_CELL)/base_layers.log | head -20; \
	  [ $$status -eq 1 ] && grep -q '^moved ' $(MOVED_CELL)/base_layers.log && grep -q '^FAIL ' $(MOVED_CELL)/base_layers.log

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

# Until the top's change script exists, its stepping-B GDS is reported missing here, instead of by a make of a
# level named spg_engine_b through the rule for a block's GDS.
ifeq ($(wildcard eco/spg_engine_b.tcl),)
$(BUILD_ROOT)/spg_engine_b/final.gds:
	@echo "no stepping-B top: eco/spg_engine_b.tcl does not exist"
	@exit 1
endif

# every layer through M1 and every cell placement of a level's stepping B against its stepping A
STEPPING_B_REPORTS := $(BUILD_ROOT)/$(LEVEL)_b/reports

base-layers-check: $(BUILD_ROOT)/$(LEVEL)_b/final.gds $(BUILD)/final.gds scripts/check_base_layers.py
	@mkdir -p $(STEPPING_B_REPORTS)
	scripts/check_base_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(STEPPING_B_REPORTS)/base_layers.rpt \
	  $(BUILD)/final.gds $(BUILD_ROOT)/$(LEVEL)_b/final.gds
