module spg_rank
  import spg_pkg::*;
#(
  localparam int SLOT_ENTRY_W = 4 + 2 * LANES + LANES * SLOT_W + 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // finished bitmaps from the symbolic unit
  input  logic                    handoff_valid,
  input  logic [PANEL_COLS-1:0]   handoff_bitmap,
  input  logic [TAG_W-1:0]        handoff_tag,
  output logic                    handoff_done,
  input  logic                    handoff_spill,

  // column groups of the numeric phase
  input  logic                    group_valid,
  input  logic [31:0]             group_a_value,
  input  logic [LANES*COL_W-1:0]  group_columns,
  input  logic [LANES-1:0]        group_exist,
  input  logic                    group_row_end,
  input  logic [2:0]              group_value,
  output logic                    group_take,

  // slots to the lanes
  output logic                    slot_valid,
  output logic [SLOT_ENTRY_W-1:0] slot_entry,
  input  logic                    slot_pop,

  // the lanes have issued the active row
  input  logic                    row_swap,
  output logic [PANEL_COLS-1:0]   active_bitmap,
  output logic [TAG_W-1:0]        active_tag,
  output logic                    busy
);

  localparam int SLOT_DEPTH = 8;
  localparam logic [1:0] NEXT_EMPTY = 2'd0;
  localparam logic [1:0] NEXT_LOAD = 2'd1;
  localparam logic [1:0] NEXT_PREFIX = 2'd2;
  localparam logic [1:0] NEXT_READY = 2'd3;

  // next row
  logic [1:0]            next_state;
  logic [PANEL_COLS-1:0] next_bitmap;
  logic [TAG_W-1:0]      next_tag;
  logic [SLOT_W-1:0]     next_prefix [16];
  logic                  next_looked;

  // active row
  logic                  active_valid;
  logic                  active_looked;
  logic [SLOT_W-1:0]     active_prefix [16];
  logic                  look_next;

  // bitmap ram rows
  logic [15:0]      ram_mask [16];
  logic [TAG_W-1:0] ram_tag [16];
  logic [3:0]       ram_write_row;
  logic [3:0]       ram_read_row;
  logic [4:0]       ram_rows;
  logic             writing;
  logic [15:0]      write_mask;
  logic [15:0]      write_occupancy;
  logic [15:0]      load_mask;
  logic             return_valid;
  logic [3:0]       return_word;
  logic [1:0]       prefix_step;

  logic [15:0] handoff_occupancy;

  for (genvar word = 0; word < 16; word++) begin : g_occupancy
    assign handoff_occupancy[word] = |handoff_bitmap[64*word +: 64];
  end

  // handoff from the symbolic unit
  // a row waits for the next-row register while it can, because a round trip through the bitmap ram
  // takes longer than a short row, and a ram write still in progress is dropped once that register frees
  logic direct_ok;
  logic direct_load;
  logic write_start;
  logic write_finish;

  assign direct_ok = next_state == NEXT_EMPTY && ram_rows == '0;
  assign direct_load = handoff_valid && direct_ok;
  assign write_start = handoff_valid && !direct_ok && !writing && ram_rows != 5'(QUEUE_ROWS)
                       && (ram_rows != '0 || handoff_spill);

  // ram port, reads first
  logic       load_start;
  logic       load_finish;
  logic       read_word;
  logic       write_word;
  logic [3:0] read_index;
  logic [3:0] write_index;
  logic       read_found;
  logic       write_found;

  spg_find_first #(.WIDTH (16)) u_read_first (
    .bits  (load_mask),
    .found (read_found),
    .index (read_index)
  );

  spg_find_first #(.WIDTH (16)) u_write_first (
    .bits  (write_mask),
    .found (write_found),
    .index (write_index)
  );

  assign load_start = next_state == NEXT_EMPTY && ram_rows != '0 && !direct_load;
  assign read_word = next_state == NEXT_LOAD && read_found;
  assign write_word = writing && write_found && !read_word;
  assign write_finish = writing && !write_found && !direct_load;
  assign load_finish = next_state == NEXT_LOAD && !read_found && !return_valid;
  assign handoff_done = direct_load || write_finish;

  logic [63:0] ram_read_data;

  spg_sram_256x64 u_bitmap_ram (
    .clk          (clk),
    .enable       (read_word || write_word),
    .write_enable (write_word),
    .address      (read_word ? {ram_read_row, read_index} : {ram_write_row, write_index}),
    .write_data   (handoff_bitmap[64*write_index +: 64]),
    .read_data    (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      ram_write_row <= '0;
      ram_read_row <= '0;
      ram_rows <= '0;
      return_valid <= 1'b0;
    end else begin
      if (write_start) begin
        writing <= 1'b1;
      end else if (write_finish || direct_load) begin
        writing <= 1'b0;
      end
      if (write_finish) begin
        ram_write_row <= ram_write_row + 1'b1;
      end
      if (load_finish) begin
        ram_read_row <= ram_read_row + 1'b1;
      end
      ram_rows <= ram_rows + 5'(write_finish) - 5'(load_finish);
      return_valid <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      write_mask <= handoff_occupancy;
      write_occupancy <= handoff_occupancy;
    end else if (write_word) begin
      write_mask[write_index] <= 1'b0;
    end
    if (write_finish) begin
      ram_mask[ram_write_row] <= write_occupancy;
      ram_tag[ram_write_row] <= handoff_tag;
    end
    if (load_start) begin
      load_mask <= ram_mask[ram_read_row];
    end else if (read_word) begin
      load_mask[read_index] <= 1'b0;
    end
    return_word <= read_index;
  end

  // next row state
  logic active_load;
  logic take_row_end;

  assign active_load = next_state == NEXT_READY && (!active_valid || row_swap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state <= NEXT_EMPTY;
      prefix_step <= '0;
    end else begin
      case (next_state)
        NEXT_EMPTY: begin
          if (direct_load) begin
            next_state <= NEXT_PREFIX;
          end else if (load_start) begin
            next_state <= NEXT_LOAD;
          end
        end
        NEXT_LOAD: begin
          if (load_finish) begin
            next_state <= NEXT_PREFIX;
          end
        end
        NEXT_PREFIX: begin
          if (prefix_step == 2'd3) begin
            next_state <= NEXT_READY;
          end
        end
        default: begin
          if (active_load) begin
            next_state <= NEXT_EMPTY;
          end
        end
      endcase
      prefix_step <= next_state == NEXT_PREFIX ? prefix_step + 1'b1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_load) begin
      next_tag <= handoff_tag;
    end else if (load_start) begin
      next_tag <= ram_tag[ram_read_row];
    end
  end

  // next bitmap, one clock gate a word
  for (genvar word = 0; word < 16; word++) begin : g_next_word
    logic word_enable;
    logic word_clk;
    assign word_enable = direct_load || load_start || (return_valid && return_word == 4'(word));
    spg_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );
    logic [63:0] bits;
    always_ff @(posedge word_clk) begin
      if (direct_load) begin
        bits <= handoff_bitmap[64*word +: 64];
      end else if (return_valid) begin
        bits <= ram_read_data;
      end else begin
        bits <= '0;
      end
    end
    assign next_bitmap[64*word +: 64] = bits;
  end

  // prefix counts of the next row, from the counts of 32-bit halves
  logic [5:0] half_count [32];
  logic [6:0] word_count [16];
  logic [8:0] local_prefix [16];
  logic [8:0] group_total [4];

  for (genvar half = 0; half < 32; half++) begin : g_half_count
    logic [5:0] count;
    spg_popcount #(.WIDTH (32)) u_popcount (
      .bits  (next_bitmap[32*half +: 32]),
      .count (count)
    );
    always_ff @(posedge clk) begin
      half_count[half] <= count;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 16; word++) begin
      word_count[word] <= 7'(half_count[2*word]) + 7'(half_count[2*word+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      local_prefix[4*group] <= '0;
      local_prefix[4*group+1] <= 9'(word_count[4*group]);
      local_prefix[4*group+2] <= 9'(word_count[4*group]) + 9'(word_count[4*group+1]);
      local_prefix[4*group+3] <= 9'(word_count[4*group]) + 9'(word_count[4*group+1])
                                 + 9'(word_count[4*group+2]);
      group_total[group] <= 9'(word_count[4*group]) + 9'(word_count[4*group+1])
                            + 9'(word_count[4*group+2]) + 9'(word_count[4*group+3]);
    end
  end

  always_ff @(posedge clk) begin
    if (next_state == NEXT_PREFIX && prefix_step == 2'd3) begin
      for (int word = 0; word < 16; word++) begin
        logic [SLOT_W-1:0] base;
        base = '0;
        for (int group = 0; group < 3; group++) begin
          if (group < word / 4) begin
            base = base + SLOT_W'(group_total[group]);
          end
        end
        next_prefix[word] <= base + SLOT_W'(local_prefix[word]);
      end
    end
  end

  // active row, loaded when the lanes leave the previous one
  logic active_clk;

  spg_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_bitmap <= next_bitmap;
    active_prefix <= next_prefix;
    active_tag <= next_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_looked <= 1'b0;
      look_next <= 1'b0;
      next_looked <= 1'b0;
    end else begin
      if (active_load) begin
        active_valid <= 1'b1;
        active_looked <= next_looked || (take_row_end && look_next);
      end else begin
        if (row_swap) begin
          active_valid <= 1'b0;
        end
        if (take_row_end && !look_next) begin
          active_looked <= 1'b1;
        end
      end
      if (row_swap || active_load) begin
        look_next <= 1'b0;
      end else if (take_row_end && !look_next) begin
        look_next <= 1'b1;
      end
      if (active_load || next_state == NEXT_EMPTY) begin
        next_looked <= 1'b0;
      end else if (take_row_end && look_next) begin
        next_looked <= 1'b1;
      end
    end
  end

  // input register, so that the lookup starts from flops
  logic                  look_ready;
  logic [PANEL_COLS-1:0] look_bitmap;
  logic [SLOT_W-1:0]     look_prefix [16];
  logic [$clog2(SLOT_DEPTH+1)-1:0] slot_count;
  logic                  stage0_valid;
  logic                  stage1_valid;
  logic                  stage2_valid;
  logic [1:0]            in_flight;
  logic                  look;
  logic [31:0]           stage0_a_value;
  logic [LANES*COL_W-1:0] stage0_columns;
  logic [LANES-1:0]      stage0_exist;
  logic                  stage0_row_end;
  logic [2:0]            stage0_value;

  assign look_ready = look_next ? next_state == NEXT_READY && !next_looked
                                : active_valid && !active_looked;
  assign look = stage0_valid && look_ready;
  assign in_flight = 2'(stage0_valid) + 2'(stage1_valid) + 2'(stage2_valid);
  assign group_take = group_valid && (!stage0_valid || look)
                      && 5'(slot_count) + 5'(in_flight) < 5'(SLOT_DEPTH);
  assign take_row_end = look && stage0_row_end;

  always_ff @(posedge clk) begin
    if (group_take) begin
      stage0_a_value <= group_a_value;
      stage0_columns <= group_columns;
      stage0_exist <= group_exist;
      stage0_row_end <= group_row_end;
      stage0_value <= group_value;
    end
  end

  // stage 1: the column's word below the column and its prefix
  assign look_bitmap = look_next ? next_bitmap : active_bitmap;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      look_prefix[word] = look_next ? next_prefix[word] : active_prefix[word];
    end
  end

  logic [63:0]       stage1_below [LANES];
  logic              stage1_has [LANES];
  logic [SLOT_W-1:0] stage1_prefix [LANES];
  logic [31:0]       stage1_a_value;
  logic [LANES-1:0]  stage1_exist;
  logic              stage1_row_end;
  logic [2:0]        stage1_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage1
    logic [COL_W-1:0] column;
    logic [63:0]      word_bits;
    assign column = stage0_columns[COL_W*lane +: COL_W];
    assign word_bits = look_bitmap[64*column[9:6] +: 64];
    always_ff @(posedge clk) begin
      if (look) begin
        stage1_below[lane] <= word_bits & ((64'd1 << column[5:0]) - 64'd1);
        stage1_has[lane] <= word_bits[column[5:0]];
        stage1_prefix[lane] <= look_prefix[column[9:6]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look) begin
      stage1_a_value <= stage0_a_value;
      stage1_exist <= stage0_exist;
      stage1_row_end <= stage0_row_end;
      stage1_value <= stage0_value;
    end
  end

  // stage 2: bits below the column
  logic [6:0]        stage2_below [LANES];
  logic [LANES-1:0]  stage2_has;
  logic [SLOT_W-1:0] stage2_prefix [LANES];
  logic [31:0]       stage2_a_value;
  logic [LANES-1:0]  stage2_exist;
  logic              stage2_row_end;
  logic [2:0]        stage2_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage2
    logic [6:0] below;
    spg_popcount #(.WIDTH (64)) u_popcount (
      .bits  (stage1_below[lane]),
      .count (below)
    );
    always_ff @(posedge clk) begin
      stage2_below[lane] <= below;
      stage2_has[lane] <= stage1_has[lane];
      stage2_prefix[lane] <= stage1_prefix[lane];
    end
  end

  always_ff @(posedge clk) begin
    stage2_a_value <= stage1_a_value;
    stage2_exist <= stage1_exist;
    stage2_row_end <= stage1_row_end;
    stage2_value <= stage1_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (group_take) begin
        stage0_valid <= 1'b1;
      end else if (look) begin
        stage0_valid <= 1'b0;
      end
      stage1_valid <= look;
      stage2_valid <= stage1_valid;
    end
  end

  // slot queue
  logic [LANES*SLOT_W-1:0] slots;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    assign slots[SLOT_W*lane +: SLOT_W] = stage2_prefix[lane] + SLOT_W'(stage2_below[lane]);
  end

  spg_fifo #(
    .WIDTH (SLOT_ENTRY_W),
    .DEPTH (SLOT_DEPTH)
  ) u_slot_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stage2_valid),
    .push_data ({stage2_value, stage2_row_end, stage2_exist,
                 stage2_exist & stage2_has, slots, stage2_a_value}),
    .pop       (slot_pop),
    .head      (slot_entry),
    .count     (slot_count)
  );

  assign slot_valid = slot_count != '0;

  // a product whose column has no bitmap bit enters the slot queue, and a metal-only change can take this
  // from the kit buffer's output for a sticky flag
  logic column_missing;
  logic column_missing_buffered;

  assign column_missing = stage2_valid && |(stage2_exist & ~stage2_has);

  spg_keep_buffer u_column_missing (
    .a (column_missing),
    .y (column_missing_buffered)
  );

  // the buffered condition is read here only so that synthesis keeps the buffer, which it drops when
  // unloaded, and it never changes busy because it implies stage2_valid
  assign busy = next_state != NEXT_EMPTY || active_valid || ram_rows != '0 || writing
                || stage0_valid || stage1_valid || stage2_valid || slot_valid || column_missing_buffered;

endmodule
