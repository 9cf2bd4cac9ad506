proc require_input {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    error "missing input: '$path'"
  }
}

proc read_timing_libraries {libraries} {
  foreach library $libraries {
    require_input $library
    read_liberty $library
  }
}

proc read_netlists {design netlists} {
  foreach netlist $netlists {
    require_input $netlist
    read_verilog $netlist
  }
  link_design $design
}

proc read_parasitics {spef args} {
  require_input $spef
  read_spef {*}$args $spef
}

# Spare cells drive no wire, so only the other drivers without parasitics count. More than 1% of the
# instances means that a parasitics file missed its netlist.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $text -> names]} {
    error "unreadable parasitic annotation report"
  }
  set missing 0
  foreach name [split $names \n] {
    if {[string trim $name] ne "" && ![regexp {(^|/)spare_} [string trim $name]]} {
      incr missing
    }
  }
  set limit [expr {0.01 * [llength [get_cells -hierarchical *]]}]
  if {$missing > $limit} {
    error "$missing drivers have no parasitics, more than [format %.0f $limit]"
  }
  return $missing
}

# constraints are sourced from the project root, after the parasitics, so that the port budgets count
# from the built tree
proc read_constraints {sdc} {
  require_input $sdc
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

proc open_report {path} {
  file mkdir [file dirname $path]
  set ::report [open $path.tmp w]
  set ::report_path $path
  set ::sections {}
}

# sections follow every figure in the report
proc close_report {} {
  foreach {name text} $::sections {
    puts $::report "section $name"
    puts $::report [string trimright $text]
  }
  close $::report
  file rename -force $::report_path.tmp $::report_path
}

proc figure {name value} {
  if {![string is double -strict $value]} {
    error "figure $name has no number: '$value'"
  }
  set line [format "figure %s %.1f" $name $value]
  puts $::report $line
  puts $line
}

proc section {name text} {
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    error "section $name holds no path"
  }
  lappend ::sections $name $text
}

proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no path $args"
  }
  get_property [lindex $paths 0] slack
}

proc instance_name {pin} {
  get_full_name [get_cells -of_objects $pin]
}

# Rising-edge register clock pins of a clock. SRAMs and hardened blocks are left out, as sign-off leaves
# them out of the tree's sinks.
proc clock_sinks {clock} {
  set blocks [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    if {[get_property $cell ref_name] in $blocks} continue
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    error "clock $clock reaches no register"
  }
  return $sinks
}

# latency midway between the early and the late arrival, as sign-off measures it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

proc latencies {pins} {
  lmap pin $pins { latency $pin }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc latency_figures {prefix values} {
  figure ${prefix}_sinks [llength $values]
  figure ${prefix}_min_ps [tcl::mathfunc::min {*}$values]
  figure ${prefix}_mean_ps [mean $values]
  figure ${prefix}_max_ps [tcl::mathfunc::max {*}$values]
  figure ${prefix}_skew_ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# registers that take an input port or drive an output port through logic alone
proc port_registers {sinks skip} {
  set inputs [lmap port [all_inputs -no_clocks] {
    if {[matches_any [get_full_name $port] $skip]} continue
    set port
  }]
  set outputs [lmap port [all_outputs] {
    if {[matches_any [get_full_name $port] $skip]} continue
    set port
  }]
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
      dict set names [instance_name $pin] 1
    }
  }
  lmap pin $sinks {
    if {![dict exists $names [instance_name $pin]]} continue
    set pin
  }
}

# Sign-off holds the port registers of each clock within 5% of the period or 30 ps of the mean arrival of
# the clock's registers, whichever is wider.
proc port_register_figures {clock sinks skip} {
  set ports [port_registers $sinks $skip]
  if {![llength $ports]} {
    error "clock $clock has no port register"
  }
  set center [mean [latencies $sinks]]
  set offsets [lmap pin $ports { expr {abs([latency $pin] - $center)} }]
  latency_figures ${clock}_port [latencies $ports]
  figure ${clock}_port_offset_ps [tcl::mathfunc::max {*}$offsets]
  figure ${clock}_port_limit_ps [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}
