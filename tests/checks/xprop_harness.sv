`timescale 1ns/1ps

module xprop_harness
  import spg_pkg::*;
;
  localparam int RESET_REG_CYCLES = 4;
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

  // control outputs, each sampled on its own clock once its reset has been released for 8 cycles
  xprop_monitor #(
    .OUTPUTS(6),
    .NAMES("axi_rd_arvalid axi_rd_rready axi_wr_awvalid axi_wr_wvalid axi_wr_wlast axi_wr_bready")
  ) u_core (
    .clk(clk),
    .reset_n(rst_n),
    .outputs({axi_wr_bready, axi_wr_wlast, axi_wr_wvalid, axi_wr_awvalid, axi_rd_rready, axi_rd_arvalid})
  );

  xprop_monitor #(
    .CLOCK("reg_clk"),
    .NAMES("reg_ack")
  ) u_register (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .outputs(reg_ack)
  );

  initial begin
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $finish;
  end

endmodule
