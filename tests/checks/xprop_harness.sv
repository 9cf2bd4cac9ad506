`timescale 1ns/1ps

module xprop_harness
  import spg_pkg::*;
;
  localparam int RESET_REG_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.45 clk = !clk;
  always #10 reg_clk = !reg_clk;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic axi_rd_arvalid;
  logic [3:0] axi_rd_arid;
  logic [39:0] axi_rd_araddr;
  logic [7:0] axi_rd_arlen;
  logic [2:0] axi_rd_arsize;
  logic [1:0] axi_rd_arburst;
  logic axi_rd_rready;
  logic axi_wr_awvalid;
  logic [3:0] axi_wr_awid;
  logic [39:0] axi_wr_awaddr;
  logic [7:0] axi_wr_awlen;
  logic [2:0] axi_wr_awsize;
  logic [1:0] axi_wr_awburst;
  logic axi_wr_wvalid;
  logic [255:0] axi_wr_wdata;
  logic [31:0] axi_wr_wstrb;
  logic axi_wr_wlast;
  logic axi_wr_bready;

  // idle inputs: no request, no response, every ready high
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic axi_rd_arready = 1'b1;
  logic axi_rd_rvalid = 1'b0;
  logic [3:0] axi_rd_rid = '0;
  logic [255:0] axi_rd_rdata = '0;
  logic [1:0] axi_rd_rresp = '0;
  logic axi_rd_rlast = 1'b0;
  logic axi_wr_awready = 1'b1;
  logic axi_wr_wready = 1'b1;
  logic axi_wr_bvalid = 1'b0;
  logic [3:0] axi_wr_bid = '0;
  logic [1:0] axi_wr_bresp = '0;

  spg_engine dut (.*);

  // control outputs, sampled at each edge of their own clock once its reset has been released for
  // SETTLE_CYCLES of that clock
  localparam int CORE_OUTPUTS = 6;
  string core_names [CORE_OUTPUTS] = '{"axi_rd_arvalid", "axi_rd_rready", "axi_wr_awvalid", "axi_wr_wvalid",
                                       "axi_wr_wlast", "axi_wr_bready"};
  logic [CORE_OUTPUTS-1:0] core_outputs;
  int core_unknown [CORE_OUTPUTS];
  int reg_ack_unknown = 0;
  int core_checked = 0;
  int reg_checked = 0;
  int core_released = 0;
  int reg_released = 0;

  assign core_outputs = {axi_wr_bready, axi_wr_wlast, axi_wr_wvalid, axi_wr_awvalid, axi_rd_rready, axi_rd_arvalid};

  always @(posedge clk) begin
    if (rst_n)
      core_released <= core_released + 1;
    if (core_released >= SETTLE_CYCLES) begin
      core_checked <= core_checked + 1;
      for (int index = 0; index < CORE_OUTPUTS; index++)
        if ($isunknown(core_outputs[index])) begin
          if (core_unknown[index] == 0)
            $display("unknown %s at %0t", core_names[index], $time);
          core_unknown[index]++;
        end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n)
      reg_released <= reg_released + 1;
    if (reg_released >= SETTLE_CYCLES) begin
      reg_checked <= reg_checked + 1;
      if ($isunknown(reg_ack)) begin
        if (reg_ack_unknown == 0)
          $display("unknown reg_ack at %0t", $time);
        reg_ack_unknown++;
      end
    end
  end

  initial begin
    foreach (core_unknown[index])
      core_unknown[index] = 0;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    foreach (core_names[index])
      $display("output %s unknown in %0d of %0d clk cycles", core_names[index], core_unknown[index], core_checked);
    $display("output reg_ack unknown in %0d of %0d reg_clk cycles", reg_ack_unknown, reg_checked);
    $finish;
  end

endmodule
