create_clock -name clk -period 900 [get_ports clk]

# in mission mode scan shift and test mode are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spg_tile_common.sdc]

# every port is registered at its pin on both sides, and the top leaves each side half the period
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 450 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs
