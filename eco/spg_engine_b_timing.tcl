source eco/timing.tcl

report_level

# the worst slew on each net that the change routed, over the corners loaded
if {[info exists ::env(CHANGED_NETS)]} {
  report_changed_slews $::env(CHANGED_NETS)
}

# spare flops by the register of the changed RTL that each holds
set stream [open $::env(REGISTERS)]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line instance name
  set holder($name) $instance
}
close $stream

# one object of a wildcard search whose name holds the text, so that brackets need no escape
proc named {command pattern text} {
  foreach object [$command $pattern] {
    if {[string first $text [get_full_name $object]] >= 0} {
      return $object
    }
  }
  error "no $pattern with $text"
}

proc stage {title from to} {
  foreach corner {SS FF} delay {max min} {
    section "$corner $title"
    # a pin with no timing arc in the tile's view starts or ends no path
    if {[catch {report_checks -from $from -to $to -path_delay $delay -corner $corner -format end -digits 1 >> $::report} message]} {
      set stream [open $::report a]
      puts $stream "no path: $message"
      close $stream
    }
  }
}

for {set t 0} {$t < 4} {incr t} {
  set read_data [get_pins [get_full_name [named get_cells *core_rdata* "core_rdata\[$t\]"]]/D]
  set flag_pin [named get_pins u_tile$t/spare_out* "spare_out\[0\]"]
  set clear_pin [named get_pins u_tile$t/spare_in* "spare_in\[0\]"]
  stage "tile $t pin to flag_spine" $flag_pin [get_pins $holder(flag_spine\[$t\])/D]
  stage "tile $t flag_spine to flag_spine_n" [get_cells $holder(flag_spine\[$t\])] [get_pins $holder(flag_spine_n\[$t\])/D]
  stage "tile $t flag_spine_n to read data" [get_cells $holder(flag_spine_n\[$t\])] $read_data
  stage "tile $t write to flag_clear_n" [all_registers] [get_pins $holder(u_csr.flag_clear_n\[$t\])/D]
  stage "tile $t flag_clear_n to clear_spine" [get_cells $holder(u_csr.flag_clear_n\[$t\])] [get_pins $holder(clear_spine\[$t\])/D]
  stage "tile $t clear_spine to clear_spine_n" [get_cells $holder(clear_spine\[$t\])] [get_pins $holder(clear_spine_n\[$t\])/D]
  stage "tile $t clear_spine_n to tile pin" [get_cells $holder(clear_spine_n\[$t\])] $clear_pin
}
