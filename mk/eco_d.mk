# stepping D: the top's drain and tag changes on stepping C's RTL, laid out anew
ECO_D_PATCHES := $(ECO_C_PATCHES) eco/spg_engine_d.patch
ECO_D_BENCH := $(BUILD_ROOT)/eco/stepping_d_bench
STEPPING_D_DESIGN := $(STEPPING_B_DESIGNS)/spg_engine_d.json
# Sign-off takes at most 12 bench runs, so stepping D's runs of random cases and of errors take in the runs
# of its mends.
STEPPING_D_RUNS := +test=short_reset +test=random=random_and_empty_rows +test=errors=errors_and_drain
STEPPING_D_MENDS := empty_row_tag drain_read_push drain_write_push

.PHONY: spg_engine_d-rtl spg_engine_d-design spg_engine_d-bench

spg_engine_d-rtl: $(ECO_D_TREE)/.patched

# The tree is patched afresh in a folder of its own and copied over by content, so that a sign-off run that
# reads it sees no file vanish and a stage whose inputs are unchanged does not run again.
$(ECO_D_TREE)/.patched: $(ECO_D_PATCHES) FORCE
	mkdir -p $(ECO_D_TREE)
	fresh=$$(mktemp -d $(ECO_D_TREE).XXXXXX) && \
	git archive $(ECO_B_BASE) rtl tb designs tests | tar -x -C $$fresh && \
	for patch in $(ECO_D_PATCHES); do patch -s -p1 -d $$fresh < $$patch || exit 1; done && \
	rsync -rc --delete --exclude .patched $$fresh/ $(ECO_D_TREE)/; status=$$?; rm -rf $$fresh; exit $$status
	touch $@

ifeq ($(STEPPING),d)
$(RTL_FILES): $(ECO_D_TREE)/.patched ;
endif

spg_engine_d-design: $(STEPPING_D_DESIGN)

$(STEPPING_D_DESIGN): designs/spg_engine.json $(ECO_D_TREE)/.patched scripts/patched_design.py
	@mkdir -p $(@D)
	scripts/patched_design.py $< $(ECO_D_TREE) $@.tmp $(STEPPING_D_RUNS)
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# every bench run on stepping D's RTL, the short-reset run at twelve seeds, and the runs of the drain and tag
# changes, which must fail on stepping C's RTL since the faults stand there
spg_engine_d-bench: $(ECO_D_TREE)/.patched $(ECO_C_TREE)/.patched
	rm -rf $(ECO_D_BENCH)
	status=0; \
	scripts/eco_bench.sh $(ECO_D_TREE) $(ECO_D_BENCH)/d b all || status=1; \
	for run in $(STEPPING_D_MENDS) random_and_empty_rows errors_and_drain; do \
	  scripts/eco_bench.sh $(ECO_D_TREE) $(ECO_D_BENCH)/d b $$run || status=1; \
	done; \
	SEEDS="$(SHORT_RESET_SEEDS)" scripts/eco_bench.sh $(ECO_D_TREE) $(ECO_D_BENCH)/d b short_reset || status=1; \
	for run in $(STEPPING_D_MENDS); do \
	  if scripts/eco_bench.sh $(ECO_C_TREE) $(ECO_D_BENCH)/c b $$run; then \
	    echo "$$run passed on stepping C, whose fault it must find"; status=1; \
	  else \
	    echo "$$run failed on stepping C, as listed"; \
	  fi; \
	done; \
	exit $$status

ifeq ($(STEPPING),d)
# what signoff/spg_engine_d.toml reads beside the layout
signoff-inputs: $(BUILD)/synth.v $(STEPPING_D_DESIGN)
endif

# the reset probes on stepping D's RTL, whose runt and test-mode probes are listed misses that must still fail
.PHONY: spg_engine_d-reset-probes
spg_engine_d-reset-probes: $(ECO_D_TREE)/.patched scripts/reset_probes.sh
	scripts/reset_probes.sh $(ECO_D_TREE) $(ECO_D_BENCH)/probes
