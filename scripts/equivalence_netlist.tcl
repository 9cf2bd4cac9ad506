source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_def $::env(IN_DEF)

# taps and fill have no function and no timing view, so they stay out of the compared netlist
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $::env(OUT_NETLIST)
