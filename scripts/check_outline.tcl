source scripts/check_common.tcl
set block [open_layout {outline_aspect tile_channels}]
set aspect_target 2.2
set aspect_tolerance 0.10
set channel_limit 12.0
set tile_count 4

set die [$block getDieArea]
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$width / $height}]
result outline_aspect [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] \
  [format "%.1f x %.1f um, %.3f:1 against %.1f:1 +- %.0f %%" $width $height $aspect $aspect_target \
    [expr {100 * $aspect_tolerance}]]

# channels: the gap between each tile and the next one along the row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spg_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
      [$inst getName]]
  }
}
set tiles [lsort -real -index 0 $tiles]
set gaps {}
set widest 0.0
set apart {}
for {set i 1} {$i < [llength $tiles]} {incr i} {
  lassign [lindex $tiles [expr {$i - 1}]] left_x0 left_x1 left_y0 left_y1 left_name
  lassign [lindex $tiles $i] right_x0 right_x1 right_y0 right_y1 right_name
  if {$right_y0 >= $left_y1 || $left_y0 >= $right_y1} {
    lappend apart "$left_name $right_name"
  }
  set gap [expr {$right_x0 - $left_x1}]
  lappend gaps [format "%.2f" $gap]
  set widest [expr {max($widest, $gap)}]
}
result tile_channels [expr {[llength $tiles] == $tile_count && ![llength $apart] && $widest <= $channel_limit}] \
  [format "%d tiles (%s), channels %s um, widest %.2f um, limit %.0f um%s" [llength $tiles] \
    [join [lmap tile $tiles {lindex $tile 4}] { }] [join $gaps { }] $widest $channel_limit \
    [expr {[llength $apart] ? ", not in one row: $apart" : ""}]]
puts "note: only the die outline and the gaps between the spg_tile instances are checked, not the spine"
finish
