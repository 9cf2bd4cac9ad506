# The top's static drop with each tile's current spread over the tile's supply pins, from the power of the
# last sign-off runs of both levels (make ir-own IR_SIGNOFF=DIR for runs kept elsewhere).
IR_SIGNOFF ?= build/signoff
IR_DEF ?= $(BUILD_ROOT)/spg_engine/final.def
IR_TOP_POWER ?= $(IR_SIGNOFF)/spg_engine/power/instances.tsv
IR_TILE_REPORT ?= $(IR_SIGNOFF)/spg_tile/report.json
IR_OUT ?= build/ir/spg_engine
IR_PITCH_UM ?= 5.4

.PHONY: ir-own ir-own-level

ir-own:
	$(level_make) LEVEL=spg_engine ir-own-level

ir-own-level:
	@mkdir -p $(IR_OUT)
	@IN_DEF=$(IR_DEF) TOP_POWER=$(IR_TOP_POWER) TILE_REPORT=$(IR_TILE_REPORT) OUT_DIR=$(IR_OUT) \
	  LIMITS=signoff/spg_engine.limits.toml SPREAD_MASTERS=spg_tile SPREAD_PITCH_UM=$(IR_PITCH_UM) \
	  $(call run_view,scripts/ir_spread.tcl,$(IR_OUT)/ir_spread.log); status=$$?; \
	  grep -E '^(tile|top|layout|macro|ohms|sources|u_|drop|current|note|PASS|FAIL) ' $(IR_OUT)/ir_spread.log || status=1; exit $$status
