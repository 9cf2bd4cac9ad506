source $::env(FLOW_DIR)/common.tcl
load_design

# fill every row around the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_unrouted [report_file final.unrouted]
report_utilization final
save_design

# routed timing at both corners
estimate_parasitics -placement
run_hook post_route
read_constraints_on_parasitics
report_stage final
report_port_paths final
report_worst_slack -min > [report_file final.hold]
report_tns -min > [report_file final.hold_tns]
write_views
