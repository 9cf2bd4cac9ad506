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

# with test_mode low the reset ports reach the registers only through the synchronizers' asynchronous
# clears, and those paths keep the bound of the common constraints. the timer follows them only with its
# clear arcs enabled.
set ::sta_preset_clear_arcs_enabled 1

# bypass gates, reached from a port through buffers and inverters alone
set bypass_pins {}
set nets [get_nets {rst_n reg_rst_n}]
while {[llength $nets]} {
  set next_nets {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
      continue
    } elseif {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      set next_nets [concat $next_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend bypass_pins $pin
    }
  }
  set nets $next_nets
}
# synthesis merges the test_mode bypass into the gate behind each synchronizer, where case analysis cannot
# cut it, so the paths through that gate's port inputs are cut here
set_false_path -from [get_ports {rst_n reg_rst_n}] -through $bypass_pins

# through the clears the fall closes the AXI ports and drops reg_ack at once, while the fabric and the host
# are held in reset by the same ports, so no transfer takes it. the release reaches the outputs only
# through the synchronizers' clocked outputs and the reset pipeline, which are timed from their clocks.
set_false_path -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
