create_clock -name clk -period 10000 [get_ports clk]

# in shift mode scan shift and test mode are on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] spg_tile_common.sdc]

# every port at 40% of the shift period
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 4000 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs
