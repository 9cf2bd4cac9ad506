STA_DIR := $(BUILD_ROOT)/sta
STA_CORNERS ?= SS FF

# A level that does not route yet can be timed from its clock tree database, with parasitics estimated from
# global routes, by naming it in ESTIMATED_LEVELS (make flat-timing ESTIMATED_LEVELS=spg_engine).
ESTIMATED_LEVELS ?=
timing_source = $(if $(filter $(1),$(ESTIMATED_LEVELS)),cts,final)
level_sta = $(STA_DIR)/$(1)/$(call timing_source,$(1))
LEVEL_STA := $(call level_sta,$(LEVEL))
LEVEL_NETLIST := $(LEVEL_STA)/$(DESIGN).v
LEVEL_SPEF := $(LEVEL_STA)/$(DESIGN).spef
FLAT_DIR := $(STA_DIR)/flat/tile_$(call timing_source,spg_tile)_top_$(call timing_source,spg_engine)

.PHONY: timing-views clock-tree-level flat-timing-run clock-tree flat-timing flat-port-reference-run flat-port-reference \
  reset-settling-run reset-settling

# ports whose registers are left out of the port register spread: test controls, scan data, and at the top
# the resets, which reach only the reset synchronizers
PORT_SKIP := scan_* test_mode $(if $(filter spg_engine,$(LEVEL)),rst_n reg_rst_n)

# netlist and parasitics of the level
timing-views: $(LEVEL_NETLIST) $(LEVEL_SPEF)

ifeq ($(call timing_source,$(LEVEL)),final)
# The router's own extraction refuses a layout that still has shorts, so the open tool extracts from the
# final DEF. ASAP7 has one set of extraction rules, so both corners share the parasitics.
$(LEVEL_NETLIST) $(LEVEL_SPEF) &: $(BUILD)/final.odb scripts/timing_views.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DEF=$(BUILD)/final.def RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT_NETLIST=$(LEVEL_NETLIST).tmp \
	  OUT_SPEF=$(LEVEL_SPEF).tmp $(call run_view,scripts/timing_views.tcl,$(BUILD)/logs/timing_views.log)
	mv $(LEVEL_NETLIST).tmp $(LEVEL_NETLIST)
	mv $(LEVEL_SPEF).tmp $(LEVEL_SPEF)
else
$(LEVEL_NETLIST) $(LEVEL_SPEF) &: $(BUILD)/cts.odb scripts/estimated_views.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$(BUILD)/cts.odb CLOCK_TREE_BUILT=1 OUT_NETLIST=$(LEVEL_NETLIST).tmp OUT_SPEF=$(LEVEL_SPEF).tmp \
	  $(call run_pnr,scripts/estimated_views.tcl,$(BUILD)/logs/estimated_views.log)
	mv $(LEVEL_NETLIST).tmp $(LEVEL_NETLIST)
	mv $(LEVEL_SPEF).tmp $(LEVEL_SPEF)
endif

# clock trees of the level at each corner
TREE_CLOCKS := clk $(if $(filter spg_engine,$(LEVEL)),reg_clk)
CLOCK_TREE_CORNERS := SS TT FF
clock-tree-level: $(foreach corner,$(CLOCK_TREE_CORNERS),$(LEVEL_STA)/clock_tree_$(corner).rpt)

$(LEVEL_STA)/clock_tree_%.rpt: $(LEVEL_NETLIST) $(LEVEL_SPEF) $(SDC_FUNC) $(SDC_COMMON) $(BLOCK_LIBS_SS) $(BLOCK_LIBS_TT) $(BLOCK_LIBS_FF) \
    scripts/clock_tree.tcl scripts/timing_common.tcl
	CORNER=$* NETLIST=$(LEVEL_NETLIST) SPEF=$(LEVEL_SPEF) REPORT=$@ TREE_CLOCKS="$(TREE_CLOCKS)" PORT_SKIP="$(PORT_SKIP)" \
	  $(call run_pnr,scripts/clock_tree.tcl,$(BUILD)/logs/clock_tree_$*.log) || { tail -3 $(BUILD)/logs/clock_tree_$*.log; exit 1; }

# the top and its four tiles timed flat, each tile instance with the tile's own netlist and parasitics
TILE_VIEWS := $(call level_sta,spg_tile)/spg_tile
TILE_MACRO_MASTERS := $(shell sed -n 's/^export MACRO_MASTERS := //p' flow/spg_tile/config.mk)
flat_timing_reports := $(foreach mode,func shift,$(foreach corner,$(STA_CORNERS),$(FLAT_DIR)/flat_$(mode)_$(corner).rpt))
flat-timing-run: $(flat_timing_reports)

flat_env = TOP_NETLIST=$(LEVEL_NETLIST) TOP_SPEF=$(LEVEL_SPEF) TILE_NETLIST=$(TILE_VIEWS).v TILE_SPEF=$(TILE_VIEWS).spef \
  TILE_MACRO_MASTERS="$(TILE_MACRO_MASTERS)" TILE_MACRO_LIBS="$(foreach m,$(TILE_MACRO_MASTERS),$(LIB_DIR)/$(m).lib)"
flat_sdc_func := $(SDC_FUNC)
flat_sdc_shift := $(SDC_SHIFT)
$(flat_timing_reports): $(FLAT_DIR)/flat_%.rpt: $(LEVEL_NETLIST) $(LEVEL_SPEF) $(TILE_VIEWS).v $(TILE_VIEWS).spef $(SDC_FUNC) \
    $(SDC_SHIFT) $(SDC_COMMON) scripts/flat_timing.tcl scripts/timing_common.tcl
	@mkdir -p $(FLAT_DIR)/logs
	CORNER=$(lastword $(subst _, ,$*)) FLAT_SDC=$(flat_sdc_$(firstword $(subst _, ,$*))) $(flat_env) \
	  REPORT=$@ PORT_SKIP="$(PORT_SKIP)" \
	  $(call run_pnr,scripts/flat_timing.tcl,$(FLAT_DIR)/logs/flat_$*.log) || { tail -3 $(FLAT_DIR)/logs/flat_$*.log; exit 1; }

# the chip ports timed flat against the mean arrival of all the engine's registers and of the top's alone
port_reference_reports := $(foreach corner,$(STA_CORNERS),$(FLAT_DIR)/port_reference_func_$(corner).rpt)
flat-port-reference-run: $(port_reference_reports)
$(port_reference_reports): $(FLAT_DIR)/port_reference_func_%.rpt: $(LEVEL_NETLIST) $(LEVEL_SPEF) $(TILE_VIEWS).v \
    $(TILE_VIEWS).spef $(SDC_FUNC) $(SDC_COMMON) scripts/flat_port_reference.tcl scripts/flat_load.tcl scripts/timing_common.tcl
	@mkdir -p $(FLAT_DIR)/logs
	CORNER=$* FLAT_SDC=$(SDC_FUNC) $(flat_env) REPORT=$@ \
	  $(call run_pnr,scripts/flat_port_reference.tcl,$(FLAT_DIR)/logs/port_reference_func_$*.log) || \
	  { tail -3 $(FLAT_DIR)/logs/port_reference_func_$*.log; exit 1; }

# the settling time of each register that samples the core reset synchronizer's asynchronous fall, timed flat
RESET_SYNC_REGISTER := u_core_reset.second_stage$$_DFF_PN0_
# the register front end's core side, which the core reset leaves as it is
KEPT_REGISTERS := u_reg_front.core_ack* u_reg_front.core_rdata*
reset_settling_report := $(FLAT_DIR)/reset_settling_func_SS.rpt
reset-settling-run: $(reset_settling_report)
$(reset_settling_report): $(LEVEL_NETLIST) $(LEVEL_SPEF) $(TILE_VIEWS).v $(TILE_VIEWS).spef $(SDC_FUNC) $(SDC_COMMON) \
    scripts/reset_settling.tcl scripts/flat_load.tcl scripts/timing_common.tcl
	@mkdir -p $(FLAT_DIR)/logs
	CORNER=SS FLAT_SDC=$(SDC_FUNC) $(flat_env) REPORT=$@ RESET_SYNC_REGISTER='$(RESET_SYNC_REGISTER)' \
	  KEPT_REGISTERS='$(KEPT_REGISTERS)' \
	  $(call run_pnr,scripts/reset_settling.tcl,$(FLAT_DIR)/logs/reset_settling_func_SS.log) || \
	  { tail -3 $(FLAT_DIR)/logs/reset_settling_func_SS.log; exit 1; }

clock-tree:
	$(level_make) LEVEL=spg_tile STEPPING=$(TILE_STEPPING) timing-views clock-tree-level
	$(level_make) LEVEL=spg_engine STEPPING=$(TOP_STEPPING) timing-views clock-tree-level
	STA_CORNERS="$(STA_CORNERS)" scripts/timing_summary.py clock-tree $(call level_sta,spg_tile) $(call level_sta,spg_engine)

flat-timing:
	$(level_make) LEVEL=spg_tile STEPPING=$(TILE_STEPPING) timing-views
	$(level_make) LEVEL=spg_engine STEPPING=$(TOP_STEPPING) timing-views flat-timing-run
	STA_CORNERS="$(STA_CORNERS)" scripts/timing_summary.py flat $(FLAT_DIR)

reset-settling:
	$(level_make) LEVEL=spg_tile STEPPING=$(TILE_STEPPING) timing-views
	$(level_make) LEVEL=spg_engine STEPPING=$(TOP_STEPPING) timing-views reset-settling-run
	grep -E '^(figure|settling) ' $(reset_settling_report)

flat-port-reference:
	$(level_make) LEVEL=spg_tile STEPPING=$(TILE_STEPPING) timing-views
	$(level_make) LEVEL=spg_engine STEPPING=$(TOP_STEPPING) timing-views flat-port-reference-run
	cat $(port_reference_reports)
