SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
VIEW_EXE ?= openroad

export SYNTH_EFFORT ?= medium

# synthesis: $(1) netlist, $(2) log
run_synth = SYNTH_NETLIST=$(1) $(SYNTH_EXE) tools/synth.tcl > $(2) 2>&1

# place and route session: $(1) script, $(2) log
run_pnr = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# pictures come from the open tool, which reads the DEF
run_view = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1

# equivalence of a netlist with the level's RTL: $(1) netlist, $(2) working folder
run_equiv = tools/equivalence/check.sh $(1) $(2)

# session with the tool's own commands enabled at the hook points
export HOOK_DIR := $(CURDIR)/tools/hooks

# a session on a stage database, printing to the terminal
open_pnr = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1)
