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

# The macro pins sit on one vertical edge, 12 nm in from it, under an M3 obstruction, so they are reached
# on M4 and by vias to M5. Each macro is moved so that its pin column lies halfway between two M5 tracks
# (offset 0.012, pitch 0.048), which keeps the vias off the pins and clear of the macro's own straps, and
# its pins on M4 tracks.
proc place_at {inst x y orient} {
  set width [expr {double([[$inst getMaster] getWidth]) / $::unit}]
  set pin [expr {$orient eq "MY" ? $width - 0.012 : 0.012}]
  set x [expr {0.036 + 0.048 * floor(($x + $pin - 0.036) / 0.048 + 1e-6) - $pin}]
  if {$x < $::core_x0} {
    set x [expr {$x + 0.048}]
  }
  set y [expr {0.048 * ceil($y / 0.048 - 1e-6)}]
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

# Unit registers by name, since only registers keep their unit's name in the flat netlist. A fence keeps
# other cells out, so each is sized for its registers at the given density.
proc fence {name pattern x0 y0 x1 y1 {extra_area 0.0}} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend members $inst
    }
  }
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::unit)} }]
  $region setRegionType INCLUSIVE
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "fence %s: %d registers in %.1f x %.1f um" $name [llength $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

proc register_area {pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}]
    }
  }
  return $area
}

# port registers in a band along the north edge
set port_density 0.5
set port_band [expr {0.27 * ceil([register_area u_ports.*] / $port_density / ($core_x1 - $core_x0) / 0.27)}]
fence ports u_ports.* $core_x0 [expr {$core_y1 - $port_band}] $core_x1 $core_y1

# The issue check sits in the centre of the lanes with room for its spare group, which must lie within a
# few microns of the bank arbiter and the stall drivers.
set issue_side [expr {sqrt(([register_area u_issue_check.*] + 12.0) / 0.5)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $queue_y) / 2.0}]
fence issue_check u_issue_check.* [expr {$centre_x - $issue_side / 2}] [expr {$centre_y - $issue_side / 2}] \
  [expr {$centre_x + $issue_side / 2}] [expr {$centre_y + $issue_side / 2}]

# every port on the north edge, buses kept together
set groups {}
foreach bus {arow_data xbar_req_addr xbar_rsp_data drain_col drain_value stat_products alloc_count load_count} {
  set ports [get_ports -quiet ${bus}*]
  if {[llength $ports]} {
    lappend groups -group_pins [lmap port $ports { get_full_name $port }]
  }
}
set_pin_length -ver_length 0.5
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYERS) -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* {*}$groups

# The top's router reaches an M5 port through a via to M6, and an M3 port through M4. The tile keeps its own
# wires on those layers out of the pin band, so that the abstract can leave the band open above the pins.
set die_box [$block getDieArea]
set band_bottom [expr {[$die_box yMax] - round(0.6 * $unit)}]
foreach layer_name $::env(PIN_ACCESS_LAYERS) {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [$die_box xMin] $band_bottom [$die_box xMax] [$die_box yMax]
}
