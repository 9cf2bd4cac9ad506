source $::env(FLOW_DIR)/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
run_hook pre_repair

# buffer the ports and fix slew, load and fanout
buffer_ports
if {[file exists $::env(LEVEL_DIR)/ports.tcl]} {
  source $::env(LEVEL_DIR)/ports.tcl
}
repair_design
repair_tie_fanout -separation 1 $::env(TIE_LO)/L
repair_tie_fanout -separation 1 $::env(TIE_HI)/H

# swap in SLVT where setup needs it
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
set_dont_use $::env(DONT_USE_SLVT)
repair_timing -setup -setup_margin 0
run_hook post_repair
report_stage repair
save_design
