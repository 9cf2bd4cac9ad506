source $::env(FLOW_DIR)/common.tcl

set failures 0

proc result {name ok figure} {
  set key $::env(DESIGN)_$name
  if {$ok} {
    puts [format "PASS  %s: %s" $key $figure]
    exec scripts/pending_row.sh clear $key
  } else {
    puts [format "FAIL  %s: %s" $key $figure]
    exec scripts/pending_row.sh set $key $figure
    incr ::failures
  }
}

# a check that can't read its input fails under every key it would have given
proc give_up {names reason} {
  foreach name $names {
    result $name 0 $reason
  }
  exit 1
}

proc open_layout {names} {
  if {![info exists ::env(IN_DEF)] || ![file readable $::env(IN_DEF)]} {
    give_up $names "no layout to read ([expr {[info exists ::env(IN_DEF)] ? $::env(IN_DEF) : {IN_DEF unset}}])"
  }
  if {[catch {read_physical_libraries; read_def $::env(IN_DEF)} message]} {
    give_up $names "$::env(IN_DEF) does not read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getInsts]]} {
    give_up $names "$::env(IN_DEF) holds no instances"
  }
  puts "layout $::env(IN_DEF)"
  return $block
}

proc finish {} {
  exit [expr {$::failures ? 1 : 0}]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# standard cells of the level's own logic: no macros, blocks, taps or fill
proc is_logic_cell {master} {
  expr {![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# distance from a point to a box {x0 y0 x1 y1}, 0 inside it
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
  expr {hypot($dx, $dy)}
}

# the boxes of the macros and blocks of a layout, in microns
proc block_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# whether a point lies in any box of a list
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
