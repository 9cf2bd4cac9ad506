source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_cells {}

proc cell_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}
}

# free sites of the rows, by row, around the taps and the cells already placed
set row_sites {}
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set row_sites $row {}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc take_site {box} {
  foreach entry $::row_list {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    dict lappend ::row_sites $row [list [$box xMin] [$box xMax]]
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    take_site [$inst getBBox]
  }
}

# nearest free stretch of a row for a cell of this width (dbu)
proc free_site {width x y} {
  set best {}
  set best_cost inf
  set nearby [lsort -integer -index 0 [lmap entry $::row_list { list [expr {abs([lindex $entry 2] - $y)}] {*}$entry }]]
  foreach entry $nearby {
    lassign $entry row_cost row x0 y0 x1 y1
    if {$row_cost >= $best_cost} break
    set taken [lsort -integer -index 0 [dict get $::row_sites $row]]
    set start [expr {$x0 + $::site_width * max(0, min(round(double($x - $x0) / $::site_width), ($x1 - $x0 - $width) / $::site_width))}]
    foreach direction {1 -1} {
      set cell_x $start
      while {$cell_x >= $x0 && $cell_x + $width <= $x1} {
        set clash 0
        foreach span $taken {
          if {[lindex $span 0] < $cell_x + $width && [lindex $span 1] > $cell_x} {
            set clash 1
            break
          }
        }
        if {!$clash} {
          set cost [expr {$row_cost + abs($cell_x - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $cell_x $y0 [$row getOrient]]
          }
          break
        }
        incr cell_x [expr {$direction * $::site_width}]
      }
    }
  }
  if {![llength $best]} {
    error "no free site for a spare cell near $x $y"
  }
  return $best
}

# one group of spare cells around x y (um). Every input is tied low by the group's own tie cell, and the
# flops sit on the clock and scan enable so that the tree and the chains take them in. Scan inputs loop
# back from the flop's own output until the chains are stitched, since the tie net is dont_touch.
proc spare_group {name x y cells} {
  set block $::block
  set tie [odb::dbInst_create $block [$::db findMaster $::env(TIE_LO)] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  set index 0
  foreach {master_name count} $cells {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare group names a missing cell: $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${name}_cell$index]
      incr index
      set output NULL
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
          set output [odb::dbNet_create $block ${name}_[$inst getName]_[$mterm getName]]
          [$inst findITerm [$mterm getName]] connect $output
        }
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "OUTPUT"} continue
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
          $iterm connect $::clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $::scan_enable
        } elseif {$pin eq "SI"} {
          $iterm connect $output
        } else {
          $iterm connect $low
        }
      }
      lappend members $inst
    }
  }

  # place the group as a small cluster around its point
  foreach inst $members {
    lassign [free_site [[$inst getMaster] getWidth] [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]] \
      cell_x cell_y orient
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    take_site [$inst getBBox]
  }
  foreach inst $members {
    lappend ::spare_cells $inst
  }
  $low setDoNotTouch 1
  return $members
}

# grid of groups that holds the spare share of the cell area
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set logic_area [expr {$logic_area + [cell_area $master]}]
}
set group_area [cell_area [$db findMaster $::env(TIE_LO)]]
foreach {master_name count} $::env(SPARE_GROUP) {
  set group_area [expr {$group_area + $count * [cell_area [$db findMaster $master_name]]}]
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
# Repair, the clock tree and the repairs of routing add to the logic after this step (13% in the tile, 41% at
# the top), and the share is held against the routed logic.
set growth [expr {[info exists ::env(SPARE_GROWTH)] ? $::env(SPARE_GROWTH) : 1.2}]
set wanted [expr {int(ceil($growth * $logic_area * $::env(SPARE_AREA_PCT) / 100.0 / $group_area))}]

# Points inside a macro and its halo need no spare, so the grid is made finer until enough points lie
# outside the macros.
lassign $::env(MACRO_HALO) halo_x halo_y
set macro_boxes {}
foreach inst [block_instances] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($unit) - $halo_x}] [expr {[$box yMin] / double($unit) - $halo_y}] \
    [expr {[$box xMax] / double($unit) + $halo_x}] [expr {[$box yMax] / double($unit) + $halo_y}]]
}
set pitch $::env(SPARE_PITCH)
while {1} {
  set columns [expr {int(ceil($core_width / $pitch))}]
  set rows [expr {int(ceil($core_height / $pitch))}]
  set pitch_x [expr {$core_width / $columns}]
  set pitch_y [expr {$core_height / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
      set inside 0
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend points [list $row $column $x $y]
      }
    }
  }
  if {[llength $points] >= $wanted} break
  set pitch [expr {0.97 * $pitch}]
}
set chosen {}
for {set k 0} {$k < $wanted} {incr k} {
  lappend chosen [lindex $points [expr {$k * [llength $points] / $wanted}]]
}

set centres {}
foreach point $chosen {
  lassign $point row column x y
  spare_group spare_${row}_${column} $x $y $::env(SPARE_GROUP)
  lappend centres [list $x $y]
}

# Narrow channels between macros can miss the grid, so a group is added wherever a point outside the
# macros lies farther than the reach from every group.
set reach 36.0
set added 0
for {set x [expr {$core_x0 + 1.0}]} {$x < $core_x1} {set x [expr {$x + 4.0}]} {
  for {set y [expr {$core_y0 + 1.0}]} {$y < $core_y1} {set y [expr {$y + 4.0}]} {
    set inside 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $reach} {
      spare_group spare_reach_$added $x $y $::env(SPARE_GROUP)
      lappend centres [list $x $y]
      incr added
    }
  }
}
puts [format "spare groups: %d on a %d x %d grid, pitch %.1f x %.1f um, and %d for reach, for %.1f um2 of logic" \
  [llength $chosen] $columns $rows $pitch_x $pitch_y $added $logic_area]

# level groups
if {[file exists $::env(LEVEL_DIR)/spares.tcl]} {
  source $::env(LEVEL_DIR)/spares.tcl
}

# the flops stay free for the tree builder, which refuses fixed sinks with dont_touch
foreach inst $spare_cells {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set spare_area 0.0
foreach inst $spare_cells {
  set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
}
set report [open [report_file spares.rpt] w]
puts $report [format "spare cells %d, area %.2f um2, %.2f %% of %.1f um2 of logic" \
  [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
close $report
global_connect
save_design
