set_thread_count $::env(THREADS)

foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_SS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)]

# keep every register of the source, so that the rtl check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a counting run keeps the units apart, so that each reports its own cells
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy -in_place $::env(SYNTH_UNITS)
}

set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(DESIGN) {*}$boxes {*}$::env(RTL_FILES)
link_design $::env(DESIGN)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

set_tie_cells -high [list $::env(TIE_HI) H] -low [list $::env(TIE_LO) L] -per_port
# the stages of this run are the equivalence checker's hints
set stages {}
if {[info exists ::env(SYNTH_STAGES)]} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stages

write_netlist $::env(SYNTH_NETLIST)
report_results
report_cell_usage
report_checks -path_delay max -group_path_count 3 -digits 1
