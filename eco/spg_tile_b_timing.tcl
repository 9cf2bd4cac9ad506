source eco/timing.tcl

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

# paths through the grant buffers
foreach pin [get_pins {u_issue_check.g_grant*.u_grant.u_buffer/Y}] {
  section "SS through [get_full_name $pin]"
  report_checks -through $pin -path_delay max -corner SS -fields {fanout cap slew} -digits 1 >> $report
}
# only the group's flops have a D pin
foreach pin [get_pins -quiet {spare_issue_0_cell*/D}] {
  foreach corner {SS FF} {
    section "$corner into [get_full_name $pin]"
    report_checks -to $pin -path_delay max -corner $corner -format end -digits 1 >> $report
    report_checks -to $pin -path_delay min -corner $corner -format end -digits 1 >> $report
  }
}

# missing-column flag: the clear into flag_clear_q, the set and clear into column_flag_n, and the flag out
set clear_flop spare_sparein0_0_cell0
set flag_flop spare_spareout0_0_cell0
set flag_paths [list \
  "spare_in\[0\] to flag_clear_q" [list -from [get_ports {spare_in[0]}] -to [get_pins $clear_flop/D]] \
  "flag_clear_q to column_flag_n" [list -from [get_pins $clear_flop/CLK] -to [get_pins $flag_flop/D]] \
  "missing column to column_flag_n" [list -through [get_pins u_rank.u_column_missing.u_buffer/Y] -to [get_pins $flag_flop/D]] \
  "column_flag_n to spare_out\[0\]" [list -from [get_pins $flag_flop/CLK] -to [get_ports {spare_out[0]}]]]
foreach {title path} $flag_paths {
  foreach corner {SS FF} {
    section "$corner $title"
    report_checks {*}$path -path_delay max -corner $corner -format end -digits 1 >> $report
    report_checks {*}$path -path_delay min -corner $corner -format end -digits 1 >> $report
  }
}
section "SS flag paths in full"
foreach {title path} $flag_paths {
  report_checks {*}$path -path_delay max -corner SS -fields {fanout cap slew} -digits 1 >> $report
}
section "FF flag paths in full"
foreach {title path} $flag_paths {
  report_checks {*}$path -path_delay min -corner FF -fields {fanout cap slew} -digits 1 >> $report
}
