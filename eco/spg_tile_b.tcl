source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

proc kept_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name: the issue check must keep its request, bank comparison and grant nets"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# nets of the arbitration
set signal [dict create]
set grant_buffers {}
for {set lane 0} {$lane < 4} {incr lane} {
  dict set signal request$lane [kept_net "u_issue_check.request\[$lane\]"]
  for {set higher [expr {$lane + 1}]} {$higher < 4} {incr higher} {
    dict set signal differs$lane$higher [kept_net "u_issue_check.bank_differs\[[expr {$lane * 4 + $higher}]\]"]
  }
  set buffer [[driver [kept_net "grant\[$lane\]"]] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "grant\[$lane\] is driven by [$buffer getName], not by its kept buffer"
  }
  lappend grant_buffers $buffer
}

# spare cells of the issue-check group, by master, and the core reset register
set spare_names [dict create]
set reset_register NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_issue_0_cell* $name]} {
    dict lappend spare_names [[$inst getMaster] getName] $name
  } elseif {[string match {u_ports.core_rst_n*} $name]} {
    set reset_register $inst
  }
}
set spares [dict map {master names} $spare_names {
  lmap name [lsort -dictionary $names] { $block findInst $name }
}]
if {$reset_register eq "NULL"} {
  error "no core reset register u_ports.core_rst_n"
}
# the register holds core_rst_n, so its inverted output is the active-high reset
dict set signal reset [[$reset_register findITerm QN] getNet]

proc take_spare {master} {
  set cells {}
  if {[dict exists $::spares $master]} {
    set cells [dict get $::spares $master]
  }
  if {![llength $cells]} {
    error "the issue-check spare group has too few $master"
  }
  dict set ::spares $master [lrange $cells 1 end]
  return [lindex $cells 0]
}

set touched {}
set protected {}

# Spare cells, their tie net and the kept nets carry dont_touch, which the odb edits refuse, so each flag
# is cleared for the edit and set again at the end.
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
    if {[lsearch -exact $::touched $old] < 0} {
      lappend ::touched $old
    }
  }
  $iterm connect $net
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

# gate kinds and their input pins
set kind {
  INV {INVx4_ASAP7_75t_SL {A}}
  NAND2 {NAND2x2_ASAP7_75t_SL {A B}}
  NOR2 {NOR2x2_ASAP7_75t_SL {A B}}
  AO22 {AO22x2_ASAP7_75t_SL {A1 A2 B1 B2}}
  AOI22 {AOI22x1_ASAP7_75t_SL {A1 A2 B1 B2}}
  AO222 {AO222x2_ASAP7_75t_SL {A1 A2 B1 B2 C1 C2}}
}

# one spare gate, its inputs on the named signals and its output a new signal
proc gate {type inputs output} {
  lassign [dict get $::kind $type] master pins
  set inst [take_spare $master]
  foreach pin $pins input $inputs {
    reconnect [$inst findITerm $pin] [dict get $::signal $input]
  }
  dict set ::signal $output [[$inst findITerm Y] getNet]
  puts [format "%-10s %-22s %s" $output $master [$inst getName]]
}

global_route -start_incremental

# priority pointer flops, Gray coded
set code_registers [list [take_spare SDFHx1_ASAP7_75t_L] [take_spare SDFHx1_ASAP7_75t_L]]
foreach register $code_registers bit {0 1} {
  dict set signal code${bit}_n [[$register findITerm QN] getNet]
}
gate INV {code0_n} code0
gate INV {code1_n} code1

# the lane with the priority, and its complement
gate NOR2 {code1 code0} first0
gate NOR2 {code1 code0_n} first1
gate NOR2 {code1_n code0_n} first2
gate NOR2 {code1_n code0} first3
gate NAND2 {code1_n code0_n} later0
gate NAND2 {code1_n code0} later1
gate NAND2 {code1 code0} later2
gate NAND2 {code1 code0_n} later3

# For each lane, the three other lanes with the complement of the pointer decode under which that lane
# comes first. A term is high when the other lane shares the bank and comes first.
set precedence {
  0 {1 later1 2 code0_n 3 first0}
  1 {0 first1 2 later2 3 code1_n}
  2 {0 code0 1 first2 3 later3}
  3 {0 later0 1 code1 2 first3}
}
dict for {lane others} $precedence {
  set inputs {}
  foreach {other complement} $others {
    set pair [join [lsort -integer [list $lane $other]] ""]
    gate NOR2 [list differs$pair $complement] before$other$lane
    lappend inputs request$other before$other$lane
  }
  gate AO222 $inputs blocked$lane
}

# the new grants drive the kept grant buffers in place of the fixed-priority grants
foreach buffer $grant_buffers lane {0 1 2 3} {
  gate INV [list request$lane] request${lane}_n
  gate NOR2 [list request${lane}_n blocked$lane] grant$lane
  reconnect [$buffer findITerm A] [dict get $signal grant$lane]
}

# the pointer steps in every cycle in which a requesting lane loses its bank
gate AO22 {request0 blocked0 request1 blocked1} lost01
gate AO22 {request2 blocked2 request3 blocked3} lost23
gate NOR2 {lost01 lost23} conflict_n
gate INV {conflict_n} conflict
gate AOI22 {conflict code1_n conflict_n code0} next0_n
gate AOI22 {conflict code0 conflict_n code1} next1_n
foreach register $code_registers bit {0 1} {
  gate NOR2 [list reset next${bit}_n] next$bit
  reconnect [$register findITerm D] [dict get $signal next$bit]
}

# the register of the changed RTL that each pointer flop holds, for the equivalence check
set stream [open [file join [file dirname $::env(OUT_DB)] registers.txt] w]
foreach register $code_registers bit {0 1} {
  puts $stream "[$register getName] u_issue_check.priority_code\[$bit\]"
}
close $stream

foreach object $protected {
  $object setDoNotTouch 1
}

# route the changed nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [llength $touched]"
global_route -end_incremental
detailed_route -output_drc [report_file eco_b.drc] -droute_end_iter 64
check_antennas -report_file [report_file eco_b.antenna]
report_unrouted [report_file eco_b.unrouted]
save_design
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] [file rootname $::env(OUT_DB)].v
