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
