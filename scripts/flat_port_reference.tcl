# The chip ports' budgets count from the register clock pin nearest the mean clock arrival of the clock's
# registers. Timed flat, that mean takes in the tiles' registers. Sign-off times the top with the tiles as
# timing views, so its mean is that of the top's own registers. This report times the chip ports both ways:
# with the constraints as read, and with each reference pin set explicitly at the same budgets.
source scripts/flat_load.tcl

foreach name {chip_inputs chip_outputs} {
  if {![info exists ::$name] || ![llength [set ::$name]]} {
    error "the constraints define no $name"
  }
}

# the budgets of the chip ports, as the mode's constraints give them
set sdc_text [read [open $::env(FLAT_SDC)]]
foreach {direction group} {input chip_inputs output chip_outputs} {
  foreach bound {max min} {
    if {![regexp "set_${direction}_delay \\{\\*\\}\\\$core -$bound (\[0-9.\]+) \\\$$group" $sdc_text -> value]} {
      error "no $bound $direction delay of $group in $::env(FLAT_SDC)"
    }
    dict set budget $direction $bound $value
  }
}

# the sink nearest the mean arrival of the given sinks, as the constraints choose it
proc nearest_to_mean {pins} {
  set center [mean [latencies $pins]]
  set best ""
  foreach pin $pins {
    set gap [expr {abs([latency $pin] - $center)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  list $best $center
}

proc port_slacks {label} {
  foreach {check delay} {setup max hold min} {
    figure ${label}_out_${check}_ps [path_slack -path_delay $delay -to $::chip_outputs]
    figure ${label}_in_${check}_ps [path_slack -path_delay $delay -from $::chip_inputs]
  }
  with_output_to_variable text [list report_checks -path_delay min -to $::chip_outputs -group_path_count 2 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1]
  section ${label}_out_hold $text
}

open_report $::env(REPORT)
port_slacks as_read

set sinks [clock_sinks clk]
set top_sinks {}
foreach pin $sinks {
  if {[level_of $pin] eq "top"} {
    lappend top_sinks $pin
  }
}
set references {}
foreach {label pins} [list all $sinks top $top_sinks] {
  lassign [nearest_to_mean $pins] pin center
  figure ${label}_sinks [llength $pins]
  figure ${label}_mean_ps $center
  lappend references $label $pin
}
# further clock pins to count the budgets from, such as another timing run's choice
set named 0
foreach name [expr {[info exists ::env(REFERENCE_PINS)] ? $::env(REFERENCE_PINS) : {}}] {
  set pin [get_pins $name]
  if {![llength $pin]} {
    error "no pin $name"
  }
  lappend references named[incr named] $pin
}
foreach {label pin} $references {
  figure ${label}_reference_ps [latency $pin]
  puts $::report "reference $label [get_full_name $pin]"
  set_input_delay -clock clk -reference_pin $pin -max [dict get $budget input max] $::chip_inputs
  set_input_delay -clock clk -reference_pin $pin -min [dict get $budget input min] $::chip_inputs
  set_output_delay -clock clk -reference_pin $pin -max [dict get $budget output max] $::chip_outputs
  set_output_delay -clock clk -reference_pin $pin -min [dict get $budget output min] $::chip_outputs
  port_slacks $label
}
close_report
