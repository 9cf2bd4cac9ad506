set block_name $::env(DESIGN)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

proc run_hook {point} {
  set file [file join $::env(HOOK_DIR) $point.tcl]
  if {[file exists $file]} {
    puts "hook $point"
    uplevel #0 [list source $file]
  }
}

proc read_corner_libraries {} {
  if {[llength $::corners] == 1} {
    foreach lib [concat $::env(LIBS_$::corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$::corner)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

proc load_design {} {
  read_corner_libraries
  if {[string match *.v $::env(IN_DB)]} {
    read_physical_libraries
    read_verilog $::env(IN_DB)
    link_design $::block_name
  } else {
    read_db $::env(IN_DB)
  }
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_block_insertion
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  run_hook post_read
}

# The functional constraints, with the clock propagated once the tree is built. From the clock tree on,
# scan enable is left free, so that hold repair also covers the shift paths.
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(FREE_SCAN_ENABLE)]} {
    free_scan_enable
  }
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  # a level whose functional constraints give scan_en no delay has it timed here from clk, and not into the
  # other clock domains, whose chains shift on their own clock in test
  if {[info exists ::env(SCAN_ENABLE_DELAY_PS)]} {
    set_input_delay $::env(SCAN_ENABLE_DELAY_PS) -clock clk [get_ports scan_en]
    foreach clock [all_clocks] {
      if {[get_name $clock] ne "clk"} {
        set_false_path -from [get_ports scan_en] -to $clock
      }
    }
  }
}

# The port budgets count from the register nearest the tree's mean arrival, which the constraints can only
# pick once the session holds the built tree and its parasitics (estimated or extracted). Each session
# after the tree reads them again at that point, so that its budgets are those of sign-off.
# reference registers are those of sign-off's procedure.
proc read_constraints_on_parasitics {} {
  set ::clock_tree_built 1
  read_constraints
}

# The five worst paths from the inputs and to the outputs each way, for comparison with sign-off's. scan_en is
# left out, since its budget here is the flow's own.
proc report_port_paths {stage} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  foreach {side flag ports} [list inputs -from $inputs outputs -to [all_outputs]] {
    foreach delay {max min} {
      report_checks $flag $ports -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end \
        -digits 1 > [report_file $stage.$side.$delay]
    }
  }
}

# Before the tree is built, the level's own clock sinks get the blocks' insertion delay as ideal latency,
# because the blocks' timing views already carry theirs and the top's tree will be balanced to it.
proc set_block_insertion {} {
  if {[info exists ::clock_tree_built] || ![info exists ::env(BLOCK_INSERTION_PS)] || $::env(BLOCK_INSERTION_PS) eq ""} {
    return
  }
  set blocks [lmap inst [block_instances] {$inst getName}]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string range $name 0 [string last / $name]-1] ni $blocks} {
      lappend sinks $pin
    }
  }
  set_clock_latency $::env(BLOCK_INSERTION_PS) $sinks
  puts "ideal latency $::env(BLOCK_INSERTION_PS) ps on [llength $sinks] clock pins outside the blocks"
}

proc save_design {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}

# netlist without taps and fill, and the parasitics of the last extraction, beside the database
proc write_views {} {
  set stem [file rootname $::env(OUT_DB)]
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stem.v
  write_spef $stem.spef
}

# signal nets with two or more pins and no wire
proc report_unrouted {file} {
  set count 0
  set stream [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts $stream [$net getName]
      incr count
    }
  }
  puts $stream "unrouted nets $count"
  close $stream
  puts "unrouted nets $count"
}

proc report_file {name} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/$name
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $unit} }]
}

# utilization and threshold mix for the run record, fill and taps apart
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts {cells 0 slvt 0 macros 0 taps 0}
  set areas {logic 0.0 macro 0.0 tap 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getName] in $::env(FILL_CELLS)} {
      continue
    }
    if {[$master isBlock]} {
      dict incr counts macros
      dict set areas macro [expr {[dict get $areas macro] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      dict set areas tap [expr {[dict get $areas tap] + $area}]
    } else {
      dict incr counts cells
      dict set areas logic [expr {[dict get $areas logic] + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used [expr {[dict get $areas logic] + [dict get $areas macro] + [dict get $areas tap]}]
  set report [open [report_file $stage.util] w]
  puts $report [format "core area        %10.1f um2" $core]
  puts $report [format "standard cells   %10d  %10.1f um2" [dict get $counts cells] [dict get $areas logic]]
  puts $report [format "taps             %10d  %10.1f um2" [dict get $counts taps] [dict get $areas tap]]
  puts $report [format "macros           %10d  %10.1f um2" [dict get $counts macros] [dict get $areas macro]]
  puts $report [format "utilization      %10.1f %%" [expr {100.0 * $used / $core}]]
  puts $report [format "slvt cells       %10d  %10.1f %%" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  close $report
}

# Input ports that drive nothing are listed by check_setup as unconstrained endpoints, though no path starts or
# ends there. They are moved to a list of their own, and the warning keeps the real endpoints only.
proc separate_unread_inputs {file} {
  set unread {}
  foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      lappend unread [get_full_name $port]
    }
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream

  set kept {}
  set endpoints {}
  set in_list 0
  foreach line $lines {
    if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.} $line]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^  (\S+)$} $line -> name]} {
      if {$name ni $unread} {
        lappend endpoints $name
      }
      continue
    }
    set in_list 0
    lappend kept $line
  }

  set stream [open $file w]
  foreach line $kept {
    puts $stream $line
  }
  if {[llength $endpoints]} {
    puts $stream "Warning: There are [llength $endpoints] unconstrained endpoints."
    foreach name $endpoints {
      puts $stream "  $name"
    }
  }
  if {[llength $unread]} {
    puts $stream "Unread input ports, no path: [llength $unread]"
    foreach name $unread {
      puts $stream "  $name"
    }
  }
  close $stream
}

proc report_stage {stage} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > [report_file $stage.check_setup]
  separate_unread_inputs [report_file $stage.check_setup]
  report_worst_slack -max > [report_file $stage.wns]
  report_tns > [report_file $stage.tns]
  report_design_area > [report_file $stage.area]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > [report_file $stage.timing]
}
