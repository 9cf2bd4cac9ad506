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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_POINTERS,
    STATE_SIZE,
    STATE_SETUP,
    STATE_DATA,
    STATE_EXTENT
  } state_t;

  state_t state;
  logic [31:0] row;
  logic [BLOCK_W-1:0] next_block;

  // pointer read
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] pointer_addr;
  logic [39:0] phase_start;
  logic [39:0] phase_last;
  // verilator lint_on UNUSEDSIGNAL
  logic two_beats;
  logic [2:0] next_lane;
  logic [1:0] pointer_issued;
  logic [1:0] pointer_received;
  logic [31:0] row_begin;
  logic [31:0] row_end;
  logic [31:0] length;
  logic [7:0] blocks;

  // data phases
  logic value_phase;
  logic [34:0] issue_beat;
  logic [34:0] end_beat;
  logic [8:0] issue_len;
  logic [8:0] word_total;
  logic [8:0] word_count;
  logic [2:0] shift;
  logic skip_half;
  logic first_beat;
  logic last_needs_next;
  logic [WORD_ADDR_W-1:0] word_addr;
  logic [BWORD_W-1:0] half [4];
  logic [2:0] half_count;
  logic emit;
  logic take;
  logic [2:0] halves_in;
  logic [2:0] kept;
  logic [255:0] pair;
  logic last_word;

  logic [11:0] phase_last16;

  assign pointer_addr = b_rowptr_base + {6'd0, row, 2'b00};
  assign two_beats = (pointer_addr[4:2] == 3'd7);
  assign next_lane = pointer_addr[4:2] + 3'd1;

  // byte range of the current phase
  always_comb begin
    if (value_phase) begin
      phase_start = b_val_base + {6'd0, row_begin, 2'b00};
      phase_last = b_val_base + {6'd0, row_end, 2'b00} - 40'd1;
      phase_last16 = {8'd0, phase_start[4:1]} + {length[10:0], 1'b0} - 12'd1;
    end else begin
      phase_start = b_col_base + {7'd0, row_begin, 1'b0};
      phase_last = b_col_base + {7'd0, row_end, 1'b0} - 40'd1;
      phase_last16 = {8'd0, phase_start[4:1]} + {1'b0, length[10:0]} - 12'd1;
    end
  end

  // bursts of up to 16 beats that stay inside a 4 KB page
  always_comb begin
    issue_len = 9'd16;
    if (end_beat - issue_beat < 35'd16) begin
      issue_len = 9'(end_beat - issue_beat) + 9'd1;
    end
    if (9'd128 - {2'd0, issue_beat[6:0]} < issue_len) begin
      issue_len = 9'd128 - {2'd0, issue_beat[6:0]};
    end
  end

  always_comb begin
    req_valid = 1'b0;
    req_id = ID_POINTERS;
    req_addr = {pointer_addr[39:5], 5'd0};
    req_len = '0;
    if (!abort && state == STATE_POINTERS && pointer_issued != (two_beats ? 2'd2 : 2'd1)) begin
      req_valid = 1'b1;
      if (pointer_issued != 2'd0) begin
        req_addr = {pointer_addr[39:5] + 35'd1, 5'd0};
      end
    end else if (!abort && state == STATE_DATA && issue_beat <= end_beat) begin
      req_valid = 1'b1;
      req_id = value_phase ? ID_VALUES : ID_COLUMNS;
      req_addr = {issue_beat, 5'd0};
      req_len = 4'(issue_len - 9'd1);
    end
  end

  // beats into the half queue, one bank word out a cycle
  assign last_word = (word_count == word_total - 9'd1);
  assign emit = state == STATE_DATA && word_count != word_total
      && half_count >= ((shift != 3'd0 && (!last_word || last_needs_next)) ? 3'd2 : 3'd1);
  assign kept = half_count - (emit ? 3'd1 : 3'd0);
  assign halves_in = (first_beat && skip_half) ? 3'd1 : 3'd2;
  assign take = state == STATE_DATA && beat_valid && beat_id == (value_phase ? ID_VALUES : ID_COLUMNS)
      && kept + halves_in <= 3'd4;
  assign pair = {half[1], half[0]};

  always_comb begin
    fetch_accept = 1'b0;
    if (abort) begin
      fetch_accept = 1'b1;
    end else if (state == STATE_POINTERS) begin
      fetch_accept = (beat_id == ID_POINTERS);
    end else begin
      fetch_accept = take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      next_block <= '0;
      fetch_done <= 1'b0;
      fetch_fit <= 1'b0;
      ext_write <= 1'b0;
      err_long <= 1'b0;
      fetch_write <= 1'b0;
      half_count <= '0;
      word_count <= '0;
      pointer_issued <= '0;
      pointer_received <= '0;
    end else begin
      fetch_done <= 1'b0;
      ext_write <= 1'b0;
      err_long <= 1'b0;
      fetch_write <= emit;

      if (batch_clear) begin
        next_block <= '0;
      end

      if (abort) begin
        state <= STATE_IDLE;
        half_count <= '0;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (fetch_start) begin
              row <= fetch_row;
              pointer_issued <= '0;
              pointer_received <= '0;
              state <= STATE_POINTERS;
            end
          end
          STATE_POINTERS: begin
            if (req_valid && req_ready) begin
              pointer_issued <= pointer_issued + 1'b1;
            end
            if (beat_valid && beat_id == ID_POINTERS) begin
              pointer_received <= pointer_received + 1'b1;
              if (pointer_received == 2'd0) begin
                row_begin <= beat_data[32*pointer_addr[4:2] +: 32];
                if (!two_beats) begin
                  row_end <= beat_data[32*next_lane +: 32];
                  state <= STATE_SIZE;
                end
              end else begin
                row_end <= beat_data[31:0];
                state <= STATE_SIZE;
              end
            end
          end
          STATE_SIZE: begin
            if (length > 32'd1024) begin
              err_long <= 1'b1;
              state <= STATE_IDLE;
            end else if ({2'd0, next_block} + {4'd0, blocks} > 12'(BLOCKS)) begin
              fetch_done <= 1'b1;
              fetch_fit <= 1'b0;
              state <= STATE_IDLE;
            end else if (length == '0) begin
              state <= STATE_EXTENT;
            end else begin
              value_phase <= 1'b0;
              state <= STATE_SETUP;
            end
          end
          STATE_SETUP: begin
            issue_beat <= phase_start[39:5];
            end_beat <= phase_last[39:5];
            shift <= phase_start[3:1];
            skip_half <= phase_start[4];
            first_beat <= 1'b1;
            half_count <= '0;
            word_count <= '0;
            if (value_phase) begin
              word_total <= 9'((length + 32'd3) >> 2);
              last_needs_next <= (phase_last16 >> 3) > {11'd0, phase_start[4]} + 12'((length + 32'd3) >> 2) - 12'd1;
              word_addr <= 11'(3 * next_block);
            end else begin
              word_total <= 9'((length + 32'd7) >> 3);
              last_needs_next <= (phase_last16 >> 3) > {11'd0, phase_start[4]} + 12'((length + 32'd7) >> 3) - 12'd1;
              word_addr <= 11'(3 * next_block) + 11'd2;
            end
            state <= STATE_DATA;
          end
          STATE_DATA: begin
            if (req_valid && req_ready) begin
              issue_beat <= issue_beat + 35'(issue_len);
            end
            if (take) begin
              first_beat <= 1'b0;
            end
            if (emit) begin
              word_count <= word_count + 1'b1;
              if (value_phase) begin
                word_addr <= word_addr + (word_count[0] ? 11'd2 : 11'd1);
              end else begin
                word_addr <= word_addr + 11'd3;
              end
              if (last_word) begin
                if (value_phase) begin
                  state <= STATE_EXTENT;
                end else begin
                  value_phase <= 1'b1;
                  state <= STATE_SETUP;
                end
              end
            end
            half_count <= (emit && last_word) ? 3'd0 : kept + (take ? halves_in : 3'd0);
          end
          default: begin
            ext_write <= 1'b1;
            ext_set <= row[7:0];
            ext_word <= {row[18:8], next_block, length[10:0]};
            next_block <= next_block + BLOCK_W'(blocks);
            fetch_done <= 1'b1;
            fetch_fit <= 1'b1;
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  assign length = row_end - row_begin;
  assign blocks = 8'((length + 32'd7) >> 3);

  // half queue: drop the used half, then append the new beat
  always_ff @(posedge clk) begin
    if (emit) begin
      half[0] <= half[1];
      half[1] <= half[2];
      half[2] <= half[3];
    end
    if (take) begin
      if (first_beat && skip_half) begin
        half[kept[1:0]] <= beat_data[255:128];
      end else begin
        half[kept[1:0]] <= beat_data[127:0];
        half[kept[1:0] + 2'd1] <= beat_data[255:128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      fetch_word <= word_addr;
      fetch_data <= 128'(pair >> (16 * shift));
    end
  end

endmodule
