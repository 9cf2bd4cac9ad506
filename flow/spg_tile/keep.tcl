# The stepping-B change reconnects these nets and moves the grant buffers' inputs on the routed database,
# so they are held from the first session on, before remove_buffers and repair can join, rename or resize
# them.
set requests [get_nets -quiet {u_issue_check.request[*]}]
set comparisons [get_nets -quiet {u_issue_check.pipe_differs[*]}]
set grant_buffers [get_cells -quiet {u_issue_check.g_grant[*].u_grant.u_buffer}]
set flag_buffer [get_cells -quiet u_rank.u_column_missing.u_buffer]
if {![llength $requests] || ![llength $comparisons] || [llength $grant_buffers] != [llength $requests]
    || [llength $flag_buffer] != 1} {
  error "the netlist lacks the kept requests, lane-pair comparisons, grant buffers or flag buffer"
}

set_dont_touch $requests
set_dont_touch $comparisons
foreach buffer [concat $grant_buffers $flag_buffer] {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}
puts "kept for stepping B: [llength $requests] requests, [llength $comparisons] comparisons,\
  [llength $grant_buffers] grant buffers and the flag buffer"
