`timescale 1ns/1ps

module latency_harness
  import spg_pkg::*;
;
  localparam int MEM_WORDS = 1 << 16;
  localparam int JOB_CYCLES = 200000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint cycle = 0;

  always #0.45 clk = !clk;
  always #10 reg_clk = !reg_clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // engine
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic axi_rd_arvalid;
  logic axi_rd_arready;
  logic [3:0] axi_rd_arid;
  logic [39:0] axi_rd_araddr;
  logic [7:0] axi_rd_arlen;
  logic [2:0] axi_rd_arsize;
  logic [1:0] axi_rd_arburst;
  logic axi_rd_rvalid = 1'b0;
  logic axi_rd_rready;
  logic [3:0] axi_rd_rid;
  logic [255:0] axi_rd_rdata;
  logic [1:0] axi_rd_rresp;
  logic axi_rd_rlast = 1'b0;

  logic axi_wr_awvalid;
  logic axi_wr_awready;
  logic [3:0] axi_wr_awid;
  logic [39:0] axi_wr_awaddr;
  logic [7:0] axi_wr_awlen;
  logic [2:0] axi_wr_awsize;
  logic [1:0] axi_wr_awburst;
  logic axi_wr_wvalid;
  logic axi_wr_wready;
  logic [255:0] axi_wr_wdata;
  logic [31:0] axi_wr_wstrb;
  logic axi_wr_wlast;
  logic axi_wr_bvalid = 1'b0;
  logic axi_wr_bready;
  logic [3:0] axi_wr_bid;
  logic [1:0] axi_wr_bresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  spg_engine dut (.*);

  // memory, read bursts answered in order one beat a cycle
  logic [255:0] memory [MEM_WORDS];
  logic [51:0] read_bursts [$];
  logic [51:0] burst;
  logic [7:0] read_beat = '0;
  logic read_active = 1'b0;

  assign axi_rd_arready = 1'b1;
  assign axi_rd_rresp = 2'b00;

  always @(posedge clk) begin
    automatic logic advance = !axi_rd_rvalid || axi_rd_rready;
    if (axi_rd_arvalid)
      read_bursts.push_back({axi_rd_arid, axi_rd_arlen, axi_rd_araddr});
    if (advance) begin
      if (!read_active && read_bursts.size() != 0) begin
        burst = read_bursts.pop_front();
        read_active = 1'b1;
        read_beat = '0;
      end
      if (read_active) begin
        axi_rd_rvalid <= 1'b1;
        axi_rd_rid <= burst[51:48];
        axi_rd_rdata <= memory[16'(burst[39:5] + 35'(read_beat))];
        axi_rd_rlast <= read_beat == burst[47:40];
        if (read_beat == burst[47:40])
          read_active = 1'b0;
        read_beat = read_beat + 8'd1;
      end else begin
        axi_rd_rvalid <= 1'b0;
        axi_rd_rlast <= 1'b0;
      end
    end
  end

  // writes are taken and acknowledged, and their data is not kept
  logic [3:0] write_ids [$];
  logic [3:0] response_ids [$];

  assign axi_wr_awready = 1'b1;
  assign axi_wr_wready = 1'b1;
  assign axi_wr_bresp = 2'b00;

  always @(posedge clk) begin
    if (axi_wr_awvalid)
      write_ids.push_back(axi_wr_awid);
    if (axi_wr_wvalid && axi_wr_wlast && write_ids.size() != 0)
      response_ids.push_back(write_ids.pop_front());
    if (!axi_wr_bvalid || axi_wr_bready) begin
      if (response_ids.size() != 0) begin
        axi_wr_bvalid <= 1'b1;
        axi_wr_bid <= response_ids.pop_front();
      end else begin
        axi_wr_bvalid <= 1'b0;
      end
    end
  end

  // register port
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(posedge reg_clk); while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  // the crossbar grants a request in the cycle it arrives only when no other request holds its bank
  logic [TILES-1:0] arrival_granted;

  for (genvar t = 0; t < TILES; t++) begin : g_arrival
    assign arrival_granted[t] = dut.u_xbar.queue_empty[2*t] && dut.u_xbar.granted[2*t];
  end

  bind spg_tile latency_probe probe (.*);

  // job
  string folder;
  logic [63:0] writes [32];
  logic [31:0] status;
  logic [31:0] ignored;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("error: no +case=FOLDER");
      $finish;
    end
    foreach (writes[index])
      writes[index] = 'x;
    $readmemh({folder, "/mem.hex"}, memory);
    $readmemh({folder, "/regs.hex"}, writes);

    repeat (8) @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (4) @(posedge reg_clk);
    foreach (writes[index])
      if (!$isunknown(writes[index]))
        register_access(1'b1, writes[index][43:32], writes[index][31:0], ignored);
    register_access(1'b1, 12'h004, 32'd1, ignored);

    status = 32'd1;
    while (status[0] && cycle < JOB_CYCLES)
      register_access(1'b0, 12'h008, 32'd0, status);
    repeat (20) @(posedge clk);

    $display("job status 0x%08x after %0d cycles", status, cycle);
    $finish;
  end

endmodule
