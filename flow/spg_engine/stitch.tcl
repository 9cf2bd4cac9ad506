set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_ports {clk reg_clk}

# the clock port behind a flop, through clock gates and the buffers that synthesis may have left on the clock
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::clock_ports} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock domain and place
set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock from a clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

# the core flops take three chains, cut into strips of equal counts from south to north, and the register-port
# flops the fourth, so that no chain crosses between the asynchronous clocks.
proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set size [llength $flops]
  set found {}
  for {set strip 0} {$strip < $count} {incr strip} {
    lappend found [lrange $flops [expr {$strip * $size / $count}] [expr {($strip + 1) * $size / $count - 1}]]
  }
  return $found
}
set chains [strips [dict get $domains clk] [expr {$::env(SCAN_CHAINS) - 1}]]
lappend chains [dict get $domains reg_clk]

# the scan ports are on the west edge, so each chain runs east through the lower half of its strip and back
# west through the upper half. within a half it goes up and down columns, so that every link is short.
set column_width [expr {round(20.0 * $unit)}]
set report [open [report_file stitch.rpt] w]
set port $first_port
foreach strip $chains {
  lassign [strips $strip 2] lower upper
  set ordered {}
  foreach entry $lower {
    lassign $entry x y inst
    set column [expr {$x / $column_width}]
    lappend ordered [list 0 $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  foreach entry $upper {
    lassign $entry x y inst
    set column [expr {$x / $column_width}]
    lappend ordered [list 1 [expr {-$column}] [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]]
  set flops [lmap entry $ordered { lindex $entry 3 }]

  # a chain must not end on the first stage of a synchronizer, so such a flop trades places with the one before
  if {[string match *sync.first_stage* [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low until now: the tie cell goes, and the port joins the last flop's output
  set output [$block findBTerm "scan_out\[$port\]"]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $output disconnect
  if {![llength [$tied getITerms]]} {
    odb::dbNet_destroy $tied
  }
  $output connect $previous
  puts $report "chain $port: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr port
}
close $report
