source scripts/check_common.tcl
set keys {ir_top ir_rail ir_terminal}
if {![info exists ::env(IR_CASE)] || $::env(IR_CASE) ni {terminal instances}} {
  give_up $keys "IR_CASE must be terminal or instances"
}
set case $::env(IR_CASE)
set keys [expr {$case eq "terminal" ? {ir_terminal} : {ir_top ir_rail}}]

set inputs {IN_DEF TOP_POWER TILE_REPORT LIMITS}
set settings {OUT_DIR BLOCK_MASTERS IR_THREADS}
if {$case eq "instances"} {
  lappend inputs TILE_DEF TILE_POWER TILE_LIMITS
  lappend settings TILE_LEFS LOAD_PITCH_UM
}
foreach name [concat $inputs $settings] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up $keys "$name is not set"
  }
}
foreach path [concat [lmap name $inputs {set ::env($name)}] [expr {$case eq "instances" ? $::env(TILE_LEFS) : {}}]] {
  if {![file readable $path]} {
    give_up $keys "$path can't be read"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set block_masters $::env(BLOCK_MASTERS)
set supply_volts 0.7
set top_limit_pct 2.0
set rail_limit_pct 3.0
set_thread_count $::env(IR_THREADS)
puts "case $case"

# tile power and drop from the tile's own sign-off report
package require json
set file [open $::env(TILE_REPORT)]
set figures [dict get [json::json2dict [read $file]] figures]
close $file
foreach figure {power_mw ir_drop_pct} {
  if {![dict exists $figures $figure]} {
    give_up $keys "$::env(TILE_REPORT) has no $figure"
  }
}
set tile_watts [expr {[dict get $figures power_mw] * 1e-3}]
set tile_drop_pct [dict get $figures ir_drop_pct]
puts [format "tile report %s: %.3f mW, own drop %.3f %%" $::env(TILE_REPORT) [expr {$tile_watts * 1e3}] \
  $tile_drop_pct]

# instance power and the macro power that sign-off adds from the limits
proc read_power {path} {
  set file [open $path]
  set columns [split [gets $file] "\t"]
  set name_column [lsearch -exact $columns instance]
  set watts_column [lsearch -exact $columns total_w]
  if {$name_column < 0 || $watts_column < 0} {
    give_up $::keys "$path has no instance or total_w column"
  }
  set power {}
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    set watts [lindex $fields $watts_column]
    if {![string is double -strict $watts]} {
      give_up $::keys "$path has an unreadable line: $line"
    }
    dict set power [lindex $fields $name_column] $watts
  }
  close $file
  return $power
}

proc read_macro_mw {path} {
  set macro_mw {}
  set file [open $path]
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
      continue
    }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
      dict set macro_mw $master $value
    }
  }
  close $file
  puts "macro power added from $path: [join [lmap {master value} $macro_mw {format "%s %s mW" $master $value}] {, }]"
  return $macro_mw
}

# power of one instance with its macro power, empty when the instance is not listed
proc instance_watts {power macro_mw name master_name} {
  if {![dict exists $power $name]} {
    return ""
  }
  set watts [dict get $power $name]
  if {[dict exists $macro_mw $master_name]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master_name]}]
  }
  return $watts
}

# libraries, and for the instances case the tile's own macros and a load cell for each supply pin
read_physical_libraries
if {$case eq "instances"} {
  foreach lef $::env(TILE_LEFS) {
    read_lef $lef
  }
}
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set pin_layers {}
set lef [open $out_dir/loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach master_name $block_masters {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    give_up $keys "no LEF defines $master_name"
  }
  foreach mterm [$master getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[dict exists $pin_layers $pin]} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set side [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
    dict set pin_layers $pin [list $layer $side]
    puts $lef "MACRO ir_load_$pin\n  CLASS BLOCK ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $pin\nEND ir_load_$pin"
  }
}
puts $lef "END LIBRARY"
close $lef
if {$case eq "instances"} {
  read_lef $out_dir/loads.lef
}

if {[catch {read_def $::env(IN_DEF)} message]} {
  give_up $keys "$::env(IN_DEF) does not read: $message"
}
set block [ord::get_db_block]
puts "layout $::env(IN_DEF)"

# The block's Liberty is read for the units of set_layer_rc and nothing else. With the cells' Liberty loaded,
# the solver draws every cell's default-activity power in addition to the power set here, so any other
# library cell stops the check.
read_liberty [lindex $::env(BLOCK_LIBS_TT) 0]
set other_cells [lmap cell [get_lib_cells -quiet *] {
  expr {[get_name $cell] in $block_masters ? [continue] : [get_name $cell]}
}]
if {[llength $other_cells]} {
  give_up $keys "Liberty of [llength $other_cells] cells is loaded, whose default power the solver would add"
}

# platform resistances, with M8 and M9 at M7's sheet resistance as in sign-off
source $::env(PLATFORM_DIR)/setRC.tcl
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
puts "ohms a square or a cut: [join [lmap layer [$tech getLayers] {
  expr {[$layer getResistance] > 0 ? "[$layer getName] [format %.4f [$layer getResistance]]" : [continue]}
}] {, }]"

# power of the top's own instances
set macro_mw [read_macro_mw $::env(LIMITS)]
set power [read_power $::env(TOP_POWER)]
set top_watts 0.0
set missing 0
set tiles {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {$master_name in $block_masters} {
    lappend tiles $inst
    continue
  }
  set watts [instance_watts $power $macro_mw $name $master_name]
  if {$watts eq ""} {
    incr missing
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_watts [expr {$top_watts + $watts}]
}
puts [format "top cells: %.3f mW from %s, %d instances not listed" [expr {$top_watts * 1e3}] $::env(TOP_POWER) \
  $missing]
if {$missing} {
  give_up $keys "$missing instances of the layout have no power in $::env(TOP_POWER)"
}
if {![llength $tiles]} {
  give_up $keys "no instance of $block_masters in the layout"
}
foreach tile $tiles {
  if {[$tile getOrient] ni {R0 MX MY R180}} {
    give_up $keys "[$tile getName] is placed [$tile getOrient]"
  }
  foreach pin [dict keys $pin_layers] {
    set iterm [$tile findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      give_up $keys "[$tile getName]/$pin is not connected"
    }
  }
}
set tile_master [[lindex $tiles 0] getMaster]
if {$case eq "instances" && [llength [lsort -unique [lmap tile $tiles {[$tile getMaster] getName}]]] > 1} {
  give_up $keys "the instances case takes one block master, and the layout has several of $block_masters"
}

# a point of the tile's own frame in microns, in the top's database units
proc to_top {tile x y} {
  set box [$tile getBBox]
  set orient [$tile getOrient]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set x [expr {$orient in {MY R180} ? [$box xMax] - $x : [$box xMin] + $x}]
  set y [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
  list $x $y
}

# In the terminal case each tile stays on its pins, so the solver draws its power at one node a net.
if {$case eq "terminal"} {
  foreach tile $tiles {
    set_pdnsim_inst_power -inst [$tile getName] -power $tile_watts
  }
  puts [format "tiles: %d at %.3f mW each, on their terminals" [llength $tiles] [expr {1e3 * $tile_watts}]]
}

if {$case eq "instances"} {
  set pitch_um $::env(LOAD_PITCH_UM)

  # pin shapes of each net in the tile's frame, and the load bins along them
  foreach pin [dict keys $pin_layers] {
    set layer [$tech findLayer [lindex [dict get $pin_layers $pin] 0]]
    set list {}
    foreach mpin [[$tile_master findMTerm $pin] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box getDX] < [$box getDY]} {
          give_up $keys "$pin of [$tile_master getName] has a vertical shape, which the loads do not cover"
        }
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set count [expr {max(1, int(($x1 - $x0) / $pitch_um))}]
        lappend list [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $x0 $x1 $count \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
    set shapes($pin) [lsort -real -index 0 $list]
    for {set index 0} {$index < [llength $shapes($pin)]} {incr index} {
      set bins($pin,$index) [lrepeat [lindex $shapes($pin) $index 3] 0.0]
    }
  }

  # power of a span of x, evenly over the bins it covers; a point or a span off the shape goes to the
  # nearest bin
  proc add_span {pin index x0 x1 watts} {
    lassign [lindex $::shapes($pin) $index] y left right count
    set width [expr {($right - $left) / $count}]
    set x0 [expr {max($x0, $left)}]
    set x1 [expr {min($x1, $right)}]
    if {$x1 - $x0 < 1e-6} {
      set bin [expr {min($count - 1, max(0, int((($x0 + $x1) / 2 - $left) / $width)))}]
      lset ::bins($pin,$index) $bin [expr {[lindex $::bins($pin,$index) $bin] + $watts}]
      return
    }
    set first [expr {min($count - 1, int(($x0 - $left) / $width))}]
    set last [expr {min($count - 1, int(($x1 - $left) / $width))}]
    for {set bin $first} {$bin <= $last} {incr bin} {
      set overlap [expr {min($x1, $left + ($bin + 1) * $width) - max($x0, $left + $bin * $width)}]
      lset ::bins($pin,$index) $bin [expr {[lindex $::bins($pin,$index) $bin] + $watts * $overlap / ($x1 - $x0)}]
    }
  }

  # shapes of a net nearest in y, both on a tie
  proc nearest_shapes {pin y} {
    set best {}
    set distance Inf
    set index 0
    foreach shape $::shapes($pin) {
      set gap [expr {abs([lindex $shape 0] - $y)}]
      if {$gap < $distance - 1e-6} {
        set best [list $index]
        set distance $gap
      } elseif {abs($gap - $distance) <= 1e-6} {
        lappend best $index
      }
      incr index
    }
    return $best
  }

  # tile placement from its DEF, in the frame of the tile's abstract
  set tile_macro_mw [read_macro_mw $::env(TILE_LIMITS)]
  set tile_power [read_power $::env(TILE_POWER)]
  set file [open $::env(TILE_DEF)]
  set def_units 0
  set die {}
  while {[gets $file line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1
    if {[string match "COMPONENTS *" $line]} {
      break
    }
  }
  if {!$def_units || ![info exists die_x1]} {
    give_up $keys "$::env(TILE_DEF) has no units or die area before its components"
  }
  set tile_width [expr {double($die_x1 - $die_x0) / $def_units}]
  set tile_height [expr {double($die_y1 - $die_y0) / $def_units}]
  if {$die_x0 || $die_y0 || abs($tile_width * $dbu - [$tile_master getWidth]) > 1 ||
      abs($tile_height * $dbu - [$tile_master getHeight]) > 1} {
    give_up $keys "the die of $::env(TILE_DEF) is not the outline of [$tile_master getName]"
  }
  set placed 0
  set listed 0.0
  set unlisted 0
  set masters {}
  while {[gets $file line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> \
            name master_name x y orient]} {
      if {[regexp {^\s*- } $line]} {
        give_up $keys "$::env(TILE_DEF) has an unplaced or unreadable component: $line"
      }
      continue
    }
    set name [string map {\\ {}} $name]
    incr placed
    set watts [instance_watts $tile_power $tile_macro_mw $name $master_name]
    if {$watts eq ""} {
      incr unlisted
      continue
    }
    set listed [expr {$listed + $watts}]
    if {$watts == 0} {
      continue
    }
    if {![dict exists $masters $master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        give_up $keys "no LEF defines $master_name of $::env(TILE_DEF)"
      }
      dict set masters $master_name [list [expr {double([$master getWidth]) / $dbu}] \
        [expr {double([$master getHeight]) / $dbu}] [$master isBlock]]
    }
    lassign [dict get $masters $master_name] width height macro
    if {$orient in {E W FE FW}} {
      lassign [list $height $width] width height
    }
    set x0 [expr {double($x) / $def_units}]
    set y0 [expr {double($y) / $def_units}]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    foreach pin [dict keys $pin_layers] {
      if {$macro} {
        set covered {}
        set index 0
        foreach shape $shapes($pin) {
          if {[lindex $shape 5] > $y0 && [lindex $shape 4] < $y1} {
            lappend covered $index
          }
          incr index
        }
        if {![llength $covered]} {
          set covered [nearest_shapes $pin $centre_y]
        }
        foreach index $covered {
          add_span $pin $index $x0 $x1 [expr {$watts / [llength $covered]}]
        }
      } else {
        if {![info exists nearest($pin,$centre_y)]} {
          set nearest($pin,$centre_y) [nearest_shapes $pin $centre_y]
        }
        foreach index $nearest($pin,$centre_y) {
          add_span $pin $index $centre_x $centre_x [expr {$watts / [llength $nearest($pin,$centre_y)]}]
        }
      }
    }
  }
  close $file
  if {!$placed} {
    give_up $keys "$::env(TILE_DEF) has no placed components"
  }
  if {$unlisted || $placed != [dict size $tile_power]} {
    give_up $keys "$unlisted of the $placed components of $::env(TILE_DEF) have no power in $::env(TILE_POWER),\
      which lists [dict size $tile_power]"
  }

  # loads in the tile's frame, and each net's total against the tile's report
  set file [open $out_dir/tile_loads.tsv w]
  puts $file "pin\tshape\tbin\tx_um\ty_um\twatts"
  foreach pin [dict keys $pin_layers] {
    for {set index 0} {$index < [llength $shapes($pin)]} {incr index} {
      lassign [lindex $shapes($pin) $index] y x0 x1 count
      set bin 0
      foreach watts $bins($pin,$index) {
        puts $file [join [list $pin $index $bin [format %.4f [expr {$x0 + ($bin + 0.5) * ($x1 - $x0) / $count}]] \
          [format %.4f $y] $watts] "\t"]
        incr bin
      }
    }
  }
  close $file
  foreach pin [dict keys $pin_layers] {
    set sum 0.0
    set loads 0
    for {set index 0} {$index < [llength $shapes($pin)]} {incr index} {
      foreach watts $bins($pin,$index) {
        set sum [expr {$sum + $watts}]
        incr loads [expr {$watts > 0}]
      }
    }
    set error_pct [expr {100.0 * abs($sum - $tile_watts) / $tile_watts}]
    puts [format "tile loads %s: %d a tile on %d shapes, %.3f mW (report %.3f mW, instances %.3f mW, %.4f %% off)" \
      $pin $loads [llength $shapes($pin)] [expr {1e3 * $sum}] [expr {1e3 * $tile_watts}] [expr {1e3 * $listed}] \
      $error_pct]
    if {$error_pct > 0.1} {
      give_up $keys [format "the loads of %s carry %.3f mW, not the tile's reported %.3f mW" $pin \
        [expr {1e3 * $sum}] [expr {1e3 * $tile_watts}]]
    }
  }

  # Each tile's supply pins become plain wires of their nets, and load cells on them draw the binned power.
  set load_tiles {}
  foreach tile $tiles {
    set tile_name [$tile getName]
    foreach pin [dict keys $pin_layers] {
      set iterm [$tile findITerm $pin]
      set net [$iterm getNet]
      $iterm disconnect
      set layer_name [lindex [dict get $pin_layers $pin] 0]
      set wire [odb::dbSWire_create $net ROUTED]
      set load_master [$db findMaster ir_load_$pin]
      set half [expr {[$load_master getWidth] / 2}]
      set index 0
      foreach shape $shapes($pin) {
        lassign $shape y x0 x1 count y0 y1
        lassign [to_top $tile $x0 $y0] left bottom
        lassign [to_top $tile $x1 $y1] right top
        odb::dbSBox_create $wire [$tech findLayer $layer_name] [expr {min($left, $right)}] \
          [expr {min($bottom, $top)}] [expr {max($left, $right)}] [expr {max($bottom, $top)}] STRIPE
        set bin 0
        foreach watts $bins($pin,$index) {
          if {$watts > 0} {
            set name ir_load_${tile_name}_${pin}_${index}_$bin
            lassign [to_top $tile [expr {$x0 + ($bin + 0.5) * ($x1 - $x0) / $count}] $y] x_top y_top
            set load [odb::dbInst_create $block $load_master $name]
            $load setLocation [expr {$x_top - $half}] [expr {$y_top - $half}]
            $load setPlacementStatus FIRM
            [$load findITerm $pin] connect $net
            set_pdnsim_inst_power -inst $name -power $watts
            dict set load_tiles $name $tile_name
          }
          incr bin
        }
        incr index
      }
    }
  }
  puts [format "tiles: %d, each with its power on the pin shapes over its instances" [llength $tiles]]
}

# sources: the top's supply pins on their highest layer
proc supply_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
foreach net [supply_nets $block] {
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  if {![dict size $layers]} {
    give_up $keys "[$net getName] has no pins to feed it"
  }
  puts "sources [$net getName]: [join [lmap {layer count} $layers {format "%d on %s" $count $layer}] {, }]"
  if {[dict size $layers] > 1} {
    give_up $keys "[$net getName] has pins on more than one layer"
  }
  set_pdnsim_net_voltage -net [$net getName] -voltage [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0}]
}

proc read_voltages {path} {
  set file [open $path]
  gets $file
  set rows {}
  while {[gets $file line] >= 0} {
    lappend rows [split $line ,]
  }
  close $file
  return $rows
}

# outlines of the tiles, for the current densities of the grid over them
set tile_boxes [lmap tile $tiles {
  set box [$tile getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc over_tiles {x y} {
  foreach box $::tile_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc overlaps_tiles {box} {
  foreach tile $::tile_boxes {
    lassign $tile x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

# strap width of each layer, and cuts of each via by its place to the micron; the solver's node can lie a
# fraction of a micron off the via's centre, so the neighbouring places are searched too, and the fewest cuts
# of the via's layers stand in where none is found
proc grid_sizes {net} {
  set sizes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps_tiles $box]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set params [$via getViaParams]
          set layers [[$params getBottomLayer] getName]-[[$params getTopLayer] getName]
          set place [list $layers [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $::dbu)}] \
                          [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $::dbu)}]]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          dict set sizes $place $cuts
          if {![dict exists $sizes $layers] || $cuts < [dict get $sizes $layers]} {
            dict set sizes $layers $cuts
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {double(min([$box getDX], [$box getDY])) / $::dbu}]
      if {![dict exists $sizes $layer] || $width < [dict get $sizes $layer]} {
        dict set sizes $layer $width
      }
    }
  }
  return $sizes
}

# worst current of each layer and via layer over the tiles, a micron of strap width or a cut
proc worst_currents {path sizes} {
  set worst {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {![over_tiles [expr {$x0 * $::dbu}] [expr {$y0 * $::dbu}]] ||
        ![over_tiles [expr {$x1 * $::dbu}] [expr {$y1 * $::dbu}]]} {
      continue
    }
    if {$layer0 eq $layer1} {
      set key $layer0
      set size [expr {[dict exists $sizes $key] ? [dict get $sizes $key] : 0}]
    } else {
      set key $layer0-$layer1
      set size [expr {[dict exists $sizes $key] ? [dict get $sizes $key] : 0}]
      foreach dx {0 -1 1} {
        foreach dy {0 -1 1} {
          set place [list $key [expr {round($x0) + $dx}] [expr {round($y0) + $dy}]]
          if {[dict exists $sizes $place]} {
            set size [dict get $sizes $place]
            break
          }
        }
        if {[dict exists $sizes $place]} {
          break
        }
      }
    }
    if {$size == 0} {
      continue
    }
    set density [expr {$amps / $size}]
    if {![dict exists $worst $key] || $density > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $density $amps $size $x0 $y0]
    }
  }
  close $file
  return $worst
}

# drop of each rail, over the whole top and at each tile
set tile_names [lmap tile $tiles {$tile getName}]
set worst_top 0.0
set worst_rail 0.0
foreach net [supply_nets $block] {
  set net_name [$net getName]
  set nominal [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
  if {[catch {analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
                -enable_em -em_outfile $out_dir/$net_name.current.csv} message]} {
    give_up $keys "the solver stopped on $net_name: $message"
  }
  set worst {0 {}}
  set at_tiles {}
  foreach row [read_voltages $out_dir/$net_name.voltage.csv] {
    lassign $row inst terminal layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop "$inst ($x, $y)"]
    }
    if {$case eq "terminal"} {
      set tile_name $inst
    } elseif {[dict exists $load_tiles $inst]} {
      set tile_name [dict get $load_tiles $inst]
    } else {
      continue
    }
    if {$tile_name in $tile_names &&
        (![dict exists $at_tiles $tile_name] || $drop > [lindex [dict get $at_tiles $tile_name] 0])} {
      dict set at_tiles $tile_name [list $drop "($x, $y)"]
    }
  }
  set top_pct [expr {100.0 * [lindex $worst 0] / $supply_volts}]
  puts [format "drop %s: %.3f %% (%.2f mV) at %s" $net_name $top_pct [expr {1e3 * [lindex $worst 0]}] \
    [lindex $worst 1]]
  set worst_top [expr {max($worst_top, $top_pct)}]
  foreach tile_name $tile_names {
    if {![dict exists $at_tiles $tile_name]} {
      give_up $keys "the solver gave no voltage at $tile_name on $net_name"
    }
    lassign [dict get $at_tiles $tile_name] drop place
    set pct [expr {100.0 * $drop / $supply_volts}]
    if {$case eq "terminal"} {
      puts [format "drop %s at %s terminal: %.3f %% (%.2f mV) at %s" $net_name $tile_name $pct [expr {1e3 * $drop}] \
        $place]
    } else {
      puts [format "drop %s at %s pins: %.3f %% (%.2f mV) at %s, with the tile's own %.3f %%: %.3f %%" $net_name \
        $tile_name $pct [expr {1e3 * $drop}] $place $tile_drop_pct [expr {$pct + $tile_drop_pct}]]
      set worst_rail [expr {max($worst_rail, $pct + $tile_drop_pct)}]
    }
  }

  set sizes [grid_sizes $net]
  dict for {pin entry} $pin_layers {
    dict set sizes {*}$entry
  }
  dict for {key entry} [worst_currents $out_dir/$net_name.current.csv $sizes] {
    lassign $entry density amps size x y
    if {[string match *-* $key]} {
      puts [format "current %s %s: %.4f mA a cut, %.3f mA in %d cuts at (%s, %s)" $net_name $key \
        [expr {1e3 * $density}] [expr {1e3 * $amps}] $size $x $y]
    } else {
      puts [format "current %s %s: %.3f mA/um, %.3f mA in %.3f um at (%s, %s)" $net_name $key \
        [expr {1e3 * $density}] [expr {1e3 * $amps}] $size $x $y]
    }
  }
}

if {$case eq "terminal"} {
  result ir_terminal [expr {$worst_top <= $top_limit_pct}] \
    [format "static drop of the top with each tile drawn at its terminal %.3f %% (at most %.1f %%)" $worst_top \
      $top_limit_pct]
} else {
  result ir_top [expr {$worst_top <= $top_limit_pct}] \
    [format "static drop of the top with each tile's current under its instances %.3f %% (at most %.1f %%)" \
      $worst_top $top_limit_pct]
  result ir_rail [expr {$worst_rail <= $rail_limit_pct}] \
    [format "top drop at a tile's pins plus the tile's own drop %.3f %% (at most %.1f %%)" $worst_rail \
      $rail_limit_pct]
}
finish
