module spg_drain
  import spg_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // copy of the row's bitmap, taken at the accumulator swap
  input  logic                    row_swap,
  input  logic                    swap_accumulator,
  input  logic [PANEL_COLS-1:0]   active_bitmap,
  input  logic [TAG_W-1:0]        active_tag,
  output logic                    drain_free,
  output logic                    accumulator_clean,
  output logic                    clean_accumulator,

  // banks of the draining accumulator
  output logic                    read_accumulator,
  output logic [3:0]              read_enable,
  output logic [6:0]              read_address [4],
  input  logic [63:0]             read_data [8],
  output logic                    write_accumulator,
  output logic [3:0]              write_enable,
  output logic [6:0]              write_address [4],
  output logic [3:0]              write_high,

  // write merge
  input  logic                    drain_ready_q,
  output logic                    drain_valid_d,
  output logic [TAG_W-1:0]        drain_tag_d,
  output logic [2:0]              drain_count_d,
  output logic                    drain_last_d,
  output logic [DRAIN_ENTRIES*COL_W-1:0] drain_col_d,
  output logic [DRAIN_ENTRIES*32-1:0]    drain_value_d,
  output logic                    busy
);

  localparam int OUT_DEPTH = 4;
  localparam int SETTLE = 1;
  localparam int BEAT_W = TAG_W + 3 + 1 + DRAIN_ENTRIES * (COL_W + 32);

  // own copy of the bitmap
  logic                  copy_clk;
  logic [PANEL_COLS-1:0] copy_bitmap;
  logic [TAG_W-1:0]      copy_tag;
  logic                  copy_accumulator;
  logic [63:0]           chunk_nonzero;
  logic                  copy_loaded;
  logic [2:0]            settle;

  spg_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (row_swap),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_bitmap <= active_bitmap;
    copy_tag <= active_tag;
    copy_accumulator <= swap_accumulator;
  end

  // walk in column order, one 16-column chunk at a time
  logic                  walking;
  logic [15:0]           chunk;
  logic [5:0]            chunk_index;
  logic [63:0]           remaining;
  logic [SLOT_W-1:0]     next_slot;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;
  logic                  beat1_valid;
  logic                  beat2_valid;
  logic                  step;
  logic                  walk_start;

  assign walk_start = copy_loaded && !walking && settle == '0;
  assign step = walking && 3'(out_count) + 3'(beat1_valid) + 3'(beat2_valid) < 3'(OUT_DEPTH);

  // up to four lowest set bits of the chunk, from prefix counts that saturate at four
  logic [2:0]  prefix [5][16] /* verilator split_var */;
  logic [15:0] pick [4];
  logic [3:0]  pick_index [4];
  logic [3:0]  picked;
  logic [15:0] chunk_after;
  logic [2:0]  pick_count;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_prefix
    assign prefix[0][bit_index] = 3'(chunk[bit_index]);
    for (genvar level = 0; level < 4; level++) begin : g_level
      if (bit_index >= (1 << level)) begin : g_add
        logic [3:0] sum;
        assign sum = 4'(prefix[level][bit_index]) + 4'(prefix[level][bit_index - (1 << level)]);
        assign prefix[level+1][bit_index] = sum > 4'd4 ? 3'd4 : sum[2:0];
      end else begin : g_pass
        assign prefix[level+1][bit_index] = prefix[level][bit_index];
      end
    end
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      if (bit_index == 0) begin : g_first
        assign pick[entry][bit_index] = chunk[bit_index] && entry == 0;
      end else begin : g_rest
        assign pick[entry][bit_index] = chunk[bit_index] && prefix[4][bit_index-1] == 3'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_pick
    spg_find_first #(.WIDTH (16)) u_index (
      .bits  (pick[entry]),
      .found (picked[entry]),
      .index (pick_index[entry])
    );
  end

  assign chunk_after = chunk & ~(pick[0] | pick[1] | pick[2] | pick[3]);
  assign pick_count = 3'(picked[0]) + 3'(picked[1]) + 3'(picked[2]) + 3'(picked[3]);

  // next nonzero chunk
  logic       next_found;
  logic [5:0] next_index;
  logic       chunk_done;
  logic       row_done;

  spg_find_first #(.WIDTH (64)) u_next_chunk (
    .bits  (remaining),
    .found (next_found),
    .index (next_index)
  );

  assign chunk_done = chunk_after == '0;
  assign row_done = chunk_done && !next_found;

  for (genvar index = 0; index < 64; index++) begin : g_nonzero
    assign chunk_nonzero[index] = |copy_bitmap[16*index +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_loaded <= 1'b0;
      walking <= 1'b0;
      settle <= '0;
    end else begin
      if (row_swap) begin
        copy_loaded <= 1'b1;
        settle <= 3'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (walk_start) begin
        walking <= 1'b1;
      end else if (step && row_done) begin
        walking <= 1'b0;
        copy_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      chunk <= '0;
      remaining <= chunk_nonzero;
      next_slot <= '0;
    end else if (step) begin
      if (chunk_done) begin
        chunk <= copy_bitmap[16*next_index +: 16];
        chunk_index <= next_index;
        remaining[next_index] <= 1'b0;
      end else begin
        chunk <= chunk_after;
      end
      next_slot <= next_slot + SLOT_W'(pick_count);
    end
  end

  assign drain_free = !copy_loaded;

  // beat stage 1: slot reads
  logic                         beat1_end;
  logic [2:0]                   beat1_count;
  logic [SLOT_W-1:0]            beat1_slot;
  logic [DRAIN_ENTRIES*COL_W-1:0] beat1_columns;
  logic                         beat1_last;
  logic [TAG_W-1:0]             beat1_tag;
  logic                         beat1_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1_valid <= 1'b0;
      beat1_end <= 1'b0;
    end else begin
      beat1_valid <= step && pick_count != '0;
      beat1_end <= step && row_done;
    end
  end

  always_ff @(posedge clk) begin
    beat1_count <= pick_count;
    beat1_slot <= next_slot;
    beat1_last <= row_done;
    beat1_tag <= copy_tag;
    beat1_accumulator <= copy_accumulator;
    for (int entry = 0; entry < 4; entry++) begin
      beat1_columns[COL_W*entry +: COL_W] <= {chunk_index, pick_index[entry]};
    end
  end

  logic [SLOT_W-1:0] bank_slot [4];
  logic [3:0]        bank_used;

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic [1:0] offset;
    assign offset = 2'(bank) - beat1_slot[1:0];
    assign bank_slot[bank] = beat1_slot + SLOT_W'(offset);
    assign bank_used[bank] = beat1_valid && 3'(offset) < beat1_count;
    assign read_enable[bank] = bank_used[bank];
    assign read_address[bank] = bank_slot[bank][8:2];
  end

  assign read_accumulator = beat1_accumulator;

  // beat stage 2: values out, zero written behind
  logic                         beat2_end;
  logic [2:0]                   beat2_count;
  logic [1:0]                   beat2_first_bank;
  logic [DRAIN_ENTRIES*COL_W-1:0] beat2_columns;
  logic                         beat2_last;
  logic [TAG_W-1:0]             beat2_tag;
  logic                         beat2_accumulator;
  logic [3:0]                   beat2_used;
  logic [6:0]                   beat2_address [4];
  logic [3:0]                   beat2_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat2_valid <= 1'b0;
      beat2_end <= 1'b0;
    end else begin
      beat2_valid <= beat1_valid;
      beat2_end <= beat1_end;
    end
  end

  always_ff @(posedge clk) begin
    beat2_count <= beat1_count;
    beat2_first_bank <= beat1_slot[1:0];
    beat2_columns <= beat1_columns;
    beat2_last <= beat1_last;
    beat2_tag <= beat1_tag;
    beat2_accumulator <= beat1_accumulator;
    beat2_used <= bank_used;
    for (int bank = 0; bank < 4; bank++) begin
      beat2_address[bank] <= bank_slot[bank][8:2];
      beat2_high[bank] <= bank_slot[bank][SLOT_W-1];
    end
  end

  assign write_accumulator = beat2_accumulator;
  assign write_enable = beat2_used;
  assign write_address = beat2_address;
  assign write_high = beat2_high;
  assign accumulator_clean = beat2_end;
  assign clean_accumulator = beat2_accumulator;

  logic [DRAIN_ENTRIES*32-1:0] beat2_values;

  for (genvar entry = 0; entry < DRAIN_ENTRIES; entry++) begin : g_value
    logic [1:0]  bank;
    logic [63:0] word;
    assign bank = beat2_first_bank + 2'(entry);
    assign word = read_data[{beat2_accumulator, bank}];
    assign beat2_values[32*entry +: 32] = beat2_high[bank] ? word[63:32] : word[31:0];
  end

  // beats to the write merge
  logic [BEAT_W-1:0] out_head;
  logic              out_pop;

  assign out_pop = out_count != '0 && drain_ready_q;

  spg_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat2_valid),
    .push_data ({beat2_tag, beat2_count, beat2_last, beat2_columns, beat2_values}),
    .pop       (out_pop),
    .head      (out_head),
    .count     (out_count)
  );

  assign drain_valid_d = out_pop;
  assign {drain_tag_d, drain_count_d, drain_last_d, drain_col_d, drain_value_d} = out_head;

  assign busy = copy_loaded || beat1_valid || beat2_valid || out_count != '0;

endmodule
