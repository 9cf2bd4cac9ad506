read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# cells and macros over a faint grid, and the wires once the level is routed
set wired [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer [expr {$wired && $layer ni {M1 V1 M8 M9 V7 V8}}]]
}

# At the top a standard cell is smaller than a pixel, so the density map shows where the logic lies.
if {[info exists ::env(IMAGE_DENSITY)] && $::env(IMAGE_DENSITY)} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 1400 {*}$options $::env(OUT_IMAGE)
