# the grid reaches no further than the spine, so each channel between two tiles gets a column of groups of
# its own, one group to a third of the tile height.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spg_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set tile_boxes [lsort -integer -index 0 $tile_boxes]
for {set channel 1} {$channel < [llength $tile_boxes]} {incr channel} {
  lassign [lindex $tile_boxes [expr {$channel - 1}]] - west_edge bottom top
  lassign [lindex $tile_boxes $channel] east_edge
  set x [expr {($west_edge + $east_edge) / 2.0 / $unit}]
  for {set step 0} {$step < 3} {incr step} {
    set y [expr {($bottom + ($top - $bottom) * ($step + 0.5) / 3.0) / $unit}]
    spare_group spare_channel${channel}_$step $x $y $::env(SPARE_GROUP)
  }
}
