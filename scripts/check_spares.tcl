source scripts/check_common.tcl
set tile [expr {$::env(DESIGN) eq "spg_tile"}]
set names [expr {$tile ? {spare_area spare_reach spare_pins spare_issue} : {spare_area spare_reach}}]
set block [open_layout $names]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set area_limit [expr {$tile ? 3.0 : 2.0}]
set reach_limit 40.0
set step 2.0
set pin_limit 5.0

# groups by instance name, as the spares stage names them
set cell_area 0.0
set spare_area 0.0
set groups {}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} continue
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_[^_]+_[^_]+} [$inst getName] group]} continue
  set spare_area [expr {$spare_area + $area}]
  set box [$inst getBBox]
  set cell [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] x0 y0 x1 y1
    dict set groups $group [list [expr {min($x0, [lindex $cell 0])}] [expr {min($y0, [lindex $cell 1])}] \
      [expr {max($x1, [lindex $cell 2])}] [expr {max($y1, [lindex $cell 3])}]]
  } else {
    dict set groups $group $cell
  }
  dict lappend members $group $inst
}

# share of the level's standard-cell area, spares included
set share [expr {100.0 * $spare_area / max($cell_area, 1.0)}]
result spare_area [expr {$share >= $area_limit}] \
  [format "%.2f %% of %.1f um2 of standard cells in %d spare groups, target at least %.0f %%" \
    $share $cell_area [dict size $groups] $area_limit]

# reach: distance from every grid point of the core to the box of the nearest group, leaving out points
# inside macros, blocks and hard placement blockages, where no cell can be placed
set holes [block_boxes $block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend holes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# groups sorted into bins of the reach limit, so that a point looks at its own bin and the eight around it
set bins {}
dict for {group box} $groups {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {int(floor($x0 / $reach_limit))}]} {$bx <= int(floor($x1 / $reach_limit))} {incr bx} {
    for {set by [expr {int(floor($y0 / $reach_limit))}]} {$by <= int(floor($y1 / $reach_limit))} {incr by} {
      dict lappend bins $bx,$by $box
    }
  }
}
set boxes [dict values $groups]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set points 0
set skipped 0
set beyond 0
set farthest 0.0
set farthest_point {}
for {set x $core_x0} {$x <= $core_x1} {set x [expr {$x + $step}]} {
  for {set y $core_y0} {$y <= $core_y1} {set y [expr {$y + $step}]} {
    if {[inside_any $x $y $holes]} {
      incr skipped
      continue
    }
    incr points
    set nearest inf
    set bx [expr {int(floor($x / $reach_limit))}]
    set by [expr {int(floor($y / $reach_limit))}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $bins [expr {$bx + $dx}],[expr {$by + $dy}]]} continue
        foreach box [dict get $bins [expr {$bx + $dx}],[expr {$by + $dy}]] {
          set nearest [expr {min($nearest, [box_distance $x $y $box])}]
        }
      }
    }
    if {$nearest > $reach_limit} {
      foreach box $boxes {
        set nearest [expr {min($nearest, [box_distance $x $y $box])}]
      }
      incr beyond
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_point [format "(%.0f, %.0f)" $x $y]
    }
  }
}
result spare_reach [expr {$points > 0 && $farthest <= $reach_limit}] \
  [format "farthest point %s is %.1f um from a spare group, %d of %d points beyond %.0f um (grid %.0f um, %d points in macros or hard blockages left out)" \
    $farthest_point $farthest $beyond $points $reach_limit $step $skipped]

puts "note: points in macros, blocks and hard placement blockages are left out of the reach, and soft blockages count"
puts "note: whether the spare flops sit on clock leaves is not checked, and their chains are the scan check's"
if {!$tile} {
  finish
}

# a spare flop within a few microns of every spare pin
set flops {}
dict for {group group_members} $members {
  foreach inst $group_members {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
}
set pin_lines {}
set pins_ok 1
foreach port {spare_in[0] spare_in[1] spare_out[0] spare_out[1]} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend pin_lines "$port missing"
    set pins_ok 0
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set nearest inf
  foreach flop $flops {
    set box [$flop getBBox]
    set nearest [expr {min($nearest, [box_distance $x $y [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]])}]
  }
  lappend pin_lines [format "%s %.1f um" $port $nearest]
  if {$nearest > $pin_limit} {
    set pins_ok 0
  }
}
result spare_pins $pins_ok "nearest spare flop to each spare pin: [join $pin_lines {, }], limit $pin_limit um"

# the issue-check group: strong SLVT gates and two flops, all inside the issue-check region
set region [$block findRegion issue_check]
set issue_groups [lsearch -all -inline -glob [dict keys $members] spare_issue_*]
if {$region eq "NULL" || ![llength [$region getBoundaries]] || ![llength $issue_groups]} {
  result spare_issue 0 "no issue_check region or no spare_issue group in the layout"
  finish
}
set region_box [lindex [$region getBoundaries] 0]
set gates 0
set strong 0
set slow {}
set issue_flops 0
set outside {}
foreach group $issue_groups {
  foreach inst [dict get $members $group] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax]
        || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
      lappend outside [$inst getName]
    }
    if {[string match TIE* $master]} continue
    if {[string match SDF* $master]} {
      incr issue_flops
      continue
    }
    incr gates
    if {![string match *_SL $master]} {
      lappend slow $master
    }
    if {[regexp {x(\d+)} $master -> drive] && $drive >= 2} {
      incr strong
    }
  }
}
set issue_ok [expr {$gates > 0 && ![llength $slow] && 2 * $strong >= $gates && $issue_flops >= 2 && ![llength $outside]}]
result spare_issue $issue_ok \
  [format "%d gates, %d not SLVT, %d of drive x2 or more, %d flops, %d cells outside the region %s" \
    $gates [llength $slow] $strong $issue_flops [llength $outside] [lrange $outside 0 2]]
finish
