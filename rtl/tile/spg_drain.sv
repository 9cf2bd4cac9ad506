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

  // walk in column order through a window of two 16-column chunks, so that a sparse row still gives
  // two entries a cycle
  logic                  walking;
  logic [15:0]           low_chunk;
  logic [15:0]           high_chunk;
  logic [5:0]            low_index;
  logic [5:0]            high_index;
  logic [63:0]           remaining;
  logic [SLOT_W-1:0]     next_slot;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;
  logic                  beat1_valid;
  logic                  beat2_valid;
  logic                  step;
  logic                  walk_start;
  logic [1:0]            held_count;
  logic                  flush;
  logic [31:0]           window;

  assign walk_start = copy_loaded && !walking && settle == '0;
  assign step = walking && 3'(out_count) + 3'(beat1_valid) + 3'(beat2_valid) + 3'(held_count != '0 || flush)
                          < 3'(OUT_DEPTH);
  assign window = {high_chunk, low_chunk};

  // up to four lowest set bits of the window, from prefix counts that saturate at four
  logic [2:0]  prefix [6][32] /* verilator split_var */;
  logic [31:0] pick [4];
  logic [4:0]  pick_position [4];
  logic [3:0]  picked;
  logic [31:0] window_after;
  logic [2:0]  pick_count;

  for (genvar position = 0; position < 32; position++) begin : g_prefix
    assign prefix[0][position] = 3'(window[position]);
    for (genvar level = 0; level < 5; level++) begin : g_level
      if (position >= (1 << level)) begin : g_add
        logic [3:0] sum;
        assign sum = 4'(prefix[level][position]) + 4'(prefix[level][position - (1 << level)]);
        assign prefix[level+1][position] = sum > 4'd4 ? 3'd4 : sum[2:0];
      end else begin : g_pass
        assign prefix[level+1][position] = prefix[level][position];
      end
    end
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      if (position == 0) begin : g_first
        assign pick[entry][position] = window[position] && entry == 0;
      end else begin : g_rest
        assign pick[entry][position] = window[position] && prefix[5][position-1] == 3'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_pick
    spg_find_first #(.WIDTH (32)) u_position (
      .bits  (pick[entry]),
      .found (picked[entry]),
      .index (pick_position[entry])
    );
  end

  assign window_after = window & ~(pick[0] | pick[1] | pick[2] | pick[3]);
  assign pick_count = 3'(picked[0]) + 3'(picked[1]) + 3'(picked[2]) + 3'(picked[3]);

  // the next two nonzero chunks
  logic       first_found;
  logic [5:0] first_index;
  logic       second_found;
  logic [5:0] second_index;
  logic [15:0] first_chunk;
  logic [15:0] second_chunk;
  logic       low_done;
  logic       high_done;
  logic       row_done;

  spg_find_first #(.WIDTH (64)) u_first_chunk (
    .bits  (remaining),
    .found (first_found),
    .index (first_index)
  );

  spg_find_first #(.WIDTH (64)) u_second_chunk (
    .bits  (remaining & (remaining - 64'd1)),
    .found (second_found),
    .index (second_index)
  );

  assign first_chunk = first_found ? copy_bitmap[16*first_index +: 16] : 16'd0;
  assign second_chunk = second_found ? copy_bitmap[16*second_index +: 16] : 16'd0;
  assign low_done = window_after[15:0] == '0;
  assign high_done = window_after[31:16] == '0;
  assign row_done = low_done && high_done && !first_found;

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
      low_chunk <= '0;
      high_chunk <= '0;
      remaining <= chunk_nonzero;
      next_slot <= '0;
    end else if (step) begin
      if (!low_done) begin
        low_chunk <= window_after[15:0];
        high_chunk <= window_after[31:16];
      end else if (!high_done) begin
        low_chunk <= window_after[31:16];
        low_index <= high_index;
        high_chunk <= first_chunk;
        high_index <= first_index;
        remaining[first_index] <= 1'b0;
      end else begin
        low_chunk <= first_chunk;
        low_index <= first_index;
        high_chunk <= second_chunk;
        high_index <= second_index;
        remaining[first_index] <= 1'b0;
        remaining[second_index] <= 1'b0;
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
      beat1_columns[COL_W*entry +: COL_W] <= pick_position[entry][4]
                                             ? {high_index, pick_position[entry][3:0]}
                                             : {low_index, pick_position[entry][3:0]};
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

  // full beats, so that a sparse row leaves in as few beats as a dense one
  localparam int ENTRY_W = COL_W + 32;

  logic [ENTRY_W-1:0] incoming [DRAIN_ENTRIES];
  logic [ENTRY_W-1:0] combined [2*DRAIN_ENTRIES-1];
  logic [ENTRY_W-1:0] held [DRAIN_ENTRIES-1];
  logic [TAG_W-1:0]   held_tag;
  logic [2:0]         total;
  logic               push;
  logic [2:0]         push_count;
  logic               push_last;
  logic [TAG_W-1:0]   push_tag;
  logic [DRAIN_ENTRIES*COL_W-1:0] push_columns;
  logic [DRAIN_ENTRIES*32-1:0]    push_values;

  for (genvar entry = 0; entry < DRAIN_ENTRIES; entry++) begin : g_incoming
    assign incoming[entry] = {beat2_columns[COL_W*entry +: COL_W], beat2_values[32*entry +: 32]};
  end

  assign total = 3'(held_count) + beat2_count;

  always_comb begin
    for (int position = 0; position < 2 * DRAIN_ENTRIES - 1; position++) begin
      combined[position] = '0;
      if (position < 3 && 2'(position) < held_count) begin
        combined[position] = held[position];
      end else begin
        for (int entry = 0; entry < DRAIN_ENTRIES; entry++) begin
          if (3'(position) == 3'(held_count) + 3'(entry)) begin
            combined[position] = incoming[entry];
          end
        end
      end
    end
  end

  // a row that ends with more than four entries in hand sends the rest in the next cycle, well before the
  // next row's first beat can arrive
  always_comb begin
    push = 1'b0;
    push_count = total > 3'd4 ? 3'd4 : total;
    push_last = beat2_last && total <= 3'd4;
    push_tag = beat2_tag;
    if (flush) begin
      push = 1'b1;
      push_count = 3'(held_count);
      push_last = 1'b1;
      push_tag = held_tag;
    end else if (beat2_valid) begin
      push = total >= 3'd4 || beat2_last;
    end
    for (int entry = 0; entry < DRAIN_ENTRIES; entry++) begin
      if (flush) begin
        {push_columns[COL_W*entry +: COL_W], push_values[32*entry +: 32]} = entry < 3 ? held[entry] : '0;
      end else begin
        {push_columns[COL_W*entry +: COL_W], push_values[32*entry +: 32]} = combined[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      flush <= 1'b0;
    end else if (flush) begin
      held_count <= '0;
      flush <= 1'b0;
    end else if (beat2_valid) begin
      if (total >= 3'd4) begin
        held_count <= 2'(total - 3'd4);
        flush <= beat2_last && total > 3'd4;
      end else begin
        held_count <= beat2_last ? 2'd0 : 2'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat2_valid) begin
      held_tag <= beat2_tag;
      for (int entry = 0; entry < DRAIN_ENTRIES - 1; entry++) begin
        held[entry] <= total >= 3'd4 ? combined[entry + DRAIN_ENTRIES] : combined[entry];
      end
    end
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
    .push      (push),
    .push_data ({push_tag, push_count, push_last, push_columns, push_values}),
    .pop       (out_pop),
    .head      (out_head),
    .count     (out_count)
  );

  // count and last stay known between beats, because the queue's free slots start unknown
  logic [2:0] head_count;
  logic       head_last;

  assign drain_valid_d = out_pop;
  assign {drain_tag_d, head_count, head_last, drain_col_d, drain_value_d} = out_head;
  assign drain_count_d = out_pop ? head_count : 3'd0;
  assign drain_last_d = out_pop && head_last;

  assign busy = copy_loaded || beat1_valid || beat2_valid || held_count != '0 || flush
                || out_count != '0;

endmodule
