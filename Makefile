LEVELS := spg_tile spg_engine
LEVEL ?= spg_tile
export THREADS ?= 4
BUILD_ROOT ?= build
# Stepping B of a level is built in build/<level>_b/ from its ECO's routed database, and stepping C of the
# top in build/spg_engine_c/ from stepping B's. Stepping D of the top is a new layout in build/spg_engine_d/
# of the RTL with the patches of steppings B to D, and it is the top that is delivered, with stepping B's tile.
STEPPING ?= a
STEPPING_SUFFIX := $(if $(filter b c d,$(STEPPING)),_$(STEPPING))
CHANGED_STEPPING := $(filter b c,$(STEPPING))
TILE_STEPPING := b
TOP_STEPPING := d

include flow/common.mk
include tools/tools.mk
include flow/$(LEVEL)/config.mk

# Stepping B of a level with blocks takes the blocks' stepping-B views once they exist, and their stepping-A
# views as built until then. Steppings C and D change the top alone and take the tile of stepping B.
ifneq ($(filter c d,$(STEPPING)),)
export BLOCK_LEFS := $(subst _$(STEPPING)/abstract/,_b/abstract/,$(BLOCK_LEFS))
export BLOCK_LIBS_SS := $(subst _$(STEPPING)/abstract/,_b/abstract/,$(BLOCK_LIBS_SS))
export BLOCK_LIBS_TT := $(subst _$(STEPPING)/abstract/,_b/abstract/,$(BLOCK_LIBS_TT))
export BLOCK_LIBS_FF := $(subst _$(STEPPING)/abstract/,_b/abstract/,$(BLOCK_LIBS_FF))
LEVEL_DEPS := $(BLOCK_LEFS) $(BLOCK_LIBS_SS)
endif
BLOCK_SUFFIX := $(if $(filter c d,$(STEPPING)),_b,$(STEPPING_SUFFIX))

# stepping D reads its RTL from a patched copy of the tree, which mk/eco_d.mk keeps
ECO_D_TREE := $(BUILD_ROOT)/eco/stepping_d
ifeq ($(STEPPING),d)
export RTL_FILES := $(addprefix $(ECO_D_TREE)/,$(RTL_FILES))
endif
ifeq ($(STEPPING)$(if $(SYNTH_BLACKBOXES),blocks),bblocks)
ifeq ($(wildcard $(foreach block,$(SYNTH_BLACKBOXES),$(BUILD_ROOT)/$(block)_b/abstract/$(block).lef)),)
BLOCK_SUFFIX :=
export BLOCK_LEFS := $(subst _b/abstract/,/abstract/,$(BLOCK_LEFS))
export BLOCK_LIBS_SS := $(subst _b/abstract/,/abstract/,$(BLOCK_LIBS_SS))
export BLOCK_LIBS_TT := $(subst _b/abstract/,/abstract/,$(BLOCK_LIBS_TT))
export BLOCK_LIBS_FF := $(subst _b/abstract/,/abstract/,$(BLOCK_LIBS_FF))
LEVEL_DEPS := $(BLOCK_LEFS) $(BLOCK_LIBS_SS)
endif
endif

BUILD := $(BUILD_ROOT)/$(LEVEL)$(STEPPING_SUFFIX)
STAMPS := $(BUILD)/.stamps
export LEVEL
export FLOW_DIR := flow
export LEVEL_DIR := flow/$(LEVEL)
export BUILD_DIR := $(BUILD)

.PHONY: session synth unit-counts floorplan place cts route eco final gds abstract images doc-image check timing-check \
        route-check routed-image handoff handoff-level handoff-check handoff-check-fault handoff-compare handoff-compare-test pin-order ci ci-flow clean FORCE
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

# steppings B and C synthesize the patched RTL instead, in mk/eco_b.mk and mk/eco_c.mk
ifeq ($(CHANGED_STEPPING),)
# the blocks' views are inputs too, so a rebuilt block whose views came out the same reruns nothing
$(STAMPS)/synth.sha: $(RTL_FILES) FORCE $(LEVEL_DEPS)
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_FILES) $(BLOCK_LEFS) $(BLOCK_LIBS_SS),$(SETTINGS))

# the equivalence check takes the stages of the run that wrote the netlist as its hints
$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -rf $(BUILD)/stages
	SYNTH_STAGES=$(BUILD)/stages $(call run_synth,$@.tmp,$(BUILD)/logs/synth.log) && mv $@.tmp $@
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/logs/synth.log \
	  > $(BUILD)/reports/synth.summary
endif

# cells of each unit, from a run that keeps the units apart
unit-counts: $(BUILD)/reports/unit_counts.txt

$(BUILD)/reports/unit_counts.txt: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/units
	SYNTH_UNITS="$(UNITS)" $(call run_synth,$(BUILD)/units/synth.v,$(BUILD)/logs/unit_counts.log)
	scripts/unit_counts.sh $(BUILD)/logs/unit_counts.log > $@

# layout stages, each reading the database of the one before
STAGES := floorplan taps pdn scan spares gplace stitch repair dplace cts route eco final
previous_floorplan := synth.v
previous_taps := floorplan.odb
previous_pdn := taps.odb
previous_scan := pdn.odb
previous_spares := scan.odb
previous_gplace := spares.odb
previous_stitch := gplace.odb
previous_repair := stitch.odb
previous_dplace := repair.odb
previous_cts := place.odb
previous_route := cts.odb
previous_eco := route.odb
previous_final := route.odb
output_dplace := place.odb
stage_env_cts := CORNERS="SS FF" FREE_SCAN_ENABLE=1
stage_env_route := CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1
stage_env_eco := CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1
stage_env_final := CORNERS="SS FF" CLOCK_TREE_BUILT=1 FREE_SCAN_ENABLE=1

define stage_rules
$(STAMPS)/$(1).sha: $(BUILD)/$(previous_$(1)) FORCE
	$$(call stamp,$$@,$(BUILD)/$(previous_$(1)) flow/$(1).tcl $(LEVEL_FILES),$(SETTINGS))

$(BUILD)/$(or $(output_$(1)),$(1).odb): $(STAMPS)/$(1).sha
	@mkdir -p $(BUILD)/logs
	IN_DB=$(BUILD)/$(previous_$(1)) OUT_DB=$$@ $(stage_env_$(1)) $$(call run_pnr,flow/$(1).tcl,$(BUILD)/logs/$(1).log)
endef
ifneq ($(CHANGED_STEPPING),)
# Steppings B and C take only the final stage, on the routed database that their ECO wrote, so that nothing
# of the stepping before is built again.
$(BUILD)/final.odb: $(BUILD)/route.odb flow/final.tcl
	@mkdir -p $(BUILD)/logs
	IN_DB=$< OUT_DB=$@ $(stage_env_final) $(call run_pnr,flow/final.tcl,$(BUILD)/logs/final.log)
else
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))
endif

floorplan: $(BUILD)/spares.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# The GDS is merged from the cells' own layouts, and from the blocks' GDS at the top. The fakeram macros
# have no layout in the PDK and stay empty cells.
BLOCK_GDS ?= $(foreach block,$(SYNTH_BLACKBOXES),$(BUILD_ROOT)/$(block)$(BLOCK_SUFFIX)/final.gds)
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)
EMPTY_CELLS := fakeram.*|fakeregfile.*

$(BUILD)/final.gds: $(BUILD)/final.odb $(BLOCK_GDS) scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design=$(DESIGN) -rd def_file=$(BUILD)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" -rd cells="$(CELL_GDS) $(BLOCK_GDS)" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty="$(EMPTY_CELLS)" -rd out=$@.tmp \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# a block's GDS comes from its own level, of the same stepping
$(BUILD_ROOT)/%/final.gds: FORCE
	$(level_make) LEVEL=$* STEPPING=a gds

$(BUILD_ROOT)/%_b/final.gds: FORCE
	$(level_make) LEVEL=$* STEPPING=b gds

$(BUILD_ROOT)/%_c/final.gds: FORCE
	$(level_make) LEVEL=$* STEPPING=c gds

# timing and physical views of a hardened level, one session per corner
ABSTRACT := $(BUILD)/abstract
# the views carry the tile's routed clock insertion delay, which the top's tree is balanced to
ABSTRACT_SOURCE ?= route.odb
abstract_env := $(if $(filter place.odb,$(ABSTRACT_SOURCE)),,CLOCK_TREE_BUILT=1) \
                $(if $(filter route.odb final.odb,$(ABSTRACT_SOURCE)),ROUTED=1)
abstract: $(ABSTRACT)/$(DESIGN).lef $(foreach c,SS TT FF,$(ABSTRACT)/$(DESIGN)_$(c).lib)

# the views are written without the port driver, which the top's own timing brings
ABSTRACT_SDC := $(ABSTRACT)/sdc/$(notdir $(SDC_FUNC))
$(ABSTRACT_SDC): $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(@D)
	for file in $^; do grep -v '^ *set_driving_cell' $$file > $(@D)/$$(basename $$file); done

# the obstruction over the whole block is cut back around the pins, so the top's router reaches them
$(ABSTRACT)/$(DESIGN).lef: $(BUILD)/$(ABSTRACT_SOURCE) flow/abstract.tcl scripts/open_pin_access.py $(LEVEL_DIR)/config.mk
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$< CORNER=SS VIEW=lef OUT_VIEW=$@.full $(abstract_env) $(call run_pnr,flow/abstract.tcl,$(BUILD)/logs/abstract_lef.log)
	scripts/open_pin_access.py $(TECH_LEF) $@.full $@ $(PIN_ACCESS_LAYERS)

$(ABSTRACT)/$(DESIGN)_%.lib: $(BUILD)/$(ABSTRACT_SOURCE) $(ABSTRACT_SDC) flow/abstract.tcl
	@mkdir -p $(BUILD)/logs
	IN_DB=$< CORNER=$* VIEW=lib OUT_VIEW=$@ SDC_FUNC=$(ABSTRACT_SDC) $(abstract_env) \
	  $(call run_pnr,flow/abstract.tcl,$(BUILD)/logs/abstract_$*.log)

# pictures
IMAGE_STAGES ?= floorplan pdn place
images: $(foreach s,$(IMAGE_STAGES),$(BUILD)/images/$(s).png)

$(BUILD)/images/%.png: $(BUILD)/%.odb flow/image.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DEF=$(CURDIR)/$(BUILD)/$*.def OUT_IMAGE=$(CURDIR)/$@ IMAGE_WIRES=$(if $(filter route final,$*),1,0) \
	  $(call run_view,flow/image.tcl,$(BUILD)/logs/image_$*.log)

# the placed picture of the documents, cut down to a small file
doc/images/$(LEVEL)_placed.png: $(BUILD)/images/place.png
doc/images/$(LEVEL)_routed.png: $(BUILD)/images/final.png
doc/images/$(LEVEL)_placed.png doc/images/$(LEVEL)_routed.png:
	@mkdir -p $(@D)
	convert $< -resize 720x -colors 64 -strip $@.tmp.png
	convert $@.tmp.png -set comment "generated by make $(if $(findstring routed,$@),routed-image,doc-image) from $(<:$(BUILD)/images/%.png=$(BUILD)/%.def)" $@
	rm $@.tmp.png

doc-image: doc/images/$(LEVEL)_placed.png
routed-image: doc/images/$(LEVEL)_routed.png

# floorplan and scan rules of the placed level
check: $(BUILD)/reports/check.ok

$(BUILD)/reports/check.ok: $(BUILD)/place.odb scripts/check_layout.tcl
	IN_DEF=$(BUILD)/place.def REPORT=$(BUILD)/reports/check.rpt \
	  $(call run_view,scripts/check_layout.tcl,$(BUILD)/logs/check.log) || { cat $(BUILD)/reports/check.rpt; exit 1; }
	@cat $(BUILD)/reports/check.rpt
	@touch $@

# the placed level against its timing target and its constraints
timing-check: $(BUILD)/place.odb
	@scripts/check_timing.sh $(LEVEL) $(BUILD) place dplace $(SETUP_TARGET_PS)

# the routed level: no negative slack, no router violation, no unrouted net
route-check: $(BUILD)/route.odb
	@scripts/check_timing.sh $(LEVEL) $(BUILD) route route 0

# Hand-off views of every level: GDS, DEF, LEF, Liberty and SPEF a corner, netlist, and an SDC of each mode
# that stands alone. ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same
# extraction. The tile is handed off in stepping A and in stepping B, its metal-only change, and the top in
# stepping D.
HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_LEVEL := $(HANDOFF)/$(LEVEL)$(STEPPING_SUFFIX)
handoff:
	$(level_make) LEVEL=spg_tile STEPPING=a handoff-level
	$(level_make) LEVEL=spg_tile STEPPING=$(TILE_STEPPING) handoff-level
	$(level_make) LEVEL=spg_engine STEPPING=$(TOP_STEPPING) handoff-level

# the constraints of each mode with the reference register of every port budget written out
HANDOFF_SDC := $(foreach mode,func shift,$(BUILD)/handoff_sdc/$(DESIGN)_$(mode).sdc)

$(BUILD)/handoff_sdc/$(DESIGN)_%.sdc: $(BUILD)/final.odb flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
	@mkdir -p $(@D) $(BUILD)/logs
	IN_DB=$< SDC_FUNC=constraints/$(DESIGN)_$*.sdc OUT_SDC=$@ CORNERS="SS FF" CLOCK_TREE_BUILT=1 \
	  $(call run_pnr,flow/handoff_sdc.tcl,$(BUILD)/logs/handoff_sdc_$*.log)

handoff-level: $(BUILD)/final.gds $(ABSTRACT)/$(DESIGN).lef $(foreach c,SS TT FF,$(ABSTRACT)/$(DESIGN)_$(c).lib) \
  $(HANDOFF_SDC)
	rm -rf $(HANDOFF_LEVEL)
	mkdir -p $(HANDOFF_LEVEL)
	cp $(BUILD)/final.gds $(HANDOFF_LEVEL)/$(DESIGN).gds
	cp $(BUILD)/final.def $(HANDOFF_LEVEL)/$(DESIGN).def
	cp $(BUILD)/final.v $(HANDOFF_LEVEL)/$(DESIGN).v
	cp $(ABSTRACT)/$(DESIGN).lef $(ABSTRACT)/$(DESIGN)_SS.lib $(ABSTRACT)/$(DESIGN)_TT.lib $(ABSTRACT)/$(DESIGN)_FF.lib \
	  $(HANDOFF_LEVEL)/
	for corner in SS TT FF; do cp $(BUILD)/final.spef $(HANDOFF_LEVEL)/$(DESIGN)_$$corner.spef; done
	cp $(HANDOFF_SDC) $(HANDOFF_LEVEL)/
	cd $(HANDOFF_LEVEL) && sha256sum * > SHA256SUMS

# the level's pins as placed, edge by edge, for the integration notes
pin-order: $(BUILD)/final.odb scripts/pin_order.py
	scripts/pin_order.py $(BUILD)/final.def

# The handed-off SDC timed on the handed-off netlist and SPEF must give the final stage's slack, with the
# sign-off install hidden from the timer. The top reads the tile's Liberty from the tile's hand-off.
HANDOFF_BLOCKS := $(foreach block,$(SYNTH_BLACKBOXES),$(HANDOFF)/$(block)$(BLOCK_SUFFIX)/$(block))
handoff-check:
	scripts/check_handoff.sh $(HANDOFF_LEVEL) $(DESIGN) $(BUILD)/reports $(HANDOFF_BLOCKS)

# the same check on a copy that holds the committed constraints in place of the written ones, which must fail
HANDOFF_FAULT := $(HANDOFF)/fault/$(notdir $(HANDOFF_LEVEL))
handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(dir $(HANDOFF_FAULT))
	cp -r $(HANDOFF_LEVEL) $(HANDOFF_FAULT)
	cp $(SDC_FUNC) $(SDC_COMMON) $(HANDOFF_FAULT)/
	if scripts/check_handoff.sh $(HANDOFF_FAULT) $(DESIGN) $(BUILD)/reports $(HANDOFF_BLOCKS); then \
	  echo "FAIL the check passed the committed constraints"; exit 1; fi

# Every hand-off file of this build against another build's hand-off folder (REFERENCE=path), such as a
# clean checkout's against the signed-off build's: equal, but for the date stamps a GDS writer puts in.
handoff-compare:
	@test -n "$(REFERENCE)" || { echo "FAIL no REFERENCE=path of the hand-off folder to compare with"; exit 1; }
	scripts/compare_handoff.py $(HANDOFF) $(REFERENCE)

# The comparison must pass a copy of the tile's hand-off whose GDS differs in one date stamp only, and fail
# one whose GDS has one point moved by one database unit.
HANDOFF_CHANGED := $(BUILD_ROOT)/handoff_compare_test
handoff-compare-test: scripts/compare_handoff.py tests/checks/shifted_point.py
	@test -f $(HANDOFF)/spg_tile/spg_tile.gds || { echo "FAIL no hand-off of spg_tile to test with"; exit 1; }
	rm -rf $(HANDOFF_CHANGED)
	for change in date point; do \
	  mkdir -p $(HANDOFF_CHANGED)/$$change/built/spg_tile $(HANDOFF_CHANGED)/$$change/reference || exit 1; \
	  ln -s $(abspath $(HANDOFF))/spg_tile $(HANDOFF_CHANGED)/$$change/reference/spg_tile || exit 1; \
	  for file in $(abspath $(HANDOFF))/spg_tile/*; do \
	    case $$file in *.gds) ;; *) ln -s $$file $(HANDOFF_CHANGED)/$$change/built/spg_tile/ || exit 1 ;; esac; \
	  done; \
	  tests/checks/shifted_point.py $(HANDOFF)/spg_tile/spg_tile.gds \
	    $(HANDOFF_CHANGED)/$$change/built/spg_tile/spg_tile.gds $$change || exit 1; \
	done
	scripts/compare_handoff.py $(HANDOFF_CHANGED)/date/built $(HANDOFF_CHANGED)/date/reference \
	  > $(HANDOFF_CHANGED)/date.log; status=$$?; grep -E 'gds|PASS|FAIL' $(HANDOFF_CHANGED)/date.log; \
	  [ $$status -eq 0 ] || { echo "FAIL a date stamp alone failed the comparison"; exit 1; }
	scripts/compare_handoff.py $(HANDOFF_CHANGED)/point/built $(HANDOFF_CHANGED)/point/reference \
	  > $(HANDOFF_CHANGED)/point.log; status=$$?; grep -E 'gds|PASS|FAIL' $(HANDOFF_CHANGED)/point.log; \
	  [ $$status -eq 1 ] && grep -q 'spg_tile.gds: FAIL record' $(HANDOFF_CHANGED)/point.log \
	  || { echo "FAIL the comparison passed a moved point"; exit 1; }
	rm -rf $(HANDOFF_CHANGED)

# A make of another level must not inherit this level's exported settings, so they are taken out of its
# environment.
level_variables := $(sort $(shell sed -n 's/^export \([A-Z_0-9]*\) .*/\1/p' flow/common.mk flow/*/config.mk))
level_make = env $(addprefix -u ,$(level_variables)) $(MAKE)

# the tile through detailed routing, its stepping-B views, and the delivered top through detailed routing,
# with their layout checks and the equivalence of their routed netlists, then the project's target checks
ci-flow:
	status=0; \
	$(level_make) -k LEVEL=spg_tile route check timing-check route-check equivalence || status=1; \
	$(level_make) -k LEVEL=spg_tile STEPPING=$(TILE_STEPPING) abstract || status=1; \
	$(level_make) -k LEVEL=spg_engine STEPPING=$(TOP_STEPPING) route check timing-check route-check equivalence || status=1; \
	$(MAKE) target-checks || status=1; \
	exit $$status

# level-qualified forms, such as spg_engine-place
$(foreach level,$(LEVELS),$(foreach target,synth unit-counts floorplan place cts route eco final gds abstract images doc-image \
  routed-image check timing-check route-check equivalence base-layers-check,\
  $(eval $(level)-$(target): ; $$(level_make) LEVEL=$(level) $(target))))

# a script of one's own on a stage database, such as make session SCRIPT=paths.tcl DB=cts.odb
DB ?= place.odb
session:
	IN_DB=$(BUILD)/$(DB) $(call open_pnr,$(SCRIPT))

# continuous integration, and the rules of the other areas
ci:
	scripts/ci.sh

-include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)

FORCE:
