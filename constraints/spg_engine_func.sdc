create_clock -name clk -period 900 [get_ports clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]

# mission mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# mission mode, scan muxes and clock gate test enables off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spg_engine_common.sdc]

# axi and scan ports, the fabric router stop abuts the north edge and the scan ports face the same chip
set core [at_mean_arrival clk]
set chip_inputs [concat $axi_inputs $core_scan_in]
set chip_outputs [concat $axi_outputs $core_scan_out]
set_input_delay {*}$core -max 360 $chip_inputs
set_input_delay {*}$core -min 0 $chip_inputs
set_output_delay {*}$core -max 360 $chip_outputs
set_output_delay {*}$core -min 0 $chip_outputs

# register port, management controller, and the scan chain of its flops
set host [at_mean_arrival reg_clk]
set_input_delay {*}$host -max 10000 $reg_inputs
set_input_delay {*}$host -min 0 $reg_inputs
set_output_delay {*}$host -max 10000 $reg_outputs
set_output_delay {*}$host -min 0 $reg_outputs
set_input_delay {*}$host -max 360 $reg_scan_in
set_input_delay {*}$host -min 0 $reg_scan_in
set_output_delay {*}$host -max 360 $reg_scan_out
set_output_delay {*}$host -min 0 $reg_scan_out

# scan_en is held low here, so no flop captures scan_in and nothing samples scan_out. setup is not checked on
# the scan ports in this mode, and hold still is.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# with test_mode low the reset ports reach only the synchronizer flops, whose asynchronous pins keep the bound
# of the common constraints. synthesis merges the test_mode bypass into the logic behind the synchronizers,
# where case analysis cannot cut it, so the paths through the bypass are cut here.
set bypass_ends {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ni {RESETN SETN}} {
    lappend bypass_ends $pin
  }
}
set_false_path -from [get_ports {rst_n reg_rst_n}] -to $bypass_ends
# beyond the bypass the outputs see the reset ports only through the asynchronous clear of the synchronizer
# flops. its fall closes the AXI ports and drops reg_ack at once, while the fabric and the host are held in
# reset by the same ports, so no transfer takes it. the release reaches the outputs only through the
# synchronizers' clocked outputs and the reset pipeline, which are timed from their clocks.
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
