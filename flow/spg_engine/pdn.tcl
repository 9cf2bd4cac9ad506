# the platform gives M8 and M9 no resistance, and drop analysis stops without one
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Over each tile the grid is a stack of M7 and M9 pairs every 5.508 um with M8 rows on each pair of the
# tile's M6 pins, so that a pair stands over the tile's centre, where sign-off's drop check draws the
# tile's whole current. The M9 pitch is 1/32 of the tile pitch, so the spine's M9 lines up with every tile.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tiles [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "spg_tile" ? $inst : [continue]}}]]
set tile_master [[lindex $tiles 0] getMaster]
set tile_x0 [expr {[lindex [[lindex $tiles 0] getLocation] 0] / double($dbu)}]
set tile_pitch [expr {([lindex [[lindex $tiles 1] getLocation] 0] - [lindex [[lindex $tiles 0] getLocation] 0]) / double($dbu)}]
set pair_pitch [expr {$tile_pitch / 32}]
foreach tile $tiles {
  set steps [expr {([lindex [$tile getLocation] 0] / double($dbu) - $tile_x0) / $pair_pitch}]
  if {abs($steps - round($steps)) > 1e-6 || [$tile getOrient] ne "R0"} {
    error "[$tile getName] is off the grid's pitch of $pair_pitch um or not placed R0"
  }
}

# The tile's supply pins are rows of one layer: every shape of both nets spans the same x, each net's shapes
# stand at one pitch, and each VSS shape lies the same distance below a VDD shape, far enough for the M8 rows
# to stand apart and close enough for them to fit in a pitch. Any other pattern stops the grid. Positions are
# counted as twice the centres, in whole database units.
proc pin_rows {master net dbu} {
  set rows {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend rows [list [expr {[$box yMin] + [$box yMax]}] [$box xMin] [$box xMax] [[$box getTechLayer] getName]]
    }
  }
  if {[llength $rows] < 2} {
    error "the tile's $net pin has [llength $rows] shapes, and the grid needs rows at a pitch"
  }
  lsort -integer -index 0 $rows
}
set rows_vdd [pin_rows $tile_master VDD $dbu]
set rows_vss [pin_rows $tile_master VSS $dbu]
if {[llength $rows_vdd] != [llength $rows_vss]} {
  error "the tile has [llength $rows_vdd] VDD and [llength $rows_vss] VSS pin shapes"
}
set first_vdd [lindex $rows_vdd 0]
set pin_pitch_2dbu [expr {[lindex $rows_vdd 1 0] - [lindex $first_vdd 0]}]
set pair_gap_2dbu [expr {[lindex $first_vdd 0] - [lindex $rows_vss 0 0]}]
foreach vdd $rows_vdd vss $rows_vss index [lsearch -all $rows_vdd *] {
  if {[lrange $vdd 1 end] ne [lrange $first_vdd 1 end] || [lrange $vss 1 end] ne [lrange $first_vdd 1 end]} {
    error "the tile's pin shapes at y [lindex $vdd 0] / [lindex $vss 0] differ in x span or layer from the first"
  }
  if {[lindex $vdd 0] - [lindex $first_vdd 0] != $index * $pin_pitch_2dbu || [lindex $vdd 0] - [lindex $vss 0] != $pair_gap_2dbu} {
    error "the tile's pin pair [expr {$index + 1}] is off the pitch of [expr {$pin_pitch_2dbu / 2.0 / $dbu}] um or the pair gap of [expr {$pair_gap_2dbu / 2.0 / $dbu}] um"
  }
}
set pin_pitch [expr {$pin_pitch_2dbu / 2.0 / $dbu}]
set pin_y(VDD) [expr {[lindex $first_vdd 0] / 2.0 / $dbu}]
set pin_y(VSS) [expr {[lindex $rows_vss 0 0] / 2.0 / $dbu}]
set pin_centre_x [expr {([lindex $first_vdd 1] + [lindex $first_vdd 2]) / 2.0 / $dbu}]
set row_width 0.48
set row_overhang 0.08
set row_spacing [expr {$pin_y(VDD) - $pin_y(VSS) + 2 * $row_overhang - $row_width}]
if {$row_spacing <= 0 || $row_spacing + 2 * $row_width >= $pin_pitch} {
  error "VSS pins [expr {$pair_gap_2dbu / 2.0 / $dbu}] um below VDD at a pitch of $pin_pitch um leave no room for the M8 rows"
}

# VDD strap of each pair 0.308 um west of the pins' centre and VSS 0.308 east of it
set pair_offset [expr {fmod($pin_centre_x - 0.308, $pair_pitch)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_pair_offset [expr {fmod($tile_x0 - $core_x0 + $pin_centre_x - 0.308, $pair_pitch)}]

# standard-cell rails and the spine mesh, with supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.136 -pitch $pair_pitch -offset $core_pair_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays above M6 break the cut spacing rules, so these connections get a wider cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 pairs on the tile's M6 pins, and M8 rows 0.08 um outside each pin pair, under the spine's M9
define_pdn_grid -name tile -macro -cells spg_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.072 -pitch $pair_pitch -offset $pair_offset \
  -starts_with POWER
add_pdn_stripe -grid tile -layer M8 -width $row_width -spacing $row_spacing \
  -pitch $pin_pitch -offset [expr {fmod($pin_y(VSS) - $row_overhang, $pin_pitch)}] -starts_with GROUND
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# RAMs: the M5 straps land on their M4 rails
define_pdn_grid -name ram -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid ram -layers {M4 M5}
