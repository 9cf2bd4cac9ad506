module xbar
  import spg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] xbar_req_valid [TILES],
  input  logic [2*WORD_ADDR_W-1:0] xbar_req_addr [TILES],
  output logic [1:0] xbar_req_ready [TILES],
  output logic [1:0] xbar_rsp_valid [TILES],
  output logic [2*BWORD_W-1:0] xbar_rsp_data [TILES],
  input  logic xbar_rsp_ready [TILES],

  input  logic fetch_write,
  input  logic [WORD_ADDR_W-1:0] fetch_word,
  input  logic [BWORD_W-1:0] fetch_data
);

  localparam int PORTS = 2 * TILES;
  localparam int QUEUE_DEPTH = 8;
  localparam int BANK_ADDR_W = WORD_ADDR_W - 3;

  // port side
  logic in_valid [PORTS];
  logic [WORD_ADDR_W-1:0] in_addr [PORTS];
  logic queue_empty [PORTS];
  logic [3:0] queue_count [PORTS];
  logic [WORD_ADDR_W-1:0] queue_head [PORTS];
  logic queue_push [PORTS];
  logic queue_pop [PORTS];
  logic head_valid [PORTS];
  logic [WORD_ADDR_W-1:0] head_addr [PORTS];
  logic [PORTS-1:0] granted;
  logic req_ready_q [PORTS];
  logic rsp_ready_q [TILES];

  // bank side
  logic [PORTS-1:0] bank_request [BANKS];
  logic [PORTS-1:0] bank_grant [BANKS];
  logic [PORTS-1:0] rr_upper [BANKS];
  logic write_valid_q;
  logic [WORD_ADDR_W-1:0] write_word_q;
  logic [BWORD_W-1:0] write_data_q;
  logic [BWORD_W-1:0] bank_data_q;
  logic write_clk;
  logic bank_data_clk;
  logic bank_enable_q [BANKS];
  logic bank_write_q [BANKS];
  logic [BANK_ADDR_W-1:0] bank_addr_q [BANKS];
  logic bank_read_q [BANKS];
  logic [2:0] bank_port_q [BANKS];
  logic [BWORD_W-1:0] sram_data [BANKS];
  logic sram_valid_q [BANKS];
  logic [2:0] sram_port_q [BANKS];
  logic out_valid_q [BANKS];
  logic [2:0] out_port_q [BANKS];
  logic [BWORD_W-1:0] out_data_q [BANKS];
  logic rsp_valid_q [PORTS];
  logic [BWORD_W-1:0] rsp_data_q [PORTS];

  // round robin as two priority picks: first among the ports at or after the pointer, else first of all
  function automatic logic [PORTS-1:0] first_set(input logic [PORTS-1:0] request);
    return request & ~(request - 1'b1);
  endfunction

  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request, input logic [PORTS-1:0] upper);
    return (|(request & upper)) ? first_set(request & upper) : first_set(request);
  endfunction

  // request queues; an empty queue passes its request straight to the arbiters
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign in_valid[p] = xbar_req_valid[p/2][p%2];
    assign in_addr[p] = xbar_req_addr[p/2][(p%2)*WORD_ADDR_W +: WORD_ADDR_W];
    assign head_valid[p] = queue_empty[p] ? in_valid[p] : 1'b1;
    assign head_addr[p] = queue_empty[p] ? in_addr[p] : queue_head[p];
    assign queue_pop[p] = !queue_empty[p] && granted[p];
    assign queue_push[p] = in_valid[p] && (!queue_empty[p] || !granted[p]);

    // An arriving request is always written at the tail, and only a register of whether it joined the queue
    // moves the write pointer and the count, a cycle later. So nothing from the tile's pin reaches the queue
    // state in the cycle of arrival; the empty flag and the tail count that pending arrival.
    logic [WORD_ADDR_W-1:0] slots [QUEUE_DEPTH];
    logic [2:0] read_index;
    logic [2:0] write_index;
    logic [3:0] settled_count;
    logic pushed_q;

    assign queue_empty[p] = (settled_count == '0) && !pushed_q;
    assign queue_count[p] = settled_count + 4'(pushed_q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_index <= '0;
        write_index <= '0;
        settled_count <= '0;
        pushed_q <= 1'b0;
      end else begin
        read_index <= read_index + 3'(queue_pop[p]);
        write_index <= write_index + 3'(pushed_q);
        settled_count <= settled_count + 4'(pushed_q) - 4'(queue_pop[p]);
        pushed_q <= queue_push[p];
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid[p]) begin
        slots[write_index + 3'(pushed_q)] <= in_addr[p];
      end
    end

    assign queue_head[p] = slots[read_index];
    // ready comes from the registered count alone, to keep it off the arbitration path. it is high for a
    // count of two or less, and a tile may still send for four cycles after it falls, so the queue of eight
    // is just enough.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_ready_q[p] <= 1'b0;
      end else begin
        req_ready_q[p] <= queue_count[p] <= 4'd2;
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign xbar_req_ready[t] = {req_ready_q[2*t+1], req_ready_q[2*t]};
    assign xbar_rsp_valid[t] = {rsp_valid_q[2*t+1], rsp_valid_q[2*t]};
    assign xbar_rsp_data[t] = {rsp_data_q[2*t+1], rsp_data_q[2*t]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_ready_q[t] <= 1'b0;
      end else begin
        rsp_ready_q[t] <= xbar_rsp_ready[t];
      end
    end
  end

  // fetcher writes, one stage along the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= fetch_write;
    end
  end

  spg_clock_gate u_write_gate (
    .clk(clk),
    .enable(fetch_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word_q <= fetch_word;
    write_data_q <= fetch_data;
  end

  // arbitration, a fetcher write takes the bank first
  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_request[b][p] = head_valid[p] && rsp_ready_q[p/2] && head_addr[p][2:0] == 3'(b);
      end
      if (write_valid_q && write_word_q[2:0] == 3'(b)) begin
        bank_grant[b] = '0;
      end else begin
        bank_grant[b] = round_robin(bank_request[b], rr_upper[b]);
      end
      granted = granted | bank_grant[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] grant_port;
    logic [BANK_ADDR_W-1:0] grant_addr;

    always_comb begin
      grant_port = '0;
      grant_addr = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (bank_grant[b][p]) begin
          grant_port = 3'(p);
          grant_addr = head_addr[p][WORD_ADDR_W-1:3];
        end
      end
    end

    // crossbar request register beside the bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
        bank_read_q[b] <= 1'b0;
        rr_upper[b] <= '1;
      end else begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
        bank_read_q[b] <= 1'b0;
        if (write_valid_q && write_word_q[2:0] == 3'(b)) begin
          bank_enable_q[b] <= 1'b1;
          bank_write_q[b] <= 1'b1;
        end else if (|bank_grant[b]) begin
          bank_enable_q[b] <= 1'b1;
          bank_read_q[b] <= 1'b1;
          // the ports after the granted one come first next time
          rr_upper[b] <= ~((bank_grant[b] << 1) - 1'b1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid_q && write_word_q[2:0] == 3'(b)) begin
        bank_addr_q[b] <= write_word_q[WORD_ADDR_W-1:3];
      end else if (|bank_grant[b]) begin
        bank_addr_q[b] <= grant_addr;
        bank_port_q[b] <= grant_port;
      end
    end

    spg_sram_256x128 u_sram (
      .clk(clk),
      .chip_enable(bank_enable_q[b]),
      .write_enable(bank_write_q[b]),
      .address(bank_addr_q[b]),
      .write_data(bank_data_q),
      .read_data(sram_data[b])
    );

    // bank output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_valid_q[b] <= 1'b0;
        out_valid_q[b] <= 1'b0;
      end else begin
        sram_valid_q[b] <= bank_read_q[b];
        out_valid_q[b] <= sram_valid_q[b];
      end
    end

    logic out_clk;
    logic [BWORD_W-1:0] out_word;

    always_ff @(posedge clk) begin
      sram_port_q[b] <= bank_port_q[b];
      out_port_q[b] <= sram_port_q[b];
    end

    spg_clock_gate u_out_gate (
      .clk(clk),
      .enable(sram_valid_q[b]),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_word <= sram_data[b];
    end

    assign out_data_q[b] = out_word;
  end

  // one write data register drives every bank, in step with the request registers
  spg_clock_gate u_bank_data_gate (
    .clk(clk),
    .enable(write_valid_q),
    .test_enable(scan_en),
    .gated_clk(bank_data_clk)
  );

  always_ff @(posedge bank_data_clk) begin
    bank_data_q <= write_data_q;
  end

  // return register after the 8:1 select, above the tile
  for (genvar p = 0; p < PORTS; p++) begin : g_return
    logic select_valid;
    logic [BWORD_W-1:0] select_data;

    always_comb begin
      select_valid = 1'b0;
      select_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (out_valid_q[b] && out_port_q[b] == 3'(p)) begin
          select_valid = 1'b1;
          select_data = select_data | out_data_q[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid_q[p] <= 1'b0;
      end else begin
        rsp_valid_q[p] <= select_valid;
      end
    end

    logic return_clk;
    logic [BWORD_W-1:0] return_word;

    spg_clock_gate u_return_gate (
      .clk(clk),
      .enable(select_valid),
      .test_enable(scan_en),
      .gated_clk(return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_word <= select_data;
    end

    assign rsp_data_q[p] = return_word;

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(queue_push[p] && !queue_pop[p] && queue_count[p] == 4'(QUEUE_DEPTH)))
      else $error("xbar port %0d: request queue overflow", p);

    // a request granted in the cycle it reaches the top is returned four cycles later
    logic granted_on_arrival;
    logic [3:0] arrival_history;

    assign granted_on_arrival = queue_empty[p] && in_valid[p] && granted[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_history <= '0;
      end else begin
        arrival_history <= {arrival_history[2:0], granted_on_arrival};
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) arrival_history[3] |-> rsp_valid_q[p])
      else $error("xbar port %0d: uncontended request not returned after four cycles", p);
`endif
  end

endmodule
