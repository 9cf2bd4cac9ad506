# the top and its four tiles loaded flat at one corner, each tile instance with the tile's own netlist and
# parasitics, and the mode's constraints read on them
source scripts/timing_common.tcl
set corner $::env(CORNER)

read_timing_libraries [concat $::env(LIBS_$corner) $::env(MACRO_LIBS) $::env(TILE_MACRO_LIBS)]
read_netlists $::env(DESIGN) [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)]

read_parasitics $::env(TOP_SPEF)
set tiles [lsort [lmap cell [get_cells -filter "ref_name == $::env(SYNTH_BLACKBOXES)" *] { get_full_name $cell }]]
if {[llength $tiles] != 4} {
  error "expected four tile instances, found '$tiles'"
}
foreach tile $tiles {
  read_parasitics $::env(TILE_SPEF) -path $tile
}

read_constraints $::env(FLAT_SDC)

# The top's constraints derate only its own SRAMs. The tiles' SRAMs have typical views too, so they take
# the same 10% as in the tile's own constraints.
set tile_srams [get_lib_cells [lmap master $::env(TILE_MACRO_MASTERS) { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $tile_srams
set_timing_derate -late 1.10 -cell_delay $tile_srams


# the level a pin belongs to: a tile instance's name, or top
proc level_of {pin} {
  set name [get_full_name $pin]
  set at [string first / $name]
  set head [string range $name 0 [expr {$at - 1}]]
  expr {$head in $::tiles ? $head : "top"}
}
