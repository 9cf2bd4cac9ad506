source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# a level with several clock domains stitches by its own script
if {[file exists $::env(LEVEL_DIR)/stitch.tcl]} {
  source $::env(LEVEL_DIR)/stitch.tcl
  save_design
  exit
}

# the scan flops by their place after the first global placement; the level has one clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
if {![llength $flops]} {
  error "no scan flops to stitch"
}

# cut the core into one column a chain of equal flop counts, and run each chain up and down rows of
# its column so that every link is short
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set row_pitch [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set report [open [report_file stitch.rpt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set column [lrange $flops $first $last]
  set ordered {}
  foreach entry $column {
    lassign $entry x y inst
    set band [expr {$y / $row_pitch}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # scan_in, then QN of each flop into SI of the next, and the last QN to scan_out
  set port [expr {$first_port + $chain}]
  set input [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous $input
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low until now: its tie cell goes, and the port joins the last flop's output
  set output [$block findBTerm "scan_out\[$port\]"]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $output disconnect
  odb::dbNet_destroy $tied
  $output connect $previous
  puts $report "chain $chain: [llength $ordered] flops, from [[lindex $ordered 0 2] getName] to [[lindex $ordered end 2] getName]"
}
close $report
save_design
