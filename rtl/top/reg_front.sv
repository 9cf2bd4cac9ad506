module reg_front (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] reg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic clk,
  input  logic core_rst_n,
  output logic access_valid,
  output logic access_write,
  output logic [9:0] access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // register port side
  logic hold_req;
  logic hold_we;
  logic [9:0] hold_index;
  logic [31:0] hold_wdata;
  logic ack_seen;
  logic ack_q;
  logic [31:0] rdata_q;

  // core side
  logic req_seen;
  logic core_ack;
  logic pending;
  logic take_write;
  logic [9:0] take_index;
  logic [31:0] take_wdata;
  logic [31:0] core_rdata;

  spg_sync2 u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      hold_req <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (!hold_req && !ack_q && reg_req && !ack_seen) begin
        hold_req <= 1'b1;
      end
      if (hold_req && ack_seen) begin
        hold_req <= 1'b0;
        ack_q <= 1'b1;
        if (!hold_we) begin
          rdata_q <= core_rdata;
        end
      end
      if (ack_q && !reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // held stable for the core while hold_req is high
  always_ff @(posedge reg_clk) begin
    if (!hold_req && !ack_q && reg_req) begin
      hold_we <= reg_we;
      hold_index <= reg_addr[11:2];
      hold_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack_q & reg_rst_n;
  assign reg_rdata = rdata_q;

  spg_sync2 u_req_sync (
    .clk(clk),
    .d(hold_req),
    .q(req_seen)
  );

  // the acknowledge and the request synchronizer are outside the core reset, and the acknowledge falls only
  // with the synchronized request, so an access that was acknowledged is never executed again.
  always_ff @(posedge clk) begin
    if (!req_seen) begin
      core_ack <= 1'b0;
    end else if (access_valid) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (access_valid) begin
      pending <= 1'b0;
    end else if (req_seen && !core_ack) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_seen && !core_ack && !pending) begin
      take_write <= hold_we;
      take_index <= hold_index;
      take_wdata <= hold_wdata;
    end
  end

  assign access_valid = pending & core_rst_n;
  assign access_write = take_write;
  assign access_index = take_index;
  assign access_wdata = take_wdata;

  // no reset, so a core reset cannot change bits that the port side is sampling
  always_ff @(posedge clk) begin
    if (access_valid && !take_write) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
