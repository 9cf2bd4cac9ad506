source $::env(FLOW_DIR)/common.tcl
load_design

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_VIEW)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement

  # a routed source is timed on its extracted wires
  if {[info exists ::env(ROUTED)]} {
    run_hook post_route
  }
  if {[info exists ::clock_tree_built]} {
    read_constraints_on_parasitics
  }
  write_timing_model -library_name $::block_name\_$::corner $::env(OUT_VIEW)
}
