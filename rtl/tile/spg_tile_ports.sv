module spg_tile_ports
  import spg_pkg::*;
(
  input  logic                  clk,

  // pins
  input  logic                  rst_n,
  input  logic                  arow_valid,
  output logic                  arow_ready,
  input  logic [AROW_W-1:0]     arow_data,
  output logic [LOAD_W-1:0]     load_count,
  output logic [1:0]            xbar_req_valid,
  output logic [2*WORD_ADDR_W-1:0] xbar_req_addr,
  input  logic [1:0]            xbar_req_ready,
  input  logic [1:0]            xbar_rsp_valid,
  input  logic [2*BWORD_W-1:0]  xbar_rsp_data,
  output logic                  xbar_rsp_ready,
  output logic                  alloc_valid,
  output logic [TAG_W-1:0]      alloc_tag,
  output logic [COUNT_W-1:0]    alloc_count,
  output logic                  drain_valid,
  input  logic                  drain_ready,
  output logic [TAG_W-1:0]      drain_tag,
  output logic [2:0]            drain_count,
  output logic                  drain_last,
  output logic [DRAIN_ENTRIES*COL_W-1:0] drain_col,
  output logic [DRAIN_ENTRIES*32-1:0]    drain_value,
  input  logic                  cfg_clear,
  output logic [31:0]           stat_products,
  output logic                  stat_busy,

  // registered inputs
  output logic                  core_rst_n,
  output logic                  arow_valid_q,
  output logic [AROW_W-1:0]     arow_data_q,
  output logic [1:0]            xbar_req_ready_q,
  output logic [1:0]            xbar_rsp_valid_q,
  output logic [2*BWORD_W-1:0]  xbar_rsp_data_q,
  output logic                  drain_ready_q,
  output logic                  cfg_clear_q,

  // values for the output registers
  input  logic                  arow_ready_d,
  input  logic [LOAD_W-1:0]     load_count_d,
  input  logic [1:0]            xbar_req_valid_d,
  input  logic [2*WORD_ADDR_W-1:0] xbar_req_addr_d,
  input  logic                  xbar_rsp_ready_d,
  input  logic                  alloc_valid_d,
  input  logic [TAG_W-1:0]      alloc_tag_d,
  input  logic [COUNT_W-1:0]    alloc_count_d,
  input  logic                  drain_valid_d,
  input  logic [TAG_W-1:0]      drain_tag_d,
  input  logic [2:0]            drain_count_d,
  input  logic                  drain_last_d,
  input  logic [DRAIN_ENTRIES*COL_W-1:0] drain_col_d,
  input  logic [DRAIN_ENTRIES*32-1:0]    drain_value_d,
  input  logic [31:0]           stat_products_d,
  input  logic                  stat_busy_d
);

  // reset pipeline
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    core_rst_n <= rst_n_q;
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arow_valid_q <= 1'b0;
      xbar_req_ready_q <= '0;
      xbar_rsp_valid_q <= '0;
      drain_ready_q <= 1'b0;
      cfg_clear_q <= 1'b0;
    end else begin
      arow_valid_q <= arow_valid;
      xbar_req_ready_q <= xbar_req_ready;
      xbar_rsp_valid_q <= xbar_rsp_valid;
      drain_ready_q <= drain_ready;
      cfg_clear_q <= cfg_clear;
    end
  end

  always_ff @(posedge clk) begin
    arow_data_q <= arow_data;
    xbar_rsp_data_q <= xbar_rsp_data;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arow_ready <= 1'b0;
      load_count <= '0;
      xbar_req_valid <= '0;
      xbar_rsp_ready <= 1'b0;
      alloc_valid <= 1'b0;
      drain_valid <= 1'b0;
      drain_count <= '0;
      drain_last <= 1'b0;
      stat_products <= '0;
      stat_busy <= 1'b0;
    end else begin
      arow_ready <= arow_ready_d;
      load_count <= load_count_d;
      xbar_req_valid <= xbar_req_valid_d;
      xbar_rsp_ready <= xbar_rsp_ready_d;
      alloc_valid <= alloc_valid_d;
      drain_valid <= drain_valid_d;
      drain_count <= drain_count_d;
      drain_last <= drain_last_d;
      stat_products <= stat_products_d;
      stat_busy <= stat_busy_d;
    end
  end

  always_ff @(posedge clk) begin
    xbar_req_addr <= xbar_req_addr_d;
    alloc_tag <= alloc_tag_d;
    alloc_count <= alloc_count_d;
    drain_tag <= drain_tag_d;
    drain_col <= drain_col_d;
    drain_value <= drain_value_d;
  end

endmodule
