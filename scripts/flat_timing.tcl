source scripts/flat_load.tcl

open_report $::env(REPORT)
figure unannotated_drivers [check_annotation]

# whole design
figure setup_wns_ps [sta::worst_slack -max]
figure setup_tns_ps [sta::total_negative_slack -max]
figure hold_wns_ps [sta::worst_slack -min]
figure hold_tns_ps [sta::total_negative_slack -min]
figure setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
figure hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set report_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
with_output_to_variable text [concat report_checks -path_delay max -group_path_count 3 $report_options]
section setup_worst $text
with_output_to_variable text [concat report_checks -path_delay min -group_path_count 3 $report_options]
section hold_worst $text

# register pins of the top and of each tile

foreach kind {clock data} {
  foreach pin [all_registers -${kind}_pins] {
    dict lappend ${kind}_pins [level_of $pin] $pin
  }
}
set tile_clock_pins [concat {*}[lmap tile $tiles { dict get $clock_pins $tile }]]
set tile_data_pins [concat {*}[lmap tile $tiles { dict get $data_pins $tile }]]

# paths across a tile boundary
set crossings [list \
  out [list -from $tile_clock_pins -to [dict get $data_pins top]] \
  in [list -from [dict get $clock_pins top] -to $tile_data_pins]]
foreach {direction ends} $crossings {
  foreach {check delay} {setup max hold min} {
    figure cross_${direction}_${check}_wns_ps [path_slack -path_delay $delay {*}$ends]
    with_output_to_variable text [concat report_checks -path_delay $delay $ends -group_path_count 3 \
      -endpoint_path_count 1 $report_options]
    section cross_${direction}_${check} $text
  }
}

# paths inside each tile, for comparison with the tile timed alone
foreach tile $tiles {
  set ends [list -from [dict get $clock_pins $tile] -to [dict get $data_pins $tile]]
  figure ${tile}_setup_wns_ps [path_slack -path_delay max {*}$ends]
  figure ${tile}_hold_wns_ps [path_slack -path_delay min {*}$ends]
}

# both trees together
set sinks [clock_sinks clk]
foreach pin $sinks {
  dict lappend sink_levels [level_of $pin] $pin
}
latency_figures clk_top [latencies [dict get $sink_levels top]]
foreach tile $tiles {
  latency_figures clk_$tile [latencies [dict get $sink_levels $tile]]
}
latency_figures clk [latencies $sinks]
port_register_figures clk $sinks $::env(PORT_SKIP)
close_report
