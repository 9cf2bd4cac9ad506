module dispatch_stream #(
  parameter int RING_BEATS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] base,
  // verilator lint_on UNUSEDSIGNAL
  input  logic active,
  input  logic restart,
  input  logic [31:0] restart_entry,
  input  logic [31:0] limit_entry,
  input  logic [31:0] free_entry,

  output logic req_valid,
  output logic [39:0] req_addr,
  output logic [3:0] req_len,
  input  logic req_ready,

  input  logic beat_valid,
  input  logic [255:0] beat_data,
  output logic quiet,

  input  logic [31:0] read_entry [2],
  output logic [31:0] read_data [2],
  output logic read_ready [2]
);

  localparam int SLOT_W = $clog2(RING_BEATS);

  logic [255:0] ring [RING_BEATS];
  logic [29:0] issue_beat;
  logic [29:0] arrive_beat;
  logic [34:0] issue_addr;
  logic [29:0] limit_beat;
  logic [29:0] free_beat;
  logic [29:0] restart_beat;
  logic [29:0] room;
  logic [3:0] burst;
  logic [3:0] room_q;
  logic [3:0] gap_q;
  logic [3:0] page_q;
  logic issued;
  logic [2:0] offset;
  logic [29:0] span;
  logic address_stale;
  logic restart_pending;
  logic [31:0] restart_held;

  assign offset = base[4:2];
  assign restart_beat = 30'(({1'b0, restart_held} + {30'd0, offset}) >> 3);
  assign room = free_beat + 30'(RING_BEATS) - issue_beat;

  // the room in the ring, the rows still to read and the beats to the page end are registered, capped at
  // the ring's size. a burst is issued at most every other cycle so that they are current when one goes out.
  // the free point is registered as well. a stale one is older, which only holds back a burst, and a
  // read at or after the current free point is still in the ring.
  always_ff @(posedge clk) begin
    free_beat <= 30'(({1'b0, free_entry} + {30'd0, offset}) >> 3);
    limit_beat <= 30'(({1'b0, limit_entry} + {30'd0, offset} + 33'd7) >> 3);
    room_q <= (room <= 30'(RING_BEATS)) ? 4'(room) : 4'd0;
    if (8'd128 - {1'b0, issue_addr[6:0]} >= 8'(RING_BEATS)) begin
      page_q <= 4'(RING_BEATS);
    end else begin
      page_q <= 4'(8'd128 - {1'b0, issue_addr[6:0]});
    end
    if (limit_beat <= issue_beat) begin
      gap_q <= 4'd0;
    end else if (limit_beat - issue_beat >= 30'(RING_BEATS)) begin
      gap_q <= 4'(RING_BEATS);
    end else begin
      gap_q <= 4'(limit_beat - issue_beat);
    end
  end

  always_comb begin
    burst = (gap_q < room_q) ? gap_q : room_q;
    if (page_q < burst) begin
      burst = page_q;
    end
  end

  assign req_valid = active && !address_stale && !restart_pending && !issued && burst != '0;
  assign req_addr = {issue_addr, 5'd0};
  assign req_len = burst - 4'd1;
  assign quiet = (issue_beat == arrive_beat);
  assign span = arrive_beat - free_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat <= '0;
      arrive_beat <= '0;
      issue_addr <= '0;
      address_stale <= 1'b0;
      restart_pending <= 1'b0;
      issued <= 1'b0;
    end else if (restart) begin
      issued <= 1'b0;
      restart_pending <= 1'b1;
      restart_held <= restart_entry;
    end else if (restart_pending) begin
      // a restart takes three cycles: entry, beat, address
      issue_beat <= restart_beat;
      arrive_beat <= restart_beat;
      restart_pending <= 1'b0;
      address_stale <= 1'b1;
    end else if (address_stale) begin
      // the address is formed a cycle after a restart to keep the add off the restart path
      issue_addr <= base[39:5] + 35'(issue_beat);
      address_stale <= 1'b0;
      // holds the first burst back a cycle, until the page room follows the new address
      issued <= 1'b1;
    end else begin
      issued <= req_valid && req_ready;
      if (req_valid && req_ready) begin
        issue_beat <= issue_beat + 30'(burst);
        issue_addr <= issue_addr + 35'(burst);
      end
      if (beat_valid) begin
        arrive_beat <= arrive_beat + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < RING_BEATS; i++) begin : g_ring
    logic ring_clk;

    spg_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && arrive_beat[SLOT_W-1:0] == SLOT_W'(i)),
      .test_enable(scan_en),
      .gated_clk(ring_clk)
    );

    logic [255:0] beat_q;

    always_ff @(posedge ring_clk) begin
      beat_q <= beat_data;
    end

    assign ring[i] = beat_q;
  end

  // a read is valid between the oldest needed beat and the last arrived one
  for (genvar i = 0; i < 2; i++) begin : g_read
    logic [8:0] position;
    logic [5:0] distance;

    assign position = read_entry[i][8:0] + {6'd0, offset};
    assign distance = position[8:3] - free_beat[5:0];
    assign read_ready[i] = !restart_pending && !address_stale && span <= 30'(RING_BEATS) && distance < span[5:0];
    assign read_data[i] = ring[position[3 +: SLOT_W]][32*position[2:0] +: 32];
  end

endmodule
