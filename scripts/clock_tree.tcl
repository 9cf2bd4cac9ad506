source scripts/timing_common.tcl
set corner $::env(CORNER)

read_timing_libraries [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)]
read_netlists $::env(DESIGN) $::env(NETLIST)
read_parasitics $::env(SPEF)
read_constraints $::env(SDC_FUNC)
open_report $::env(REPORT)
figure unannotated_drivers [check_annotation]

# tree of each clock
set clk_sinks {}
foreach clock $::env(TREE_CLOCKS) {
  set sinks [clock_sinks $clock]
  latency_figures $clock [latencies $sinks]
  port_register_figures $clock $sinks $::env(PORT_SKIP)
  with_output_to_variable text [list report_clock_skew -clock $clock -setup -digits 1]
  if {![regexp {(-?[0-9.]+) +setup skew} $text -> skew]} {
    error "unreadable skew report of $clock"
  }
  figure ${clock}_path_skew_ps $skew

  # slew at every clock pin of the clock's registers and memories
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  figure ${clock}_clock_pin_slew_ps [lindex $slews 0 0]
  foreach entry [lrange $slews 0 9] {
    puts [format "clock pin slew %6.1f %s" {*}$entry]
  }
  if {$clock eq "clk"} {
    set clk_sinks $sinks
  }
}

proc table_values {text} {
  lmap value [split [string map {" " ""} $text] ,] {
    if {![string is double -strict $value]} {
      error "unreadable table value '$value'"
    }
    set value
  }
}

# the rise table of a clock tree path arc of the block's clock pin, as {slew latency} pairs
proc tree_path_table {library pin kind} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp -indices [format {pin *\("?%s"?\) *\{} $pin] $text start]} {
    error "$library: no pin $pin"
  }
  set pattern [format {timing_type *: *%s_clock_tree_path *;[^\}]*?cell_rise *\( *(\w+) *\) *\{\s*values *\( *"([^"]*)"} $kind]
  if {![regexp -start [lindex $start 0] $pattern $text -> template values]} {
    error "$library: no readable ${kind}_clock_tree_path rise table on $pin"
  }
  set pattern [format {lu_table_template *\( *%s *\) *\{[^\}]*?index_1 *\( *"([^"]*)"} $template]
  if {![regexp $pattern $text -> index]} {
    error "$library: no readable index of template $template"
  }
  set slews [table_values $index]
  set delays [table_values $values]
  if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
    error "$library: ${kind}_clock_tree_path table and index $template differ in length"
  }
  lmap slew $slews delay $delays { list $slew $delay }
}

proc interpolate {table x} {
  set x [expr {min(max($x, [lindex $table 0 0]), [lindex $table end 0])}]
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low x0 y0
    lassign $high x1 y1
    if {$x <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# hardened blocks: the top's arrival at the block's clock pin plus the block's own insertion from its view
if {$::env(SYNTH_BLACKBOXES) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(SYNTH_BLACKBOXES)" *]
  set library [lindex $::env(BLOCK_LIBS_$corner) 0]
  set early_table [tree_path_table $library clk min]
  set late_table [tree_path_table $library clk max]
  set center [mean [latencies $clk_sinks]]
  foreach block $blocks {
    set name [get_full_name $block]
    set pin [get_pins $name/clk]
    set slew [get_property $pin slew_max_rise]
    set early [interpolate $early_table $slew]
    set late [interpolate $late_table $slew]
    set insertion [expr {($early + $late) / 2.0}]
    set arrival [latency $pin]
    figure ${name}_pin_arrival_ps $arrival
    figure ${name}_pin_slew_ps $slew
    figure ${name}_insertion_min_ps $early
    figure ${name}_insertion_max_ps $late
    figure ${name}_offset_ps [expr {$arrival + $insertion - $center}]
  }
}

# register to register slack of the level alone
set registers [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
figure reg_setup_wns_ps [path_slack -path_delay max -from $registers -to $data_pins]
figure reg_hold_wns_ps [path_slack -path_delay min -from $registers -to $data_pins]
figure setup_wns_ps [sta::worst_slack -max]
figure hold_wns_ps [sta::worst_slack -min]
close_report
