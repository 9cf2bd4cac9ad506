# Every delivered configuration through the flow to its hand-off, and each one's whole sign-off run, the
# tiles before the top, then the project's own checks. A step that fails is listed and the next one still
# runs, so that one run shows every miss. The tile is delivered in steppings A and B, and the top in stepping
# D, a new layout with stepping B's tile; the top's steppings A to C are built only by hand.
# threads of a top run, and of each of the two tile runs side by side
SIGNOFF_JOBS ?= 8
SIGNOFF_TILE_JOBS ?= 6
# A release run applies the release bars and compares its figures with runs/signoff.csv, so it follows a
# recorded run of the same build and commit.
SIGNOFF_MODE := $(if $(RELEASE),--release,--record)
SIGNOFF_LOG := $(BUILD_ROOT)/signoff_runs
SIGNOFF_FAILED := $(SIGNOFF_LOG)/failed

.PHONY: signoff

# a step of the project's own: $(1) name, $(2) command
signoff_step = mkdir -p $(SIGNOFF_LOG); $(2) || { echo "$(1): failed"; echo $(1) >> $(SIGNOFF_FAILED); }

# a whole sign-off run and its verdict: $(1) configuration, $(2) its variables, $(3) its threads if not SIGNOFF_JOBS
signoff_run = mkdir -p $(SIGNOFF_LOG); signoff run signoff/$(1).toml -D build=$(BUILD_ROOT) $(2) -j $(or $(3),$(SIGNOFF_JOBS)) $(SIGNOFF_MODE) \
  > $(SIGNOFF_LOG)/signoff_$(1).log 2>&1; \
  verdict="$$(grep '^SIGNOFF ' $(SIGNOFF_LOG)/signoff_$(1).log | tail -n 1)"; \
  echo "$(1): $${verdict:-no verdict, see $(SIGNOFF_LOG)/signoff_$(1).log}"; \
  case "$$verdict" in "SIGNOFF PASS "*) ;; *) echo signoff_$(1) >> $(SIGNOFF_FAILED) ;; esac

# a later stepping of a level: $(1) level, $(2) stepping
signoff_stepping = $(if $(wildcard signoff/$(1)_$(2).toml), \
  $(call signoff_step,$(1)_$(2),$(level_make) LEVEL=$(1) STEPPING=$(2) handoff-level signoff-inputs), \
  echo "$(1)_$(2): no signoff/$(1)_$(2).toml, stepping $(2) not built or judged")

# Every configuration is built first. The tiles' runs then go side by side, and the top's after them: its
# levels check takes the tile's verdict from the runs that have ended when the top's run starts (a top run
# that started beside its tile's failed it), and a top run needs most of the memory. Only the build steps
# are marked to run under make -n, so that a dry run prints the flow's commands and starts no sign-off run.
signoff:
	rm -rf $(SIGNOFF_LOG)
	+$(call signoff_step,spg_tile,$(level_make) LEVEL=spg_tile STEPPING=a handoff-level)
	+$(call signoff_stepping,spg_tile,b)
	+$(call signoff_stepping,spg_engine,$(TOP_STEPPING))
	( $(call signoff_run,spg_tile,,$(SIGNOFF_TILE_JOBS)) ) & \
	  ( $(call signoff_run,spg_tile_b,,$(SIGNOFF_TILE_JOBS)) ) & wait
	$(call signoff_run,spg_engine_$(TOP_STEPPING),-D tile=$(BUILD_ROOT)/spg_tile_$(TILE_STEPPING))
	$(call signoff_step,target_checks,$(MAKE) target-checks)
	$(call signoff_step,flat_timing,$(MAKE) flat-timing)
	+$(call signoff_step,handoff_spg_tile,$(level_make) LEVEL=spg_tile handoff-check)
	+$(call signoff_step,handoff_spg_engine,$(level_make) LEVEL=spg_engine STEPPING=$(TOP_STEPPING) handoff-check)
	+$(call signoff_step,stepping_d_checks,$(level_make) -k LEVEL=spg_engine STEPPING=$(TOP_STEPPING) \
	  spg_engine_d-bench spg_engine_d-reset-probes equivalence equivalence-fault)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "not signed off:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "every level SIGNOFF PASS and every own check passed"
