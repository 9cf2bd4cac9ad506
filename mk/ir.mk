# The top's static drop from the power of the last sign-off runs of both levels (make ir-own IR_SIGNOFF=DIR for
# runs kept elsewhere, IR_DEF=FILE for another layout or grid). The terminal case draws each tile at one
# terminal a net, as sign-off does, and the instances case draws it from the pin shapes over its instances.
IR_SIGNOFF ?= build/signoff
IR_DEF ?= $(BUILD_ROOT)/spg_engine/final.def
IR_TOP_POWER ?= $(IR_SIGNOFF)/spg_engine/power/instances.tsv
IR_TILE_REPORT ?= $(IR_SIGNOFF)/spg_tile/report.json
IR_TILE_POWER ?= $(IR_SIGNOFF)/spg_tile/power/instances.tsv
IR_TILE_DEF ?= $(BUILD_ROOT)/spg_tile/final.def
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
