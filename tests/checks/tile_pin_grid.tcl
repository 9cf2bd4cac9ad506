# the top's grid script on the built grid stage, with the tile abstract that BLOCK_LEFS names
source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_def $::env(IN_DEF)
set_voltage_domain -name CORE -power VDD -ground VSS
if {[catch {source $::env(GRID_TCL)} message]} {
  puts "grid stopped: $message"
} else {
  puts "grid defined"
}
