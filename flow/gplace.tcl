source $::env(FLOW_DIR)/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
run_hook pre_place
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
run_hook post_place
report_stage gplace
save_design
