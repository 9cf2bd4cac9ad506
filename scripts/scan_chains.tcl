#!/usr/bin/env tclsh
# usage: scan_chains.tcl NETLIST [TILE_RESULT]
# prints "chain K: N flops" for every scan_in port of the netlist, traced through buffers, inverters and
# the tiles, whose chains count with the lengths that the tile's own run measured, and how many of the
# netlist's own scan flops the chains hold
lassign $argv netlist tile_result

set file [open $netlist]
set text [read $file]
close $file

set tile_length {}
if {$tile_result ne ""} {
  set file [open $tile_result]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
      dict set tile_length $chain $length
    }
  }
  close $file
}

# loads of every net, and the output of each buffer, inverter and flop
set loads {}
set output {}
set tiles {}
set scan_flops 0
foreach statement [split $text \;] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} continue
  if {$master in {module input output wire assign}} continue
  set connections {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  if {$master eq "spg_tile"} {
    foreach port {scan_in scan_out} {
      set bits [lreverse [lmap net [split [string trim [dict get $connections $port] "{} \n"] ,] {string trim $net}]]
      dict set tiles $name $port $bits
    }
    set index 0
    foreach bit [dict get $tiles $name scan_in] {
      dict lappend loads $bit [list $name tile $index]
      incr index
    }
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops
    dict lappend loads [dict get $connections SI] [list $name flop]
    dict set output $name [dict get $connections QN]
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [dict exists $connections A]} {
    dict lappend loads [dict get $connections A] [list $name buffer]
    dict set output $name [dict get $connections Y]
  }
}

# the next stop of a chain: a flop, a tile's chain, or the scan_out port, through buffers
proc next_stop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {[string match scan_out\\\[* $net]} {
        return [list port $net]
      }
      if {![dict exists $::loads $net]} continue
      foreach load [dict get $::loads $net] {
        lassign $load name kind index
        switch $kind {
          flop { return [list flop $name] }
          tile { return [list tile $name $index] }
          buffer { lappend next_nets [dict get $::output $name] }
        }
      }
    }
    set nets $next_nets
  }
  return {}
}

set ports 0
regexp {output\s+\[(\d+):0\]\s+scan_out;} $text -> ports
set own_flops 0
for {set chain 0} {$chain <= $ports} {incr chain} {
  set flops 0
  set stop [next_stop "scan_in\[$chain\]"]
  while {[lindex $stop 0] in {flop tile} && $flops < 1000000} {
    lassign $stop kind name index
    if {$kind eq "flop"} {
      incr flops
      incr own_flops
      set stop [next_stop [dict get $output $name]]
    } else {
      incr flops [dict get $tile_length $index]
      set stop [next_stop [lindex [dict get $tiles $name scan_out] $index]]
    }
  }
  if {$stop eq [list port "scan_out\[$chain\]"]} {
    puts "chain $chain: $flops flops"
  } else {
    puts "chain $chain: broken after $flops flops"
  }
}
puts "scan flops: $own_flops of $scan_flops on the chains"
