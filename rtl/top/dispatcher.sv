module dispatcher
  import spg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic abort,
  input  logic job_start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0] a_rowptr_base,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [39:0] a_col_base,
  input  logic [39:0] a_val_base,
  input  logic [23:0] a_rows,
  input  logic [31:0] b_rows,

  output logic req_valid,
  output logic [3:0] req_id,
  output logic [39:0] req_addr,
  output logic [3:0] req_len,
  input  logic req_ready,
  input  logic beat_valid,
  input  logic [3:0] beat_id,
  input  logic [255:0] beat_data,

  output logic fetch_start,
  output logic [31:0] fetch_row,
  input  logic fetch_done,
  input  logic fetch_fit,
  input  logic fetch_idle,
  input  logic [BLOCK_W-1:0] ready_block,
  input  logic ext_write,
  input  logic [7:0] ext_set,
  input  logic [31:0] ext_word,
  output logic batch_clear,

  output logic arow_valid [TILES],
  output logic [AROW_W-1:0] arow_data [TILES],
  input  logic arow_ready [TILES],
  input  logic [LOAD_W-1:0] load_count [TILES],

  output logic zero_valid,
  output logic [TAG_W-1:0] zero_tag,
  input  logic count_done_valid,
  input  logic [TAG_W-1:0] count_done_tag,
  input  logic write_done_valid,
  input  logic [TAG_W-1:0] write_done_tag,

  output logic err_range,
  output logic tiles_ready,
  output logic dispatch_idle,
  output logic tags_idle
);

  // a pass 0 row must fit the column ring whole, whatever its alignment
  localparam int LOOKAHEAD = 56;
  // arow register to load_count register, round trip through the tile
  localparam int INFLIGHT_CYCLES = 8;
  localparam int PREP_DEPTH = 4;
  localparam int ITEM_W = 1 + 2 + 1 + TAG_W + 32 + 32;
  localparam int PREP_W = AROW_W + 1;

  logic running;
  logic live;
  logic primed;

  // queue status and table fields that this side does not need
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0] row_count;
  logic [1:0] item_count;
  logic prep_full;
  logic value_quiet;
  logic [31:0] lookup_word;
  logic [31:0] prep_word;
  // verilator lint_on UNUSEDSIGNAL

  // row pointers
  logic [255:0] pointer_ring [2];
  logic [21:0] pointer_issue;
  logic [34:0] pointer_addr;
  logic [21:0] pointer_arrive;
  logic [21:0] pointer_last;
  logic [24:0] walk_index;
  logic [24:0] walk_position;
  logic [31:0] walk_previous;
  logic [31:0] walk_word;
  logic walk_ready;
  logic walk_done;
  logic walk_step;
  logic [31:0] entry_end;
  logic pointer_req;

  logic row_push;
  logic row_pop;
  logic [31:0] row_head;
  logic row_empty;
  logic row_full;

  // entry streams
  logic column_req;
  logic [39:0] column_addr;
  logic [3:0] column_len;
  logic column_quiet;
  logic column_restart;
  logic [31:0] column_restart_entry;
  logic [31:0] column_read [2];
  logic [31:0] column_data [2];
  logic column_ready [2];
  logic value_req;
  logic [39:0] value_addr;
  logic [3:0] value_len;
  logic [31:0] value_read [2];
  logic [31:0] value_data [2];
  logic value_ready [2];
  logic [31:0] value_ptr;

  // extent table
  logic [255:0] set_valid;
  logic [12:0] batch_upper;
  logic upper_valid;
  logic batch_empty;
  logic close_now;
  logic lookup_enable;
  logic prep_enable;

  // checker
  typedef enum logic [2:0] {
    CHECK_IDLE,
    CHECK_RUN,
    CHECK_FETCH,
    CHECK_CONVERT,
    CHECK_CLOSE,
    CHECK_SECOND,
    CHECK_STOP
  } check_state_t;

  check_state_t check_state;
  logic [31:0] row_cursor;
  logic [TAG_W-1:0] row_number;
  logic [31:0] check_start;
  logic [31:0] check_end;
  logic [TAG_W-1:0] check_row;
  logic [1:0] check_pass;
  logic check_streaming;
  logic began_empty;
  logic restart_row;
  logic [31:0] check_ptr;
  logic [31:0] resolved_ptr;
  logic lookup_candidate;
  logic lookup_fire;
  logic c1_valid;
  logic [31:0] c1_entry;
  logic [31:0] c1_index;
  logic c1_set_valid;
  logic c1_range;
  logic c1_upper_ok;
  logic c1_hit;
  logic c1_miss;
  check_state_t conflict_state;
  logic sender_drained;
  logic row_done;
  logic row_chain;
  logic sender_idle;
  logic second_ready;
  logic close_ready;

  // sender
  logic item_push;
  logic [ITEM_W-1:0] item_in;
  logic item_pop;
  logic [ITEM_W-1:0] item_head;
  logic item_empty;
  logic item_full;

  logic send_active;
  logic send_zero;
  logic [1:0] send_pass;
  logic send_streaming;
  logic [31:0] send_end;
  logic send_first;
  logic tag_held;
  logic [31:0] prep_ptr;
  logic need_value;
  logic prep_fire;
  logic p1_valid;
  logic p1_first;
  logic p1_last;
  logic [1:0] p1_pass;
  logic [TAG_W-1:0] p1_tag;
  logic [31:0] p1_value;
  logic [63:0] tag_busy;
  logic [TAG_W-1:0] send_tag;
  logic last_prep;
  logic head_zero;
  logic [1:0] head_pass;
  logic [TAG_W-1:0] head_tag;
  logic head_acquire;

  logic prep_empty;
  logic [2:0] prep_count;
  logic [PREP_W-1:0] prep_head;
  logic prep_pop;

  // tile side
  logic ready_port [TILES];
  logic ready_q [TILES];
  logic [LOAD_W-1:0] load_port [TILES];
  logic [LOAD_W-1:0] load_q [TILES];
  logic [INFLIGHT_CYCLES-1:0] recent [TILES];
  logic [LOAD_W:0] effective_load [TILES];
  logic [1:0] best_tile;
  logic [1:0] best_next;
  logic [1:0] row_tile;
  logic [1:0] target_tile;
  logic send_fire;
  logic [10:0] head_end_block;
  logic head_resident;
  logic send_valid_q;
  logic [1:0] send_tile_q;
  logic [AROW_W-1:0] send_data_q;
  logic loads_zero;
  logic inflight_zero;

  // nothing moves in the start cycle, which still sees the last job's pointers
  assign live = running && !job_start && !abort;

  // row pointers, one beat at a time into a ring of two
  assign pointer_last = 22'(({1'b0, a_rows} + {22'd0, a_rowptr_base[4:2]}) >> 3);
  assign walk_position = walk_index + {22'd0, a_rowptr_base[4:2]};
  assign walk_done = walk_index > {1'b0, a_rows};
  assign walk_ready = live && !walk_done && walk_position[24:3] < pointer_arrive;
  assign walk_word = pointer_ring[walk_position[3]][32*walk_position[2:0] +: 32];
  assign walk_step = walk_ready && (!primed || !row_full);
  assign row_push = walk_ready && primed && !row_full;
  assign pointer_req = live && pointer_issue <= pointer_last
      && pointer_issue < walk_position[24:3] + 22'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      primed <= 1'b0;
      pointer_issue <= '0;
      pointer_arrive <= '0;
      walk_index <= '0;
      walk_previous <= '0;
      entry_end <= '0;
    end else if (job_start) begin
      running <= 1'b1;
      primed <= 1'b0;
      pointer_issue <= '0;
      pointer_addr <= a_rowptr_base[39:5];
      pointer_arrive <= '0;
      walk_index <= '0;
    end else begin
      if (pointer_req && req_ready) begin
        pointer_issue <= pointer_issue + 1'b1;
        pointer_addr <= pointer_addr + 1'b1;
      end
      if (beat_valid && beat_id == 4'd0) begin
        pointer_arrive <= pointer_arrive + 1'b1;
      end
      if (walk_step) begin
        primed <= 1'b1;
        walk_index <= walk_index + 1'b1;
        walk_previous <= walk_word;
        entry_end <= walk_word;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pointer_ring
    logic ring_clk;
    logic [255:0] beat_q;

    spg_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && beat_id == 4'd0 && pointer_arrive[0] == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      beat_q <= beat_data;
    end

    assign pointer_ring[i] = beat_q;
  end

  top_fifo #(.WIDTH(32), .DEPTH(4)) u_rows (
    .clk(clk),
    .rst_n(rst_n && !job_start),
    .test_enable(scan_en),
    .push(row_push),
    .push_data(walk_word - walk_previous),
    .pop(row_pop),
    .head(row_head),
    .empty(row_empty),
    .full(row_full),
    .count(row_count)
  );

  // read requests, pointers first
  always_comb begin
    req_valid = 1'b1;
    req_id = 4'd0;
    req_addr = {pointer_addr, 5'd0};
    req_len = 4'd0;
    if (pointer_req) begin
      req_id = 4'd0;
    end else if (column_req) begin
      req_id = 4'd1;
      req_addr = column_addr;
      req_len = column_len;
    end else if (value_req) begin
      req_id = 4'd2;
      req_addr = value_addr;
      req_len = value_len;
    end else begin
      req_valid = 1'b0;
    end
  end

  // A columns and values
  assign column_restart = (walk_step && !primed) || (check_state == CHECK_SECOND && second_ready);
  assign column_restart_entry = primed ? check_start : walk_word;
  assign column_read[0] = check_ptr;
  assign column_read[1] = prep_ptr;
  assign value_read[0] = value_ptr;
  assign value_read[1] = value_ptr;

  dispatch_stream #(.RING_BEATS(8)) u_columns (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .base(a_col_base),
    .active(live && primed && check_state != CHECK_SECOND),
    .restart(column_restart),
    .restart_entry(column_restart_entry),
    .limit_entry(entry_end),
    .free_entry(prep_ptr),
    .req_valid(column_req),
    .req_addr(column_addr),
    .req_len(column_len),
    .req_ready(req_ready && !pointer_req),
    .beat_valid(beat_valid && beat_id == 4'd1),
    .beat_data(beat_data),
    .quiet(column_quiet),
    .read_entry(column_read),
    .read_data(column_data),
    .read_ready(column_ready)
  );

  // values are only read by the sender, so their ring needs no lookahead
  dispatch_stream #(.RING_BEATS(4)) u_values (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .base(a_val_base),
    .active(live && primed),
    .restart(walk_step && !primed),
    .restart_entry(walk_word),
    .limit_entry(entry_end),
    .free_entry(value_ptr),
    .req_valid(value_req),
    .req_addr(value_addr),
    .req_len(value_len),
    .req_ready(req_ready && !pointer_req && !column_req),
    .beat_valid(beat_valid && beat_id == 4'd2),
    .beat_data(beat_data),
    .quiet(value_quiet),
    .read_entry(value_read),
    .read_data(value_data),
    .read_ready(value_ready)
  );

  // extent table, the checker reads copy 0 and the sender copy 1, the fetcher writes both
  spg_sram_256x32 u_extent0 (
    .clk(clk),
    .chip_enable(ext_write || lookup_enable),
    .write_enable(ext_write),
    .address(ext_write ? ext_set : column_data[0][7:0]),
    .write_data(ext_word),
    .read_data(lookup_word)
  );

  spg_sram_256x32 u_extent1 (
    .clk(clk),
    .chip_enable(ext_write || prep_enable),
    .write_enable(ext_write),
    .address(ext_write ? ext_set : column_data[1][7:0]),
    .write_data(ext_word),
    .read_data(prep_word)
  );

  // checker
  assign lookup_candidate = check_state == CHECK_RUN && !abort && check_ptr != check_end && column_ready[0];
  assign lookup_enable = lookup_candidate && !ext_write;
  // the valid bit is read in the second stage, beside the table RAM; nothing writes it between the stages
  assign c1_set_valid = set_valid[c1_index[7:0]];
  assign c1_upper_ok = !upper_valid || c1_index[31:19] == batch_upper;
  assign c1_hit = c1_set_valid && lookup_word[31:21] == c1_index[18:8] && c1_upper_ok;
  assign c1_miss = c1_valid && (c1_range || !c1_hit);
  assign lookup_fire = lookup_enable && !c1_miss;
  // a row that conflicts with itself is sent in two passes, any other conflict closes the batch
  assign conflict_state = (!check_streaming && began_empty) ? CHECK_CONVERT : CHECK_CLOSE;
  assign close_now = check_state == CHECK_CLOSE && close_ready;
  assign batch_clear = close_now || job_start;
  // a pass 0 row is complete once its last lookup hits; the next ordinary row is then taken at once
  assign row_done = check_state == CHECK_RUN && !check_streaming && check_ptr == check_end
      && (!c1_valid || (c1_hit && !c1_range)) && !item_full;
  assign row_chain = row_done && live && primed && !row_empty && row_head != '0 && row_head <= 32'(LOOKAHEAD);
  assign row_pop = (check_state == CHECK_IDLE && live && primed && !row_empty && !item_full) || row_chain;

  assign sender_idle = !send_active && item_empty && prep_empty && !p1_valid && !send_valid_q;
  assign sender_drained = item_empty && prep_empty && !p1_valid && !send_valid_q
      && (!send_active || (send_streaming && prep_ptr == resolved_ptr));
  assign close_ready = sender_drained && inflight_zero && loads_zero && fetch_idle;
  assign second_ready = sender_idle && column_quiet && !item_full;

  always_comb begin
    item_push = 1'b0;
    item_in = {1'b0, 2'd0, 1'b0, check_row, check_start, check_end};
    if (row_pop && !row_chain) begin
      item_push = (row_head == '0) || (row_head > 32'(LOOKAHEAD));
      item_in = {row_head == '0, 2'd1, 1'b1, row_number, row_cursor, row_cursor + row_head};
    end else if (row_done) begin
      item_push = 1'b1;
    end else if (check_state == CHECK_CONVERT && !item_full) begin
      item_push = 1'b1;
      item_in = {1'b0, 2'd1, 1'b1, check_row, check_start, check_end};
    end else if (check_state == CHECK_SECOND && second_ready) begin
      item_push = 1'b1;
      item_in = {1'b0, 2'd2, 1'b1, check_row, check_start, check_end};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_state <= CHECK_IDLE;
      row_cursor <= '0;
      row_number <= '0;
      check_ptr <= '0;
      check_end <= '0;
      resolved_ptr <= '0;
      c1_valid <= 1'b0;
      set_valid <= '0;
      upper_valid <= 1'b0;
      batch_empty <= 1'b1;
      fetch_start <= 1'b0;
      err_range <= 1'b0;
      check_streaming <= 1'b0;
    end else begin
      fetch_start <= 1'b0;
      err_range <= 1'b0;
      c1_valid <= lookup_fire;

      if (ext_write) begin
        set_valid[ext_set] <= 1'b1;
      end
      if (batch_clear) begin
        set_valid <= '0;
        upper_valid <= 1'b0;
        batch_empty <= 1'b1;
      end

      if (job_start) begin
        check_state <= CHECK_IDLE;
        row_number <= '0;
        c1_valid <= 1'b0;
      end else if (abort) begin
        check_state <= CHECK_STOP;
        c1_valid <= 1'b0;
      end else begin
        if (walk_step && !primed) begin
          row_cursor <= walk_word;
        end
        if (lookup_fire) begin
          check_ptr <= check_ptr + 1'b1;
        end

        case (check_state)
          CHECK_IDLE: begin
          end
          CHECK_RUN: begin
            if (c1_valid && c1_range) begin
              err_range <= 1'b1;
              check_state <= CHECK_STOP;
            end else if (c1_valid && c1_hit) begin
              resolved_ptr <= c1_entry + 1'b1;
            end else if (c1_valid) begin
              check_ptr <= c1_entry;
              if (!c1_set_valid && c1_upper_ok) begin
                fetch_start <= 1'b1;
                fetch_row <= c1_index;
                batch_empty <= 1'b0;
                if (!upper_valid) begin
                  upper_valid <= 1'b1;
                  batch_upper <= c1_index[31:19];
                end
                check_state <= CHECK_FETCH;
              end else begin
                check_state <= conflict_state;
                restart_row <= !check_streaming;
              end
            end else if (check_ptr == check_end) begin
              if (check_streaming && resolved_ptr == check_end) begin
                check_state <= (check_pass == 2'd1) ? CHECK_SECOND : CHECK_IDLE;
              end
            end
          end
          CHECK_FETCH: begin
            if (fetch_done) begin
              if (fetch_fit) begin
                check_state <= CHECK_RUN;
              end else begin
                check_state <= conflict_state;
                restart_row <= !check_streaming;
              end
            end
          end
          CHECK_CONVERT: begin
            if (!item_full) begin
              check_pass <= 2'd1;
              check_streaming <= 1'b1;
              check_ptr <= check_start;
              resolved_ptr <= check_start;
              check_state <= CHECK_RUN;
            end
          end
          CHECK_CLOSE: begin
            if (close_ready) begin
              if (restart_row) begin
                check_ptr <= check_start;
                began_empty <= 1'b1;
              end
              check_state <= CHECK_RUN;
            end
          end
          CHECK_SECOND: begin
            if (second_ready) begin
              check_pass <= 2'd2;
              check_ptr <= check_start;
              resolved_ptr <= check_start;
              check_state <= CHECK_RUN;
            end
          end
          default: begin
          end
        endcase

        if (row_done) begin
          check_state <= CHECK_IDLE;
        end
        if (row_pop) begin
          row_number <= row_number + 1'b1;
          row_cursor <= row_cursor + row_head;
          check_row <= row_number;
          check_start <= row_cursor;
          check_end <= row_cursor + row_head;
          check_ptr <= row_cursor;
          resolved_ptr <= row_cursor;
          began_empty <= batch_empty;
          check_pass <= (row_head > 32'(LOOKAHEAD)) ? 2'd1 : 2'd0;
          check_streaming <= row_head > 32'(LOOKAHEAD);
          check_state <= (row_head != '0) ? CHECK_RUN : CHECK_IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      c1_entry <= check_ptr;
      c1_index <= column_data[0];
      c1_range <= column_data[0] >= b_rows;
    end
  end

  // sender: items in row order, then a second lookup of each entry for its extent
  top_fifo #(.WIDTH(ITEM_W), .DEPTH(2)) u_items (
    .clk(clk),
    .rst_n(rst_n && !job_start),
    .test_enable(scan_en),
    .push(item_push),
    .push_data(item_in),
    .pop(item_pop),
    .head(item_head),
    .empty(item_empty),
    .full(item_full),
    .count(item_count)
  );

  // the next row is taken in the cycle the last entry of the current one is prepared, and its tag with it
  // when that tag is free
  assign last_prep = prep_fire && (prep_ptr + 1'b1 == send_end);
  assign item_pop = (!send_active || last_prep) && !item_empty && !abort;
  assign head_zero = item_head[ITEM_W-1];
  assign head_pass = item_head[ITEM_W-2 -: 2];
  assign head_tag = item_head[64 +: TAG_W];
  assign head_acquire = item_pop && !head_zero && head_pass != 2'd2 && !tag_busy[head_tag];
  assign need_value = (send_pass != 2'd1);
  assign prep_enable = send_active && !send_zero && tag_held && !abort && prep_ptr != send_end
      && column_ready[1] && (!need_value || value_ready[0]) && (!send_streaming || prep_ptr != resolved_ptr)
      && ({1'b0, prep_count} + (p1_valid ? 4'd1 : 4'd0) < 4'(PREP_DEPTH)) && !ext_write;
  assign prep_fire = prep_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      tag_held <= 1'b0;
      p1_valid <= 1'b0;
      tag_busy <= '0;
      zero_valid <= 1'b0;
      prep_ptr <= '0;
      value_ptr <= '0;
    end else begin
      zero_valid <= 1'b0;
      p1_valid <= prep_fire;

      if (count_done_valid) begin
        tag_busy[count_done_tag] <= 1'b0;
      end
      if (write_done_valid) begin
        tag_busy[write_done_tag] <= 1'b0;
      end

      if (job_start) begin
        send_active <= 1'b0;
        tag_busy <= '0;
      end else if (walk_step && !primed) begin
        prep_ptr <= walk_word;
        value_ptr <= walk_word;
      end else if (item_pop) begin
        send_active <= 1'b1;
        {send_zero, send_pass, send_streaming, send_tag} <= item_head[ITEM_W-1 -: 4 + TAG_W];
        prep_ptr <= item_head[63:32];
        send_end <= item_head[31:0];
        send_first <= 1'b1;
        tag_held <= head_pass == 2'd2 || head_acquire;
        if (head_acquire) begin
          tag_busy[head_tag] <= 1'b1;
        end
      end else if (send_active && !tag_held && !abort) begin
        // a tag is used again only after its previous row is written
        if (!tag_busy[send_tag]) begin
          tag_busy[send_tag] <= 1'b1;
          tag_held <= 1'b1;
          if (send_zero) begin
            zero_valid <= 1'b1;
            zero_tag <= send_tag;
            send_active <= 1'b0;
          end
        end
      end else if (prep_fire) begin
        prep_ptr <= prep_ptr + 1'b1;
        send_first <= 1'b0;
        if (last_prep) begin
          send_active <= 1'b0;
        end
      end
      if (prep_fire && need_value) begin
        value_ptr <= value_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_fire) begin
      p1_first <= send_first && send_pass != 2'd2;
      p1_last <= (prep_ptr + 1'b1 == send_end);
      p1_pass <= send_pass;
      p1_tag <= send_tag;
      p1_value <= need_value ? value_data[0] : '0;
    end
  end

  top_fifo #(.WIDTH(PREP_W), .DEPTH(PREP_DEPTH)) u_prepared (
    .clk(clk),
    .rst_n(rst_n && !job_start),
    .test_enable(scan_en),
    .push(p1_valid),
    .push_data({p1_first, 2'b00, p1_pass, p1_last, p1_tag, prep_word[10:0], prep_word[20:11], p1_value}),
    .pop(prep_pop),
    .head(prep_head),
    .empty(prep_empty),
    .full(prep_full),
    .count(prep_count)
  );

  // tile status, registered at the tile and again beside the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        ready_port[t] <= 1'b0;
        ready_q[t] <= 1'b0;
        load_port[t] <= '0;
        load_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        ready_port[t] <= arow_ready[t];
        ready_q[t] <= ready_port[t];
        load_port[t] <= load_count[t];
        load_q[t] <= load_port[t];
      end
    end
  end

  // least-loaded tile, counting entries sent but not yet in load_count. the sums and the choice are each
  // registered, so the choice is two cycles old, as the load figures already are.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      effective_load[t] <= {1'b0, load_q[t]} + (LOAD_W+1)'($countones(recent[t]));
    end
  end

  always_comb begin
    best_next = 2'd0;
    for (int t = 1; t < TILES; t++) begin
      if (effective_load[t] < effective_load[best_next]) begin
        best_next = 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    best_tile <= best_next;
  end

  assign target_tile = prep_head[PREP_W-1] ? best_tile : row_tile;
  // an entry waits until the fetcher has written its B row
  assign head_end_block = 11'(prep_head[41:32]) + 11'((prep_head[52:42] + 11'd7) >> 3);
  assign head_resident = prep_head[52:42] == '0 || head_end_block <= 11'(ready_block);
  assign send_fire = !prep_empty && head_resident && ready_q[target_tile] && !abort;
  assign prep_pop = send_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        recent[t] <= '0;
        arow_valid[t] <= 1'b0;
      end
    end else begin
      send_valid_q <= send_fire;
      for (int t = 0; t < TILES; t++) begin
        recent[t] <= {recent[t][INFLIGHT_CYCLES-2:0], send_fire && target_tile == 2'(t)};
        arow_valid[t] <= send_valid_q && send_tile_q == 2'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_fire) begin
      send_tile_q <= target_tile;
      send_data_q <= prep_head[AROW_W-1:0];
      if (prep_head[PREP_W-1]) begin
        row_tile <= target_tile;
      end
    end
  end

  // the arow port registers above each tile load through their own clock gate
  for (genvar t = 0; t < TILES; t++) begin : g_arow
    logic arow_clk;

    spg_clock_gate u_gate (
      .clk(clk),
      .enable(send_valid_q && send_tile_q == 2'(t)),
      .test_enable(scan_en),
      .gated_clk(arow_clk)
    );

    logic [AROW_W-1:0] arow_word;

    always_ff @(posedge arow_clk) begin
      arow_word <= send_data_q;
    end

    assign arow_data[t] = arow_word;
  end

  always_comb begin
    loads_zero = 1'b1;
    inflight_zero = !send_valid_q;
    tiles_ready = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      loads_zero = loads_zero && load_q[t] == '0;
      inflight_zero = inflight_zero && recent[t] == '0 && !arow_valid[t];
      tiles_ready = tiles_ready && ready_q[t];
    end
  end

  assign dispatch_idle = primed && walk_done && row_empty && check_state == CHECK_IDLE && sender_idle;
  assign tags_idle = (tag_busy == '0);

endmodule
