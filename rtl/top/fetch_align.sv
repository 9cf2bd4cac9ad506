module fetch_align
  import spg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic start,
  input  logic value_words,
  input  logic [2:0] start_shift,
  input  logic start_skip,
  input  logic [8:0] start_total,
  input  logic start_needs_next,
  input  logic [WORD_ADDR_W-1:0] start_addr,

  input  logic beat_valid,
  input  logic [255:0] beat_data,
  output logic accept,

  output logic emit_valid,
  output logic [WORD_ADDR_W-1:0] emit_addr,
  output logic [BWORD_W-1:0] emit_data,
  input  logic emit_grant,
  output logic busy
);

  logic value_mode;
  logic [2:0] shift;
  logic skip_now;
  logic busy_q;
  logic last_word_q;
  logic last_needs_next;
  logic [8:0] word_total;
  logic [8:0] word_count;
  logic [WORD_ADDR_W-1:0] word_addr;
  logic [BWORD_W-1:0] half [4];
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic [2:0] half_count;
  logic [2:0] kept;
  logic [2:0] halves_in;
  logic last_word;
  logic pop;
  logic [255:0] pair;

  assign busy = busy_q;
  assign last_word = last_word_q;
  assign emit_valid = busy && half_count >= ((shift != 3'd0 && (!last_word || last_needs_next)) ? 3'd2 : 3'd1);
  assign pop = emit_valid && emit_grant;
  assign kept = half_count - 3'(pop);
  assign halves_in = skip_now ? 3'd1 : 3'd2;
  // room for a whole beat is judged before this cycle's pop, to keep the bank write arbitration and the
  // half select off the read path.
  assign accept = busy && beat_valid && half_count <= 3'd2;
  assign pair = {half[read_slot + 2'd1], half[read_slot]};
  assign emit_addr = word_addr;
  assign emit_data = 128'(pair >> (16 * shift));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_count <= '0;
      word_total <= '0;
      half_count <= '0;
      busy_q <= 1'b0;
      last_word_q <= 1'b0;
    end else if (start) begin
      value_mode <= value_words;
      shift <= start_shift;
      skip_now <= start_skip;
      busy_q <= (start_total != '0);
      last_word_q <= (start_total == 9'd1);
      last_needs_next <= start_needs_next;
      word_total <= start_total;
      word_count <= '0;
      word_addr <= start_addr;
      half_count <= '0;
    end else begin
      if (accept) begin
        skip_now <= 1'b0;
      end
      if (pop) begin
        word_count <= word_count + 1'b1;
        busy_q <= !last_word_q;
        last_word_q <= (word_count + 9'd2 == word_total);
        // value words take slots 0 and 1 of each block, column words slot 2
        if (value_mode) begin
          word_addr <= word_addr + (word_count[0] ? 11'd2 : 11'd1);
        end else begin
          word_addr <= word_addr + 11'd3;
        end
      end
      // the last word needs no more beats, so anything left over is dropped
      half_count <= (pop && last_word) ? 3'd0 : kept + (accept ? halves_in : 3'd0);
    end
  end

  // the halves sit in a ring, so a pop moves only the read slot and never the stored words
  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      if (pop && last_word) begin
        read_slot <= write_slot;
      end else if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      if (accept) begin
        write_slot <= write_slot + 2'(halves_in);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (skip_now) begin
        half[write_slot] <= beat_data[255:128];
      end else begin
        half[write_slot] <= beat_data[127:0];
        half[write_slot + 2'd1] <= beat_data[255:128];
      end
    end
  end

endmodule
