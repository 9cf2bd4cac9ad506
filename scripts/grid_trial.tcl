# A candidate grid on a built layout, for the drop solver: the supply wiring and pins are taken off and built
# again from GRID_TCL, and the layout is written as a DEF. Signal wiring stays as it is and is not checked against the
# new straps.
source $::env(FLOW_DIR)/common.tcl
load_design
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(GRID_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_def $::env(OUT_DEF)
