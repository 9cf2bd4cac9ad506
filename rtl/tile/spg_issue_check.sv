module spg_issue_check
  import spg_pkg::*;
#(
  localparam int SLOT_ENTRY_W = 4 + 2 * LANES + LANES * SLOT_W + 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_clear_q,

  // slot queue and value words
  input  logic                    slot_valid,
  input  logic [SLOT_ENTRY_W-1:0] slot_entry,
  output logic                    slot_pop,
  input  logic                    value_available,
  output logic                    value_take,

  // lanes
  output logic                    advance,
  output logic                    operand_load,
  output logic [31:0]             operand_a_value,
  output logic [SLOT_W-1:0]       operand_slot [LANES],
  output logic [LANES-1:0]        operand_live,
  output logic                    operand_value_part,
  input  logic [LANES-1:0]        pending,
  input  logic [SLOT_W-1:0]       pending_slot [LANES],
  input  logic [31:0]             product [LANES],
  output logic [LANES-1:0]        grant,

  // bank pipelines of the filling accumulator
  output logic [LANES-1:0]        issue,
  output logic [SLOT_W-1:0]       issue_slot [LANES],
  output logic [31:0]             issue_product [LANES],
  output logic                    fill_accumulator,
  input  logic [LANES-1:0]        read_valid,
  input  logic [SLOT_W-1:0]       read_slot [LANES],
  input  logic [LANES-1:0]        read_accumulator,
  input  logic [LANES-1:0]        add_valid,
  input  logic [SLOT_W-1:0]       add_slot [LANES],
  input  logic [LANES-1:0]        add_accumulator,
  input  logic [LANES-1:0]        write_valid,
  input  logic [SLOT_W-1:0]       write_slot [LANES],
  input  logic [LANES-1:0]        write_accumulator,

  // drain
  input  logic                    drain_free,
  input  logic                    accumulator_clean,
  input  logic                    clean_accumulator,
  output logic                    row_swap,
  output logic                    swap_accumulator,

  // status
  output logic                    stall,
  output logic                    operand_hold,
  output logic                    busy,
  output logic [31:0]             products
);

  // each lane's adder serves the banks whose number leaves its own index modulo LANES
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("a group must divide a value word, so LANES is 2 or 4");
  end

  // slot queue entry
  logic [31:0]             entry_a_value;
  logic [LANES*SLOT_W-1:0] entry_slots;
  logic [LANES-1:0]        entry_live;
  logic [LANES-1:0]        entry_exist;
  logic                    entry_row_end;
  logic                    entry_has_value;
  logic                    entry_value_pop;
  logic                    entry_value_part;

  assign entry_a_value = slot_entry[31:0];
  assign entry_slots = slot_entry[32 +: LANES*SLOT_W];
  assign entry_live = slot_entry[32 + LANES*SLOT_W +: LANES];
  assign entry_exist = slot_entry[32 + LANES*SLOT_W + LANES +: LANES];
  assign entry_row_end = slot_entry[32 + LANES*SLOT_W + 2*LANES];
  assign entry_value_part = slot_entry[32 + LANES*SLOT_W + 2*LANES + 1];
  assign entry_value_pop = slot_entry[32 + LANES*SLOT_W + 2*LANES + 2];
  assign entry_has_value = slot_entry[32 + LANES*SLOT_W + 2*LANES + 3];

  // operand stage
  assign operand_load = advance && slot_valid && (!entry_has_value || value_available);
  assign slot_pop = operand_load;
  assign value_take = operand_load && entry_has_value && entry_value_pop;
  assign operand_value_part = LANES < 4 && entry_value_part;
  assign operand_a_value = entry_a_value;
  assign operand_hold = stall || !slot_valid || !entry_has_value || entry_value_part;
  assign operand_live = entry_live;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    assign operand_slot[lane] = entry_slots[SLOT_W*lane +: SLOT_W];
  end

  // group bookkeeping alongside the multipliers
  logic       group_valid [FMUL_STAGES+1];
  logic       group_row_end [FMUL_STAGES+1];
  logic [2:0] group_exist [FMUL_STAGES+1];
  logic [2:0] entry_exist_count;

  always_comb begin
    entry_exist_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_exist_count = entry_exist_count + 3'(entry_exist[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= FMUL_STAGES; stage++) begin
        group_valid[stage] <= 1'b0;
      end
    end else if (advance) begin
      group_valid[0] <= operand_load;
      for (int stage = 1; stage <= FMUL_STAGES; stage++) begin
        group_valid[stage] <= group_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      group_row_end[0] <= entry_row_end;
      group_exist[0] <= entry_exist_count;
      for (int stage = 1; stage <= FMUL_STAGES; stage++) begin
        group_row_end[stage] <= group_row_end[stage-1];
        group_exist[stage] <= group_exist[stage-1];
      end
    end
  end

  logic       issue_group;
  logic       issue_row_end;
  logic [2:0] issue_exist;

  assign issue_group = group_valid[FMUL_STAGES];
  assign issue_row_end = group_row_end[FMUL_STAGES];
  assign issue_exist = group_exist[FMUL_STAGES];

  // hazards
  // the same slot issued one or two cycles ago stalls, and so does the other half of a word issued five
  // cycles ago, whose write meets this read in the same edge
  logic [1:0]       accumulator_dirty;
  logic             hold_row_end;
  logic [LANES-1:0] hazard;
  (* keep *) logic [LANES-1:0] request;
  logic [1:0]       pipe_of [LANES];

  // at four lanes an adder serves one bank, so a slot's bank bits always match its adder's updates
  localparam int MATCH_LOW = LANES == 4 ? 2 : 0;

  assign hold_row_end = issue_group && issue_row_end && (!drain_free || row_swap);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hazard
    logic [LANES-1:0] near;
    assign pipe_of[lane] = 2'({1'b0, pending_slot[lane][1:0]} % 3'(LANES));
    for (genvar pipe = 0; pipe < LANES; pipe++) begin : g_pipe
      assign near[pipe] = pipe_of[lane] == 2'(pipe)
                          && ((read_valid[pipe] && read_accumulator[pipe] == fill_accumulator
                               && read_slot[pipe][SLOT_W-1:MATCH_LOW] == pending_slot[lane][SLOT_W-1:MATCH_LOW])
                              || (add_valid[pipe] && add_accumulator[pipe] == fill_accumulator
                                  && add_slot[pipe][SLOT_W-1:MATCH_LOW] == pending_slot[lane][SLOT_W-1:MATCH_LOW])
                              || (write_valid[pipe] && write_accumulator[pipe] == fill_accumulator
                                  && write_slot[pipe][SLOT_W-2:MATCH_LOW] == pending_slot[lane][SLOT_W-2:MATCH_LOW]
                                  && write_slot[pipe][SLOT_W-1] != pending_slot[lane][SLOT_W-1]));
    end
    assign hazard[lane] = |near;
    assign request[lane] = pending[lane] && !hazard[lane]
                           && !accumulator_dirty[fill_accumulator] && !hold_row_end;
  end

  // arbitration for the adders, lower lane first
  // the requests and the lane-pair comparisons are kept as nets, and the stall is formed from them rather
  // than from the grants, so that a later metal-only change of the priority finds them and leaves the stall
  // each grant leaves through a kit buffer, so that the change moves only the buffer's input
  (* keep *) logic [LANES*LANES-1:0] pipe_differs;
  logic [LANES-1:0]                  grant_fixed;
  logic                              conflict;

  always_comb begin
    pipe_differs = '0;
    conflict = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_fixed[lane] = request[lane];
      for (int lower = 0; lower < lane; lower++) begin
        pipe_differs[lower*LANES+lane] = pipe_of[lower] != pipe_of[lane];
        if (request[lower] && !pipe_differs[lower*LANES+lane]) begin
          grant_fixed[lane] = 1'b0;
          conflict = conflict || request[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    spg_keep_buffer u_grant (
      .a (grant_fixed[lane]),
      .y (grant[lane])
    );
  end

  assign stall = |(pending & ~request) || conflict || hold_row_end;
  assign advance = !stall;

  always_comb begin
    for (int pipe = 0; pipe < LANES; pipe++) begin
      issue[pipe] = 1'b0;
      issue_slot[pipe] = '0;
      issue_product[pipe] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && pipe_of[lane] == 2'(pipe)) begin
          issue[pipe] = 1'b1;
          issue_slot[pipe] = issue_slot[pipe] | pending_slot[lane];
          issue_product[pipe] = issue_product[pipe] | product[lane];
        end
      end
    end
  end

  // accumulator swap at the end of each row
  logic group_done;

  assign group_done = issue_group && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_accumulator <= 1'b0;
      accumulator_dirty <= '0;
      row_swap <= 1'b0;
    end else begin
      row_swap <= group_done && issue_row_end;
      if (group_done && issue_row_end) begin
        fill_accumulator <= !fill_accumulator;
      end
      for (int accumulator = 0; accumulator < 2; accumulator++) begin
        if (group_done && issue_row_end && fill_accumulator == 1'(accumulator)) begin
          accumulator_dirty[accumulator] <= 1'b1;
        end else if (accumulator_clean && clean_accumulator == 1'(accumulator)) begin
          accumulator_dirty[accumulator] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_done && issue_row_end) begin
      swap_accumulator <= fill_accumulator;
    end
  end

  // products retired, dropped ones included
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_clear_q) begin
      products <= '0;
    end else if (group_done) begin
      products <= products + 32'(issue_exist);
    end
  end

  always_comb begin
    busy = |accumulator_dirty || row_swap;
    for (int stage = 0; stage <= FMUL_STAGES; stage++) begin
      busy = busy || group_valid[stage];
    end
    busy = busy || |read_valid || |add_valid;
  end

endmodule
