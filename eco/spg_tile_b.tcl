source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc sorted_by_name {objects} {
  lmap pair [lsort -dictionary -index 0 [lmap object $objects { list [$object getName] $object }]] {
    lindex $pair 1
  }
}

# kept nets and grant buffers of stepping A
set requests [sorted_by_name [lmap net [get_nets -quiet {u_issue_check.request[*]}] { sta::sta_to_db_net $net }]]
set comparisons [lmap net [get_nets -quiet {u_issue_check.pipe_differs[*]}] { sta::sta_to_db_net $net }]
set grant_buffers [sorted_by_name [lmap cell [get_cells -quiet {u_issue_check.g_grant[*].u_grant.u_buffer}] {
  sta::sta_to_db_inst $cell
}]]
if {[llength $requests] != 2 || [llength $comparisons] != 1 || [llength $grant_buffers] != 2} {
  error "expected two kept requests, one lane-pair comparison and two grant buffers, found\
    [llength $requests], [llength $comparisons] and [llength $grant_buffers]"
}
foreach buffer $grant_buffers {
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "[$buffer getName] is a [[$buffer getMaster] getName], not a kept buffer"
  }
}
set signal [dict create request0 [lindex $requests 0] request1 [lindex $requests 1] differs [lindex $comparisons 0]]

# spare cells of the issue-check group, by master
set spares [dict create]
set group_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [$inst getName] $inst }] {spare_issue_0_cell*}]
foreach inst [sorted_by_name [lmap entry $group_cells { lindex $entry 1 }]] {
  dict lappend spares [[$inst getMaster] getName] $inst
}
if {![dict size $spares]} {
  error "no spare cells spare_issue_0_cell*"
}
set group_x 0.0
set group_y 0.0
dict for {master cells} $spares {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set group_x [expr {$group_x + double($x) / $unit}]
    set group_y [expr {$group_y + double($y) / $unit}]
  }
}
set group_count [llength [concat {*}[dict values $spares]]]
set group_x [expr {$group_x / $group_count}]
set group_y [expr {$group_y / $group_count}]

# The core reset leaves the register u_ports.core_rst_n on its inverted output and fans out through
# buffers and inverters. The pointer takes the copy of the active-high reset that is driven nearest the
# group, because the register itself sits at the north edge.
set reset_register [get_cells -quiet {u_ports.core_rst_n*}]
if {[llength $reset_register] != 1} {
  error "no single core reset register u_ports.core_rst_n"
}
set reset_root [[[sta::sta_to_db_inst $reset_register] findITerm QN] getNet]
set reset_net $reset_root
set reset_distance inf
set visit [list [list $reset_root 0]]
set seen [dict create]
while {[llength $visit]} {
  set visit [lassign $visit entry]
  lassign $entry net inverted
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {!$inverted} {
        lassign [$inst getLocation] x y
        set distance [expr {hypot(double($x) / $unit - $group_x, double($y) / $unit - $group_y)}]
        if {$distance < $reset_distance} {
          set reset_net $net
          set reset_distance $distance
        }
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master kind]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend visit [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    }
  }
}
dict set signal reset $reset_net
puts [format "reset taken from %s, driven %.1f um from the group" [$reset_net getName] $reset_distance]

proc take_spare {master} {
  set cells {}
  if {[dict exists $::spares $master]} {
    set cells [dict get $::spares $master]
  }
  if {![llength $cells]} {
    error "the spare group has too few $master"
  }
  dict set ::spares $master [lrange $cells 1 end]
  return [lindex $cells 0]
}

source eco/edit.tcl

# gate kinds and their input pins
set kind {
  INV {INVx4_ASAP7_75t_SL {A}}
  NAND2 {NAND2x2_ASAP7_75t_SL {A B}}
  NOR2 {NOR2x2_ASAP7_75t_SL {A B}}
  AOI22 {AOI22x1_ASAP7_75t_SL {A1 A2 B1 B2}}
}

# one spare gate, its inputs on the named signals and its output a new signal
proc gate {type inputs output} {
  lassign [dict get $::kind $type] master pins
  set inst [take_spare $master]
  foreach pin $pins input $inputs {
    reconnect [$inst findITerm $pin] [dict get $::signal $input]
  }
  dict set ::signal $output [[$inst findITerm Y] getNet]
  puts [format "%-12s %-22s %s" $output $master [$inst getName]]
}

global_route -start_incremental

# priority pointer, high when lane 1 comes first
set pointer_flop [take_spare SDFHx1_ASAP7_75t_L]
set pointer_clock [[$pointer_flop findITerm CLK] getNet]
if {$pointer_clock eq "NULL" || ![string match clknet* [$pointer_clock getName]]} {
  error "the pointer flop [$pointer_flop getName] is not on a clock leaf"
}
puts "pointer flop [$pointer_flop getName] on [$pointer_clock getName]"
dict set signal pointer_n [[$pointer_flop findITerm QN] getNet]
gate INV {pointer_n} pointer

# a lane loses its adder to the other lane when both name it and the other comes first
gate NOR2 {pointer_n differs} lane1_ahead
gate NOR2 {pointer differs} lane0_ahead
gate INV {request0} request0_n
gate INV {request1} request1_n
gate AOI22 {request0_n request0_n request1 lane1_ahead} grant0
gate AOI22 {request1_n request1_n request0 lane0_ahead} grant1

# the new grants drive the kept grant buffers in place of the fixed-priority grants
foreach buffer $grant_buffers lane {0 1} {
  reconnect [$buffer findITerm A] [dict get $signal grant$lane]
}

# the pointer turns over after every cycle in which both lanes request one adder
gate NAND2 {request0 request1} both_n
gate NOR2 {both_n differs} conflict
gate INV {conflict} conflict_n
gate AOI22 {conflict pointer_n conflict_n pointer} next_n
gate NOR2 {reset next_n} next
reconnect [$pointer_flop findITerm D] [dict get $signal next]

# sticky missing-column flag on the spare flops beside spare_in[0] and spare_out[0]
proc spare_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare cell $name"
  }
  return $inst
}

set clear_flop [spare_instance spare_sparein0_0_cell0]
set flag_flop [spare_instance spare_spareout0_0_cell0]
foreach flop [list $clear_flop $flag_flop] {
  set clock [[$flop findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet* [$clock getName]]} {
    error "the flag flop [$flop getName] is not on a clock leaf"
  }
  puts "flag flop [$flop getName] on [$clock getName]"
}

set missing_buffer [get_cells -quiet u_rank.u_column_missing.u_buffer]
if {[llength $missing_buffer] != 1} {
  error "no kept missing-column buffer u_rank.u_column_missing.u_buffer"
}
set missing_buffer [sta::sta_to_db_inst $missing_buffer]
if {![string match BUF* [[$missing_buffer getMaster] getName]]} {
  error "[$missing_buffer getName] is a [[$missing_buffer getMaster] getName], not a kept buffer"
}
dict set signal missing [[$missing_buffer findITerm Y] getNet]

# the spare group nearest a cell that still holds a free spare of this master, as the pool of take_spare
proc nearest_spares {target master} {
  lassign [$target getLocation] target_x target_y
  set nearest_group {}
  set nearest_distance inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master
        || ![regexp {^(spare_[0-9]+_[0-9]+|spare_reach_[0-9]+)_cell} [$inst getName] -> group]} continue
    if {[[$inst findITerm Y] getNet] in [dict values $::signal]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot(double($x - $target_x), double($y - $target_y)) / $::unit}]
    if {$distance < $nearest_distance} {
      set nearest_group $group
      set nearest_distance $distance
    }
  }
  if {$nearest_group eq ""} {
    error "no spare $master near [$target getName]"
  }
  set ::spares [dict create]
  set group_cells [lsearch -all -inline -glob [lmap inst [$::block getInsts] { list [$inst getName] $inst }] ${nearest_group}_cell*]
  foreach inst [sorted_by_name [lmap entry $group_cells { lindex $entry 1 }]] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] in [dict values $::signal]} continue
    dict lappend ::spares [[$inst getMaster] getName] $inst
  }
  puts [format "gates from %s, %.1f um from %s" $nearest_group $nearest_distance [$target getName]]
}

# AND-OR gates with both inputs of one pair on a signal, and the other pairs left on the tie, are buffers
dict set kind AO222 {AO222x2_ASAP7_75t_L {A1 A2}}
dict set kind AO22 {AO22x2_ASAP7_75t_L {A1 A2}}
dict set kind AOI22_L {AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}}

# flag_clear_q holds spare_in[0]. The port's hold budget is zero at the mean clock arrival and the clear
# flop's leaf is 25 ps late at FF, so a direct wire misses hold by 38 ps. Six spare buffers of the two
# nearest groups close it and leave the port's setup at SS with margin.
dict set signal clear [[$block findBTerm {spare_in[0]}] getNet]

# Every switching port meets a buffer or an inverter first, and the groups hold no buffer, so each spare
# port goes through a pair of spare inverters.
dict set kind INV_L {INVx4_ASAP7_75t_L {A}}
nearest_spares $clear_flop INVx4_ASAP7_75t_L
gate INV_L {clear} clear_port_n
gate INV_L {clear_port_n} clear_port
dict set signal clear [dict get $signal clear_port]

nearest_spares $clear_flop AO222x2_ASAP7_75t_L
set stage 0
foreach type {AO222 AO222 AO22 AO22 AO222 AO222} {
  set master [lindex [dict get $kind $type] 0]
  if {![dict exists $spares $master] || ![llength [dict get $spares $master]]} {
    nearest_spares $clear_flop $master
  }
  gate $type [lrepeat [llength [lindex [dict get $kind $type] 1]] clear] clear_delay$stage
  dict set signal clear [dict get $signal clear_delay$stage]
  incr stage
}
reconnect [$clear_flop findITerm D] [dict get $signal clear]
dict set signal clear_n [[$clear_flop findITerm QN] getNet]

# The flag flop's QN keeps the scan input that it feeds and drives spare_out[0] through two spare
# inverters. The tie cell keeps a net of its own with no load, as every unused spare output has, so the
# netlist keeps the cell.
set flag_port_net [[$block findBTerm {spare_out[0]}] getNet]
foreach iterm [$flag_port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie [$iterm getInst]
    unprotect $tie $flag_port_net
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block [$tie getName]_[[$iterm getMTerm] getName]]
    puts "spare_out\[0\] tie [$tie getName] moved to its own net"
  }
}
dict set signal flag [[$flag_flop findITerm QN] getNet]
nearest_spares $flag_flop INVx4_ASAP7_75t_L
gate INV_L {flag} flag_port_n
set port_driver [take_spare INVx4_ASAP7_75t_L]
reconnect [$port_driver findITerm A] [dict get $signal flag_port_n]
set driver_old_net [[$port_driver findITerm Y] getNet]
unprotect $driver_old_net
reconnect [$port_driver findITerm Y] $flag_port_net
puts [format "%-12s %-22s %s" spare_out0 INVx4_ASAP7_75t_L [$port_driver getName]]
set touched [lsearch -all -inline -exact -not $touched $driver_old_net]
set protected [lsearch -all -inline -exact -not $protected $driver_old_net]
if {[$driver_old_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$driver_old_net getWire]
}
odb::dbNet_destroy $driver_old_net

# column_flag_n is cleared by a missing column and set by flag_clear_q, so its next value is
# !(missing | (!flag_clear_q & !column_flag_n)), one AOI22 with its second pair on the missing column
nearest_spares $flag_flop AOI22x1_ASAP7_75t_L
gate AOI22_L {clear_n flag missing missing} flag_next_n
reconnect [$flag_flop findITerm D] [dict get $signal flag_next_n]

# the registers of the changed RTL that the spare flops hold, for the equivalence check (synthesis names a
# one-bit register without its index)
set stream [open [file join [file dirname $::env(OUT_DB)] registers.txt] w]
puts $stream "[$pointer_flop getName] u_issue_check.priority_lane"
puts $stream "[$clear_flop getName] flag_clear_q"
puts $stream "[$flag_flop getName] column_flag_n"
close $stream

# route the changed nets again
release_touched
puts "nets rerouted: [llength $touched]"
puts [join [lsort -dictionary [lmap net $touched { $net getName }]] "\n"]
global_route -end_incremental
detailed_route -output_drc [report_file eco_b.drc] -droute_end_iter 64
check_antennas -report_file [report_file eco_b.antenna]
report_unrouted [report_file eco_b.unrouted]
save_design
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file rootname $::env(OUT_DB)].v
