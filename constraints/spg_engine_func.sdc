create_clock -name clk -period 900 [get_ports clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]

# mission mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# mission mode, scan muxes and clock gate test enables off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spg_engine_common.sdc]

# axi ports, the fabric router stop abuts the north edge
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 360 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 360 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# register port, management controller
set host [at_mean_arrival reg_clk]
set_input_delay {*}$host -max 10000 $reg_inputs
set_input_delay {*}$host -min 0 $reg_inputs
set_output_delay {*}$host -max 10000 $reg_outputs
set_output_delay {*}$host -min 0 $reg_outputs

# scan data moves only in shift mode, so the scan ports carry no budget here
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$host 0 $reg_scan_in
set_output_delay {*}$host 0 $reg_scan_out

# With test_mode low the reset ports reach only the synchronizer flops, whose asynchronous pins keep the bound
# of the common constraints. Synthesis merges the test_mode bypass into the logic behind the synchronizers,
# where case analysis cannot cut it, so the paths through the bypass are cut here.
set bypass_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {RESETN SETN}} {
    lappend bypass_ends $pin
  }
}
set_false_path -from [get_ports {rst_n reg_rst_n}] -to $bypass_ends
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
