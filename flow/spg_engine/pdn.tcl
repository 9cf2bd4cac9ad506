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

# lowest pin shape of each net, in the tile's own coordinates
foreach pin {VDD VSS} {
  set lowest {}
  foreach box [[lindex [[$tile_master findMTerm $pin] getMPins] 0] getGeometry] {
    if {$lowest eq "" || [$box yMin] < [$lowest yMin]} {
      set lowest $box
    }
  }
  set pin_y($pin) [expr {([$lowest yMin] + [$lowest yMax]) / 2.0 / $dbu}]
  set pin_centre_x [expr {([$lowest xMin] + [$lowest xMax]) / 2.0 / $dbu}]
}
set pin_pitch 5.4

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
add_pdn_stripe -grid tile -layer M8 -width 0.48 -spacing [expr {$pin_y(VDD) - $pin_y(VSS) + 0.16 - 0.48}] \
  -pitch $pin_pitch -offset [expr {fmod($pin_y(VSS) - 0.08, $pin_pitch)}] -starts_with GROUND
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# RAMs: the M5 straps land on their M4 rails
define_pdn_grid -name ram -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid ram -layers {M4 M5}
