module spg_tb_axi_checker
  import spg_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         enable,

  input logic         axi_rd_arvalid,
  input logic         axi_rd_arready,
  input logic [3:0]   axi_rd_arid,
  input logic [39:0]  axi_rd_araddr,
  input logic [7:0]   axi_rd_arlen,
  input logic [2:0]   axi_rd_arsize,
  input logic [1:0]   axi_rd_arburst,
  input logic         axi_rd_rready,

  input logic         axi_wr_awvalid,
  input logic         axi_wr_awready,
  input logic [3:0]   axi_wr_awid,
  input logic [39:0]  axi_wr_awaddr,
  input logic [7:0]   axi_wr_awlen,
  input logic [2:0]   axi_wr_awsize,
  input logic [1:0]   axi_wr_awburst,
  input logic         axi_wr_wvalid,
  input logic         axi_wr_wready,
  input logic [255:0] axi_wr_wdata,
  input logic [31:0]  axi_wr_wstrb,
  input logic         axi_wr_wlast,
  input logic         axi_wr_bready
);

  localparam int FLUSH_CYCLES = 8;

  typedef struct packed {
    logic [3:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } address_t;

  bit reset_pulse = 0;
  bit ar_waiting = 0;
  bit aw_waiting = 0;
  bit w_waiting = 0;
  address_t ar_held;
  address_t aw_held;
  logic [288:0] w_held;

  // a job error's flush holds both AXI masters in reset for eight cycles, and bready falls for those cycles alone
  int flushes = 0;
  int flush_cycles = -1;
  bit bready_high = 0;

  function automatic void check_address(string channel, address_t request, int last_id);
    longint offset = longint'(request.addr[11:0]);
    if ($isunknown(request))
      bench_error($sformatf("%s payload unknown while valid: %h", channel, request));
    if (request.size != 3'd5)
      bench_error($sformatf("%s size %0d, not 5", channel, request.size));
    if (request.burst != 2'b01)
      bench_error($sformatf("%s burst type %0d, not INCR", channel, request.burst));
    if (request.len > 8'd15)
      bench_error($sformatf("%s len %0d, more than 16 beats", channel, request.len));
    if (request.addr[4:0] != 0)
      bench_error($sformatf("%s address 0x%010h not 32-byte aligned", channel, request.addr));
    if (offset + 32 * (longint'(request.len) + 1) > 4096)
      bench_error($sformatf("%s burst 0x%010h len %0d crosses a 4 KB boundary", channel, request.addr, request.len));
    if (int'(request.id) > last_id)
      bench_error($sformatf("%s id %0d is not a defined stream", channel, request.id));
  endfunction

  // a pulse between two edges drops every valid through the synchronizer, so nothing is held across it
  always @(negedge rst_n)
    reset_pulse = 1;

  // every valid and ready stays low from the fall of rst_n until the masters leave reset, at the fourth rising
  // edge after rst_n rises (two synchronizer flops, the reset pipeline's first register and the masters' own)
  localparam int RELEASE_EDGES = 4;
  int release_edges = 0;

  function automatic bit opened_early();
    if (!enable || (rst_n && release_edges >= RELEASE_EDGES))
      return 0;
    return axi_rd_arvalid !== 1'b0 || axi_wr_awvalid !== 1'b0 || axi_wr_wvalid !== 1'b0 || axi_rd_rready !== 1'b0 ||
           axi_wr_bready !== 1'b0;
  endfunction

  function automatic void report_opened(bit at_edge);
    string when;
    if (!rst_n)
      when = at_edge ? "at an edge while rst_n is low" : "while rst_n is low";
    else if (at_edge)
      when = $sformatf("at rising edge %0d after rst_n rose", release_edges + 1);
    else
      when = $sformatf("%0d rising edges after rst_n rose", release_edges);
    bench_error($sformatf("AXI valid or ready %s, before the masters leave reset: %s", when,
                          $sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b", axi_rd_arvalid,
                                    axi_wr_awvalid, axi_wr_wvalid, axi_rd_rready, axi_wr_bready)));
  endfunction

  always @(negedge rst_n)
    release_edges = 0;

  always @(posedge clk) begin
    if (opened_early())
      report_opened(1);
    if (rst_n && release_edges < RELEASE_EDGES)
      release_edges++;
  end

  // a fall of rst_n in the same step as the first look can precede the port gates' update, so an open port
  // must still be open 1 ps later
  always @(negedge rst_n or posedge axi_rd_arvalid or posedge axi_wr_awvalid or posedge axi_wr_wvalid or
           posedge axi_rd_rready or posedge axi_wr_bready) begin
    #1ps;
    if (opened_early()) begin
      #1ps;
      if (opened_early())
        report_opened(0);
    end
  end

  function automatic void check_known(string name, logic value);
    if ($isunknown(value))
      bench_error($sformatf("%s is unknown after reset", name));
  endfunction

  always @(posedge clk) begin
    address_t ar_now;
    address_t aw_now;
    logic [288:0] w_now;

    ar_now = {axi_rd_arid, axi_rd_araddr, axi_rd_arlen, axi_rd_arsize, axi_rd_arburst};
    aw_now = {axi_wr_awid, axi_wr_awaddr, axi_wr_awlen, axi_wr_awsize, axi_wr_awburst};
    w_now = {axi_wr_wdata, axi_wr_wstrb, axi_wr_wlast};

    if (!enable || !rst_n || reset_pulse) begin
      flush_cycles = -1;
      bready_high = 0;
    end

    if (!enable) begin
      reset_pulse = 0;
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
    end else if (!rst_n || reset_pulse) begin
      reset_pulse = 0;
      if (axi_rd_arvalid !== 1'b0 || axi_wr_awvalid !== 1'b0 || axi_wr_wvalid !== 1'b0 || axi_rd_rready !== 1'b0 ||
          axi_wr_bready !== 1'b0)
        bench_error($sformatf("AXI valid or ready in a core reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                              axi_rd_arvalid, axi_wr_awvalid, axi_wr_wvalid, axi_rd_rready, axi_wr_bready));
      ar_waiting = 0;
      aw_waiting = 0;
      w_waiting = 0;
    end else begin
      check_known("axi_rd_arvalid", axi_rd_arvalid);
      check_known("axi_rd_rready", axi_rd_rready);
      check_known("axi_wr_awvalid", axi_wr_awvalid);
      check_known("axi_wr_wvalid", axi_wr_wvalid);
      check_known("axi_wr_bready", axi_wr_bready);

      // read address
      if (ar_waiting && (axi_rd_arvalid !== 1'b1 || ar_now !== ar_held))
        bench_error($sformatf("read address dropped or changed before arready: held %h, now valid %b %h", ar_held,
                              axi_rd_arvalid, ar_now));
      if (axi_rd_arvalid === 1'b1)
        check_address("read address", ar_now, ARID_LAST);
      ar_waiting = axi_rd_arvalid === 1'b1 && axi_rd_arready !== 1'b1;
      ar_held = ar_now;

      // write address
      if (aw_waiting && (axi_wr_awvalid !== 1'b1 || aw_now !== aw_held))
        bench_error($sformatf("write address dropped or changed before awready: held %h, now valid %b %h", aw_held,
                              axi_wr_awvalid, aw_now));
      if (axi_wr_awvalid === 1'b1)
        check_address("write address", aw_now, AWID_LAST);
      aw_waiting = axi_wr_awvalid === 1'b1 && axi_wr_awready !== 1'b1;
      aw_held = aw_now;

      // write data
      if (w_waiting && (axi_wr_wvalid !== 1'b1 || w_now !== w_held))
        bench_error($sformatf("write data dropped or changed before wready (strobes %h, last %b)", w_held[32:1],
                              w_held[0]));
      if (axi_wr_wvalid === 1'b1 && $isunknown({axi_wr_wstrb, axi_wr_wlast}))
        bench_error("write strobes or wlast unknown while wvalid");
      w_waiting = axi_wr_wvalid === 1'b1 && axi_wr_wready !== 1'b1;
      w_held = w_now;

      // flush
      if (axi_wr_bready === 1'b0) begin
        if (flush_cycles >= 0) begin
          flush_cycles++;
        end else if (bready_high) begin
          flush_cycles = 1;
          flushes++;
        end
      end else if (flush_cycles >= 0) begin
        if (flush_cycles != FLUSH_CYCLES)
          bench_error($sformatf("bready low for %0d cycles in a flush, not %0d", flush_cycles, FLUSH_CYCLES));
        flush_cycles = -1;
      end
      bready_high = axi_wr_bready === 1'b1;
    end
  end

endmodule
