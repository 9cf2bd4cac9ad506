read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set failures 0
set lines {}

proc result {name ok text} {
  lappend ::lines [format "%-5s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::unit}
}

proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [box_area [$inst getBBox]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization over the core, macros and taps included
set utilization [expr {$used / [box_area $core]}]
if {[info exists ::env(UTIL_TARGET)] && $::env(UTIL_TARGET) ne ""} {
  set target $::env(UTIL_TARGET)
  set tolerance $::env(UTIL_TOLERANCE)
  result utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.3f of %.1f um2 against %.2f +- %.2f" $utilization [box_area $core] $target $tolerance]
} else {
  result utilization 1 [format "%.3f, no target at this level" $utilization]
}

# macros: inside the core, R0 or MY, and no cell inside their keep-out
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $unit)}]
set halo_y [expr {round($halo_y * $unit)}]
set outside {}
set turned {}
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$macro getName]
  }
  if {[$macro getOrient] ni {R0 MY}} {
    lappend turned "[$macro getName] [$macro getOrient]"
  }
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    lappend intruders "[$inst getName] by [$macro getName]"
  }
}
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
result macro_placement [expr {![llength $outside] && ![llength $overlaps]}] \
  "[llength $macros] macros, [llength $outside] outside the core [lrange $outside 0 3], [llength $overlaps] overlapping"

result macro_orientation [expr {![llength $turned]}] "[llength $turned] not in R0 or MY [lrange $turned 0 3]"
result macro_keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells within [lindex $::env(MACRO_HALO) 0] um of a macro [lrange $intruders 0 3]"

# ports: side of the die and layer
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side ?
  if {[$box yMax] >= [$die yMax]} {
    set side N
  } elseif {[$box yMin] <= [$die yMin]} {
    set side S
  } elseif {[$box xMin] <= [$die xMin]} {
    set side W
  } elseif {[$box xMax] >= [$die xMax]} {
    set side E
  }
  set expected ""
  foreach rule $::env(PIN_SIDES) {
    lassign [split $rule :] pattern rule_side
    if {[string match $pattern $name]} {
      set expected $rule_side
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong_side "$name $side"
  }
  if {$layer ni $::env(PIN_LAYERS)} {
    lappend wrong_layer "$name $layer"
  }
}
set ports [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] { [$bterm getNet] getSigType }] {[PG]*}]]
result pin_sides [expr {![llength $wrong_side] && ![llength $unplaced]}] \
  "$ports ports, [llength $wrong_side] on the wrong side [lrange $wrong_side 0 3], [llength $unplaced] unplaced"
result pin_layers [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] off $::env(PIN_LAYERS) [lrange $wrong_layer 0 3]"

# scan: every flop a scan flop, and once stitched every chain from scan_in to scan_out
set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && $master ni $::env(NONSCAN_FLOPS)} {
    lappend plain "[$inst getName] $master"
  }
}
result scan_flops [expr {[llength $scan_flops] > 0 && ![llength $plain]}] \
  "[llength $scan_flops] scan flops, [llength $plain] without scan [lrange $plain 0 3]"

# buffers and inverters of any kind, as repair uses them
proc single_input {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  expr {$inputs == 1 && ![$master isSequential]}
}

# The next scan input or port on a net, through the buffers that repair puts on the way. A chain may pass a
# register with a deep buffer tree behind it (the top's reset pipeline), so the whole tree is searched.
proc scan_successor {net} {
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets]} {
    set next_nets {}
    foreach net $nets {
      # a port register's flop also drives its functional port, which is no chain end
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[single_input [$inst getMaster]]} {
          foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
              dict set seen [$next getId] 1
              lappend next_nets $next
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return {}
}

if {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)} {
  set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
  set reached 0
  set broken {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [expr {$first_port + $chain}]
    set step [scan_successor [[$block findBTerm "scan_in\[$port\]"] getNet]]
    set seen {}
    while {[lindex $step 0] eq "flop" && ![dict exists $seen [lindex $step 1]]} {
      set flop [lindex $step 1]
      dict set seen $flop 1
      set step [scan_successor [[$flop findITerm QN] getNet]]
    }
    if {$step ne [list port "scan_out\[$port\]"]} {
      lappend broken $chain
    }
    incr reached [dict size $seen]
  }
  result scan_chains [expr {![llength $broken] && $reached == [llength $scan_flops]}] \
    "$::env(SCAN_CHAINS) chains hold $reached of [llength $scan_flops] flops, broken [lrange $broken 0 3]"
} else {
  result scan_chains 1 "not stitched yet at this stage"
}

# spares: share of the cell area, and a group within 40 um of every point of the core
set spare_area 0.0
set logic_area 0.0
set groups {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [box_area [$inst getBBox]]
  if {[regexp {^spare_[^_]+_[^_]+_} [$inst getName] prefix]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $prefix [$inst getBBox]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set centres {}
dict for {prefix boxes} $groups {
  set box [lindex $boxes 0]
  lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# points inside a macro or its halo need no spare, and a hardened block holds its own
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[microns [$box xMin]] - [microns $halo_x]}] [expr {[microns [$box yMin]] - [microns $halo_y]}] \
    [expr {[microns [$box xMax]] + [microns $halo_x]}] [expr {[microns [$box yMax]] + [microns $halo_y]}]]
}
set farthest 0.0
set farthest_point none
for {set x [microns [$core xMin]]} {$x <= [microns [$core xMax]]} {set x [expr {$x + 2.0}]} {
  for {set y [microns [$core yMin]]} {$y <= [microns [$core yMax]]} {set y [expr {$y + 2.0}]} {
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [format "%.0f %.0f" $x $y]
    }
  }
}
set share [expr {100.0 * $spare_area / max($logic_area, 1.0)}]
result spare_area [expr {$share >= $::env(SPARE_AREA_PCT)}] \
  [format "%.2f %% of the cell area in %d groups, against %s %%" $share [dict size $groups] $::env(SPARE_AREA_PCT)]
result spare_reach [expr {$farthest <= 40.0}] \
  [format "farthest point %.1f um from a group (at %s), against 40 um" $farthest $farthest_point]

# supplies: every supply pin of every cell on a net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $floating]}] "[llength $floating] supply pins unconnected [lrange $floating 0 3]"

# routing layers of the settings against the level's limits
set limits [open signoff/$::env(DESIGN).limits.toml]
set top_layer ""
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
close $limits
result routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the limits allow up to $top_layer"
set allowed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend allowed [$layer getName]
  }
}
set high_wires 0
set def [open $::env(IN_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer] && $layer ni $allowed} {
    incr high_wires
  }
}
close $def
result routing_wires [expr {$high_wires == 0}] "$high_wires signal wires above $::env(MAX_ROUTING_LAYER)"

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
if {$failures} {
  puts "layout check: $failures failed"
  exit 1
}
