source $::env(FLOW_DIR)/common.tcl
load_design

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin in place. The twin has only QN, so the flop map pairs QN flops alone,
# and SI loops back from QN until the chains are stitched.
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain_name scan_name
  set plain [$db findMaster $plain_name]
  set scan [$db findMaster $scan_name]
  if {$plain eq "NULL" || $scan eq "NULL"} {
    error "scan map names a missing cell: $pair"
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $plain} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan $name]
    if {$region ne "NULL"} {
      $region addInst $twin
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    if {[dict get $nets QN] eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$twin findITerm QN] connect $output
      dict set nets QN $output
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [dict get $nets QN]
    $twin setDoNotTouch $dont_touch
    incr swapped
  }
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && $master ni $::env(NONSCAN_FLOPS)} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 20] {, }]"
}
puts "scan flop swap: $swapped flops"
global_connect
save_design
