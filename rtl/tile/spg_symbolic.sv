module spg_symbolic
  import spg_pkg::*;
#(
  localparam int SYMBOLIC_ENTRY_W = 29
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // entries from the arrival register
  input  logic                        entry_valid,
  input  logic [SYMBOLIC_ENTRY_W-1:0] entry,
  output logic                        entry_take,

  // column word requests on port 1
  output logic                        request_valid,
  output logic [WORD_ADDR_W-1:0]      request_address,
  input  logic                        request_grant,
  input  logic                        response_valid,
  input  logic [8*COL_W-1:0]          response_columns,

  // finished bitmap to the rank unit
  output logic                        handoff_valid,
  output logic [PANEL_COLS-1:0]       handoff_bitmap,
  output logic [TAG_W-1:0]            handoff_tag,
  input  logic                        handoff_done,
  output logic                        handoff_spill,
  output logic                        row_complete,

  // row count to the allocator
  output logic                        alloc_valid_d,
  output logic [TAG_W-1:0]            alloc_tag_d,
  output logic [COUNT_W-1:0]          alloc_count_d,

  // entries whose words have all arrived
  output logic [1:0]                  done_count,
  output logic                        busy
);

  localparam int META_DEPTH = 8;
  localparam int META_W = TAG_W + 6;

  // entry fields
  logic [BLOCK_W-1:0] entry_start;
  logic [10:0]        entry_length;
  logic [TAG_W-1:0]   entry_tag;
  logic               entry_last;
  logic               entry_symbolic_only;

  assign entry_start = entry[9:0];
  assign entry_length = entry[20:10];
  assign entry_tag = entry[26:21];
  assign entry_last = entry[27];
  assign entry_symbolic_only = entry[28];

  // current entry
  logic                   current_valid;
  logic [WORD_ADDR_W-1:0] current_address;
  logic [10:0]            current_remaining;
  logic [TAG_W-1:0]       current_tag;
  logic                   current_last;
  logic                   current_symbolic_only;
  logic                   final_word;

  // row bookkeeping
  logic                   close_pending;
  logic [TAG_W-1:0]       close_tag;
  logic [$clog2(META_DEPTH+1)-1:0] meta_count;

  assign final_word = current_remaining <= 11'd8;
  assign request_valid = current_valid && meta_count < 4'(META_DEPTH);
  assign request_address = current_address;

  logic slot_free;

  assign slot_free = !current_valid || (request_grant && final_word);
  assign entry_take = entry_valid && slot_free && !close_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (entry_take) begin
      current_valid <= entry_length != '0;
    end else if (request_grant && final_word) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      current_address <= 11'(3 * entry_start + 2);
      current_remaining <= entry_length;
      current_tag <= entry_tag;
      current_last <= entry_last;
      current_symbolic_only <= entry_symbolic_only;
    end else if (request_grant) begin
      current_address <= current_address + 11'd3;
      current_remaining <= current_remaining - 11'd8;
    end
  end

  // outstanding words in request order
  // responses wait here while a finished row moves out
  logic [META_W-1:0] meta_push;
  logic [META_W-1:0] meta_head;
  logic [3:0]        word_entries;
  logic              consume;
  logic [8*COL_W-1:0] columns;
  logic [$clog2(META_DEPTH+1)-1:0] columns_count;

  assign consume = columns_count != '0 && !handoff_valid;

  spg_fifo #(
    .WIDTH (8 * COL_W),
    .DEPTH (META_DEPTH)
  ) u_columns_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (response_valid),
    .push_data (response_columns),
    .pop       (consume),
    .head      (columns),
    .count     (columns_count)
  );

  assign word_entries = final_word ? current_remaining[3:0] : 4'd8;
  assign meta_push = {current_tag, word_entries, current_last && final_word,
                      current_symbolic_only && final_word};

  spg_fifo #(
    .WIDTH (META_W),
    .DEPTH (META_DEPTH)
  ) u_meta_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (request_grant),
    .push_data (meta_push),
    .pop       (consume),
    .head      (meta_head),
    .count     (meta_count)
  );

  logic [TAG_W-1:0] response_tag;
  logic [3:0]       response_entries;
  logic             response_row_last;
  logic             response_done;

  assign response_tag = meta_head[META_W-1:6];
  assign response_entries = meta_head[5:2];
  assign response_row_last = meta_head[1];
  assign response_done = meta_head[0];

  // row completion
  logic complete;
  logic complete_q;
  logic [TAG_W-1:0] complete_tag;

  assign complete = (consume && response_row_last)
                    || (close_pending && meta_count == '0 && !current_valid && !handoff_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      complete_q <= 1'b0;
      handoff_valid <= 1'b0;
    end else begin
      if (entry_take && entry_last && entry_length == '0) begin
        close_pending <= 1'b1;
      end else if (complete && !consume) begin
        close_pending <= 1'b0;
      end
      complete_q <= complete;
      if (handoff_done) begin
        handoff_valid <= 1'b0;
      end
      if (complete) begin
        handoff_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take && entry_last && entry_length == '0) begin
      close_tag <= entry_tag;
    end
    if (complete) begin
      complete_tag <= consume ? response_tag : close_tag;
    end
  end

  assign handoff_tag = complete_tag;
  assign row_complete = complete;

  // a finished row waits for the next-row register unless the symbolic unit has run out of credits
  assign handoff_spill = meta_count == 4'(META_DEPTH);

  // column decode into the working bitmap
  logic [31:0]           high_select [8];
  logic [31:0]           low_select [8];
  logic [PANEL_COLS-1:0] hits;
  logic [PANEL_COLS-1:0] working;

  for (genvar column = 0; column < 8; column++) begin : g_predecode
    logic [COL_W-1:0] index;
    logic             present;
    assign index = columns[COL_W*column +: COL_W];
    assign present = consume && 4'(column) < response_entries;
    assign high_select[column] = present ? 32'd1 << index[9:5] : 32'd0;
    assign low_select[column] = 32'd1 << index[4:0];
  end

  always_comb begin
    for (int high = 0; high < 32; high++) begin
      for (int low = 0; low < 32; low++) begin
        hits[32*high+low] = 1'b0;
        for (int column = 0; column < 8; column++) begin
          hits[32*high+low] = hits[32*high+low]
                              | (high_select[column][high] & low_select[column][low]);
        end
      end
    end
  end

  // the working bitmap starts again from the new row's hits when the finished one has moved out
  always_ff @(posedge clk) begin
    if (!rst_n || handoff_done) begin
      working <= hits;
    end else begin
      working <= working | hits;
    end
  end

  assign handoff_bitmap = working;

  // row count, from the counts of 16-bit pieces
  logic [4:0]        piece_count [64];
  logic [6:0]        word_count [16];
  logic [8:0]        quarter_count [4];
  logic              piece_valid;
  logic [TAG_W-1:0]  piece_tag;
  logic              count_valid;
  logic [TAG_W-1:0]  count_tag;
  logic              sum_valid;
  logic [TAG_W-1:0]  sum_tag;

  for (genvar piece = 0; piece < 64; piece++) begin : g_piece_count
    logic [4:0] count;
    spg_popcount #(.WIDTH (16)) u_popcount (
      .bits  (working[16*piece +: 16]),
      .count (count)
    );
    always_ff @(posedge clk) begin
      if (complete_q) begin
        piece_count[piece] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 16; word++) begin
      word_count[word] <= 7'(piece_count[4*word]) + 7'(piece_count[4*word+1])
                          + 7'(piece_count[4*word+2]) + 7'(piece_count[4*word+3]);
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_count[quarter] <= 9'(word_count[4*quarter]) + 9'(word_count[4*quarter+1])
                                + 9'(word_count[4*quarter+2]) + 9'(word_count[4*quarter+3]);
    end
    alloc_count_d <= 11'(quarter_count[0]) + 11'(quarter_count[1])
                     + 11'(quarter_count[2]) + 11'(quarter_count[3]);
    if (complete_q) begin
      piece_tag <= complete_tag;
    end
    count_tag <= piece_tag;
    sum_tag <= count_tag;
    alloc_tag_d <= sum_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
      count_valid <= 1'b0;
      sum_valid <= 1'b0;
      alloc_valid_d <= 1'b0;
    end else begin
      piece_valid <= complete_q;
      count_valid <= piece_valid;
      sum_valid <= count_valid;
      alloc_valid_d <= sum_valid;
    end
  end

  // load count
  assign done_count = 2'(consume && response_done)
                      + 2'(entry_take && entry_symbolic_only && entry_length == '0);

  assign busy = current_valid || meta_count != '0 || close_pending || handoff_valid || complete_q
                || piece_valid || count_valid || sum_valid || alloc_valid_d;

endmodule
