set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

proc instances_of {master_name} {
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {double([$master getWidth]) / $::unit}] [expr {double([$master getHeight]) / $::unit}]
}

# macro lower left corners on the placement grid
proc place_at {inst x y orient} {
  set x [expr {0.054 * floor(($x - $::core_x0) / 0.054 + 1e-6) + $::core_x0}]
  set y [expr {0.270 * floor(($y - $::core_y0) / 0.270 + 1e-6) + $::core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set banks [instances_of fakeregfile_128x64]
set queues [instances_of fakeram_256x64]
if {[llength $banks] != 8 || [llength $queues] != 2} {
  error "tile floorplan expects 8 fakeregfile_128x64 and 2 fakeram_256x64, found [llength $banks] and [llength $queues]"
}
lassign [master_size fakeregfile_128x64] bank_width bank_height
lassign [master_size fakeram_256x64] queue_width queue_height

# port register band along the north edge, above the queue RAMs
set band_height 14.0
set channel 12.0

# row-buffer banks, 0 to 3 up the west edge and 4 to 7 up the east edge. The pins of the macro are on its
# west edge in R0, so the west column is mirrored to face the lanes.
set bank_pitch [expr {0.27 * ceil($bank_height / 0.27)}]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$core_y0 + $k * $bank_pitch}]
  place_at [lindex $banks $k] $core_x0 $y MY
  place_at [lindex $banks [expr {$k + 4}]] [expr {$core_x1 - $bank_width}] $y R0
}

# a-queue RAM west and bitmap RAM east of the symbolic unit, pins towards the centre
set queue_y [expr {$core_y1 - $band_height - $queue_height}]
set queue_ram [lindex [lsearch -inline -all -regexp [lmap inst $queues { $inst getName }] {a_queue}] 0]
foreach inst $queues {
  if {[$inst getName] eq $queue_ram} {
    place_at $inst [expr {$core_x0 + $bank_width + $channel}] $queue_y MY
  } else {
    place_at $inst [expr {$core_x1 - $bank_width - $channel - $queue_width}] $queue_y R0
  }
}

# The issue check's registers are fenced in the centre of the lanes so that its spare group lies within a
# few microns of the bank arbiter and the stall drivers. The fence keeps other cells out, so it is sized
# for the registers and the spare group at half density.
set issue_registers {}
set issue_area 12.0
foreach inst [$block getInsts] {
  if {[string match u_issue_check.* [$inst getName]]} {
    lappend issue_registers $inst
    set master [$inst getMaster]
    set issue_area [expr {$issue_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
}
set issue_side [expr {sqrt($issue_area / 0.5)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $queue_y) / 2.0}]
set region [odb::dbRegion_create $block issue_check]
odb::dbBox_create $region {*}[lmap value [list [expr {$centre_x - $issue_side / 2}] [expr {$centre_y - $issue_side / 2}] \
  [expr {$centre_x + $issue_side / 2}] [expr {$centre_y + $issue_side / 2}]] { expr {round($value * $unit)} }]
$region setRegionType INCLUSIVE
foreach inst $issue_registers {
  $region addInst $inst
}
puts [format "issue check fence: %d registers, %.1f um square" [llength $issue_registers] $issue_side]

# every port on the north edge, buses kept together
set groups {}
foreach bus {arow_data xbar_req_addr xbar_rsp_data drain_col drain_value stat_products alloc_count load_count} {
  set ports [get_ports -quiet ${bus}*]
  if {[llength $ports]} {
    lappend groups -group_pins [lmap port $ports { get_full_name $port }]
  }
}
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYERS) -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* {*}$groups
