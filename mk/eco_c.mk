# stepping C: the short-reset fix of the top on a copy of stepping B's tree, and on stepping B's routed top
ECO_C_PATCHES := $(ECO_B_PATCHES) eco/spg_engine_c_reset.patch
ECO_C_TREE := $(BUILD_ROOT)/eco/stepping_c
ECO_C_BENCH := $(BUILD_ROOT)/eco/stepping_c_bench
SHORT_RESET_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: spg_engine_c-rtl spg_engine_c-bench spg_engine_c spg_engine_c-equivalence spg_engine_c-equivalence-test \
        spg_engine_c-timing spg_engine_c-reset-probes

spg_engine_c-rtl: $(ECO_C_TREE)/.patched

$(ECO_C_TREE)/.patched: $(ECO_C_PATCHES) FORCE
	rm -rf $(ECO_C_TREE)
	mkdir -p $(ECO_C_TREE)
	git archive $(ECO_B_BASE) rtl tb designs tests | tar -x -C $(ECO_C_TREE)
	for patch in $(ECO_C_PATCHES); do patch -p1 -d $(ECO_C_TREE) < $$patch || exit 1; done
	touch $@

# every bench run of stepping B and the short-reset run at twelve seeds on the fixed RTL; on stepping A's and
# B's RTL the short-reset run must still fail, since the fault stands there
spg_engine_c-bench: $(ECO_C_TREE)/.patched $(ECO_B_TREE)/.patched $(ECO_A_TREE)/.extracted
	rm -rf $(ECO_C_BENCH)
	status=0; \
	scripts/eco_bench.sh $(ECO_C_TREE) $(ECO_C_BENCH)/c b all || status=1; \
	SEEDS="$(SHORT_RESET_SEEDS)" scripts/eco_bench.sh $(ECO_C_TREE) $(ECO_C_BENCH)/c b short_reset || status=1; \
	for tree in a:$(ECO_A_TREE) b:$(ECO_B_TREE); do \
	  if scripts/eco_bench.sh $${tree#*:} $(ECO_C_BENCH)/$${tree%%:*} $${tree%%:*} short_reset; then \
	    echo "short_reset passed on stepping $${tree%%:*}, whose fault it must find"; status=1; \
	  else \
	    echo "short_reset failed on stepping $${tree%%:*}, as listed"; \
	  fi; \
	done; \
	exit $$status

# the reset probes of the design review's R30 to R33 on the fixed RTL, whose runt and test-mode probes are
# listed misses that must still fail
spg_engine_c-reset-probes: $(ECO_C_TREE)/.patched scripts/reset_probes.sh
	scripts/reset_probes.sh $(ECO_C_TREE) $(ECO_C_BENCH)/probes

STEPPING_C_DESIGN := $(STEPPING_B_DESIGNS)/spg_engine_c.json

$(STEPPING_C_DESIGN): designs/spg_engine.json $(ECO_C_TREE)/.patched scripts/patched_design.py
	@mkdir -p $(@D)
	scripts/patched_design.py $< $(ECO_C_TREE) $@ "+test=short_reset"

ifeq ($(LEVEL),spg_engine)
ECO_C_BUILD := $(BUILD_ROOT)/spg_engine_c
ECO_C_SOURCE ?= $(BUILD_ROOT)/spg_engine_b/route.odb
ECO_C_TILE := $(BUILD_ROOT)/spg_tile_b/abstract
ECO_C_VIEWS := BLOCK_LEFS=$(ECO_C_TILE)/spg_tile.lef BLOCK_LIBS_SS=$(ECO_C_TILE)/spg_tile_SS.lib \
               BLOCK_LIBS_TT=$(ECO_C_TILE)/spg_tile_TT.lib BLOCK_LIBS_FF=$(ECO_C_TILE)/spg_tile_FF.lib

spg_engine_c: $(ECO_C_BUILD)/route.odb

# stepping B's routed top is taken as it stands
$(ECO_C_BUILD)/route.odb: eco/spg_engine_c.tcl eco/edit.tcl
	@test -f $(ECO_C_SOURCE) || { echo "no routed top of stepping B $(ECO_C_SOURCE)"; exit 1; }
	@mkdir -p $(ECO_C_BUILD)/logs
	IN_DB=$(ECO_C_SOURCE) OUT_DB=$@ BUILD_DIR=$(ECO_C_BUILD) CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1 \
	  $(ECO_C_VIEWS) $(call run_pnr,eco/spg_engine_c.tcl,$(ECO_C_BUILD)/logs/eco.log)
	cp $(dir $(ECO_C_SOURCE))registers.txt $(ECO_C_BUILD)/registers.txt

spg_engine_c-equivalence: $(ECO_C_BUILD)/route.odb $(ECO_C_TREE)/.patched
	RTL_FILES="$(addprefix $(ECO_C_TREE)/,$(RTL_FILES))" $(ECO_C_VIEWS) \
	  tools/equivalence/eco_check.sh $(ECO_C_BUILD)/route.v $(BUILD_ROOT)/eq/spg_engine_c $(ECO_C_BUILD)/registers.txt

# The check must not prove stepping B's routed top, which lacks the change, equal to stepping C's RTL.
spg_engine_c-equivalence-test: $(ECO_C_TREE)/.patched
	RTL_FILES="$(addprefix $(ECO_C_TREE)/,$(RTL_FILES))" $(ECO_C_VIEWS) \
	  tools/equivalence/eco_check.sh $(BUILD_ROOT)/spg_engine_b/route.v $(BUILD_ROOT)/eq/spg_engine_c_test \
	  $(BUILD_ROOT)/spg_engine_b/registers.txt > $(BUILD_ROOT)/eq/spg_engine_c_test.log 2>&1; status=$$?; \
	  grep -h 'Verdict\|exit' $(BUILD_ROOT)/eq/spg_engine_c_test.log; \
	  [ $$status -ne 0 ] || { echo "FAIL stepping B's top was proved equal to stepping C's RTL"; exit 1; }

# the changed paths at SS and FF in both modes, on the final top and its parasitics
spg_engine_c-timing: $(ECO_C_BUILD)/final.odb eco/spg_engine_c_timing.tcl eco/timing.tcl
	@mkdir -p $(ECO_C_BUILD)/reports
	for mode in func shift; do \
	  NETLIST=$(ECO_C_BUILD)/final.v SPEF=$(ECO_C_BUILD)/final.spef SDC_MODE=constraints/spg_engine_$$mode.sdc \
	    CHANGED_NETS=$(ECO_C_BUILD)/reports/eco_c.nets REPORT=$(ECO_C_BUILD)/reports/reset_paths_$$mode.rpt \
	    CORNERS="SS FF" $(ECO_C_VIEWS) \
	    $(call run_pnr,eco/spg_engine_c_timing.tcl,$(ECO_C_BUILD)/logs/reset_paths_$$mode.log) || exit 1; \
	done
endif

ifeq ($(STEPPING),c)
PATCHED_RTL := $(addprefix $(ECO_C_TREE)/,$(RTL_FILES))

$(STAMPS)/synth.sha: $(ECO_C_TREE)/.patched FORCE $(LEVEL_DEPS)
	$(call stamp,$@,$(PATCHED_RTL) $(SYNTH_FILES) $(BLOCK_LEFS) $(BLOCK_LIBS_SS),patched $(SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(BUILD)/stages
	RTL_FILES="$(PATCHED_RTL)" SYNTH_STAGES=$(BUILD)/stages $(call run_synth,$@.tmp,$(BUILD)/logs/synth.log) && mv $@.tmp $@

signoff-inputs: $(BUILD)/synth.v $(STEPPING_C_DESIGN)
endif

# stepping C's top against stepping B's and stepping A's: every layer through M1 and every placement, every
# clock wire, and the spares by kind
ifeq ($(LEVEL),spg_engine)
ifeq ($(CHANGED_STEPPING),)
ECO_C_REPORTS := $(ECO_C_BUILD)/reports

.PHONY: spg_engine_c-base-layers-check spg_engine_c-clock-wires-check spg_engine_c-spares-left spg_engine_c-scan-check
base-layers-check: spg_engine_c-base-layers-check
clock-wires-check: spg_engine_c-clock-wires-check
spares-left: spg_engine_c-spares-left

spg_engine_c-base-layers-check: $(ECO_C_BUILD)/final.gds $(BUILD_ROOT)/spg_engine_b/final.gds $(BUILD)/final.gds \
  scripts/check_base_layers.py
	@mkdir -p $(ECO_C_REPORTS)
	status=0; \
	for stepping in b:$(BUILD_ROOT)/spg_engine_b a:$(BUILD); do \
	  echo "== stepping C against stepping $${stepping%%:*}"; \
	  scripts/check_base_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --report $(ECO_C_REPORTS)/base_layers_$${stepping%%:*}.rpt $${stepping#*:}/final.gds $(ECO_C_BUILD)/final.gds \
	    || status=1; \
	done; \
	exit $$status

spg_engine_c-clock-wires-check: $(ECO_C_BUILD)/final.gds $(BUILD_ROOT)/spg_engine_b/final.gds scripts/check_clock_wires.py
	@mkdir -p $(ECO_C_REPORTS)
	scripts/check_clock_wires.py --report $(ECO_C_REPORTS)/clock_wires.rpt $(BUILD_ROOT)/spg_engine_b/final.def \
	  $(ECO_C_BUILD)/final.def

# scan shift through every chain of stepping C's final top, with stepping B's final tile
spg_engine_c-scan-check: $(ECO_C_BUILD)/final.gds $(BUILD_ROOT)/spg_tile_b/final.gds
	+$(level_make) LEVEL=spg_tile STEPPING=b final-scan-netlist
	+$(level_make) LEVEL=spg_engine STEPPING=c final-scan-netlist
	scripts/check_scan.sh spg_tile $(SCAN_DIR)/spg_tile_b/netlist.v
	scripts/check_scan.sh spg_engine $(SCAN_DIR)/spg_engine_c/netlist.v $(SCAN_DIR)/spg_tile_b/result.txt

spg_engine_c-spares-left: $(ECO_C_BUILD)/final.gds scripts/spares_left.tcl
	@mkdir -p $(ECO_C_REPORTS)
	IN_DEF=$(ECO_C_BUILD)/final.def $(call run_view,scripts/spares_left.tcl,$(ECO_C_REPORTS)/spares_left.rpt) || \
	  { cat $(ECO_C_REPORTS)/spares_left.rpt; exit 1; }
	@echo "== stepping C"; grep -v '^used ' $(ECO_C_REPORTS)/spares_left.rpt
endif
endif

# a level's final netlist for the scan check, in a folder named after the level and stepping
.PHONY: final-scan-netlist
final-scan-netlist: scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)/$(LEVEL)$(STEPPING_SUFFIX)
	IN_DEF=$(BUILD)/final.def OUT_NETLIST=$(SCAN_DIR)/$(LEVEL)$(STEPPING_SUFFIX)/netlist.v \
	  $(call run_view,scripts/write_netlist.tcl,$(SCAN_DIR)/$(LEVEL)$(STEPPING_SUFFIX)/write_netlist.log)
