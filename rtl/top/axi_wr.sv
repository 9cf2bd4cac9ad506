module axi_wr (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  input  logic burst_valid,
  input  logic [3:0] burst_id,
  input  logic [39:0] burst_addr,
  input  logic [3:0] burst_len,
  output logic burst_ready,

  input  logic data_valid,
  input  logic [255:0] data_word,
  input  logic [31:0] data_strobe,
  input  logic data_last,
  output logic data_ready,

  output logic write_idle,
  output logic err_write,

  output logic axi_wr_awvalid,
  input  logic axi_wr_awready,
  output logic [3:0] axi_wr_awid,
  output logic [39:0] axi_wr_awaddr,
  output logic [7:0] axi_wr_awlen,
  output logic [2:0] axi_wr_awsize,
  output logic [1:0] axi_wr_awburst,
  output logic axi_wr_wvalid,
  input  logic axi_wr_wready,
  output logic [255:0] axi_wr_wdata,
  output logic [31:0] axi_wr_wstrb,
  output logic axi_wr_wlast,
  input  logic axi_wr_bvalid,
  output logic axi_wr_bready,
  // responses are counted, not matched by id
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0] axi_wr_bid,
  input  logic [1:0] axi_wr_bresp
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int REQUEST_W = 4 + 40 + 4;
  localparam int DATA_W = 256 + 32 + 1;

  logic address_ready_q;
  logic address_valid_q;
  logic [REQUEST_W-1:0] address_head;
  logic data_ready_q;
  logic data_valid_q;
  logic [DATA_W-1:0] data_head;
  logic bready_q;
  logic [7:0] outstanding;
  logic response;

  assign burst_ready = address_ready_q;
  assign data_ready = data_ready_q;
  assign response = axi_wr_bvalid && axi_wr_bready;

  axi_slice #(.WIDTH(REQUEST_W)) u_address (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(burst_valid && address_ready_q),
    .push_data({burst_id, burst_addr, burst_len}),
    .push_ready(address_ready_q),
    .out_valid(address_valid_q),
    .out_data(address_head),
    .out_ready(axi_wr_awready && port_enable)
  );

  axi_slice #(.WIDTH(DATA_W)) u_data (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(data_valid && data_ready_q),
    .push_data({data_word, data_strobe, data_last}),
    .push_ready(data_ready_q),
    .out_valid(data_valid_q),
    .out_data(data_head),
    .out_ready(axi_wr_wready && port_enable)
  );

  assign axi_wr_awvalid = address_valid_q && port_enable;
  assign axi_wr_awid = address_head[REQUEST_W-1 -: 4];
  assign axi_wr_awaddr = address_head[43:4];
  assign axi_wr_awlen = {4'd0, address_head[3:0]};
  assign axi_wr_awsize = 3'd5;
  assign axi_wr_awburst = 2'd1;
  assign axi_wr_wvalid = data_valid_q && port_enable;
  assign axi_wr_wdata = data_head[DATA_W-1 -: 256];
  assign axi_wr_wstrb = data_head[32:1];
  // wlast is qualified with valid, so that it is defined from reset on
  assign axi_wr_wlast = data_head[0] && data_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      outstanding <= '0;
      err_write <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      outstanding <= outstanding + 8'(burst_valid && address_ready_q) - 8'(response);
      err_write <= response && axi_wr_bresp[1];
    end
  end

  assign axi_wr_bready = bready_q && port_enable;
  assign write_idle = (outstanding == '0) && !data_valid_q;

endmodule
