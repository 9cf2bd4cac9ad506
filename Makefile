LEVELS := spg_tile spg_engine
LEVEL ?= spg_tile
export THREADS ?= 4

include flow/common.mk
include tools/tools.mk
include flow/$(LEVEL)/config.mk

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/.stamps
export LEVEL
export FLOW_DIR := flow
export LEVEL_DIR := flow/$(LEVEL)
export BUILD_DIR := $(BUILD)

.PHONY: synth unit-counts floorplan place cts route eco abstract images check timing-check ci ci-flow clean FORCE
.DELETE_ON_ERROR:

# a stage reruns only when the content of one of its inputs changes: each stamp holds the hashes of the
# inputs and is rewritten only when they differ
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SYNTH_FILES := flow/common.mk $(LEVEL_DIR)/config.mk $(SDC_FUNC) $(SDC_COMMON) tools/tools.mk tools/synth.tcl
LEVEL_FILES := flow/common.mk flow/common.tcl $(wildcard $(LEVEL_DIR)/*) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) \
               tools/tools.mk $(wildcard tools/hooks/*.tcl)
SETTINGS := $(RTL_FILES) | $(DIE_AREA) | $(CORE_AREA) | $(PLACE_DENSITY)

# synthesis
synth: $(BUILD)/synth.v

$(STAMPS)/synth.sha: $(RTL_FILES) FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_FILES),$(SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth.sha $(LEVEL_DEPS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call run_synth,$@.tmp,$(BUILD)/logs/synth.log) && mv $@.tmp $@
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/logs/synth.log \
	  > $(BUILD)/reports/synth.summary

# cells of each unit, from a run that keeps the units apart
unit-counts: $(BUILD)/reports/unit_counts.txt

$(BUILD)/reports/unit_counts.txt: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/units
	SYNTH_UNITS="$(UNITS)" $(call run_synth,$(BUILD)/units/synth.v,$(BUILD)/logs/unit_counts.log)
	scripts/unit_counts.sh $(BUILD)/logs/unit_counts.log > $@

# layout stages, each reading the database of the one before
STAGES := floorplan taps pdn scan spares gplace repair dplace cts route eco
previous_floorplan := synth.v
previous_taps := floorplan.odb
previous_pdn := taps.odb
previous_scan := pdn.odb
previous_spares := scan.odb
previous_gplace := spares.odb
previous_repair := gplace.odb
previous_dplace := repair.odb
previous_cts := place.odb
previous_route := cts.odb
previous_eco := route.odb
output_dplace := place.odb
stage_env_cts := CORNERS="SS FF"
stage_env_route := CORNERS="SS FF" CLOCK_TREE_BUILT=1
stage_env_eco := CORNERS="SS FF" CLOCK_TREE_BUILT=1

define stage_rules
$(STAMPS)/$(1).sha: $(BUILD)/$(previous_$(1)) FORCE
	$$(call stamp,$$@,$(BUILD)/$(previous_$(1)) flow/$(1).tcl $(LEVEL_FILES),$(SETTINGS))

$(BUILD)/$(or $(output_$(1)),$(1).odb): $(STAMPS)/$(1).sha
	@mkdir -p $(BUILD)/logs
	IN_DB=$(BUILD)/$(previous_$(1)) OUT_DB=$$@ $(stage_env_$(1)) $$(call run_pnr,flow/$(1).tcl,$(BUILD)/logs/$(1).log)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

floorplan: $(BUILD)/spares.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb

# timing and physical views of a hardened level, one session per corner
ABSTRACT := $(BUILD)/abstract
ABSTRACT_SOURCE ?= place.odb
abstract: $(ABSTRACT)/$(DESIGN).lef $(foreach c,SS TT FF,$(ABSTRACT)/$(DESIGN)_$(c).lib)

# the views are written without the port driver, which the top's own timing brings
ABSTRACT_SDC := $(ABSTRACT)/sdc/$(notdir $(SDC_FUNC))
$(ABSTRACT_SDC): $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(@D)
	for file in $^; do grep -v '^ *set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(ABSTRACT)/$(DESIGN).lef: $(BUILD)/$(ABSTRACT_SOURCE) flow/abstract.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$< CORNER=SS VIEW=lef OUT_VIEW=$@ $(call run_pnr,flow/abstract.tcl,$(BUILD)/logs/abstract_lef.log)

$(ABSTRACT)/$(DESIGN)_%.lib: $(BUILD)/$(ABSTRACT_SOURCE) $(ABSTRACT_SDC) flow/abstract.tcl
	@mkdir -p $(BUILD)/logs
	IN_DB=$< CORNER=$* VIEW=lib OUT_VIEW=$@ SDC_FUNC=$(ABSTRACT_SDC) \
	  $(call run_pnr,flow/abstract.tcl,$(BUILD)/logs/abstract_$*.log)

# pictures
IMAGE_STAGES ?= floorplan pdn place
images: $(foreach s,$(IMAGE_STAGES),$(BUILD)/images/$(s).png)

$(BUILD)/images/%.png: $(BUILD)/%.odb flow/image.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DEF=$(CURDIR)/$(BUILD)/$*.def OUT_IMAGE=$(CURDIR)/$@ $(call run_view,flow/image.tcl,$(BUILD)/logs/image_$*.log)

# floorplan and scan rules of the placed level
check: $(BUILD)/reports/check.rpt

$(BUILD)/reports/check.rpt: $(BUILD)/place.odb scripts/check_layout.tcl
	IN_DEF=$(BUILD)/place.def REPORT=$@ $(call run_view,scripts/check_layout.tcl,$(BUILD)/logs/check.log) || \
	  { cat $@; exit 1; }
	@cat $@

# the placed level against its timing target and its constraints
timing-check: $(BUILD)/place.odb
	@scripts/check_timing.sh $(LEVEL) place dplace $(SETUP_TARGET_PS)

# every level as far as the flow goes today
ci-flow:
	$(MAKE) LEVEL=spg_tile place check timing-check abstract
	$(MAKE) LEVEL=spg_engine place check timing-check

# level-qualified forms, such as spg_engine-place
$(foreach level,$(LEVELS),$(foreach target,synth floorplan place cts route eco abstract images check timing-check,\
  $(eval $(level)-$(target): ; $$(MAKE) LEVEL=$(level) $(target))))

# continuous integration, and the rules of the other areas
ci:
	scripts/ci.sh

-include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)

FORCE:
