set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]

# the register port reaches the core by a four-phase handshake through two-flop synchronizers, and address,
# write data and read data are held stable while the far side samples them. every crossing is bound to one core
# period so that nothing on them outlasts a synchronizer stage.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets are asserted asynchronously and released through each domain's two-flop synchronizer. they are bound
# to one core period, which also covers the direct path that test_mode selects.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# port groups
set axi_inputs [get_ports {axi_rd_arready axi_rd_rvalid axi_rd_rid* axi_rd_rdata* axi_rd_rresp* axi_rd_rlast
  axi_wr_awready axi_wr_wready axi_wr_bvalid axi_wr_bid* axi_wr_bresp*}]
set axi_outputs [get_ports {axi_rd_arvalid axi_rd_arid* axi_rd_araddr* axi_rd_arlen* axi_rd_arsize* axi_rd_arburst*
  axi_rd_rready axi_wr_awvalid axi_wr_awid* axi_wr_awaddr* axi_wr_awlen* axi_wr_awsize* axi_wr_awburst*
  axi_wr_wvalid axi_wr_wdata* axi_wr_wstrb* axi_wr_wlast axi_wr_bready}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
# the last of the top's own chains holds the register-port flops, every other chain shifts on the core clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in [get_ports {scan_in[19]}]
set reg_scan_out [get_ports {scan_out[19]}]

source /opt/signoff/sdc.tcl
