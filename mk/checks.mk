# the project's own checks of the targets that sign-off does not measure
CHECK_DEF = $(shell ls -t $(BUILD)/final.def $(BUILD)/route.def $(BUILD)/place.def 2>/dev/null | head -1)
SCAN_DIR := build/checks/scan

.PHONY: slvt-check spare-check outline-check latency-check scan-netlist scan-check xprop-check target-checks

# a layout check passes only on its own exit status and PASS lines
define layout_check
	@mkdir -p $(BUILD)/logs
	@IN_DEF=$(CHECK_DEF) $(call run_view,$(1),$(BUILD)/logs/$(2).log); status=$$?; \
	  grep -E '^(layout|note|PASS|FAIL) ' $(BUILD)/logs/$(2).log || status=1; exit $$status
endef

slvt-check:
	$(call layout_check,scripts/check_slvt.tcl,slvt_check)

spare-check:
	$(call layout_check,scripts/check_spares.tcl,spare_check)

outline-check:
	$(call layout_check,scripts/check_outline.tcl,outline_check)

# the RTL checks take the delivered top's RTL
latency-check: $(ECO_D_TREE)/.patched
	scripts/check_latency.sh tests/cases/rand0 $(ECO_D_TREE)/rtl

scan-netlist: $(SCAN_DIR)/$(LEVEL)/netlist.v

$(SCAN_DIR)/$(LEVEL)/netlist.v: $(BUILD)/place.def scripts/write_netlist.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DEF=$< OUT_NETLIST=$@ $(call run_view,scripts/write_netlist.tcl,$(BUILD)/logs/scan_netlist.log)

scan-check: scan-netlist
	scripts/check_scan.sh $(LEVEL) $(SCAN_DIR)/$(LEVEL)/netlist.v \
	  $(if $(filter spg_engine,$(LEVEL)),$(SCAN_DIR)/spg_tile/result.txt)

xprop-check: $(ECO_D_TREE)/.patched
	$(level_make) LEVEL=spg_tile scan-netlist
	scripts/check_xprop.sh $(ECO_D_TREE)/rtl $(SCAN_DIR)/spg_tile/netlist.v

# The top's scan check reads the tile's result, so the tile goes first.
# A miss that signoff/pending listed before the run is open, not failed.
target-checks:
	@mkdir -p build/checks
	cp signoff/pending build/checks/pending.before
	status=0; \
	{ $(level_make) -k LEVEL=spg_tile slvt-check spare-check scan-check || status=1; \
	  $(level_make) -k LEVEL=spg_engine STEPPING=$(TOP_STEPPING) slvt-check spare-check outline-check scan-check || status=1; \
	  $(level_make) -k latency-check xprop-check || status=1; } > build/checks/targets.log 2>&1; \
	cat build/checks/targets.log; \
	[ $$status -eq 0 ] || scripts/judge_targets.sh build/checks/targets.log build/checks/pending.before
