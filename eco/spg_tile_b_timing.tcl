source $::env(FLOW_DIR)/common.tcl
read_corner_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set report $::env(REPORT)
file delete $report

proc section {title} {
  set stream [open $::report a]
  puts $stream "== $title"
  close $stream
}

# whole tile
foreach corner {SS FF} {
  section "$corner setup"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1 >> $report
  section "$corner hold"
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1 >> $report
}

# The issue check starts at the lanes' pending registers, which hold each lane's request and bank.
set issue_start [get_cells {g_lane*.u_lane.stage_live?2?* g_lane*.u_lane.stage_slot?2?*}]
foreach corner {SS FF} {
  section "$corner issue check setup"
  report_checks -from $issue_start -path_delay max -corner $corner -format end -group_path_count 3 -digits 1 >> $report
  section "$corner issue check hold"
  report_checks -from $issue_start -path_delay min -corner $corner -format end -group_path_count 3 -digits 1 >> $report
}
section "SS issue check worst path"
report_checks -from $issue_start -path_delay max -corner SS -fields {fanout cap slew} -digits 1 >> $report

# paths through the grant nets, and the spare flops of the pointer
set grant_nets [get_nets -quiet {grant?*?}]
if {[llength $grant_nets]} {
  section "SS through grant"
  report_checks -through $grant_nets -path_delay max -corner SS -fields {fanout cap slew} -digits 1 >> $report
}
set pointer_flops [get_cells -quiet -filter "ref_name == SDFHx1_ASAP7_75t_L" {spare_issue_0_cell*}]
if {[llength $pointer_flops]} {
  foreach corner {SS FF} {
    section "$corner into the pointer flops"
    report_checks -to $pointer_flops -path_delay max -corner $corner -format end -digits 1 >> $report
    report_checks -to $pointer_flops -path_delay min -corner $corner -format end -digits 1 >> $report
  }
}
