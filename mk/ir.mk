# The delivered top's static drop from the power of the last sign-off runs of both levels (make ir-own IR_SIGNOFF=DIR for
# runs kept elsewhere, IR_DEF=FILE for another layout or grid). The terminal case draws each tile at one
# terminal a net, as sign-off does, and the instances case draws it from the pin shapes over its instances.
IR_SIGNOFF ?= build/signoff
IR_DEF ?= $(BUILD_ROOT)/spg_engine_d/final.def
IR_TOP_POWER ?= $(IR_SIGNOFF)/spg_engine_d/power/instances.tsv
IR_TILE_REPORT ?= $(IR_SIGNOFF)/spg_tile_b/report.json
IR_TILE_POWER ?= $(IR_SIGNOFF)/spg_tile_b/power/instances.tsv
IR_TILE_DEF ?= $(BUILD_ROOT)/spg_tile_b/final.def
IR_TILE_LIMITS ?= signoff/spg_tile.limits.toml
IR_TILE_LEFS ?= $(foreach master,$(shell sed -n 's/^export MACRO_MASTERS := //p' flow/spg_tile/config.mk), \
                  $(PLATFORM_DIR)/lef/$(master).lef)
IR_OUT ?= build/ir/spg_engine
IR_PITCH_UM ?= 5.4
IR_THREADS ?= 4
IR_CASES ?= terminal instances

.PHONY: ir-own ir-own-level $(addprefix ir-own-,$(IR_CASES))

# make -j2 ir-own runs both cases at once, about 5 GB each
ir-own:
	$(level_make) -k LEVEL=spg_engine ir-own-level

ir-own-level: $(addprefix ir-own-,$(IR_CASES))

$(addprefix ir-own-,$(IR_CASES)): ir-own-%:
	@mkdir -p $(IR_OUT)/$*
	@IR_CASE=$* IN_DEF=$(IR_DEF) TOP_POWER=$(IR_TOP_POWER) TILE_REPORT=$(IR_TILE_REPORT) \
	  TILE_POWER=$(IR_TILE_POWER) TILE_DEF=$(IR_TILE_DEF) TILE_LIMITS=$(IR_TILE_LIMITS) TILE_LEFS="$(strip $(IR_TILE_LEFS))" \
	  LIMITS=signoff/spg_engine.limits.toml BLOCK_MASTERS=spg_tile LOAD_PITCH_UM=$(IR_PITCH_UM) OUT_DIR=$(IR_OUT)/$* \
	  IR_THREADS=$(IR_THREADS) OMP_NUM_THREADS=$(IR_THREADS) \
	  $(call run_view,scripts/ir_spread.tcl,$(IR_OUT)/$*/ir_spread.log); status=$$?; \
	  grep -E '^(case|tile|top|layout|macro|ohms|sources|tiles|drop|current|PASS|FAIL) ' $(IR_OUT)/$*/ir_spread.log \
	    || status=1; exit $$status

# The top's grid script must stop on a tile abstract with one VDD pin shape 1 nm off the pitch, and define its
# grid with the built abstract.
GRID_PINS_TEST := $(BUILD_ROOT)/spg_engine/grid_pins_test

.PHONY: grid-pins-test grid-pins-test-level

grid-pins-test:
	$(level_make) LEVEL=spg_engine grid-pins-test-level

grid-pins-test-level: $(BUILD)/pdn.odb $(BLOCK_LEFS) tests/checks/shifted_tile_pin.py tests/checks/tile_pin_grid.tcl \
  flow/spg_engine/pdn.tcl
	@mkdir -p $(GRID_PINS_TEST)
	tests/checks/shifted_tile_pin.py $(BLOCK_LEFS) $(GRID_PINS_TEST)/spg_tile.lef
	IN_DEF=$(BUILD)/pdn.def GRID_TCL=flow/spg_engine/pdn.tcl \
	  $(call run_pnr,tests/checks/tile_pin_grid.tcl,$(GRID_PINS_TEST)/built.log)
	grep -E '^grid (defined|stopped)' $(GRID_PINS_TEST)/built.log | grep -q '^grid defined'
	BLOCK_LEFS=$(GRID_PINS_TEST)/spg_tile.lef IN_DEF=$(BUILD)/pdn.def GRID_TCL=flow/spg_engine/pdn.tcl \
	  $(call run_pnr,tests/checks/tile_pin_grid.tcl,$(GRID_PINS_TEST)/shifted.log)
	grep -E '^grid (defined|stopped)' $(GRID_PINS_TEST)/shifted.log
	grep -q '^grid stopped: .*off the pitch' $(GRID_PINS_TEST)/shifted.log
