source $::env(FLOW_DIR)/common.tcl
load_design

# nets and cells that a later metal-only change reconnects
if {[file exists $::env(LEVEL_DIR)/keep.tcl]} {
  source $::env(LEVEL_DIR)/keep.tcl
}

# a level may derive its outline from its contents instead of fixed settings
set die_area $::env(DIE_AREA)
set core_area $::env(CORE_AREA)
if {[file exists $::env(LEVEL_DIR)/outline.tcl]} {
  source $::env(LEVEL_DIR)/outline.tcl
}
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
remove_buffers

# level floorplan: macros, pins and regions
source $::env(LEVEL_DIR)/floorplan.tcl

foreach inst [block_instances] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is not fixed by the level floorplan"
  }
}
run_hook post_floorplan
report_stage floorplan
save_design
