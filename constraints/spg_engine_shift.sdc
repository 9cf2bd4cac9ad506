create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# scan test, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan shift, chains and clock gates enabled
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] spg_engine_common.sdc]

# every port at 40% of the shift period, chains on the core clock
set core [at_mean_arrival clk]
set core_inputs [concat $axi_inputs [get_ports scan_in*]]
set core_outputs [concat $axi_outputs [get_ports scan_out*]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set host [at_mean_arrival reg_clk]
set_input_delay {*}$host -max 4000 $reg_inputs
set_input_delay {*}$host -min 0 $reg_inputs
set_output_delay {*}$host -max 4000 $reg_outputs
set_output_delay {*}$host -min 0 $reg_outputs
