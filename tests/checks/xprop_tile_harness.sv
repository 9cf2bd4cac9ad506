`timescale 1ns/1ps

module xprop_tile_harness;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = !clk;

  // idle inputs: no A entry, no response, every ready high
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic arow_valid = 1'b0;
  logic [63:0] arow_data = '0;
  logic [1:0] xbar_req_ready = '1;
  logic [1:0] xbar_rsp_valid = '0;
  logic [255:0] xbar_rsp_data = '0;
  logic drain_ready = 1'b1;
  logic cfg_clear = 1'b0;
  logic [1:0] spare_in = '0;

  logic [3:0] scan_out;
  logic arow_ready;
  logic [8:0] load_count;
  logic [1:0] xbar_req_valid;
  logic [21:0] xbar_req_addr;
  logic xbar_rsp_ready;
  logic alloc_valid;
  logic [5:0] alloc_tag;
  logic [10:0] alloc_count;
  logic drain_valid;
  logic [5:0] drain_tag;
  logic [2:0] drain_count;
  logic drain_last;
  logic [39:0] drain_col;
  logic [127:0] drain_value;
  logic [31:0] stat_products;
  logic stat_busy;
  logic [1:0] spare_out;

  spg_tile dut (.*);

  xprop_monitor #(
    .OUTPUTS(7),
    .NAMES("arow_ready xbar_req_valid[0] xbar_req_valid[1] xbar_rsp_ready alloc_valid drain_valid drain_last")
  ) u_monitor (
    .clk(clk),
    .reset_n(rst_n),
    .outputs({drain_last, drain_valid, alloc_valid, xbar_rsp_ready, xbar_req_valid, arow_ready})
  );

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $finish;
  end

endmodule
