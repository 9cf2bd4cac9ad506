# Settling time of the registers that sample the core reset synchronizer's output (design review R32). That
# output falls with rst_n at any point of the clock period, so each register that takes it on its data input
# can go metastable. Its worst setup slack, timed flat at the corner, is the time that its output has to settle
# beyond the nominal clock-to-output delay before the registers that it reaches capture it.
source scripts/flat_load.tcl
open_report $::env(REPORT)

set sync [get_cells $::env(RESET_SYNC_REGISTER)]
if {[llength $sync] != 1} {
  error "expected one register '$::env(RESET_SYNC_REGISTER)', found [llength $sync]"
}

# registers whose data input the synchronizer's output reaches through logic alone: the endpoints of its
# timed paths at their data pins
set samplers {}
set paths [find_timing_paths -from $sync -path_delay max -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend samplers [get_full_name [get_cells -of_objects $pin]]
  }
}
set samplers [lsort -unique $samplers]
figure sampling_registers [llength $samplers]
if {[llength $samplers] < 2} {
  error "the synchronizer's output reaches the data input of [llength $samplers] registers"
}

# During the settling cycle, from the clock edge that sampled the fall to the next one, the synchronizer's
# output stays at its reset value: it rises only from the second edge after rst_n rises. Paths that value
# masks carry nothing from a metastable register then, so the settling time is judged with it held.
set output [get_pins -of_objects $sync -filter "direction == output"]
if {[llength $output] != 1} {
  error "expected one output pin of [get_full_name $sync], found [llength $output]"
}
switch [get_property $output lib_pin_name] {
  QN { set held 1 }
  Q { set held 0 }
  default { error "unknown output pin [get_full_name $output]" }
}

# worst setup slack from each sampling register, with every path and with the synchronizer's output held
foreach name $samplers {
  dict set slack $name all [path_slack -from [get_cells $name] -path_delay max]
}
set_case_analysis $held $output
set slacks {}
foreach name $samplers {
  set paths [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths]} {
    set held_slack [get_property [lindex $paths 0] slack]
    lappend slacks $held_slack
    set line [format "settling %7.1f ps held, %7.1f ps all paths, %s" $held_slack [dict get $slack $name all] $name]
    with_output_to_variable text {report_checks -from [get_cells $name] -path_delay max -format full -digits 1}
    section $name $text
  } else {
    set line [format "settling no path held, %7.1f ps all paths, %s" [dict get $slack $name all] $name]
  }
  puts $::report $line
  puts $line
}
# the registers that the core reset does not reset keep what a metastable register leaves in them
set kept [get_cells $::env(KEPT_REGISTERS)]
if {![llength $kept]} {
  error "no register matches '$::env(KEPT_REGISTERS)'"
}
set paths [find_timing_paths -from [get_cells $samplers] -to $kept -path_delay max -group_path_count 1 \
  -endpoint_path_count 1]
if {![llength $paths]} {
  error "no sampling register reaches '$::env(KEPT_REGISTERS)' with the synchronizer's output held"
}
figure settling_kept_min_ps [get_property [lindex $paths 0] slack]
with_output_to_variable text {report_checks -from [get_cells $samplers] -to $kept -path_delay max -format full -digits 1}
section kept_registers $text

if {![llength $slacks]} {
  error "no sampling register has a path with the synchronizer's output held"
}
figure settling_all_paths_min_ps [tcl::mathfunc::min {*}[lmap name $samplers { dict get $slack $name all }]]
figure settling_held_min_ps [tcl::mathfunc::min {*}$slacks]
close_report
