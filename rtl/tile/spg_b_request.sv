module spg_b_request
  import spg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // a-queue reads
  input  logic                        queue_nonempty,
  output logic                        queue_read,
  input  logic                        queue_read_grant,
  // the numeric phase needs neither the tag nor the pass of an entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AROW_W-1:0]           queue_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        row_ready,

  // symbolic column words
  input  logic                        symbolic_request,
  input  logic [WORD_ADDR_W-1:0]      symbolic_address,
  output logic                        symbolic_grant,
  output logic                        symbolic_response,
  output logic [8*COL_W-1:0]          response_columns,

  // crossbar
  input  logic [1:0]                  xbar_req_ready_q,
  output logic [1:0]                  xbar_req_valid_d,
  output logic [2*WORD_ADDR_W-1:0]    xbar_req_addr_d,
  input  logic [1:0]                  xbar_rsp_valid_q,
  // panel column indices use the low 10 bits of each 16-bit field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*BWORD_W-1:0]        xbar_rsp_data_q,
  /* verilator lint_on UNUSEDSIGNAL */

  // value words to the lanes
  output logic                        value_available,
  output logic                        value_waiting,
  output logic [BWORD_W-1:0]          value_word,
  input  logic                        value_take,

  // column groups to the rank unit
  output logic                        group_valid,
  output logic [31:0]                 group_a_value,
  output logic [LANES*COL_W-1:0]      group_columns,
  output logic [LANES-1:0]            group_exist,
  output logic                        group_row_end,
  output logic [2:0]                  group_value,
  input  logic                        group_take,

  // entries whose words have all arrived
  output logic [1:0]                  done_count,
  output logic                        busy
);

  localparam int ENTRY_DEPTH = 8;
  localparam int META_DEPTH = 8;
  localparam int ORDER_DEPTH = 16;
  localparam int TASK_DEPTH = 8;
  localparam int TASK_DELAY = 5;
  localparam int VALUE_DEPTH = 8;
  localparam int META_W = 32 + 4 + 2;
  localparam int TASK_W = WORD_ADDR_W + 2;
  localparam int COLUMNS_W = 8 * COL_W;

  // entries read ahead from the a-queue
  logic [$clog2(ENTRY_DEPTH+1)-1:0] entry_count;
  logic                             read_pending;
  localparam int ENTRY_W = 32 + BLOCK_W + 11 + 1;

  logic [ENTRY_W-1:0]               entry_head;
  logic                             entry_pop;

  assign queue_read = queue_nonempty && 5'(entry_count) + 5'(read_pending) < 5'(ENTRY_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= queue_read_grant;
    end
  end

  spg_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (ENTRY_DEPTH)
  ) u_entry_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_pending),
    .push_data ({queue_read_data[59], queue_read_data[52:0]}),
    .pop       (entry_pop),
    .head      (entry_head),
    .count     (entry_count)
  );

  logic [BLOCK_W-1:0] head_start;
  logic [10:0]        head_length;
  logic               head_last;

  assign head_start = entry_head[41:32];
  assign head_length = entry_head[52:42];
  assign head_last = entry_head[53];

  // column words of the current entry
  logic                   current_valid;
  logic [31:0]            current_value;
  logic [WORD_ADDR_W-1:0] current_address;
  logic [10:0]            current_remaining;
  logic                   current_last;
  logic                   final_word;
  logic                   row_open;
  logic [4:0]             rows_ready;
  logic [$clog2(META_DEPTH+1)-1:0] meta_count;
  logic [$clog2(TASK_DEPTH+1)-1:0] task_count;
  logic [2:0]             delay_count;
  logic [$clog2(ORDER_DEPTH+1)-1:0] order_count;
  logic                   numeric_request;
  logic                   numeric_grant;
  logic                   port1_open;
  logic                   zero_take;
  logic                   entry_ok;

  assign final_word = current_remaining <= 11'd8;
  assign entry_ok = entry_count != '0 && (row_open || rows_ready != '0);
  assign port1_open = xbar_req_ready_q[1] && order_count < 5'(ORDER_DEPTH);
  assign numeric_request = current_valid && port1_open
                           && meta_count < 4'(META_DEPTH)
                           && 4'(task_count) + 4'(delay_count) < 4'(TASK_DEPTH);
  // numeric words come first because their own credits limit them and the symbolic unit runs ahead
  assign numeric_grant = numeric_request;
  assign symbolic_grant = symbolic_request && port1_open && !numeric_grant;

  // a zero-length entry moves only when no word is being requested, and a row-ending one leaves a marker
  assign zero_take = entry_ok && head_length == '0 && !current_valid
                     && (!head_last || meta_count < 4'(META_DEPTH));
  assign entry_pop = zero_take
                     || (entry_ok && head_length != '0 && (!current_valid || (numeric_grant && final_word)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      row_open <= 1'b0;
      rows_ready <= '0;
    end else begin
      if (entry_pop && head_length != '0) begin
        current_valid <= 1'b1;
      end else if (numeric_grant && final_word) begin
        current_valid <= 1'b0;
      end
      if (entry_pop) begin
        row_open <= !head_last;
      end
      rows_ready <= rows_ready + 5'(row_ready) - 5'(entry_pop && !row_open);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      current_value <= entry_head[31:0];
      current_address <= 11'(3 * head_start + 2);
      current_remaining <= head_length;
      current_last <= head_last;
    end else if (numeric_grant) begin
      current_address <= current_address + 11'd3;
      current_remaining <= current_remaining - 11'd8;
    end
  end

  // numeric column word descriptions, in request order, with row-end markers
  logic              meta_push;
  logic [META_W-1:0] meta_push_data;
  logic [META_W-1:0] meta_head;
  logic              meta_pop;
  logic [3:0]        word_entries;

  assign word_entries = final_word ? current_remaining[3:0] : 4'd8;
  assign meta_push = numeric_grant || (zero_take && head_last);
  assign meta_push_data = numeric_grant
                          ? {current_value, word_entries, current_last && final_word, 1'b1}
                          : {32'd0, 4'd0, 1'b1, 1'b0};

  spg_fifo #(
    .WIDTH (META_W),
    .DEPTH (META_DEPTH)
  ) u_meta_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (meta_push),
    .push_data (meta_push_data),
    .pop       (meta_pop),
    .head      (meta_head),
    .count     (meta_count)
  );

  // value word tasks wait a few cycles so that each group's slots are ranked before its values arrive
  logic [TASK_DELAY-1:0] delay_valid;
  logic [TASK_W-1:0]     delay_task [TASK_DELAY];
  logic [TASK_W-1:0]     task_head;
  logic                  task_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[TASK_DELAY-2:0], numeric_grant};
    end
  end

  always_ff @(posedge clk) begin
    delay_task[0] <= {current_address - 11'd2, word_entries > 4'd4, final_word};
    for (int stage = 1; stage < TASK_DELAY; stage++) begin
      delay_task[stage] <= delay_task[stage-1];
    end
  end

  always_comb begin
    delay_count = '0;
    for (int stage = 0; stage < TASK_DELAY; stage++) begin
      delay_count = delay_count + 3'(delay_valid[stage]);
    end
  end

  spg_fifo #(
    .WIDTH (TASK_W),
    .DEPTH (TASK_DEPTH)
  ) u_task_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (delay_valid[TASK_DELAY-1]),
    .push_data (delay_task[TASK_DELAY-1]),
    .pop       (task_pop),
    .head      (task_head),
    .count     (task_count)
  );

  // value words on port 0, one for each response place held
  logic                   task_two;
  logic                   task_final;
  logic                   value_second;
  logic                   value_request;
  logic [3:0]             value_outstanding;
  logic                   value_last_word;

  assign task_two = task_head[1];
  assign task_final = task_head[0];
  assign value_last_word = !task_two || value_second;
  assign value_request = task_count != '0 && xbar_req_ready_q[0]
                         && value_outstanding < 4'(VALUE_DEPTH);
  assign task_pop = value_request && value_last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_second <= 1'b0;
      value_outstanding <= '0;
    end else begin
      if (value_request) begin
        value_second <= !value_last_word;
      end
      value_outstanding <= value_outstanding + 4'(value_request) - 4'(value_take);
    end
  end

  assign xbar_req_valid_d = {numeric_grant || symbolic_grant, value_request};
  assign xbar_req_addr_d = {numeric_grant ? current_address : symbolic_address,
                            task_head[TASK_W-1:2] + 11'(value_second)};

  // port 0 responses
  logic                                value_final;
  logic [$clog2(VALUE_DEPTH+1)-1:0]    value_count;
  logic [BWORD_W-1:0]                  value_head;
  logic [$clog2(VALUE_DEPTH+1)-1:0]    value_order_count;
  logic                                value_empty;

  spg_fifo #(
    .WIDTH (1),
    .DEPTH (VALUE_DEPTH)
  ) u_value_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (value_request),
    .push_data (task_final && value_last_word),
    .pop       (xbar_rsp_valid_q[0]),
    .head      (value_final),
    .count     (value_order_count)
  );

  assign value_empty = value_count == '0;
  assign value_available = !value_empty || xbar_rsp_valid_q[0];
  assign value_waiting = !value_empty;
  assign value_word = value_empty ? xbar_rsp_data_q[BWORD_W-1:0] : value_head;

  spg_fifo #(
    .WIDTH (BWORD_W),
    .DEPTH (VALUE_DEPTH)
  ) u_value_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (xbar_rsp_valid_q[0] && !(value_empty && value_take)),
    .push_data (xbar_rsp_data_q[BWORD_W-1:0]),
    .pop       (value_take && !value_empty),
    .head      (value_head),
    .count     (value_count)
  );

  // port 1 responses go to the symbolic unit or to the numeric column queue
  logic [1:0] order_head;
  logic       response_numeric;
  logic       response_final;

  spg_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_port1_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (numeric_grant || symbolic_grant),
    .push_data ({numeric_grant, final_word}),
    .pop       (xbar_rsp_valid_q[1]),
    .head      (order_head),
    .count     (order_count)
  );

  assign response_numeric = order_head[1];
  assign response_final = order_head[0];
  assign symbolic_response = xbar_rsp_valid_q[1] && !response_numeric;

  logic [COLUMNS_W-1:0] columns_head;
  logic [$clog2(META_DEPTH+1)-1:0] columns_count;

  for (genvar column = 0; column < 8; column++) begin : g_columns
    assign response_columns[COL_W*column +: COL_W] = xbar_rsp_data_q[BWORD_W + 16*column +: COL_W];
  end

  spg_fifo #(
    .WIDTH (COLUMNS_W),
    .DEPTH (META_DEPTH)
  ) u_columns_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (xbar_rsp_valid_q[1] && response_numeric),
    .push_data (response_columns),
    .pop       (meta_pop && meta_head[0]),
    .head      (columns_head),
    .count     (columns_count)
  );

  // groups of LANES columns, several to a column word; a value word serves 4 / LANES groups in turn
  localparam int GROUPS = 8 / LANES;
  localparam int VALUE_GROUPS = 4 / LANES;
  localparam int INDEX_W = $clog2(GROUPS);

  logic [INDEX_W-1:0] group_index;
  logic [3:0]         first_entry;
  logic [3:0]         meta_entries;
  logic               meta_row_last;
  logic               meta_has_word;
  logic               last_group;
  logic               value_part;

  assign meta_entries = meta_head[5:2];
  assign meta_row_last = meta_head[1];
  assign meta_has_word = meta_head[0];
  assign first_entry = 4'(LANES) * 4'(group_index);
  assign last_group = group_index == INDEX_W'(GROUPS - 1) || meta_entries <= first_entry + 4'(LANES);
  assign value_part = VALUE_GROUPS > 1 && group_index[0];
  assign group_valid = meta_count != '0 && (!meta_has_word || columns_count != '0);
  assign group_a_value = meta_head[META_W-1:6];
  assign group_columns = columns_head[COL_W*first_entry +: LANES*COL_W];
  assign group_value = {meta_has_word, last_group || value_part == 1'(VALUE_GROUPS - 1), value_part};
  assign group_row_end = meta_row_last && last_group;
  assign meta_pop = group_take && last_group;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_exist
    assign group_exist[lane] = meta_has_word && meta_entries > first_entry + 4'(lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_index <= '0;
    end else if (group_take) begin
      group_index <= last_group ? '0 : group_index + 1'b1;
    end
  end

  // an entry is done when its last value word and its last column word have both arrived
  logic       value_event;
  logic       column_event;
  logic [4:0] lead;
  logic       numeric_done;

  assign value_event = xbar_rsp_valid_q[0] && value_final;
  assign column_event = xbar_rsp_valid_q[1] && response_numeric && response_final;
  assign numeric_done = (value_event && column_event)
                        || (value_event && !lead[4] && lead != '0)
                        || (column_event && lead[4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead <= '0;
    end else begin
      lead <= lead + 5'(column_event) - 5'(value_event);
    end
  end

  assign done_count = 2'(numeric_done) + 2'(zero_take);

  assign busy = read_pending || entry_count != '0 || current_valid || meta_count != '0
                || delay_valid != '0 || task_count != '0 || value_outstanding != '0
                || order_count != '0 || value_order_count != '0;

endmodule
