set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set site 0.054
set row 0.27
set tile_master [[ord::get_db] findMaster spg_tile]
set tile_width [expr {ceil(double([$tile_master getWidth]) / $unit / $site - 1e-6) * $site}]
set tile_height [expr {ceil(double([$tile_master getHeight]) / $unit / $row - 1e-6) * $row}]
set bank_height [expr {double([[[ord::get_db] findMaster fakeram_256x128] getHeight]) / $unit}]

# four tiles and three channels wide. the spine holds the bank row and grows beyond that to keep the outline
# at the aspect ratio of the specification.
set core_width [expr {4 * $tile_width + 3 * $::env(TILE_CHANNEL)}]
set die_width [expr {$core_width + 2 * $::env(CORE_MARGIN)}]
set spine [expr {max($::env(BANK_CHANNEL) + $bank_height + $::env(NORTH_BAND),
  $die_width / $::env(ASPECT_RATIO) - 2 * $::env(CORE_MARGIN) - $tile_height)}]
set spine [expr {ceil($spine / $row - 1e-6) * $row}]
set core_height [expr {$tile_height + $spine}]
set margin $::env(CORE_MARGIN)
set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die_area [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "outline %.3f x %.3f um, aspect %.2f, spine %.2f um" [lindex $die_area 2] [lindex $die_area 3] \
  [expr {[lindex $die_area 2] / [lindex $die_area 3]}] $spine]
