# The spare cells of a layout by kind: how many the level has, how many a change has taken and how many
# are left, and the farthest point of the core from an unused spare of each kind. A spare is unused while
# every input it has (D alone for a flop, whose clock, scan input and scan enable the flow connects) is
# on its group's tie net. A report, not a check: it passes nothing and fails only when it cannot read.
source scripts/check_common.tcl
set block [open_layout {spares_left}]
set step 4.0
set bin 40.0

set kinds {}
set unused {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[^_]+_[^_]+)_cell\d+$} [$inst getName] -> group]} continue
  set master [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
      set used 1
    }
  }
  dict lappend kinds $master [list $used [$inst getName]]
  if {!$used} {
    set box [$inst getBBox]
    dict lappend unused $master [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
if {![dict size $kinds]} {
  puts "FAIL  $::env(DESIGN)_spares_left: no spare cells in the layout"
  exit 1
}

# grid points of the core outside macros and blocks
set holes [block_boxes $block]
set core [$block getCoreArea]
set points {}
for {set x [microns [$core xMin]]} {$x <= [microns [$core xMax]]} {set x [expr {$x + $step}]} {
  for {set y [microns [$core yMin]]} {$y <= [microns [$core yMax]]} {set y [expr {$y + $step}]} {
    if {![inside_any $x $y $holes]} {
      lappend points [list $x $y]
    }
  }
}

# farthest grid point from the nearest box of a list, looking first in the point's bin and those around it
proc farthest {boxes} {
  if {![llength $boxes]} {
    return {inf {}}
  }
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {int(floor($x0 / $::bin))}]} {$bx <= int(floor($x1 / $::bin))} {incr bx} {
      for {set by [expr {int(floor($y0 / $::bin))}]} {$by <= int(floor($y1 / $::bin))} {incr by} {
        dict lappend bins $bx,$by $box
      }
    }
  }
  set worst 0.0
  set worst_point {}
  foreach point $::points {
    lassign $point x y
    set nearest inf
    set bx [expr {int(floor($x / $::bin))}]
    set by [expr {int(floor($y / $::bin))}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $bins [expr {$bx + $dx}],[expr {$by + $dy}]]} continue
        foreach box [dict get $bins [expr {$bx + $dx}],[expr {$by + $dy}]] {
          set nearest [expr {min($nearest, [box_distance $x $y $box])}]
        }
      }
    }
    # beyond a bin the nearest box may lie in any bin
    if {$nearest > $::bin} {
      foreach box $boxes {
        set nearest [expr {min($nearest, [box_distance $x $y $box])}]
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [format "(%.0f, %.0f)" $x $y]
    }
  }
  list $worst $worst_point
}

puts [format "%-22s %6s %6s %6s  %s" kind spares used left "farthest core point from an unused one"]
set all_used 0
set all_left 0
foreach master [lsort [dict keys $kinds]] {
  set entries [dict get $kinds $master]
  set used [llength [lsearch -all -index 0 $entries 1]]
  set left [expr {[llength $entries] - $used}]
  incr all_used $used
  incr all_left $left
  lassign [farthest [expr {[dict exists $unused $master] ? [dict get $unused $master] : {}}]] worst point
  puts [format "%-22s %6d %6d %6d  %.1f um at %s" $master [llength $entries] $used $left $worst $point]
}
puts [format "%-22s %6d %6d %6d" all [expr {$all_used + $all_left}] $all_used $all_left]
foreach master [lsort [dict keys $kinds]] {
  foreach entry [dict get $kinds $master] {
    if {[lindex $entry 0]} {
      puts "used [lindex $entry 1] $master"
    }
  }
}
puts "note: grid of $step um over the core, points inside macros and blocks left out; distances to the cell's box"
exit 0
