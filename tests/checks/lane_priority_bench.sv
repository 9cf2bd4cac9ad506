`timescale 1ns/1ps
module lane_priority_bench;
  import spg_pkg::*;

  localparam int GROUPS = 96;

  logic clk = 0;
  logic rst_n = 0;
  int failures = 0;
  bit completed = 0;
  bit stepping_b;

  logic                    advance;
  logic                    stall;
  logic [LANES-1:0]        pending;
  logic [SLOT_W-1:0]       pending_slot [LANES];
  logic [31:0]             product [LANES];
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        issue;
  logic [SLOT_W-1:0]       issue_slot [LANES];
  logic [31:0]             issue_product [LANES];
  logic [SLOT_W-1:0]       idle_slot [LANES];
  logic [LANES-1:0]        idle_lanes;

  // the unit's own pipelines and the drain stay idle, so a lane's request is its pending update
  assign idle_lanes = '0;
  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle
    assign idle_slot[lane] = '0;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  spg_issue_check dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clear_q        (1'b0),
    .slot_valid         (1'b0),
    .slot_entry         ('0),
    .slot_pop           (),
    .value_available    (1'b0),
    .value_take         (),
    .advance            (advance),
    .operand_load       (),
    .operand_a_value    (),
    .operand_slot       (),
    .operand_live       (),
    .operand_value_part (),
    .pending            (pending),
    .pending_slot       (pending_slot),
    .product            (product),
    .grant              (grant),
    .issue              (issue),
    .issue_slot         (issue_slot),
    .issue_product      (issue_product),
    .fill_accumulator   (),
    .read_valid         (idle_lanes),
    .read_slot          (idle_slot),
    .read_accumulator   (idle_lanes),
    .add_valid          (idle_lanes),
    .add_slot           (idle_slot),
    .add_accumulator    (idle_lanes),
    .write_valid        (idle_lanes),
    .write_slot         (idle_slot),
    .write_accumulator  (idle_lanes),
    .drain_free         (1'b1),
    .accumulator_clean  (1'b0),
    .clean_accumulator  (1'b0),
    .row_swap           (),
    .swap_accumulator   (),
    .stall              (stall),
    .operand_hold       (),
    .busy               (),
    .products           ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #0.45ns clk = ~clk;

  function automatic void fail(string message);
    if (failures == 0)
      $display("first failure: %s", message);
    failures++;
    $error("%s", message);
  endfunction

  // Groups of two updates. In most of them both lanes name the adder of even slots, some name one adder
  // each and some have one lane alone, so that the pointer is seen to move only after a conflict.
  typedef enum {BOTH_SAME, BOTH_APART, LANE0_ALONE, LANE1_ALONE} shape_t;

  function automatic shape_t shape_of(int group);
    if (group % 8 == 3)
      return BOTH_APART;
    if (group % 16 == 6)
      return LANE0_ALONE;
    if (group % 16 == 14)
      return LANE1_ALONE;
    return BOTH_SAME;
  endfunction

  // lanes model: a lane holds its update until it is granted, and the lanes load the next group together.
  // Inputs change a little after the clock edge, so that no simulator can order them before the edge.
  int conflicts = 0;
  int lane1_first = 0;
  int expected_first = 0;

  task automatic load_group(int index);
    shape_t shape = shape_of(index);
    for (int lane = 0; lane < LANES; lane++) begin
      pending_slot[lane] = SLOT_W'(8 * index + 2 * lane + (shape == BOTH_APART ? lane : 0));
      product[lane] = 32'(index * LANES + lane);
    end
    pending = shape == LANE0_ALONE ? 2'b01 : shape == LANE1_ALONE ? 2'b10 : 2'b11;
  endtask

  // grants of one group, checked between the clock edges
  task automatic run_group(int index);
    shape_t shape = shape_of(index);
    logic [LANES-1:0] wanted;
    logic [LANES-1:0] issued;
    logic [LANES-1:0] granted;
    logic stalled;
    int first_lane;

    load_group(index);
    @(negedge clk);
    wanted = pending;
    issued = '0;
    first_lane = -1;
    for (int cycle = 0; cycle < 3; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          int pipe = int'(pending_slot[lane][0]);
          if (!pending[lane])
            fail($sformatf("group %0d: lane %0d granted with nothing to issue", index, lane));
          if (!issue[pipe] || issue_slot[pipe] !== pending_slot[lane] || issue_product[pipe] !== product[lane])
            fail($sformatf("group %0d: lane %0d's update is not on adder %0d", index, lane, pipe));
          if (first_lane < 0)
            first_lane = lane;
        end
      end
      if (shape == BOTH_SAME && cycle == 0) begin
        if ($countones(grant) != 1 || !stall)
          fail($sformatf("group %0d: grants %b and stall %b when both lanes name one adder", index, grant, stall));
      end else if (stall || grant !== pending) begin
        fail($sformatf("group %0d: grants %b and stall %b for lanes %b with no conflict", index, grant, stall,
                       pending));
      end
      granted = grant;
      stalled = stall;
      issued = issued | granted;
      @(posedge clk);
      #0.1ns;
      if (!stalled)
        break;
      if (cycle == 2)
        fail($sformatf("group %0d: lanes %b not granted after three cycles", index, wanted & ~issued));
      pending = pending & ~granted;
    end
    if (issued !== wanted)
      fail($sformatf("group %0d: lanes %b issued, %b wanted", index, issued, wanted));

    // the winner of each conflict: lane 0 under fixed priority, and under rotation the pointer's lane, which
    // moves to the other lane after each conflict
    if (shape == BOTH_SAME) begin
      conflicts++;
      if (first_lane == 1)
        lane1_first++;
      if (first_lane != expected_first)
        fail($sformatf("group %0d: lane %0d won the adder, lane %0d expected", index, first_lane, expected_first));
      if (stepping_b)
        expected_first = 1 - expected_first;
    end
  endtask

  initial begin
    string stepping;

    stepping = "a";
    void'($value$plusargs("stepping=%s", stepping));
    if (stepping != "a" && stepping != "b")
      fail({"unknown stepping ", stepping});
    stepping_b = stepping == "b";
    $display("test lane_priority, stepping %s", stepping);
    if (LANES != 2)
      fail($sformatf("the bench drives two lanes, the package has %0d", LANES));
    pending = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_slot[lane] = '0;
      product[lane] = '0;
    end

    repeat (4) @(posedge clk);
    #0.1ns;
    rst_n = 1;
    @(posedge clk);
    #0.1ns;
    for (int group = 0; group < GROUPS; group++)
      run_group(group);

    $display("conflicts %0d, won by lane 1 %0d", conflicts, lane1_first);
    if (stepping_b && lane1_first != conflicts / 2)
      fail($sformatf("lane 1 won %0d of %0d conflicts, expected half", lane1_first, conflicts));
    completed = 1;
    $finish;
  end

  initial begin
    #(10us);
    fail("watchdog");
    $finish;
  end

  final begin
    if (failures == 0 && completed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule
