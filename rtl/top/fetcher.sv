module fetcher
  import spg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic abort,
  input  logic [39:0] b_rowptr_base,
  input  logic [39:0] b_col_base,
  input  logic [39:0] b_val_base,

  input  logic fetch_start,
  input  logic [31:0] fetch_row,
  input  logic batch_clear,
  output logic fetch_done,
  output logic fetch_fit,
  output logic fetch_idle,
  output logic [BLOCK_W-1:0] ready_block,
  output logic ext_write,
  output logic [7:0] ext_set,
  output logic [31:0] ext_word,
  output logic err_long,

  output logic req_valid,
  output logic [3:0] req_id,
  output logic [39:0] req_addr,
  output logic [3:0] req_len,
  input  logic req_ready,

  input  logic beat_valid,
  input  logic [3:0] beat_id,
  input  logic [255:0] beat_data,
  output logic fetch_accept,

  output logic fetch_write,
  output logic [WORD_ADDR_W-1:0] fetch_word,
  output logic [BWORD_W-1:0] fetch_data
);

  localparam logic [3:0] ID_POINTERS = 4'd3;
  localparam logic [3:0] ID_COLUMNS = 4'd4;
  localparam logic [3:0] ID_VALUES = 4'd5;
  // fetcher register, spine register and bank request register lie between a word and its bank
  localparam int WRITE_DELAY = 3;

  typedef enum logic [2:0] {
    POINTER_IDLE,
    POINTER_ADDRESS,
    POINTER_READ,
    POINTER_SIZE,
    POINTER_HANDOFF
  } pointer_state_t;

  typedef enum logic [2:0] {
    DATA_IDLE,
    DATA_FIRST,
    DATA_LAST,
    DATA_START,
    DATA_RUN
  } data_state_t;

  // pointer engine: reads a row's two pointers and places its extent
  pointer_state_t pointer_state;
  logic [31:0] row;
  logic [BLOCK_W-1:0] next_block;
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] pointer_addr;
  logic [34:0] pointer_beat;
  // verilator lint_on UNUSEDSIGNAL
  logic two_beats;
  logic [2:0] next_lane;
  logic [1:0] pointer_issued;
  logic pointer_received;
  logic [31:0] row_begin;
  logic [31:0] row_end;
  logic [31:0] length;
  logic [7:0] blocks;
  logic pointer_req;
  logic load_request;

  // data engine: reads columns and values of the placed row into the banks
  data_state_t data_state;
  logic [31:0] data_begin;
  logic [10:0] data_length;
  logic [BLOCK_W-1:0] data_block;
  logic [7:0] data_blocks;
  logic [BLOCK_W-1:0] written_block;
  logic [BLOCK_W-1:0] written_stage [WRITE_DELAY];
  logic [31:0] data_end;
  logic [4:1] column_first;
  logic [4:1] value_first;
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] column_start;
  logic [39:0] value_start;
  // verilator lint_on UNUSEDSIGNAL
  logic [34:0] column_issue;
  logic [34:0] value_issue;
  logic [34:0] column_end;
  logic [34:0] value_end;
  logic [7:0] column_beats;
  logic [7:0] value_beats;
  logic column_left;
  logic value_left;
  logic [34:0] issue_beat;
  logic [7:0] issue_beats;
  logic [8:0] issue_len;
  logic data_req;
  logic align_start;
  logic [8:0] column_words;
  logic [8:0] value_words;
  logic [11:0] column_last16;
  logic [11:0] value_last16;

  logic column_accept;
  logic column_emit;
  logic [WORD_ADDR_W-1:0] column_addr;
  logic [BWORD_W-1:0] column_data;
  logic column_grant;
  logic column_busy;
  logic value_accept;
  logic value_emit;
  logic [WORD_ADDR_W-1:0] value_addr;
  logic [BWORD_W-1:0] value_data;
  logic value_grant;
  logic value_busy;

  assign two_beats = (pointer_addr[4:2] == 3'd7);
  assign next_lane = pointer_addr[4:2] + 3'd1;
  assign length = row_end - row_begin;
  assign blocks = 8'((length + 32'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_state <= POINTER_IDLE;
      next_block <= '0;
      fetch_done <= 1'b0;
      fetch_fit <= 1'b0;
      ext_write <= 1'b0;
      err_long <= 1'b0;
      pointer_issued <= '0;
      pointer_received <= 1'b0;
    end else begin
      fetch_done <= 1'b0;
      ext_write <= 1'b0;
      err_long <= 1'b0;
      if (batch_clear) begin
        next_block <= '0;
      end

      if (abort) begin
        pointer_state <= POINTER_IDLE;
      end else begin
        case (pointer_state)
          POINTER_IDLE: begin
            if (fetch_start) begin
              row <= fetch_row;
              pointer_issued <= '0;
              pointer_received <= 1'b0;
              pointer_state <= POINTER_ADDRESS;
            end
          end
          POINTER_ADDRESS: begin
            pointer_addr <= b_rowptr_base + {6'd0, row, 2'b00};
            pointer_beat <= b_rowptr_base[39:5] + 35'(row[31:3]) + 35'(b_rowptr_base[4:2] + row[2:0] >= 4'd8);
            pointer_state <= POINTER_READ;
          end
          POINTER_READ: begin
            if (pointer_req && load_request) begin
              pointer_issued <= pointer_issued + 1'b1;
              pointer_beat <= pointer_beat + 1'b1;
            end
            if (beat_valid && beat_id == ID_POINTERS) begin
              pointer_received <= 1'b1;
              if (!pointer_received) begin
                row_begin <= beat_data[32*pointer_addr[4:2] +: 32];
                if (!two_beats) begin
                  row_end <= beat_data[32*next_lane +: 32];
                  pointer_state <= POINTER_SIZE;
                end
              end else begin
                row_end <= beat_data[31:0];
                pointer_state <= POINTER_SIZE;
              end
            end
          end
          POINTER_SIZE: begin
            if (length > 32'd1024) begin
              err_long <= 1'b1;
              pointer_state <= POINTER_IDLE;
            end else if ({2'd0, next_block} + {4'd0, blocks} > 12'(BLOCKS)) begin
              fetch_done <= 1'b1;
              fetch_fit <= 1'b0;
              pointer_state <= POINTER_IDLE;
            end else begin
              pointer_state <= POINTER_HANDOFF;
            end
          end
          default: begin
            // the extent is published before its data, the sender waits for ready_block
            if (data_state == DATA_IDLE) begin
              ext_write <= 1'b1;
              ext_set <= row[7:0];
              ext_word <= {row[18:8], next_block, length[10:0]};
              next_block <= next_block + BLOCK_W'(blocks);
              fetch_done <= 1'b1;
              fetch_fit <= 1'b1;
              pointer_state <= POINTER_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign pointer_req = !abort && pointer_state == POINTER_READ && pointer_issued != (two_beats ? 2'd2 : 2'd1);

  // data engine
  assign column_words = 9'((data_length + 11'd7) >> 3);
  assign value_words = 9'((data_length + 11'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_state <= DATA_IDLE;
      written_block <= '0;
    end else begin
      if (batch_clear) begin
        written_block <= '0;
      end
      if (abort) begin
        data_state <= DATA_IDLE;
      end else begin
        case (data_state)
          DATA_IDLE: begin
            if (pointer_state == POINTER_HANDOFF && length != '0) begin
              data_begin <= row_begin;
              data_length <= length[10:0];
              data_block <= next_block;
              data_blocks <= blocks;
              data_state <= DATA_FIRST;
            end
          end
          // byte ranges, one add a cycle
          DATA_FIRST: begin
            column_issue <= column_start[39:5];
            column_first <= column_start[4:1];
            value_issue <= value_start[39:5];
            value_first <= value_start[4:1];
            data_end <= data_begin + 32'(data_length);
            column_last16 <= {8'd0, column_start[4:1]} + {1'b0, data_length} - 12'd1;
            value_last16 <= {8'd0, value_start[4:1]} + {data_length, 1'b0} - 12'd1;
            data_state <= DATA_LAST;
          end
          DATA_LAST: begin
            column_end <= 35'((b_col_base + {7'd0, data_end, 1'b0} - 40'd1) >> 5);
            value_end <= 35'((b_val_base + {6'd0, data_end, 2'b00} - 40'd1) >> 5);
            data_state <= DATA_START;
          end
          DATA_START: begin
            column_beats <= 8'(column_end - column_issue) + 8'd1;
            value_beats <= 8'(value_end - value_issue) + 8'd1;
            data_state <= DATA_RUN;
          end
          default: begin
            if (data_req && load_request && !pointer_req) begin
              if (column_left) begin
                column_issue <= column_issue + 35'(issue_len);
                column_beats <= column_beats - 8'(issue_len);
              end else begin
                value_issue <= value_issue + 35'(issue_len);
                value_beats <= value_beats - 8'(issue_len);
              end
            end
            if (!column_left && !value_left && !column_busy && !value_busy) begin
              written_block <= data_block + BLOCK_W'(data_blocks);
              data_state <= DATA_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign align_start = (data_state == DATA_START);
  assign column_start = b_col_base + {7'd0, data_begin, 1'b0};
  assign value_start = b_val_base + {6'd0, data_begin, 2'b00};
  assign column_left = (column_beats != '0);
  assign value_left = (value_beats != '0);
  assign issue_beat = column_left ? column_issue : value_issue;
  assign issue_beats = column_left ? column_beats : value_beats;
  assign data_req = !abort && data_state == DATA_RUN && (column_left || value_left);

  // bursts of up to 16 beats that stay inside a 4 KB page
  always_comb begin
    issue_len = 9'd16;
    if (issue_beats < 8'd16) begin
      issue_len = {1'b0, issue_beats};
    end
    if (9'd128 - {2'd0, issue_beat[6:0]} < issue_len) begin
      issue_len = 9'd128 - {2'd0, issue_beat[6:0]};
    end
  end

  // requests leave from a register, so the read port's ready does not reach the issue counters
  assign load_request = (pointer_req || data_req) && (!req_valid || req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      req_valid <= 1'b0;
    end else if (load_request) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      if (pointer_req) begin
        req_id <= ID_POINTERS;
        req_addr <= {pointer_beat, 5'd0};
        req_len <= '0;
      end else begin
        req_id <= column_left ? ID_COLUMNS : ID_VALUES;
        req_addr <= {issue_beat, 5'd0};
        req_len <= 4'(issue_len - 9'd1);
      end
    end
  end

  fetch_align u_columns (
    .clk(clk),
    .rst_n(rst_n),
    .clear(abort),
    .start(align_start),
    .value_words(1'b0),
    .start_shift(column_first[3:1]),
    .start_skip(column_first[4]),
    .start_total(column_words),
    .start_needs_next((column_last16 >> 3) > {11'd0, column_first[4]} + {3'd0, column_words} - 12'd1),
    .start_addr(11'(3 * data_block) + 11'd2),
    .beat_valid(beat_valid && beat_id == ID_COLUMNS),
    .beat_data(beat_data),
    .accept(column_accept),
    .emit_valid(column_emit),
    .emit_addr(column_addr),
    .emit_data(column_data),
    .emit_grant(column_grant),
    .busy(column_busy)
  );

  fetch_align u_values (
    .clk(clk),
    .rst_n(rst_n),
    .clear(abort),
    .start(align_start),
    .value_words(1'b1),
    .start_shift(value_first[3:1]),
    .start_skip(value_first[4]),
    .start_total(value_words),
    .start_needs_next((value_last16 >> 3) > {11'd0, value_first[4]} + {3'd0, value_words} - 12'd1),
    .start_addr(11'(3 * data_block)),
    .beat_valid(beat_valid && beat_id == ID_VALUES),
    .beat_data(beat_data),
    .accept(value_accept),
    .emit_valid(value_emit),
    .emit_addr(value_addr),
    .emit_data(value_data),
    .emit_grant(value_grant),
    .busy(value_busy)
  );

  // one bank word a cycle, columns first
  assign column_grant = column_emit;
  assign value_grant = value_emit && !column_emit;

  always_comb begin
    if (abort) begin
      fetch_accept = 1'b1;
    end else if (beat_id == ID_POINTERS) begin
      fetch_accept = (pointer_state == POINTER_READ);
    end else if (beat_id == ID_COLUMNS) begin
      fetch_accept = column_accept;
    end else begin
      fetch_accept = value_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_write <= 1'b0;
    end else begin
      fetch_write <= column_emit || value_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (column_emit) begin
      fetch_word <= column_addr;
      fetch_data <= column_data;
    end else if (value_emit) begin
      fetch_word <= value_addr;
      fetch_data <= value_data;
    end
  end

  // blocks below ready_block are in the banks
  always_ff @(posedge clk) begin
    if (!rst_n || batch_clear) begin
      for (int i = 0; i < WRITE_DELAY; i++) begin
        written_stage[i] <= '0;
      end
    end else begin
      written_stage[0] <= written_block;
      for (int i = 1; i < WRITE_DELAY; i++) begin
        written_stage[i] <= written_stage[i-1];
      end
    end
  end

  assign ready_block = written_stage[WRITE_DELAY-1];
  assign fetch_idle = pointer_state == POINTER_IDLE && data_state == DATA_IDLE && ready_block == written_block;

endmodule
