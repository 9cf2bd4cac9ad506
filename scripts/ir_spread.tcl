source scripts/check_common.tcl
set keys {ir_top ir_rail}

foreach name {IN_DEF TOP_POWER TILE_REPORT LIMITS OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up $keys "$name is not set"
  }
}
foreach name {IN_DEF TOP_POWER TILE_REPORT LIMITS} {
  if {![file readable $::env($name)]} {
    give_up $keys "$::env($name) can't be read"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set spread_masters $::env(SPREAD_MASTERS)
set pitch_um $::env(SPREAD_PITCH_UM)
set supply_volts 0.7
set top_limit_pct 2.0
set rail_limit_pct 3.0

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
puts [format "tile report %s: %.2f mW, own drop %.3f %%" $::env(TILE_REPORT) [expr {$tile_watts * 1e3}] \
  $tile_drop_pct]

# libraries, and a load cell for each supply pin of a spread block
read_physical_libraries
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set loads {}
set lef [open $out_dir/loads.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach master_name $spread_masters {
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
    if {[dict exists $loads $pin]} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set side [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
    dict set loads $pin [list $layer $side]
    puts $lef "MACRO ir_load_$pin\n  CLASS BLOCK ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $pin\nEND ir_load_$pin"
  }
}
puts $lef "END LIBRARY"
close $lef
read_lef $out_dir/loads.lef

if {[catch {read_def $::env(IN_DEF)} message]} {
  give_up $keys "$::env(IN_DEF) does not read: $message"
}
set block [ord::get_db_block]
puts "layout $::env(IN_DEF)"

# The platform gives resistance per micron of minimum-width wire in kohm, so set_layer_rc needs Liberty's
# units, which the tile's view brings. No cell library is read: with the cells' Liberty loaded, the solver
# drew far more current in the spine than the instance powers give (9.9% against 0.46% on equal powers).
# M8 and M9 take the extraction rules' values, which the platform leaves out.
read_liberty [lindex $::env(BLOCK_LIBS_TT) 0]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "ohms a square or a cut: [join [lmap layer [$tech getLayers] {
  expr {[$layer getResistance] > 0 ? "[$layer getName] [format %.3f [$layer getResistance]]" : [continue]}
}] {, }]"

# instance power of the top's sign-off run, with the macro power that sign-off adds from the limits
set macro_mw {}
set file [open $::env(LIMITS)]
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
puts "macro power added: [join [lmap {master value} $macro_mw {format "%s %s mW" $master $value}] {, }]"

set file [open $::env(TOP_POWER)]
gets $file header
if {[lsearch -exact [split $header "\t"] total_w] != 5} {
  give_up $keys "$::env(TOP_POWER) has no total_w column"
}
set power {}
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $file

# Every instance gets its power here, zero included, since the solver takes Liberty's power with default
# activity for any instance that has none.
set top_watts 0.0
set missing 0
set tiles {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master_name [[$inst getMaster] getName]
  if {$master_name in $spread_masters} {
    lappend tiles $inst
    continue
  }
  if {![dict exists $power $name]} {
    incr missing
    continue
  }
  set watts [dict get $power $name]
  if {[dict exists $macro_mw $master_name]} {
    set watts [expr {$watts + 1e-3 * [dict get $macro_mw $master_name]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_watts [expr {$top_watts + $watts}]
}
puts [format "top cells: %.2f mW from %s, %d instances not listed" [expr {$top_watts * 1e3}] $::env(TOP_POWER) \
  $missing]
if {$missing} {
  give_up $keys "$missing instances of the layout have no power in $::env(TOP_POWER)"
}
if {![llength $tiles]} {
  give_up $keys "no instance of $spread_masters in the layout"
}

# Each tile leaves the grid through its supply pins as plain wires, and its current is drawn by load cells
# placed along them, equal current per micron of pin. Left on its pins, the solver draws the whole tile's
# current at the centre of each pin shape.
set load_count 0
set tile_loads {}
foreach tile $tiles {
  set tile_name [$tile getName]
  set orient [$tile getOrient]
  if {$orient ni {R0 MX MY R180}} {
    give_up $keys "$tile_name is placed $orient"
  }
  set bbox [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $loads $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      give_up $keys "$tile_name/$pin is not connected"
    }
    $iterm disconnect
    lassign [dict get $loads $pin] layer_name side
    set layer [$tech findLayer $layer_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set shapes {}
    set pin_length 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox xMax] - $x0}]] x0 x1
        } else {
          lassign [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox xMin] + $x1}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$bbox yMax] - $y1}] [expr {[$bbox yMax] - $y0}]] y0 y1
        } else {
          lassign [list [expr {[$bbox yMin] + $y0}] [expr {[$bbox yMin] + $y1}]] y0 y1
        }
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
        lappend shapes [list $x0 $y0 $x1 $y1]
        incr pin_length [expr {max($x1 - $x0, $y1 - $y0)}]
      }
    }
    set load_master [$db findMaster ir_load_$pin]
    set half [expr {[$load_master getWidth] / 2}]
    set names {}
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {max(1, int(double($length) / ($pitch_um * $dbu)))}]
      set watts [expr {$tile_watts * double($length) / $pin_length / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set along [expr {int(($i + 0.5) * $length / $count)}]
        set x [expr {$horizontal ? $x0 + $along : ($x0 + $x1) / 2}]
        set y [expr {$horizontal ? ($y0 + $y1) / 2 : $y0 + $along}]
        set name ir_load_${load_count}
        set load [odb::dbInst_create $block $load_master $name]
        $load setLocation [expr {$x - $half}] [expr {$y - $half}]
        $load setPlacementStatus FIRM
        [$load findITerm $pin] connect $net
        set_pdnsim_inst_power -inst $name -power $watts
        lappend names $name
        incr load_count
      }
    }
    dict set tile_loads $tile_name [$net getName] $names
    puts [format "%s %s: %d shapes on %s, %d loads of %.3f mW" $tile_name $pin [llength $shapes] $layer_name \
      [llength $names] [expr {1e3 * $tile_watts / [llength $names]}]]
  }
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

# drop of each rail, over the whole top and at the tiles' pins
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

set worst_top 0.0
set worst_rail 0.0
foreach net [supply_nets $block] {
  set net_name [$net getName]
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set nominal [expr {$ground ? 0.0 : $supply_volts}]
  if {[catch {analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv \
                -enable_em -em_outfile $out_dir/$net_name.current.csv} message]} {
    give_up $keys "the solver stopped on $net_name: $message"
  }
  set worst {0 {}}
  set worst_at_tile {0 {}}
  set load_names [dict create]
  dict for {tile_name nets} $tile_loads {
    foreach name [dict get $nets $net_name] {
      dict set load_names $name $tile_name
    }
  }
  foreach row [read_voltages $out_dir/$net_name.voltage.csv] {
    lassign $row inst terminal layer x y volts
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop "$inst ($x, $y)"]
    }
    if {[dict exists $load_names $inst] && $drop > [lindex $worst_at_tile 0]} {
      set worst_at_tile [list $drop "[dict get $load_names $inst] pin at ($x, $y)"]
    }
  }
  set sizes [grid_sizes $net]
  dict for {pin entry} $loads {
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
  set top_pct [expr {100.0 * [lindex $worst 0] / $supply_volts}]
  set tile_pct [expr {100.0 * [lindex $worst_at_tile 0] / $supply_volts}]
  puts [format "drop %s: %.3f %% (%.2f mV) at %s" $net_name $top_pct [expr {1e3 * [lindex $worst 0]}] \
    [lindex $worst 1]]
  puts [format "drop %s at the tiles' pins: %.3f %% at %s, with the tile's own %.3f %%: %.3f %%" $net_name \
    $tile_pct [lindex $worst_at_tile 1] $tile_drop_pct [expr {$tile_pct + $tile_drop_pct}]]
  set worst_top [expr {max($worst_top, $top_pct)}]
  set worst_rail [expr {max($worst_rail, $tile_pct + $tile_drop_pct)}]
}

result ir_top [expr {$worst_top <= $top_limit_pct}] \
  [format "static drop of the top with the tiles' current spread over their pins %.3f %% (at most %.1f %%)" \
    $worst_top $top_limit_pct]
result ir_rail [expr {$worst_rail <= $rail_limit_pct}] \
  [format "top drop at a tile's pins plus the tile's own drop %.3f %% (at most %.1f %%)" $worst_rail \
    $rail_limit_pct]
finish
