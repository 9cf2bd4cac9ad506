source $::env(FLOW_DIR)/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
run_hook pre_cts
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable \
  -max_sink_slew $::env(CLOCK_SINK_SLEW_PS)
set_propagated_clock [all_clocks]
detailed_placement

# port budgets count from the built tree, so the constraints are read again on its parasitics
estimate_parasitics -placement
read_constraints_on_parasitics
run_hook post_cts

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE)
set_dont_use $::env(DONT_USE_SLVT)
repair_timing -setup
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_worst_slack -min > [report_file cts.hold]
save_design
