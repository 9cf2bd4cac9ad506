create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# scan test, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan shift, chains and clock gates enabled
set_case_analysis 1 [get_ports scan_en]
# resets held inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
# register port reset held inactive while shifting
set_case_analysis 1 [get_ports reg_rst_n]

source [file join [file dirname [info script]] spg_engine_common.sdc]

# every port at 40% of the shift period, chains on the core clock
set core [at_mean_arrival clk]
set core_inputs [concat $axi_inputs $core_scan_in]
set core_outputs [concat $axi_outputs $core_scan_out]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set host [at_mean_arrival reg_clk]
set host_inputs [concat $reg_inputs $reg_scan_in]
set host_outputs [concat $reg_outputs $reg_scan_out]
set_input_delay {*}$host -max 4000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 4000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs
