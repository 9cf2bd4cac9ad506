set touched {}
set protected {}

# Spare cells, tie nets and kept nets carry dont_touch, which the database edits refuse, so each flag is
# cleared for the edit and set again at the end.
proc unprotect {args} {
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::protected $object
    }
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  unprotect [$iterm getInst] $old $net
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ni $::touched} {
      lappend ::touched $old
    }
  }
  $iterm connect $net
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# dont_touch back on, and the old wires of every changed net gone
proc release_touched {} {
  foreach object $::protected {
    $object setDoNotTouch 1
  }
  foreach net $::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the changed nets and the spares used, listed under the change's name, and the changed nets routed again
proc route_change {name used} {
  release_touched
  set stream [open [report_file $name.nets] w]
  foreach net [lsort [lmap net $::touched { $net getName }]] {
    puts $stream $net
  }
  close $stream
  set stream [open [report_file $name.spares] w]
  foreach entry $used {
    puts $stream [format "%-18s %-22s %-24s %6.1f %6.1f" {*}$entry]
  }
  close $stream
  puts "nets rerouted: [llength $::touched]"
  global_route -end_incremental
  detailed_route -output_drc [report_file $name.drc] -droute_end_iter 64
  check_antennas -report_file [report_file $name.antenna]
  report_unrouted [report_file $name.unrouted]
  save_design
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file rootname $::env(OUT_DB)].v
}
