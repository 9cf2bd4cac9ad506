# the last netlist of a level's layout against its RTL
EQUIV_DIR := $(BUILD_ROOT)/eq/$(LEVEL)$(STEPPING_SUFFIX)
EQUIV_STAGE ?= route
fault_port_spg_tile := stat_busy
fault_port_spg_engine := axi_rd_arvalid

.PHONY: equivalence equivalence-fault

$(EQUIV_DIR)/$(EQUIV_STAGE).v: $(BUILD)/$(EQUIV_STAGE).odb scripts/equivalence_netlist.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DEF=$(BUILD)/$(EQUIV_STAGE).def OUT_NETLIST=$@ \
	  $(call run_view,scripts/equivalence_netlist.tcl,$(BUILD)/logs/equivalence_netlist.log)

equivalence: $(EQUIV_DIR)/$(EQUIV_STAGE).v
	$(call run_equiv,$<,$(EQUIV_DIR)/proof)

# the same check on a copy with one gate changed, which must find the difference
equivalence-fault: $(EQUIV_DIR)/$(EQUIV_STAGE).v
	$(call run_equiv,$<,$(EQUIV_DIR)/fault) fault $(fault_port_$(LEVEL))
