module axi_rd (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_enable,

  input  logic dispatch_req_valid,
  input  logic [3:0] dispatch_req_id,
  input  logic [39:0] dispatch_req_addr,
  input  logic [3:0] dispatch_req_len,
  output logic dispatch_req_ready,

  input  logic fetch_req_valid,
  input  logic [3:0] fetch_req_id,
  input  logic [39:0] fetch_req_addr,
  input  logic [3:0] fetch_req_len,
  output logic fetch_req_ready,

  output logic beat_valid,
  output logic [3:0] beat_id,
  output logic [255:0] beat_data,
  input  logic fetch_accept,

  output logic read_idle,
  output logic err_read,

  output logic axi_rd_arvalid,
  input  logic axi_rd_arready,
  output logic [3:0] axi_rd_arid,
  output logic [39:0] axi_rd_araddr,
  output logic [7:0] axi_rd_arlen,
  output logic [2:0] axi_rd_arsize,
  output logic [1:0] axi_rd_arburst,
  input  logic axi_rd_rvalid,
  output logic axi_rd_rready,
  input  logic [3:0] axi_rd_rid,
  input  logic [255:0] axi_rd_rdata,
  // SLVERR and DECERR both have bit 1 set
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0] axi_rd_rresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic axi_rd_rlast
);

  localparam int REQUEST_W = 4 + 40 + 4;
  localparam int BEAT_W = 4 + 256 + 1 + 1;

  logic address_push;
  logic [REQUEST_W-1:0] address_in;
  logic [REQUEST_W-1:0] address_head;
  logic address_ready_q;
  logic address_valid_q;
  // verilator lint_off UNUSEDSIGNAL
  // queue status that this side does not need
  logic beat_full;
  // verilator lint_on UNUSEDSIGNAL

  logic beat_push;
  logic beat_pop;
  logic [BEAT_W-1:0] beat_head;
  logic beat_empty;
  logic beat_count;
  logic beat_error;
  logic beat_last;
  logic rready_q;

  logic [7:0] outstanding;

  // address channel, the fetcher first
  assign fetch_req_ready = address_ready_q;
  assign dispatch_req_ready = address_ready_q && !fetch_req_valid;
  assign address_push = (fetch_req_valid || dispatch_req_valid) && address_ready_q;
  assign address_in = fetch_req_valid ? {fetch_req_id, fetch_req_addr, fetch_req_len}
                                      : {dispatch_req_id, dispatch_req_addr, dispatch_req_len};

  axi_slice #(.WIDTH(REQUEST_W)) u_address (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(address_push),
    .push_data(address_in),
    .push_ready(address_ready_q),
    .out_valid(address_valid_q),
    .out_data(address_head),
    .out_ready(axi_rd_arready && port_enable)
  );

  assign axi_rd_arvalid = address_valid_q && port_enable;
  assign axi_rd_arid = address_head[REQUEST_W-1 -: 4];
  assign axi_rd_araddr = address_head[43:4];
  assign axi_rd_arlen = {4'd0, address_head[3:0]};
  assign axi_rd_arsize = 3'd5;
  assign axi_rd_arburst = 2'd1;

  // data channel, one beat deep behind a registered ready, so R runs at half rate at most. that is twice
  // what the A streams need at one entry a cycle, and the fetcher takes a beat in two cycles anyway.
  assign beat_push = axi_rd_rvalid && axi_rd_rready;

  top_fifo #(.WIDTH(BEAT_W), .DEPTH(1)) u_beat (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(beat_push),
    .push_data({axi_rd_rid, axi_rd_rdata, axi_rd_rresp[1], axi_rd_rlast}),
    .pop(beat_pop),
    .head(beat_head),
    .empty(beat_empty),
    .full(beat_full),
    .count(beat_count)
  );

  assign beat_valid = !beat_empty;
  assign beat_id = beat_head[BEAT_W-1 -: 4];
  assign beat_data = beat_head[257:2];
  assign beat_error = beat_head[1];
  assign beat_last = beat_head[0];
  // streams 0 to 2 always have room, the fetcher's may stall
  assign beat_pop = beat_valid && (beat_id < 4'd3 || fetch_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      outstanding <= '0;
      err_read <= 1'b0;
    end else begin
      rready_q <= (beat_count == beat_pop) && !beat_push;
      outstanding <= outstanding + 8'(address_push) - 8'(beat_pop && beat_last);
      err_read <= beat_pop && beat_error;
    end
  end

  assign axi_rd_rready = rready_q && port_enable;
  assign read_idle = (outstanding == '0) && beat_empty;

endmodule
