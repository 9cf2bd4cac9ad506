source $::env(FLOW_DIR)/common.tcl
load_design

# the change itself: edits of cells and nets on the routed database, held in the ECO's own script
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
  source $::env(ECO_SCRIPT)
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc [report_file eco.drc]
filler_placement $::env(FILL_CELLS)
global_connect
report_unrouted [report_file eco.unrouted]
save_design

estimate_parasitics -placement
run_hook post_route
read_constraints_on_parasitics
report_stage eco
report_port_paths eco
report_worst_slack -min > [report_file eco.hold]
write_views
