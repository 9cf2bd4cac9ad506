module write_merge
  import spg_pkg::*;
#(
  parameter int WINDOW_W = 17
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic abort,
  // arrays are aligned to their element size
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] c_col_base,
  input  logic [39:0] c_val_base,
  // verilator lint_on UNUSEDSIGNAL

  input  logic drain_valid [TILES],
  output logic drain_ready [TILES],
  input  logic [TAG_W-1:0] drain_tag [TILES],
  input  logic [2:0] drain_count [TILES],
  input  logic drain_last [TILES],
  input  logic [DRAIN_ENTRIES*COL_W-1:0] drain_col [TILES],
  input  logic [DRAIN_ENTRIES*32-1:0] drain_value [TILES],

  input  logic [63:0] window_valid,
  input  logic [WINDOW_W-1:0] window_entry [64],
  input  logic offset_valid,
  input  logic [TAG_W-1:0] offset_tag,
  input  logic [31:0] offset_total,
  input  logic pointer_beat_valid,
  input  logic [39:0] pointer_beat_addr,
  input  logic [255:0] pointer_beat_data,
  input  logic [31:0] pointer_beat_strobe,
  output logic pointer_beat_ready,

  output logic write_done_valid,
  output logic [TAG_W-1:0] write_done_tag,

  output logic burst_valid,
  output logic [3:0] burst_id,
  output logic [39:0] burst_addr,
  output logic [3:0] burst_len,
  input  logic burst_ready,
  output logic data_valid,
  output logic [255:0] data_word,
  output logic [31:0] data_strobe,
  output logic data_last,
  input  logic data_ready,

  output logic merge_idle
);

  localparam int INPUT_DEPTH = 5;
  localparam int BEAT_W = TAG_W + 3 + 1 + DRAIN_ENTRIES * COL_W + DRAIN_ENTRIES * 32;
  localparam int HOLD_ENTRIES = 8;

  typedef enum logic [3:0] {
    CORE_IDLE,
    CORE_SLOT,
    CORE_OFFSET,
    CORE_POSITION,
    CORE_PLACE,
    CORE_ROW,
    CORE_REPLAY_READ,
    CORE_REPLAY_LOW,
    CORE_REPLAY_HIGH,
    CORE_FLUSH,
    CORE_HOLD,
    CORE_HOLD_WRITE
  } core_state_t;


  // input queues
  logic input_push [TILES];
  logic input_pop [TILES];
  logic [BEAT_W-1:0] input_head [TILES];
  logic input_empty [TILES];
  logic [2:0] input_count [TILES];
  logic input_full [TILES];
  logic [TAG_W-1:0] head_tag [TILES];
  logic [TILES-1:0] row_ready;
  logic [TILES-1:0] hold_ready;
  logic [TILES-1:0] row_candidate;
  logic [TILES-1:0] hold_candidate;
  logic [TAG_W-1:0] head_tag_q [TILES];
  logic head_valid_q [TILES];
  logic [WINDOW_W-1:0] head_slot_q [TILES];

  // offsets and held rows by tag
  logic [63:0] known;
  logic [63:0] held;
  logic [63:0] replay_ready;
  logic [TAG_W-1:0] replay_next;
  logic replay_candidate;
  logic [TAG_W-1:0] replay_tag;

  // core
  core_state_t state;
  logic [1:0] round_robin;
  logic [1:0] current_tile;
  logic [TAG_W-1:0] current_tag;
  logic [3:0] replay_count;
  logic current_held;
  logic [WINDOW_W-1:0] current_slot;
  logic [31:0] row_offset;
  logic [31:0] value_position;
  logic [31:0] column_position;

  logic in_valid;
  logic [2:0] in_count;
  logic in_end;
  logic [COL_W-1:0] in_col [DRAIN_ENTRIES];
  logic [31:0] in_value [DRAIN_ENTRIES];
  logic in_accept;
  logic assembling;
  logic row_loaded;
  logic load_queue;
  logic load_ram;
  logic load_high;
  logic stage_free;

  logic [2:0] value_lane;
  logic [34:0] value_beat;
  logic [31:0] value_words [8];
  logic [7:0] value_strobe;
  logic [3:0] column_lane;
  logic [34:0] column_beat;
  logic [15:0] column_words [16];
  logic [15:0] column_strobe;
  logic value_flush;
  logic column_flush;
  logic [31:0] merged_values [8];
  logic [7:0] merged_value_strobe;
  logic [31:0] spill_values [8];
  logic [7:0] spill_value_strobe;
  logic [15:0] merged_columns [16];
  logic [15:0] merged_column_strobe;
  logic [15:0] spill_columns [16];
  logic [15:0] spill_column_strobe;
  logic [3:0] value_reach;
  logic [4:0] column_reach;
  logic row_finish;

  logic [31:0] hold_values [HOLD_ENTRIES];
  logic [COL_W-1:0] hold_cols [HOLD_ENTRIES];
  logic [3:0] hold_position;
  logic ram_enable;
  logic ram_write;
  logic [255:0] value_ram_word;
  logic [255:0] column_ram_word;
  logic [255:0] value_ram_data;
  logic [255:0] column_ram_data;

  // write queues and bursts
  logic value_push;
  logic [255:0] value_push_data;
  logic [31:0] value_push_strobe;
  logic [34:0] value_push_beat;
  logic column_push;
  logic [255:0] column_push_data;
  logic [31:0] column_push_strobe;
  logic [34:0] column_push_beat;
  logic value_pop;
  logic column_pop;
  logic [34:0] value_head_beat;
  logic [255:0] value_head_data;
  logic [31:0] value_head_strobe;
  logic [1:0] value_count;
  logic [4:0] value_run;
  logic [34:0] column_head_beat;
  logic [255:0] column_head_data;
  logic [31:0] column_head_strobe;
  logic column_count;
  logic [4:0] column_run;
  logic producing;
  logic value_full;
  logic column_full;
  logic value_burst_ready;
  logic column_burst_ready;
  logic issuing;
  logic issue_end;
  logic choose_open;
  logic pick_pointer;
  logic pick_value;
  logic pick_column;
  logic address_pending;
  logic [39:0] issue_addr;
  logic [4:0] issue_length;
  logic [1:0] issue_stream;
  logic [4:0] issue_left;

  // drain beats are registered into a queue a tile. ready is high only when the queue will be empty, since a
  // tile may still send for four cycles after it falls: five beats at most, the queue's depth.
  for (genvar t = 0; t < TILES; t++) begin : g_input
    assign input_push[t] = drain_valid[t];

    top_fifo #(.WIDTH(BEAT_W), .DEPTH(INPUT_DEPTH)) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .push(input_push[t]),
      .push_data({drain_tag[t], drain_count[t], drain_last[t], drain_col[t], drain_value[t]}),
      .pop(input_pop[t]),
      .head(input_head[t]),
      .empty(input_empty[t]),
      .full(input_full[t]),
      .count(input_count[t])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_ready[t] <= 1'b0;
      end else begin
        drain_ready[t] <= (input_count[t] + (input_push[t] ? 3'd1 : 3'd0) - (input_pop[t] ? 3'd1 : 3'd0)) == 3'd0;
      end
    end

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(input_push[t] && input_full[t] && !input_pop[t]))
      else $error("write merge tile %0d: drain queue overflow", t);
`endif

    assign head_tag[t] = input_head[t][BEAT_W-1 -: TAG_W];

    // the head tag is registered first and the candidates from it, to keep the queue read and the tag
    // lookups in separate cycles. a pop in either cycle drops the tile out, so a stale head is never chosen.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[t] <= 1'b0;
        row_candidate[t] <= 1'b0;
        hold_candidate[t] <= 1'b0;
      end else begin
        head_valid_q[t] <= !input_empty[t] && !input_pop[t];
        row_candidate[t] <= row_ready[t];
        hold_candidate[t] <= hold_ready[t];
      end
    end

    always_ff @(posedge clk) begin
      head_tag_q[t] <= head_tag[t];
      head_slot_q[t] <= window_entry[head_tag_q[t]];
    end

    assign row_ready[t] = head_valid_q[t] && !input_pop[t] && known[head_tag_q[t]];
    assign hold_ready[t] = head_valid_q[t] && !input_pop[t] && !known[head_tag_q[t]] && window_valid[head_tag_q[t]]
        && window_entry[head_tag_q[t]][COUNT_W-1:0] <= COUNT_W'(HOLD_ENTRIES) && !held[head_tag_q[t]];

    assign input_pop[t] = load_queue && current_tile == 2'(t);
  end

  // the row in the core is left out, so that its held bit, cleared as it ends, is never seen again
  assign replay_ready = held & known & ~((state == CORE_IDLE) ? 64'd0 : (64'd1 << current_tag));

  always_comb begin
    replay_next = '0;
    for (int i = 63; i >= 0; i--) begin
      if (replay_ready[i]) begin
        replay_next = TAG_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_candidate <= 1'b0;
    end else begin
      replay_candidate <= replay_ready != '0 && !(state == CORE_IDLE && replay_candidate);
    end
  end

  always_ff @(posedge clk) begin
    replay_tag <= replay_next;
  end

  // core input stage: one beat from the current tile's queue, or half a held row from the buffers. it is
  // loaded only while the row still has beats to come, so it never holds the next row.
  assign assembling = state == CORE_ROW || state == CORE_REPLAY_LOW || state == CORE_REPLAY_HIGH;
  assign stage_free = !in_valid || in_accept;
  assign load_queue = stage_free && !row_loaded && !input_empty[current_tile]
      && (state == CORE_HOLD || state == CORE_ROW
          || ((state == CORE_OFFSET || state == CORE_POSITION || state == CORE_PLACE) && !current_held));
  assign load_ram = stage_free && (state == CORE_REPLAY_LOW || state == CORE_REPLAY_HIGH);
  assign load_high = (state == CORE_REPLAY_HIGH);
  assign replay_count = column_ram_data[HOLD_ENTRIES*COL_W +: 4];
  assign in_accept = in_valid && (state == CORE_HOLD || (assembling && !value_full && !column_full));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      row_loaded <= 1'b0;
    end else begin
      if (state == CORE_IDLE) begin
        row_loaded <= 1'b0;
      end
      if (load_queue) begin
        in_valid <= 1'b1;
        row_loaded <= input_head[current_tile][BEAT_W-TAG_W-4];
      end else if (load_ram) begin
        in_valid <= 1'b1;
        row_loaded <= load_high || replay_count <= 4'd4;
      end else if (in_accept) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_queue) begin
      in_count <= input_head[current_tile][BEAT_W-TAG_W-1 -: 3];
      in_end <= input_head[current_tile][BEAT_W-TAG_W-4];
      for (int k = 0; k < DRAIN_ENTRIES; k++) begin
        in_col[k] <= input_head[current_tile][DRAIN_ENTRIES*32 + COL_W*k +: COL_W];
        in_value[k] <= input_head[current_tile][32*k +: 32];
      end
    end else if (load_ram) begin
      for (int k = 0; k < DRAIN_ENTRIES; k++) begin
        in_col[k] <= column_ram_data[COL_W*(k + (load_high ? 4 : 0)) +: COL_W];
        in_value[k] <= value_ram_data[32*(k + (load_high ? 4 : 0)) +: 32];
      end
      if (load_high) begin
        in_count <= 3'(replay_count - 4'd4);
        in_end <= 1'b1;
      end else begin
        in_count <= (replay_count > 4'd4) ? 3'd4 : 3'(replay_count);
        in_end <= (replay_count <= 4'd4);
      end
    end
  end

  // entries land in the current beat, and any that pass its last lane start the next one
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] k;
      k = 3'(i) - value_lane;
      merged_values[i] = value_words[i];
      merged_value_strobe[i] = value_strobe[i];
      spill_values[i] = in_value[k[1:0]];
      spill_value_strobe[i] = 1'b0;
      if (k < in_count) begin
        if (3'(i) >= value_lane) begin
          merged_values[i] = in_value[k[1:0]];
          merged_value_strobe[i] = 1'b1;
        end else begin
          spill_value_strobe[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      logic [3:0] k;
      k = 4'(i) - column_lane;
      merged_columns[i] = column_words[i];
      merged_column_strobe[i] = column_strobe[i];
      spill_columns[i] = 16'(in_col[k[1:0]]);
      spill_column_strobe[i] = 1'b0;
      if (k < 4'(in_count)) begin
        if (4'(i) >= column_lane) begin
          merged_columns[i] = 16'(in_col[k[1:0]]);
          merged_column_strobe[i] = 1'b1;
        end else begin
          spill_column_strobe[i] = 1'b1;
        end
      end
    end
  end

  assign value_reach = {1'b0, value_lane} + {1'b0, in_count};
  assign column_reach = {1'b0, column_lane} + {2'b0, in_count};

  always_comb begin
    value_push = 1'b0;
    column_push = 1'b0;
    value_flush = 1'b0;
    column_flush = 1'b0;
    for (int i = 0; i < 8; i++) begin
      value_push_data[32*i +: 32] = (state == CORE_FLUSH) ? value_words[i] : merged_values[i];
      value_push_strobe[4*i +: 4] = {4{(state == CORE_FLUSH) ? value_strobe[i] : merged_value_strobe[i]}};
    end
    for (int i = 0; i < 16; i++) begin
      column_push_data[16*i +: 16] = (state == CORE_FLUSH) ? column_words[i] : merged_columns[i];
      column_push_strobe[2*i +: 2] = {2{(state == CORE_FLUSH) ? column_strobe[i] : merged_column_strobe[i]}};
    end
    if (state == CORE_FLUSH) begin
      value_push = (value_strobe != '0) && !value_full && !column_full;
      column_push = (column_strobe != '0) && !value_full && !column_full;
    end else if (in_accept && assembling) begin
      value_push = value_reach >= 4'd8 || in_end;
      column_push = column_reach >= 5'd16 || in_end;
      value_flush = in_end && value_reach > 4'd8;
      column_flush = in_end && column_reach > 5'd16;
    end
  end

  assign value_push_beat = value_beat;
  assign column_push_beat = column_beat;
  assign row_finish = (state == CORE_FLUSH && !value_full && !column_full)
      || (in_accept && in_end && assembling && !value_flush && !column_flush);

  // core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      round_robin <= '0;
      known <= '0;
      held <= '0;
      write_done_valid <= 1'b0;
      value_strobe <= '0;
      column_strobe <= '0;
    end else begin
      write_done_valid <= 1'b0;
      if (offset_valid) begin
        known[offset_tag] <= 1'b1;
      end

      case (state)
        CORE_IDLE: begin
          if (replay_candidate) begin
            current_tag <= replay_tag;
            current_held <= 1'b1;
            state <= CORE_SLOT;
          end else begin
            for (int i = TILES - 1; i >= 0; i--) begin
              if (row_candidate[2'(round_robin + 2'(i))] || hold_candidate[2'(round_robin + 2'(i))]) begin
                current_tile <= round_robin + 2'(i);
                current_tag <= head_tag_q[2'(round_robin + 2'(i))];
                current_slot <= head_slot_q[2'(round_robin + 2'(i))];
                current_held <= 1'b0;
                hold_position <= '0;
                state <= row_candidate[2'(round_robin + 2'(i))] ? CORE_OFFSET : CORE_HOLD;
              end
            end
          end
        end
        CORE_SLOT: begin
          current_slot <= window_entry[current_tag];
          state <= CORE_OFFSET;
        end
        CORE_OFFSET: begin
          // rows in the window are less than 64 x 1,024 entries apart, so the slot holds the offset's low bits
          // and the upper bits are the running total's, less one where the low bits have wrapped since.
          row_offset <= {offset_total[31:WINDOW_W] - (32-WINDOW_W)'(current_slot > offset_total[WINDOW_W-1:0]),
                         current_slot};
          state <= CORE_POSITION;
        end
        CORE_POSITION: begin
          value_position <= {29'd0, c_val_base[4:2]} + row_offset;
          column_position <= {28'd0, c_col_base[4:1]} + row_offset;
          state <= CORE_PLACE;
        end
        CORE_PLACE: begin
          value_lane <= value_position[2:0];
          value_beat <= c_val_base[39:5] + 35'(value_position[31:3]);
          column_lane <= column_position[3:0];
          column_beat <= c_col_base[39:5] + 35'(column_position[31:4]);
          value_strobe <= '0;
          column_strobe <= '0;
          state <= current_held ? CORE_REPLAY_READ : CORE_ROW;
        end
        CORE_REPLAY_READ: begin
          state <= CORE_REPLAY_LOW;
        end
        CORE_HOLD: begin
          if (in_accept) begin
            for (int k = 0; k < DRAIN_ENTRIES; k++) begin
              if (3'(k) < in_count) begin
                hold_values[hold_position[2:0] + 3'(k)] <= in_value[k];
                hold_cols[hold_position[2:0] + 3'(k)] <= in_col[k];
              end
            end
            hold_position <= hold_position + 4'(in_count);
            if (in_end) begin
              state <= CORE_HOLD_WRITE;
            end
          end
        end
        CORE_HOLD_WRITE: begin
          held[current_tag] <= 1'b1;
          round_robin <= current_tile + 1'b1;
          state <= CORE_IDLE;
        end
        default: begin
          if (state != CORE_FLUSH && in_accept) begin
            value_lane <= value_reach[2:0];
            column_lane <= column_reach[3:0];
            if (value_push) begin
              value_beat <= value_beat + 1'b1;
            end
            if (column_push) begin
              column_beat <= column_beat + 1'b1;
            end
            for (int i = 0; i < 8; i++) begin
              if (value_reach >= 4'd8) begin
                value_words[i] <= spill_values[i];
                value_strobe[i] <= spill_value_strobe[i];
              end else if (in_end) begin
                value_strobe[i] <= 1'b0;
              end else begin
                value_words[i] <= merged_values[i];
                value_strobe[i] <= merged_value_strobe[i];
              end
            end
            for (int i = 0; i < 16; i++) begin
              if (column_reach >= 5'd16) begin
                column_words[i] <= spill_columns[i];
                column_strobe[i] <= spill_column_strobe[i];
              end else if (in_end) begin
                column_strobe[i] <= 1'b0;
              end else begin
                column_words[i] <= merged_columns[i];
                column_strobe[i] <= merged_column_strobe[i];
              end
            end
            if (in_end && (value_flush || column_flush)) begin
              state <= CORE_FLUSH;
            end
          end
          if (load_ram) begin
            state <= (!load_high && replay_count > 4'd4) ? CORE_REPLAY_HIGH : CORE_ROW;
          end
          if (state == CORE_FLUSH && row_finish) begin
            value_strobe <= '0;
            column_strobe <= '0;
          end
          if (row_finish) begin
            write_done_valid <= 1'b1;
            write_done_tag <= current_tag;
            known[current_tag] <= 1'b0;
            held[current_tag] <= 1'b0;
            if (!current_held) begin
              round_robin <= current_tile + 1'b1;
            end
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // held rows, one slot a tag in each buffer
  // a read is repeated until its half is taken, because the buffer's output is kept for one cycle only
  assign ram_enable = state == CORE_HOLD_WRITE || state == CORE_REPLAY_READ || state == CORE_REPLAY_LOW
      || state == CORE_REPLAY_HIGH;
  assign ram_write = (state == CORE_HOLD_WRITE);

  always_comb begin
    value_ram_word = '0;
    column_ram_word = '0;
    for (int k = 0; k < HOLD_ENTRIES; k++) begin
      value_ram_word[32*k +: 32] = hold_values[k];
      column_ram_word[COL_W*k +: COL_W] = hold_cols[k];
    end
    column_ram_word[HOLD_ENTRIES*COL_W +: 4] = hold_position;
  end

  spg_sram_64x256 u_value_buffer (
    .clk(clk),
    .chip_enable(ram_enable),
    .write_enable(ram_write),
    .address(current_tag),
    .write_data(value_ram_word),
    .read_data(value_ram_data)
  );

  spg_sram_64x256 u_column_buffer (
    .clk(clk),
    .chip_enable(ram_enable),
    .write_enable(ram_write),
    .address(current_tag),
    .write_data(column_ram_word),
    .read_data(column_ram_data)
  );

  // write queues
  merge_queue #(.DEPTH(2)) u_value_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(value_push),
    .push_beat(value_push_beat),
    .push_data(value_push_data),
    .push_strobe(value_push_strobe),
    .pop(value_pop),
    .head_beat(value_head_beat),
    .head_data(value_head_data),
    .head_strobe(value_head_strobe),
    .count(value_count),
    .run(value_run)
  );

  merge_queue #(.DEPTH(1)) u_column_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(column_push),
    .push_beat(column_push_beat),
    .push_data(column_push_data),
    .push_strobe(column_push_strobe),
    .pop(column_pop),
    .head_beat(column_head_beat),
    .head_data(column_head_data),
    .head_strobe(column_head_strobe),
    .count(column_count),
    .run(column_run)
  );

  // bursts: a queue waits for more beats only while the core may still add to its run
  assign value_full = (value_count == 2'd2);
  assign column_full = column_count;
  assign producing = state != CORE_IDLE && state != CORE_HOLD && state != CORE_HOLD_WRITE;
  assign value_burst_ready = value_count != '0 && (value_run < 5'(value_count) || value_full || !producing);
  assign column_burst_ready = column_count != '0 && (column_run < 5'(column_count) || column_full || !producing);

  // the address and the beats of a burst go out together, the write port keeps them in order. the next
  // burst is chosen in the last cycle of the current one, from another stream, whose queue is not moving.
  assign issue_end = issuing && (!address_pending || burst_ready)
      && (issue_left == '0 || (issue_left == 5'd1 && data_valid && data_ready));
  assign choose_open = !abort && (!issuing || issue_end);
  assign pick_pointer = choose_open && pointer_beat_valid && !(issuing && issue_stream == 2'd2);
  assign pick_value = choose_open && !pick_pointer && value_burst_ready && !(issuing && issue_stream == 2'd0);
  assign pick_column = choose_open && !pick_pointer && !pick_value && column_burst_ready
      && !(issuing && issue_stream == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      address_pending <= 1'b0;
      issue_stream <= '0;
      issue_left <= '0;
    end else if (pick_pointer) begin
      issuing <= 1'b1;
      address_pending <= 1'b1;
      issue_stream <= 2'd2;
      issue_left <= 5'd1;
      issue_length <= 5'd1;
      issue_addr <= pointer_beat_addr;
    end else if (pick_value) begin
      issuing <= 1'b1;
      address_pending <= 1'b1;
      issue_stream <= 2'd0;
      issue_left <= value_run;
      issue_length <= value_run;
      issue_addr <= {value_head_beat, 5'd0};
    end else if (pick_column) begin
      issuing <= 1'b1;
      address_pending <= 1'b1;
      issue_stream <= 2'd1;
      issue_left <= column_run;
      issue_length <= column_run;
      issue_addr <= {column_head_beat, 5'd0};
    end else if (issuing) begin
      if (burst_ready) begin
        address_pending <= 1'b0;
      end
      if (data_valid && data_ready) begin
        issue_left <= issue_left - 1'b1;
      end
      if (issue_end) begin
        issuing <= 1'b0;
      end
    end
  end

  always_comb begin
    burst_valid = issuing && address_pending;
    burst_addr = issue_addr;
    burst_id = {2'd0, issue_stream};
    burst_len = 4'(issue_length - 5'd1);
    data_valid = issuing && issue_left != '0;
    data_last = (issue_left == 5'd1);
    case (issue_stream)
      2'd0: begin
        data_word = value_head_data;
        data_strobe = value_head_strobe;
      end
      2'd1: begin
        data_word = column_head_data;
        data_strobe = column_head_strobe;
      end
      default: begin
        data_word = pointer_beat_data;
        data_strobe = pointer_beat_strobe;
      end
    endcase
  end

  assign value_pop = data_valid && data_ready && issue_stream == 2'd0;
  assign column_pop = data_valid && data_ready && issue_stream == 2'd1;
  assign pointer_beat_ready = data_valid && data_ready && issue_stream == 2'd2;

  always_comb begin
    merge_idle = state == CORE_IDLE && value_count == '0 && column_count == '0 && !issuing
        && !pointer_beat_valid && held == '0;
    for (int t = 0; t < TILES; t++) begin
      merge_idle = merge_idle && input_empty[t];
    end
  end

endmodule
