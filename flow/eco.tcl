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
report_stage eco
save_design
