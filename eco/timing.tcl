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

# the worst slew on each net that a change routed, over the corners loaded; a net that the timing netlist
# lacks is an error
proc report_changed_slews {file} {
  section "max slew of the changed nets"
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set lines {}
  set missing {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend missing $name
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    lappend lines [list $worst $name $worst_pin]
  }
  set stream [open $::report a]
  foreach line [lsort -real -decreasing -index 0 $lines] {
    puts $stream [format "%8.1f  %-44s %s" {*}$line]
  }
  foreach name $missing {
    puts $stream "missing   $name"
  }
  close $stream
  if {[llength $missing]} {
    error "changed nets not in the timing netlist: $missing"
  }
}

# the whole level's worst setup and hold at both corners, and slew against the library's limits, the worst pin
# and every pin over it
proc report_level {} {
  foreach corner {SS FF} {
    section "$corner setup"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1 >> $::report
    section "$corner hold"
    report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1 >> $::report
  }
  foreach corner {SS FF} {
    section "$corner max slew"
    report_check_types -max_slew -corner $corner -digits 3 >> $::report
    report_check_types -max_slew -corner $corner -violators -digits 3 >> $::report
  }
}
