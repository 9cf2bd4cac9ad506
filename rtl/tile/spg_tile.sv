module spg_tile
  import spg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]        scan_out,

  input  logic                          arow_valid,
  output logic                          arow_ready,
  input  logic [AROW_W-1:0]             arow_data,
  output logic [LOAD_W-1:0]             load_count,

  output logic [1:0]                    xbar_req_valid,
  output logic [2*WORD_ADDR_W-1:0]      xbar_req_addr,
  input  logic [1:0]                    xbar_req_ready,
  input  logic [1:0]                    xbar_rsp_valid,
  input  logic [2*BWORD_W-1:0]          xbar_rsp_data,
  output logic                          xbar_rsp_ready,

  output logic                          alloc_valid,
  output logic [TAG_W-1:0]              alloc_tag,
  output logic [COUNT_W-1:0]            alloc_count,

  output logic                          drain_valid,
  input  logic                          drain_ready,
  output logic [TAG_W-1:0]              drain_tag,
  output logic [2:0]                    drain_count,
  output logic                          drain_last,
  output logic [DRAIN_ENTRIES*COL_W-1:0] drain_col,
  output logic [DRAIN_ENTRIES*32-1:0]   drain_value,

  input  logic                          cfg_clear,
  output logic [31:0]                   stat_products,
  output logic                          stat_busy,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    spare_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    spare_out
);

  localparam int SYMBOLIC_ENTRY_W = 29;
  localparam int SLOT_ENTRY_W = 4 + 2 * LANES + LANES * SLOT_W + 32;

  // scan chains and spares are added by the flow
  assign scan_out = '0;
  assign spare_out = '0;

  // port registers
  logic                      core_rst_n;
  logic                      arow_valid_q;
  logic [AROW_W-1:0]         arow_data_q;
  logic [1:0]                xbar_req_ready_q;
  logic [1:0]                xbar_rsp_valid_q;
  logic [2*BWORD_W-1:0]      xbar_rsp_data_q;
  logic                      drain_ready_q;
  logic                      cfg_clear_q;
  logic                      arow_ready_d;
  logic [LOAD_W-1:0]         load_count_d;
  logic [1:0]                xbar_req_valid_d;
  logic [2*WORD_ADDR_W-1:0]  xbar_req_addr_d;
  logic                      alloc_valid_d;
  logic [TAG_W-1:0]          alloc_tag_d;
  logic [COUNT_W-1:0]        alloc_count_d;
  logic                      drain_valid_d;
  logic [TAG_W-1:0]          drain_tag_d;
  logic [2:0]                drain_count_d;
  logic                      drain_last_d;
  logic [DRAIN_ENTRIES*COL_W-1:0] drain_col_d;
  logic [DRAIN_ENTRIES*32-1:0]    drain_value_d;
  logic [31:0]               products;
  logic                      stall;
  logic                      busy;

  spg_tile_ports u_ports (
    .clk              (clk),
    .rst_n            (rst_n),
    .arow_valid       (arow_valid),
    .arow_ready       (arow_ready),
    .arow_data        (arow_data),
    .load_count       (load_count),
    .xbar_req_valid   (xbar_req_valid),
    .xbar_req_addr    (xbar_req_addr),
    .xbar_req_ready   (xbar_req_ready),
    .xbar_rsp_valid   (xbar_rsp_valid),
    .xbar_rsp_data    (xbar_rsp_data),
    .xbar_rsp_ready   (xbar_rsp_ready),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_count      (alloc_count),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_tag        (drain_tag),
    .drain_count      (drain_count),
    .drain_last       (drain_last),
    .drain_col        (drain_col),
    .drain_value      (drain_value),
    .cfg_clear        (cfg_clear),
    .stat_products    (stat_products),
    .stat_busy        (stat_busy),
    .core_rst_n       (core_rst_n),
    .arow_valid_q     (arow_valid_q),
    .arow_data_q      (arow_data_q),
    .xbar_req_ready_q (xbar_req_ready_q),
    .xbar_rsp_valid_q (xbar_rsp_valid_q),
    .xbar_rsp_data_q  (xbar_rsp_data_q),
    .drain_ready_q    (drain_ready_q),
    .cfg_clear_q      (cfg_clear_q),
    .arow_ready_d     (arow_ready_d),
    .load_count_d     (load_count_d),
    .xbar_req_valid_d (xbar_req_valid_d),
    .xbar_req_addr_d  (xbar_req_addr_d),
    .xbar_rsp_ready_d (!stall),
    .alloc_valid_d    (alloc_valid_d),
    .alloc_tag_d      (alloc_tag_d),
    .alloc_count_d    (alloc_count_d),
    .drain_valid_d    (drain_valid_d),
    .drain_tag_d      (drain_tag_d),
    .drain_count_d    (drain_count_d),
    .drain_last_d     (drain_last_d),
    .drain_col_d      (drain_col_d),
    .drain_value_d    (drain_value_d),
    .stat_products_d  (products),
    .stat_busy_d      (busy)
  );

  // a entries
  logic                        clearing;
  logic                        symbolic_valid;
  logic [SYMBOLIC_ENTRY_W-1:0] symbolic_entry;
  logic                        symbolic_take;
  logic                        queue_read;
  logic                        queue_read_grant;
  logic [AROW_W-1:0]           queue_read_data;
  logic                        queue_nonempty;
  logic [1:0]                  symbolic_done;
  logic [1:0]                  numeric_done;
  logic                        queue_busy;

  spg_a_queue u_a_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clearing       (clearing),
    .arow_valid_q   (arow_valid_q),
    .arow_data_q    (arow_data_q),
    .arow_ready_d   (arow_ready_d),
    .symbolic_valid (symbolic_valid),
    .symbolic_entry (symbolic_entry),
    .symbolic_take  (symbolic_take),
    .read_request   (queue_read),
    .read_grant     (queue_read_grant),
    .read_data      (queue_read_data),
    .queue_nonempty (queue_nonempty),
    .symbolic_done  (symbolic_done),
    .numeric_done   (numeric_done),
    .load_count_d   (load_count_d),
    .busy           (queue_busy)
  );

  // symbolic phase
  logic                   symbolic_request;
  logic [WORD_ADDR_W-1:0] symbolic_address;
  logic                   symbolic_grant;
  logic                   symbolic_response;
  logic [8*COL_W-1:0]     response_columns;
  logic                   handoff_valid;
  logic [PANEL_COLS-1:0]  handoff_bitmap;
  logic [TAG_W-1:0]       handoff_tag;
  logic                   handoff_done;
  logic                   handoff_spill;
  logic                   row_complete;
  logic                   symbolic_busy;

  spg_symbolic u_symbolic (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .entry_valid       (symbolic_valid),
    .entry             (symbolic_entry),
    .entry_take        (symbolic_take),
    .request_valid     (symbolic_request),
    .request_address   (symbolic_address),
    .request_grant     (symbolic_grant),
    .response_valid    (symbolic_response),
    .response_columns  (response_columns),
    .handoff_valid     (handoff_valid),
    .handoff_bitmap    (handoff_bitmap),
    .handoff_tag       (handoff_tag),
    .handoff_done      (handoff_done),
    .handoff_spill     (handoff_spill),
    .row_complete      (row_complete),
    .alloc_valid_d     (alloc_valid_d),
    .alloc_tag_d       (alloc_tag_d),
    .alloc_count_d     (alloc_count_d),
    .done_count        (symbolic_done),
    .busy              (symbolic_busy)
  );

  // b word requests
  logic                     value_available;
  logic                     value_waiting;
  logic [BWORD_W-1:0]       value_word;
  logic                     value_take;
  logic                     group_valid;
  logic [31:0]              group_a_value;
  logic [LANES*COL_W-1:0]   group_columns;
  logic [LANES-1:0]         group_exist;
  logic                     group_row_end;
  logic [2:0]               group_value;
  logic                     group_take;
  logic                     request_busy;

  spg_b_request u_b_request (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .queue_nonempty    (queue_nonempty),
    .queue_read        (queue_read),
    .queue_read_grant  (queue_read_grant),
    .queue_read_data   (queue_read_data),
    .row_ready         (row_complete),
    .symbolic_request  (symbolic_request),
    .symbolic_address  (symbolic_address),
    .symbolic_grant    (symbolic_grant),
    .symbolic_response (symbolic_response),
    .response_columns  (response_columns),
    .xbar_req_ready_q  (xbar_req_ready_q),
    .xbar_req_valid_d  (xbar_req_valid_d),
    .xbar_req_addr_d   (xbar_req_addr_d),
    .xbar_rsp_valid_q  (xbar_rsp_valid_q),
    .xbar_rsp_data_q   (xbar_rsp_data_q),
    .value_available   (value_available),
    .value_waiting     (value_waiting),
    .value_word        (value_word),
    .value_take        (value_take),
    .group_valid       (group_valid),
    .group_a_value     (group_a_value),
    .group_columns     (group_columns),
    .group_exist       (group_exist),
    .group_row_end     (group_row_end),
    .group_value       (group_value),
    .group_take        (group_take),
    .done_count        (numeric_done),
    .busy              (request_busy)
  );

  // slots
  logic                    slot_valid;
  logic [SLOT_ENTRY_W-1:0] slot_entry;
  logic                    slot_pop;
  logic                    row_swap;
  logic                    swap_accumulator;
  logic [PANEL_COLS-1:0]   active_bitmap;
  logic [TAG_W-1:0]        active_tag;
  logic                    rank_busy;

  spg_rank u_rank (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .handoff_valid     (handoff_valid),
    .handoff_bitmap    (handoff_bitmap),
    .handoff_tag       (handoff_tag),
    .handoff_done      (handoff_done),
    .handoff_spill     (handoff_spill),
    .group_valid       (group_valid),
    .group_a_value     (group_a_value),
    .group_columns     (group_columns),
    .group_exist       (group_exist),
    .group_row_end     (group_row_end),
    .group_value       (group_value),
    .group_take        (group_take),
    .slot_valid        (slot_valid),
    .slot_entry        (slot_entry),
    .slot_pop          (slot_pop),
    .row_swap          (row_swap),
    .active_bitmap     (active_bitmap),
    .active_tag        (active_tag),
    .busy              (rank_busy)
  );

  // issue check and lanes
  logic                    advance;
  logic                    operand_load;
  logic                    operand_hold;
  logic [31:0]             operand_a_value;
  logic [SLOT_W-1:0]       operand_slot [LANES];
  logic [LANES-1:0]        operand_live;
  logic                    operand_value_part;
  logic [LANES-1:0]        pending;
  logic [SLOT_W-1:0]       pending_slot [LANES];
  logic [31:0]             product [LANES];
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        issue;
  logic [SLOT_W-1:0]       issue_slot [LANES];
  logic [31:0]             issue_product [LANES];
  logic                    fill_accumulator;
  logic [LANES-1:0]        read_valid;
  logic [SLOT_W-1:0]       read_slot [LANES];
  logic [LANES-1:0]        read_accumulator;
  logic [LANES-1:0]        add_valid;
  logic [SLOT_W-1:0]       add_slot [LANES];
  logic [LANES-1:0]        add_accumulator;
  logic [LANES-1:0]        write_valid;
  logic [SLOT_W-1:0]       write_slot [LANES];
  logic [LANES-1:0]        write_accumulator;
  logic [31:0]             write_sum [LANES];
  logic [31:0]             operand_b [LANES];
  logic                    drain_free;
  logic                    accumulator_clean;
  logic                    clean_accumulator;
  logic                    issue_busy;
  logic [63:0]             read_data [ROWBUF_BANKS];

  spg_issue_check u_issue_check (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_clear_q       (cfg_clear_q),
    .slot_valid        (slot_valid),
    .slot_entry        (slot_entry),
    .slot_pop          (slot_pop),
    .value_available   (value_available),
    .value_take        (value_take),
    .advance           (advance),
    .operand_load      (operand_load),
    .operand_a_value   (operand_a_value),
    .operand_slot      (operand_slot),
    .operand_live      (operand_live),
    .operand_value_part (operand_value_part),
    .pending           (pending),
    .pending_slot      (pending_slot),
    .product           (product),
    .grant             (grant),
    .issue             (issue),
    .issue_slot        (issue_slot),
    .issue_product     (issue_product),
    .fill_accumulator  (fill_accumulator),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_accumulator  (read_accumulator),
    .add_valid         (add_valid),
    .add_slot          (add_slot),
    .add_accumulator   (add_accumulator),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_accumulator (write_accumulator),
    .drain_free        (drain_free),
    .accumulator_clean (accumulator_clean),
    .clean_accumulator (clean_accumulator),
    .row_swap          (row_swap),
    .swap_accumulator  (swap_accumulator),
    .stall             (stall),
    .operand_hold      (operand_hold),
    .busy              (issue_busy),
    .products          (products)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    spg_lane #(
      .PIPE (lane)
    ) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .advance           (advance),
      .operand_load      (operand_load),
      .a_value           (operand_a_value),
      .b_value           (value_word[32*(LANES*operand_value_part + lane) +: 32]),
      .slot              (operand_slot[lane]),
      .live              (operand_live[lane]),
      .operand_b         (operand_b[lane]),
      .grant             (grant[lane]),
      .pending           (pending[lane]),
      .pending_slot      (pending_slot[lane]),
      .product           (product[lane]),
      .issue             (issue[lane]),
      .issue_slot        (issue_slot[lane]),
      .issue_product     (issue_product[lane]),
      .issue_accumulator (fill_accumulator),
      .read_data         (read_data),
      .read_valid        (read_valid[lane]),
      .read_slot         (read_slot[lane]),
      .read_accumulator  (read_accumulator[lane]),
      .add_valid         (add_valid[lane]),
      .add_slot          (add_slot[lane]),
      .add_accumulator   (add_accumulator[lane]),
      .write_valid       (write_valid[lane]),
      .write_slot        (write_slot[lane]),
      .write_accumulator (write_accumulator[lane]),
      .write_sum         (write_sum[lane])
    );
  end

  // drain
  logic       drain_read_accumulator;
  logic [3:0] drain_read;
  logic [6:0] drain_read_address [4];
  logic       drain_write_accumulator;
  logic [3:0] drain_write;
  logic [6:0] drain_write_address [4];
  logic [3:0] drain_write_high;
  logic       drain_busy;

  spg_drain u_drain (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .row_swap          (row_swap),
    .swap_accumulator  (swap_accumulator),
    .active_bitmap     (active_bitmap),
    .active_tag        (active_tag),
    .drain_free        (drain_free),
    .accumulator_clean (accumulator_clean),
    .clean_accumulator (clean_accumulator),
    .read_accumulator  (drain_read_accumulator),
    .read_enable       (drain_read),
    .read_address      (drain_read_address),
    .read_data         (read_data),
    .write_accumulator (drain_write_accumulator),
    .write_enable      (drain_write),
    .write_address     (drain_write_address),
    .write_high        (drain_write_high),
    .drain_ready_q     (drain_ready_q),
    .drain_valid_d     (drain_valid_d),
    .drain_tag_d       (drain_tag_d),
    .drain_count_d     (drain_count_d),
    .drain_last_d      (drain_last_d),
    .drain_col_d       (drain_col_d),
    .drain_value_d     (drain_value_d),
    .busy              (drain_busy)
  );

  // row buffers
  spg_row_buffers u_row_buffers (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .clearing                (clearing),
    .fill_accumulator        (fill_accumulator),
    .pipe_read               (issue),
    .pipe_read_slot          (issue_slot),
    .pipe_write              (write_valid),
    .pipe_write_accumulator  (write_accumulator),
    .pipe_write_slot         (write_slot),
    .pipe_write_sum          (write_sum),
    .drain_read_accumulator  (drain_read_accumulator),
    .drain_read              (drain_read),
    .drain_read_address      (drain_read_address),
    .drain_write_accumulator (drain_write_accumulator),
    .drain_write             (drain_write),
    .drain_write_address     (drain_write_address),
    .drain_write_high        (drain_write_high),
    .read_data               (read_data)
  );

  assign busy = queue_busy || symbolic_busy || request_busy || rank_busy || issue_busy
                || drain_busy || clearing;

  // each value word reaches the lane operand registers in the cycle after its response port register
  logic [LANES*32-1:0] operand_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand_word
    assign operand_word[32*lane +: 32] = operand_b[lane];
  end

  value_word_latency : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    xbar_rsp_valid_q[0] && !value_waiting && !operand_hold
    |=> operand_word === $past(xbar_rsp_data_q[LANES*32-1:0])
  );

endmodule
