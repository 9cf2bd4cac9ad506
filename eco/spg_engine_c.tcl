source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc point_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the register of this name, as synthesis named it before the suffix of its flop kind
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set bare [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$" $bare] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register $name, found [llength $found]"
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "the net [$net getName] has no driver"
}

proc loads_of {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc is_inverter {inst} {
  string match INVx* [[$inst getMaster] getName]
}

# The synchronizer's output drives reset_stage through an inverter, whose input is the inverted output of
# the test-mode multiplexer, and the same inverter drives the masters' port gates.
set reset_stage [register reset_stage]
set csr_register [register csr_rst_n]
set core_reset_n [[$reset_stage findITerm D] getNet]
set port_inverter [[driver_of $core_reset_n] getInst]
if {![is_inverter $port_inverter]} {
  error "reset_stage's D is driven by [$port_inverter getName], no inverter"
}
set core_reset [[$port_inverter findITerm A] getNet]

# reset_stage has only an inverted output, and one inverter turns it into the input of the pipeline
set reset_stage_n [[$reset_stage findITerm QN] getNet]
set pipeline_inverters [lmap iterm [loads_of $reset_stage_n] {
  if {[is_inverter [$iterm getInst]]} { $iterm getInst } else continue
}]
if {[llength $pipeline_inverters] != 1} {
  error "expected one inverter on reset_stage's output, found [llength $pipeline_inverters]"
}
set pipeline_inverter [lindex $pipeline_inverters 0]
set pipeline_net [[$pipeline_inverter findITerm Y] getNet]
set csr_reset [[$csr_register findITerm QN] getNet]

puts "core_reset_n [$core_reset_n getName] from [$port_inverter getName], core_reset [$core_reset getName]"
puts "pipeline input [$pipeline_net getName] from [$pipeline_inverter getName], reset_stage_n [$reset_stage_n getName]"
puts "csr_rst_n inverted [$csr_reset getName]"

# unused spares by master
set spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_*_cell* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {master point} {
  set best inf
  set found NULL
  foreach inst [dict get $::spares $master] {
    set length [distance [point_of [$inst getBBox]] $point]
    if {$length < $best} {
      set best $length
      set found $inst
    }
  }
  if {$found eq "NULL"} {
    error "no spare $master left"
  }
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $found]
  return $found
}

source eco/edit.tcl

global_route -start_incremental

set used {}

# a signal's net and the nets of the buffers that copy it, and of that list the net with a pin nearest a point
proc copies {net} {
  set nets [list $net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend nets {*}[copies [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

proc nearest_copy {nets point} {
  set best inf
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set length [distance [point_of [$iterm getBBox]] $point]
      if {$length < $best} {
        set best $length
        set found $net
      }
    }
  }
  return $found
}

# The ports open only once csr_rst_n has risen. In stepping B the masters' port logic takes the synchronizer
# output both ways: core_reset_n, beside reset_stage's input, and the multiplexer's inverted output with its
# buffered copies. Each true load takes a NOR2 of its own on the inverted signals, so that the fall of the
# synchronizer output still closes the ports at once, and each inverted load a spare inverter on the output
# of the nearest NOR2. The east load lies 108 um away, where a buffer copies the multiplexer's output, and
# the gate beside it keeps the wire from the synchronizer to the write master as short as in stepping B.
set core_copies [copies $core_reset]
set true_loads [lmap load [loads_of $core_reset_n] {
  if {[$load getInst] eq $reset_stage} continue
  set load
}]
set inverted_loads {}
foreach net $core_copies {
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {$inst eq $port_inverter || [string match BUFx* [[$inst getMaster] getName]]} continue
    lappend inverted_loads $load
  }
}

proc report_gate {name master inst load detail} {
  lassign [point_of [$inst getBBox]] x y
  puts [format "%-14s %-22s %-20s %6.1f %6.1f  %5.1f um from %s, %s" $name $master [$inst getName] $x $y \
    [distance [list $x $y] [point_of [$load getBBox]]] "[[$load getInst] getName]/[[$load getMTerm] getName]" $detail]
  lappend ::used [list $name $master [$inst getName] $x $y]
}

# A true load beside the multiplexer takes a NOR2 on its output and on csr_rst_n's inverted repeater. One
# farther away, which stepping B's inverter of core_reset_n drives over a long wire, takes an AO22 on that
# net and on the true csr_rst_n, with its second pair on the group's tie, since a NOR2 there would stack a
# buffer of the multiplexer's output and the gate.
set port_gates {}
set k 0
foreach load $true_loads {
  set input [nearest_copy $core_copies [point_of [$load getBBox]]]
  if {$input eq $core_reset} {
    set master NOR2x2_ASAP7_75t_L
    set inst [take_spare $master [point_of [$load getBBox]]]
    reconnect [$inst findITerm B] $core_reset
    dict set csr_pins $inst A inverted
  } else {
    set master AO22x2_ASAP7_75t_L
    set inst [take_spare $master [point_of [$load getBBox]]]
    reconnect [$inst findITerm A1] $core_reset_n
    dict set csr_pins $inst A2 true
  }
  reconnect $load [[$inst findITerm Y] getNet]
  report_gate port_enable$k $master $inst $load ""
  lappend port_gates $inst
  incr k
}

set k 0
foreach load $inverted_loads {
  set point [point_of [$load getBBox]]
  set best inf
  foreach gate $port_gates {
    set length [distance [point_of [$gate getBBox]] $point]
    if {$length < $best} {
      set best $length
      set nearest $gate
    }
  }
  set inst [take_spare INVx4_ASAP7_75t_L $point]
  reconnect [$inst findITerm A] [[$nearest findITerm Y] getNet]
  reconnect $load [[$inst findITerm Y] getNet]
  report_gate port_disable$k INVx4_ASAP7_75t_L $inst $load "on [$nearest getName]"
  incr k
}

# csr_rst_n's flop drives its own reset tree, and alone it would take the gates' wires past the slew limit
# at SS, so a pair of spare inverters repeats it: the first beside the flop gives the true signal, the second
# amid the gates the inverted one.
set source $csr_reset
set k 1
foreach point [list [point_of [$csr_register getBBox]] [centre [lmap inst $port_gates { point_of [$inst getBBox] }]]] \
  polarity {true inverted} {
  set inst [take_spare INVx4_ASAP7_75t_L $point]
  reconnect [$inst findITerm A] $source
  set source [[$inst findITerm Y] getNet]
  set csr_signal($polarity) $source
  lassign [point_of [$inst getBBox]] x y
  puts [format "%-14s %-22s %-20s %6.1f %6.1f" csr_reset_r$k INVx4_ASAP7_75t_L [$inst getName] $x $y]
  lappend used [list csr_reset_r$k INVx4_ASAP7_75t_L [$inst getName] $x $y]
  incr k
}
dict for {inst pins} $csr_pins {
  dict for {pin polarity} $pins {
    reconnect [$inst findITerm $pin] $csr_signal($polarity)
  }
}

# The pipeline takes the synchronizer output beside reset_stage. An AO22 on the true signals, whose second
# pair stays on the group's tie, loads the strong inverter of core_reset_n rather than the multiplexer.
foreach load [loads_of $pipeline_net] {
  if {[$load getInst] eq $pipeline_inverter} continue
  lappend pipeline_loads $load
}
set pipeline_gate [take_spare AO22x2_ASAP7_75t_L [point_of [$pipeline_inverter getBBox]]]
reconnect [$pipeline_gate findITerm A1] $pipeline_net
reconnect [$pipeline_gate findITerm A2] $core_reset_n
foreach load $pipeline_loads {
  reconnect $load [[$pipeline_gate findITerm Y] getNet]
}
lassign [point_of [$pipeline_gate getBBox]] x y
puts [format "%-12s %-22s %-20s %6.1f %6.1f  takes %d loads of %s" pipeline_in AO22x2_ASAP7_75t_L \
  [$pipeline_gate getName] $x $y [llength $pipeline_loads] [$pipeline_net getName]]
lappend used [list pipeline_in AO22x2_ASAP7_75t_L [$pipeline_gate getName] $x $y]

route_change eco_c $used
