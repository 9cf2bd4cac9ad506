source $::env(FLOW_DIR)/common.tcl

foreach input [list $::env(IN_DEF) $::env(RC_RULES)] {
  if {![file readable $input]} {
    error "missing input: '$input'"
  }
}
read_physical_libraries
read_def $::env(IN_DEF)

extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(OUT_SPEF)

# taps and fill have no timing view
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_NETLIST)
