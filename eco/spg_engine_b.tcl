source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# registers by the name synthesis gave them, unescaped and before the suffix of their flop kind
set registers_by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers_by_name [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers_by_name $name] || [llength [dict get $::registers_by_name $name]] != 1} {
    error "expected one register $name"
  }
  dict get $::registers_by_name $name
}

# Truth tables of the nets that the register block decodes from these registers, over every value of
# them. Each table is a bit mask with one bit for each value.
set variables {}
for {set k 0} {$k < 10} {incr k} {
  lappend variables index$k "u_reg_front.take_index\[$k\]"
}
for {set t 0} {$t < 4} {incr t} {
  lappend variables wdata$t "u_reg_front.take_wdata\[$t\]"
}
lappend variables write u_reg_front.take_write pending u_reg_front.pending reset_n csr_rst_n
set count [expr {[llength $variables] / 2}]
set size [expr {1 << $count}]
set all [expr {(1 << $size) - 1}]

# the mask of variable k: runs of 2^k zeros and 2^k ones, written in hexadecimal
proc variable_mask {k} {
  set digits [expr {$::size / 4}]
  switch $k {
    0 { set pattern [string repeat A $digits] }
    1 { set pattern [string repeat C $digits] }
    default {
      set run [expr {1 << ($k - 2)}]
      set pattern [string repeat [string cat [string repeat F $run] [string repeat 0 $run]] [expr {$digits / $run / 2}]]
    }
  }
  expr "0x$pattern"
}

set table [dict create]
set register_cells {}
set k 0
foreach {name register_name} $variables {
  set inst [register $register_name]
  lappend register_cells $inst
  # the scan flops have only an inverted output
  dict set table [[$inst findITerm QN] getNet] [expr {$all ^ [variable_mask $k]}]
  dict set variable_index $name $k
  incr k
}
set csr_point [centre [lmap inst $register_cells { location $inst }]]

# liberty functions of the combinational cells, as Tcl expressions on their input pins
set functions [dict create]
proc cell_function {master} {
  if {[dict exists $::functions $master]} {
    return [dict get $::functions $master]
  }
  set result {}
  if {![regexp {^(SDF|DFF|ICG|TIE)} $master]} {
    foreach pin [get_lib_pins -quiet */$master/*] {
      set function [get_property $pin function]
      if {[get_property $pin direction] eq "output" && $function ne ""} {
        set expression [string map {! ~ * & + |} $function]
        regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {$value(\1)} expression
        lappend result [get_property $pin name] $expression
        break
      }
    }
  }
  dict set ::functions $master $result
  return $result
}

set queue [dict keys $table]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set function [cell_function [[$inst getMaster] getName]]
    if {![llength $function]} continue
    lassign $function output expression
    set output_net [[$inst findITerm $output] getNet]
    if {$output_net eq "NULL" || [dict exists $table $output_net]} continue
    array unset value
    set known 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set input_net [$input getNet]
      if {$input_net eq "NULL" || ![dict exists $table $input_net]} {
        set known 0
        break
      }
      set value([[$input getMTerm] getName]) [dict get $table $input_net]
    }
    if {!$known} continue
    dict set table $output_net [expr "($expression) & \$all"]
    lappend queue $output_net
  }
}
puts "register block nets with a known function: [dict size $table]"

# table of a condition, a bitwise expression of the variables' tables
proc truth_table {condition} {
  dict for {name k} $::variable_index {
    set $name [variable_mask $k]
  }
  expr "($condition) & \$::all"
}

# the net driven nearest the register block that has this function
proc net_of {condition} {
  set mask [truth_table $condition]
  set found NULL
  set best inf
  dict for {net function} $::table {
    if {$function != $mask} continue
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
    lassign [location $driver] x y
    set distance [expr {abs($x - [lindex $::csr_point 0]) + abs($y - [lindex $::csr_point 1])}]
    if {$distance < $best} {
      set found $net
      set best $distance
    }
  }
  if {$found eq "NULL"} {
    error "no net of the register block has the function $condition"
  }
  puts [format "%-52s %s" $condition [$found getName]]
  return $found
}

# Stepping A decodes parts of index 60 (bits 5:2 set, the others clear) for its own registers. The change
# takes those parts and the register outputs of bits 4 and 5 instead of decoding all ten bits again.
set signal [dict create]
dict set signal low_high_clear [net_of {~$index0 & ~$index1 & ~$index8 & ~$index9}]
dict set signal middle_clear [net_of {~$index6 & ~$index7}]
dict set signal bits_3_2_n [net_of {~($index2 & $index3)}]
dict set signal index4_n [net_of {~$index4}]
dict set signal index5_n [net_of {~$index5}]
dict set signal write_strobe_n [net_of {~($pending & $reset_n & $write)}]
dict set signal read_strobe_n [net_of {~($pending & $reset_n & ~$write)}]
dict set signal reset [net_of {~$reset_n}]
for {set t 0} {$t < 4} {incr t} {
  dict set signal wdata$t [net_of "\$wdata$t"]
}

# spare cells by master
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_*_cell* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

# the unused spare of a master nearest to a point
proc take_spare {master point} {
  set best inf
  set found NULL
  foreach inst [dict get $::spares $master] {
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
      set found $inst
    }
  }
  if {$found eq "NULL"} {
    error "no spare $master left"
  }
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $found]
  return $found
}

source eco/edit.tcl

set kind {
  NAND2 {NAND2x2_ASAP7_75t_L {A B} Y}
  NOR2 {NOR2x2_ASAP7_75t_L {A B} Y}
  AOI22 {AOI22x1_ASAP7_75t_L {A1 A2 B1 B2} Y}
  AO22 {AO22x2_ASAP7_75t_L {A1 A2 B1 B2} Y}
  FLOP {SDFHx1_ASAP7_75t_L {D} QN}
}

set used {}
# every input pin that the change connects, with the signal it takes
set connections {}

# one spare cell nearest the point, its inputs on the named signals and its output a new signal
# The nearest flop for tile 3's flag_spine_n sits where the net from flag_spine crosses the leaves below a
# clock gate near (563, 184), and the router then moved three clock nets above M1 to fit it in. The group's
# other flop, 0.5 um away, routes with no clock net moved.
set chosen [dict create tile_flag3 spare_8_16_cell18]

proc take_named_spare {master name} {
  set found [lsearch -inline -exact [dict get $::spares $master] [$::block findInst $name]]
  if {$found eq ""} {
    error "the spare $name is no free $master"
  }
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $found]
  return $found
}

proc spare {type point inputs output} {
  lassign [dict get $::kind $type] master pins output_pin
  if {[dict exists $::chosen $output]} {
    set inst [take_named_spare $master [dict get $::chosen $output]]
  } else {
    set inst [take_spare $master $point]
  }
  foreach pin $pins input $inputs {
    reconnect [$inst findITerm $pin] [dict get $::signal $input]
    lappend ::connections [list [$inst findITerm $pin] $input]
  }
  set net [[$inst findITerm $output_pin] getNet]
  if {$net eq "NULL"} {
    error "the spare [$inst getName] has no net on $output_pin"
  }
  dict set ::signal $output $net
  lassign [location $inst] x y
  puts [format "%-18s %-22s %-24s %6.1f %6.1f" $output $master [$inst getName] $x $y]
  lappend ::used [list $output $master [$inst getName] $x $y]
  return $inst
}

global_route -start_incremental

# The spare flops joined the clock tree at their leaves when it was built, so the change reconnects none
# of their clock pins. Each flop must still be on a leaf.
foreach inst [dict get $spares SDFHx1_ASAP7_75t_L] {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_leaf* [$clock getName]]} {
    error "the spare flop [$inst getName] is not on a clock leaf"
  }
}

# pins of the tiles and the read data register
set tiles [lmap t {0 1 2 3} { $block findInst u_tile$t }]
proc pin_point {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}
for {set t 0} {$t < 4} {incr t} {
  set read_register($t) [register "u_reg_front.core_rdata\[$t\]"]
  set flag_pin($t) [pin_point [lindex $tiles $t] "spare_out\[0\]"]
  set clear_pin($t) [pin_point [lindex $tiles $t] "spare_in\[0\]"]
  dict set signal spare_out$t [[[lindex $tiles $t] findITerm "spare_out\[0\]"] getNet]
}

# index 60 and the two strobes
spare NAND2 $csr_point {low_high_clear middle_clear} outer_set_n
spare NOR2 $csr_point {bits_3_2_n index4_n} bits_4_2
spare NOR2 $csr_point {index5_n outer_set_n} bit_5_outer
spare NAND2 $csr_point {bits_4_2 bit_5_outer} index60_n
spare NOR2 $csr_point {index60_n read_strobe_n} read60
spare NOR2 $csr_point {index60_n write_strobe_n} write60

set registers {}
for {set t 0} {$t < 4} {incr t} {
  # the clear, held low as flag_clear_n during reset and after a write of 1 to bit t
  spare AOI22 $csr_point [list write60 wdata$t reset reset] clear_next_n$t
  set flop [spare FLOP $csr_point [list clear_next_n$t] flag_clear$t]
  lappend registers [$flop getName] "u_csr.flag_clear_n\[$t\]"

  # clear across the spine, the second register beside the tile's pin
  set middle [centre [list $csr_point $clear_pin($t)]]
  set flop [spare FLOP $middle [list flag_clear$t] clear_spine_n$t]
  lappend registers [$flop getName] "clear_spine\[$t\]"
  set flop [spare FLOP $clear_pin($t) [list clear_spine_n$t] clear$t]
  lappend registers [$flop getName] "clear_spine_n\[$t\]"
  # the tile's spare_in[0] leaves its tie cell
  reconnect [[lindex $tiles $t] findITerm "spare_in\[0\]"] [dict get $signal clear$t]
  lappend connections [list [[lindex $tiles $t] findITerm "spare_in\[0\]"] clear$t]

  # flag across the spine, the first register beside the tile's pin
  set flop [spare FLOP $flag_pin($t) [list spare_out$t] flag_spine_n$t]
  lappend registers [$flop getName] "flag_spine\[$t\]"
  set read_point [location $read_register($t)]
  set flop [spare FLOP [centre [list $flag_pin($t) $read_point]] [list flag_spine_n$t] tile_flag$t]
  lappend registers [$flop getName] "flag_spine_n\[$t\]"

  # the read data register takes the flag where index 60 is read, whose old read data is 0
  set data [$read_register($t) findITerm D]
  dict set signal read_data$t [$data getNet]
  set gate [spare AO22 $read_point [list read60 tile_flag$t read_data$t read_data$t] read_next$t]
  reconnect $data [[$gate findITerm Y] getNet]
}

# The spine's nets run 100 to 215 um between groups, and a spare flop's output alone drives them past the
# slew limit at SS (0.45 ns against 0.32 ns). Each connection longer than this takes a pair of spare
# inverters as repeaters: the first nearest its driver, so that the flop drives only a short stub, and
# the second nearest the middle, so that each inverter drives about half of the way.
set repeat_over 80
set repeater INVx4_ASAP7_75t_L

# The inverters of the group spare_7_20 sit beside a flop's clock pin on the leaf net
# clknet_leaf_12__024045_ at (561.8, 195.1), and the router moved that pin's access via to reach them, so
# the repeaters leave that group out.
dict set spares $repeater [lmap inst [dict get $spares $repeater] {
  if {[string match spare_7_20_* [$inst getName]]} continue
  set inst
}]

# From its first repeater beside the flop at (442.9, 172.4), flag_spine_n2 crossed the clock wires near
# (406, 175) westwards and the router moved two clock nets there, so its first repeater stands north of
# the flop instead.
set chosen_repeaters [dict create flag_spine_n2 {spare_8_16_cell13 spare_7_14_cell14}]

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "the net [$net getName] has no driver"
}

foreach entry $connections {
  lassign $entry load input
  set net [$load getNet]
  lassign [iterm_point [driver_of $net]] x0 y0
  lassign [iterm_point $load] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= $repeat_over} continue
  set source $net
  foreach step {1 2} fraction {0.0 0.5} {
    set point [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    if {[dict exists $chosen_repeaters $input]} {
      set inst [take_named_spare $repeater [lindex [dict get $chosen_repeaters $input] [expr {$step - 1}]]]
    } else {
      set inst [take_spare $repeater $point]
    }
    reconnect [$inst findITerm A] $source
    set source [[$inst findITerm Y] getNet]
    lassign [location $inst] x y
    puts [format "%-18s %-22s %-24s %6.1f %6.1f  %.1f um" $input $repeater [$inst getName] $x $y $length]
    lappend used [list ${input}_r$step $repeater [$inst getName] $x $y]
  }
  reconnect $load $source
}

# the spare flops that hold registers of the changed RTL, for the equivalence check
set stream [open [file join [file dirname $::env(OUT_DB)] registers.txt] w]
foreach {instance name} $registers {
  puts $stream "$instance $name"
}
close $stream

# route the changed nets again
release_touched
set stream [open [report_file eco_b.nets] w]
foreach net [lsort [lmap net $touched { $net getName }]] {
  puts $stream $net
}
close $stream
set stream [open [report_file eco_b.spares] w]
foreach entry $used {
  puts $stream [format "%-18s %-22s %-24s %6.1f %6.1f" {*}$entry]
}
close $stream
puts "nets rerouted: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc [report_file eco_b.drc] -droute_end_iter 64
check_antennas -report_file [report_file eco_b.antenna]
report_unrouted [report_file eco_b.unrouted]
save_design
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file rootname $::env(OUT_DB)].v
