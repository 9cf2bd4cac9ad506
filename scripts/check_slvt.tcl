source scripts/check_common.tcl
set block [open_layout slvt_share]
set limit 32.0

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
result slvt_share [expr {$cells > 0 && $share <= $limit}] \
  [format "%.1f %% SLVT (%d of %d standard cells), limit %.0f %%" $share $slvt $cells $limit]
puts "note: cells are counted, not their area, in this one layout, and taps, fill, macros and blocks are left out"
finish
