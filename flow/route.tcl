source $::env(FLOW_DIR)/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
run_hook pre_route

# global route and repair. Global routing counts a quarter of every track as taken, which spreads the
# wires enough for the detailed router to close the top's channel above the tiles.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file [report_file route.congestion] -verbose
estimate_parasitics -global_routing
read_constraints_on_parasitics
if {[info exists ::env(ROUTE_SETUP_MARGIN_PS)]} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
} else {
  repair_timing -setup
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc [report_file route.drc] -droute_end_iter 64
run_hook post_detailed_route
check_antennas -report_file [report_file route.antenna]
report_unrouted [report_file route.unrouted]

# Extraction drops the router's patches, so the database is written first. The hook may extract the
# routed wires in place of the estimate.
save_design
estimate_parasitics -global_routing
run_hook post_route
read_constraints_on_parasitics
report_stage route
report_port_paths route
report_worst_slack -min > [report_file route.hold]
write_views
