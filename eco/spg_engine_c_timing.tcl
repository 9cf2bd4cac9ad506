source eco/timing.tcl

report_level

report_changed_slews $::env(CHANGED_NETS)

# the gates of the change, by the spares that carry them
set stream [open [file join [file dirname $::env(CHANGED_NETS)] eco_c.spares]]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line signal master instance
  regsub {[0-9]+$} $signal {} signal
  lappend gate($signal) [get_pins $instance/Y]
}
close $stream
foreach signal {port_enable pipeline_in} {
  if {![info exists gate($signal)]} {
    error "no spare carries $signal"
  }
}

proc paths {title arguments} {
  foreach corner {SS FF} delay {max min} {
    section "$corner $title"
    report_checks {*}$arguments -path_delay $delay -corner $corner -format end -group_path_count 20 -digits 1 \
      >> $::report
    section "$corner $title, worst path"
    report_checks {*}$arguments -path_delay $delay -corner $corner -digits 1 -fields {slew cap fanout} >> $::report
  }
}

# the ports that the first gate closes, and the registers whose ready it qualifies
set port_outputs [get_ports {axi_rd_arvalid axi_rd_rready axi_wr_awvalid axi_wr_wvalid axi_wr_bready}]
paths "port_enable to the AXI outputs" [list -through $gate(port_enable) -to $port_outputs]
paths "port_enable to registers" [list -through $gate(port_enable) -to [all_registers -data_pins]]
paths "pipeline_in to the reset pipeline" [list -through $gate(pipeline_in)]

# every endpoint of the two gates, so that an asynchronous pin among them is seen
section "endpoints of the gates"
set stream [open $report a]
foreach signal {port_enable pipeline_in} {
  set names [lsort [lmap object [get_fanout -from $gate($signal) -endpoints_only -flat] { get_full_name $object }]]
  puts $stream "$signal: [llength $names] endpoints"
  foreach name $names {
    set kind [lindex [split $name /] end]
    if {$kind ni {D SI}} {
      puts $stream "  $name"
    }
  }
}
close $stream
