module allocator
  import spg_pkg::*;
#(
  parameter int WINDOW_W = 17
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic job_start,
  input  logic [23:0] a_rows,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] c_rowptr_base,
  // verilator lint_on UNUSEDSIGNAL

  input  logic alloc_valid [TILES],
  input  logic [TAG_W-1:0] alloc_tag [TILES],
  input  logic [COUNT_W-1:0] alloc_count [TILES],
  input  logic zero_valid,
  input  logic [TAG_W-1:0] zero_tag,

  output logic [63:0] window_valid,
  output logic [WINDOW_W-1:0] window_entry [64],
  output logic offset_valid,
  output logic [TAG_W-1:0] offset_tag,
  output logic [31:0] offset_total,
  output logic count_done_valid,
  output logic [TAG_W-1:0] count_done_tag,

  output logic pointer_beat_valid,
  output logic [39:0] pointer_beat_addr,
  output logic [255:0] pointer_beat_data,
  output logic [31:0] pointer_beat_strobe,
  input  logic pointer_beat_ready,
  output logic pointers_done
);

  logic count_port_valid [TILES];
  logic [COUNT_W-1:0] head_count;
  logic [TAG_W-1:0] count_port_tag [TILES];
  logic [COUNT_W-1:0] count_port_value [TILES];

  logic [24:0] head_row;
  logic [TAG_W-1:0] head_tag;
  logic [31:0] total;
  logic emit_row;
  logic emit_final;
  logic final_placed;
  logic [2:0] lane;
  logic [34:0] beat_addr;
  logic [31:0] words [8];
  logic [7:0] word_strobe;
  logic beat_pending;
  logic active;
  logic rows_left;
  logic head_valid;
  logic emitted;

  // counts are registered above the tile before they reach the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        count_port_valid[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        count_port_valid[t] <= alloc_valid[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      count_port_tag[t] <= alloc_tag[t];
      count_port_value[t] <= alloc_count[t];
    end
  end

  // reorder window, one slot a tag
  assign head_tag = head_row[TAG_W-1:0];
  // the head slot and "rows left" are read into registers, so a row is placed at most every other cycle
  // and never from a stale read. after the last row the next tag's slot is empty, since no such row was sent.
  assign emit_row = active && !beat_pending && rows_left && head_valid && !emitted;
  assign emit_final = active && !beat_pending && head_row == {1'b0, a_rows} && !final_placed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      if (emit_row) begin
        window_valid[head_tag] <= 1'b0;
      end
      for (int t = 0; t < TILES; t++) begin
        if (count_port_valid[t]) begin
          window_valid[count_port_tag[t]] <= 1'b1;
        end
      end
      if (zero_valid) begin
        window_valid[zero_tag] <= 1'b1;
      end
    end
  end

  // a slot holds the row's count until the row is placed, then the low bits of its offset. each slot has
  // its own clock gate; only one source writes a slot in a cycle, since a tag has one row at a time.
  for (genvar i = 0; i < 64; i++) begin : g_slot
    logic [TILES-1:0] from_tile;
    logic from_zero;
    logic from_emit;
    logic slot_clk;
    logic [WINDOW_W-1:0] slot_next;
    logic [WINDOW_W-1:0] slot_q;

    always_comb begin
      slot_next = total[WINDOW_W-1:0];
      for (int t = 0; t < TILES; t++) begin
        from_tile[t] = count_port_valid[t] && count_port_tag[t] == TAG_W'(i);
        if (from_tile[t]) begin
          slot_next = WINDOW_W'(count_port_value[t]);
        end
      end
      if (from_zero) begin
        slot_next = '0;
      end
    end

    assign from_zero = zero_valid && zero_tag == TAG_W'(i);
    assign from_emit = emit_row && head_tag == TAG_W'(i);

    spg_clock_gate u_gate (
      .clk(clk),
      .enable(from_emit || from_zero || from_tile != '0),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_next;
    end

    assign window_entry[i] = slot_q;
  end


  // prefix sum in row order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      head_row <= '0;
      total <= '0;
      final_placed <= 1'b0;
      offset_valid <= 1'b0;
      count_done_valid <= 1'b0;
    end else begin
      offset_valid <= emit_row;
      count_done_valid <= emit_row && head_count == '0;
      if (job_start) begin
        active <= 1'b1;
        head_row <= '0;
        total <= '0;
        final_placed <= 1'b0;
      end else if (emit_row) begin
        head_row <= head_row + 1'b1;
        total <= total + 32'(head_count);
      end else if (emit_final) begin
        final_placed <= 1'b1;
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_row) begin
      offset_tag <= head_tag;
      count_done_tag <= head_tag;
    end
  end

  assign offset_total = total;

  always_ff @(posedge clk) begin
    rows_left <= head_row < {1'b0, a_rows};
    head_valid <= window_valid[head_tag];
    head_count <= window_entry[head_tag][COUNT_W-1:0];
    emitted <= emit_row;
  end

  // row pointer beats, eight pointers a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pending <= 1'b0;
      word_strobe <= '0;
      pointers_done <= 1'b0;
    end else if (job_start) begin
      beat_pending <= 1'b0;
      word_strobe <= '0;
      pointers_done <= 1'b0;
      lane <= c_rowptr_base[4:2];
      beat_addr <= c_rowptr_base[39:5];
    end else begin
      if (emit_row || emit_final) begin
        words[lane] <= total;
        word_strobe[lane] <= 1'b1;
        lane <= lane + 1'b1;
        if (lane == 3'd7 || emit_final) begin
          beat_pending <= 1'b1;
        end
      end
      if (beat_pending && pointer_beat_ready) begin
        beat_pending <= 1'b0;
        word_strobe <= '0;
        beat_addr <= beat_addr + 1'b1;
        if (final_placed) begin
          pointers_done <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pointer_beat_data[32*i +: 32] = words[i];
      pointer_beat_strobe[4*i +: 4] = {4{word_strobe[i]}};
    end
  end

  assign pointer_beat_valid = beat_pending;
  assign pointer_beat_addr = {beat_addr, 5'd0};

endmodule
