source $::env(FLOW_DIR)/common.tcl
read_corner_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : $::env(SDC_FUNC)}]
set_propagated_clock [all_clocks]

set report $::env(REPORT)
file delete $report

proc section {title} {
  set stream [open $::report a]
  puts $stream "== $title"
  close $stream
}
