set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# macro pins must fall on the top's tracks. the RAM pins are on M4, so every macro sits on the 0.048 um M4
# pitch. the tile's ports on M3 and M5 follow the tile's own tracks, which line up with the top's only when the
# tile moves by a multiple of both pitches and of the site, 0.432 um.
set site 0.054
set track 0.048
set tile_step 0.432

proc microns {value} {
  expr {double($value) / $::unit}
}

proc snap {value pitch {origin 0}} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc place {inst x y orientation step} {
  set x [snap $x $step]
  set y [snap $y $::track]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc soft_blockage {x0 y0 x1 y1} {
  set shape [odb::dbBlockage_create $::block [expr {round($x0 * $::unit)}] [expr {round($y0 * $::unit)}] \
    [expr {round($x1 * $::unit)}] [expr {round($y1 * $::unit)}]]
  $shape setSoft
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# tiles in a row along the south edge
set tiles [instances_of spg_tile]
lassign [size_of spg_tile] tile_width tile_height
set tile_pitch [expr {floor((($core_x1 - $core_x0) - $tile_width) / 3 / $tile_step + 1e-6) * $tile_step}]
set tile_channel [expr {$tile_pitch - $tile_width}]
if {[llength $tiles] != 4 || $tile_channel > 12.0 || $tile_channel < 0} {
  error [format "four tiles with channels of at most 12 um expected, found %d and %.2f um" [llength $tiles] $tile_channel]
}
set tile_x {}
foreach tile $tiles {
  set x [expr {$core_x0 + [llength $tile_x] * $tile_pitch}]
  place $tile $x $core_y0 R0 $tile_step
  lappend tile_x [microns [lindex [$tile getLocation] 0]]
}
set tile_top [expr {$core_y0 + $tile_height}]
set bank_y [expr {$tile_top + $::env(BANK_CHANNEL)}]

# RAMs stacked down from the north edge, two M4 pitches apart. where they abut, the wire into the lowest
# read-data pin of the upper RAM passes within M4 spacing of the lower RAM's obstruction.
proc stack {master_name x orientation} {
  lassign [size_of $master_name] width height
  set top [expr {$::core_y1 - $::env(PIN_EDGE_GAP)}]
  foreach ram [instances_of $master_name] {
    place $ram $x [expr {$top - $height}] $orientation $::site
    set top [expr {[microns [[$ram getBBox] yMin]] - 2 * $::track}]
  }
  return $width
}

# extent-table RAMs by the west edge, pins east towards the dispatcher
set extent_x [expr {$core_x0 + $::env(WEST_BAND)}]
set extent_width [stack fakeram7_256x32 $extent_x MY]

# write-combining buffers at the east edge, pins west towards the write merge
lassign [size_of fakeram7_64x256] combine_width
set combine_x [expr {$core_x1 - $combine_width}]
stack fakeram7_64x256 $combine_x R0

# B banks, a mirrored pair over each tile with the crossbar slice between them. the end pairs move inwards
# where the RAMs at the west and east edges need their pin channels.
lassign [size_of fakeram_256x128] bank_width bank_height
set slice $::env(SLICE_WIDTH)
set pin_channel $::env(PIN_CHANNEL)
set first_centre [expr {$extent_x + $extent_width + $pin_channel + $bank_width + $slice / 2}]
set last_centre [expr {$combine_x - $pin_channel - $bank_width - $slice / 2}]
set banks [instances_of fakeram_256x128]
set slices {}
foreach x $tile_x {
  set centre [expr {min(max($x + $tile_width / 2, $first_centre), $last_centre)}]
  lassign [lrange $banks 0 1] west east
  set banks [lrange $banks 2 end]
  place $west [expr {$centre - $slice / 2 - $bank_width}] $bank_y MY $site
  place $east [expr {$centre + $slice / 2}] $bank_y R0 $site
  lappend slices $centre
}

# pin-side keep-outs let the router reach every RAM pin. they are soft because the taps and spares are fixed
# before placement and may stand in them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "spg_tile"} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    soft_blockage $x1 $y0 [expr {$x1 + $pin_channel / 2}] $y1
  } else {
    soft_blockage [expr {$x0 - $pin_channel / 2}] $y0 $x0 $y1
  }
}

# the bank bus channel and the channels between tiles stay open for routing
soft_blockage $core_x0 $tile_top $core_x1 $bank_y
foreach x [lrange $tile_x 1 end] {
  soft_blockage [expr {$x - $tile_channel}] $core_y0 $x $tile_top
}

# pins
proc port_bits {name} {
  set found {}
  set prefix "$name\["
  foreach bterm [$::block getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[string first $prefix $bit] == 0} {
      lappend found [list [string range $bit [string length $prefix] end-1] $bit]
    }
  }
  if {![llength $found]} {
    error "no port named $name"
  }
  lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# spread the ports' bits evenly along one edge between two coordinates, in the order given
proc place_row {ports edge layer from to} {
  set bits {}
  foreach port $ports {
    lappend bits {*}[port_bits $port]
  }
  set die [$::block getDieArea]
  set step [expr {($to - $from) / ([llength $bits] - 1)}]
  set position $from
  foreach bit $bits {
    if {$edge eq "north"} {
      set location [list [snap $position $::track 0.012] [microns [$die yMax]]]
      set size {0.024 0.384}
    } else {
      set location [list [microns [$die xMin]] [snap $position $::track 0.012]]
      set size {0.384 0.024}
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# axi ports on the north edge in the router stop's order, read port west and write port east
set middle [expr {($core_x0 + $core_x1) / 2}]
set edge_gap $::env(PIN_EDGE_GAP)
place_row {axi_rd_arvalid axi_rd_arready axi_rd_arid axi_rd_araddr axi_rd_arlen axi_rd_arsize axi_rd_arburst
  axi_rd_rvalid axi_rd_rready axi_rd_rid axi_rd_rdata axi_rd_rresp axi_rd_rlast} \
  north M5 [expr {$core_x0 + $edge_gap}] [expr {$middle - $edge_gap}]
place_row {axi_wr_awvalid axi_wr_awready axi_wr_awid axi_wr_awaddr axi_wr_awlen axi_wr_awsize axi_wr_awburst
  axi_wr_wvalid axi_wr_wready axi_wr_wdata axi_wr_wstrb axi_wr_wlast axi_wr_bvalid axi_wr_bready axi_wr_bid axi_wr_bresp} \
  north M5 [expr {$middle + $edge_gap}] [expr {$core_x1 - $edge_gap}]

# register port, clocks, resets and test pins on the west edge of the spine, north to south
place_row {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata clk rst_n
  test_mode scan_en scan_in scan_out} \
  west M4 [expr {$core_y1 - $edge_gap}] [expr {$tile_top + $edge_gap}]

puts [format "tiles at x %s, bank pair centres %s, tile channel %.2f um" \
  [lmap x $tile_x { format %.2f $x }] [lmap x $slices { format %.2f $x }] $tile_channel]
