source scripts/timing_common.tcl
source flow/common.tcl
set folder $::env(HANDOFF_FOLDER)
set design $::env(DESIGN)
set mode $::env(MODE)
set corners {SS FF}

define_corners {*}$corners
foreach corner $corners {
  set libraries [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) [lmap block $::env(BLOCKS) { string cat $block _ $corner .lib }]]
  foreach library $libraries {
    require_input $library
    read_liberty -corner $corner $library
  }
}
read_netlists $design [list $folder/$design.v]

# the hand-off SDC is read before the parasitics, which then time its port loads
set sdc $folder/${design}_$mode.sdc
require_input $sdc
read_sdc $sdc
foreach corner $corners {
  read_parasitics $folder/${design}_$corner.spef -corner $corner
}

set status 0
set missing [check_annotation]
puts "note $design $mode: $missing drivers without parasitics"

with_output_to_variable text {check_setup -unconstrained_endpoints -no_clock}
set unclocked [regexp -all -line {^\s+\S} $text]
puts "note $design $mode: check_setup lists $unclocked objects"

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "note %s %s: setup %.2f ps, hold %.2f ps" $design $mode $setup $hold]

# The final stage times the func mode with scan_en free, so that hold repair also covers the shift paths.
# The same is done here before the figures are compared.
if {$mode eq "func"} {
  free_scan_enable
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "note %s %s with scan_en free: setup %.2f ps, hold %.2f ps" $design $mode $setup $hold]

  proc flow_figure {path} {
    require_input $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> value]} {
      error "no worst slack in $path"
    }
    return $value
  }
  foreach {name ours file} [list setup $setup final.wns hold $hold final.hold] {
    set flow [flow_figure [file join $::env(FLOW_REPORTS) $file]]
    set verdict [expr {abs($ours - $flow) <= 1.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set status 1
    }
    puts [format "%s %s %s: %s %.2f ps from the hand-off with scan_en free, %.2f ps in the final stage" $verdict $design \
      $mode $name $ours $flow]
  }
}

exit $status
