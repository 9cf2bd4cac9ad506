source $::env(FLOW_DIR)/common.tcl
load_design

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage place

# utilization and threshold mix for the run record
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set counts {cells 0 slvt 0 macros 0 taps 0}
set areas {logic 0.0 macro 0.0 tap 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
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
set report [open [report_file place.util] w]
puts $report [format "core area        %10.1f um2" $core]
puts $report [format "standard cells   %10d  %10.1f um2" [dict get $counts cells] [dict get $areas logic]]
puts $report [format "taps             %10d  %10.1f um2" [dict get $counts taps] [dict get $areas tap]]
puts $report [format "macros           %10d  %10.1f um2" [dict get $counts macros] [dict get $areas macro]]
puts $report [format "utilization      %10.1f %%" [expr {100.0 * $used / $core}]]
puts $report [format "slvt cells       %10d  %10.1f %%" [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $report
save_design
