source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_def $::env(IN_DEF)
write_verilog $::env(OUT_NETLIST)
