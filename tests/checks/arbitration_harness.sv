`timescale 1ns/1ps

module arbitration_harness
  import spg_pkg::*;
;
  localparam int SLOT_ENTRY_W = 4 + 2 * LANES + LANES * SLOT_W + 32;
  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.45 clk = !clk;

  // issue check of the patched RTL
  logic                    cfg_clear_q;
  logic                    slot_valid;
  logic [SLOT_ENTRY_W-1:0] slot_entry;
  logic                    value_available;
  logic [LANES-1:0]        pending;
  logic [SLOT_W-1:0]       pending_slot [LANES];
  logic [31:0]             product [LANES];
  logic [LANES-1:0]        read_valid;
  logic [SLOT_W-1:0]       read_slot [LANES];
  logic [LANES-1:0]        read_accumulator;
  logic [LANES-1:0]        add_valid;
  logic [SLOT_W-1:0]       add_slot [LANES];
  logic [LANES-1:0]        add_accumulator;
  logic [LANES-1:0]        write_valid;
  logic [SLOT_W-1:0]       write_slot [LANES];
  logic [LANES-1:0]        write_accumulator;
  logic                    drain_free;
  logic                    accumulator_clean;
  logic                    clean_accumulator;

  logic                    slot_pop;
  logic                    value_take;
  logic                    advance;
  logic                    operand_load;
  logic [31:0]             operand_a_value;
  logic [SLOT_W-1:0]       operand_slot [LANES];
  logic [LANES-1:0]        operand_live;
  logic                    operand_value_part;
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        issue;
  logic [SLOT_W-1:0]       issue_slot [LANES];
  logic [31:0]             issue_product [LANES];
  logic                    fill_accumulator;
  logic                    row_swap;
  logic                    swap_accumulator;
  logic                    stall;
  logic                    operand_hold;
  logic                    busy;
  logic [31:0]             products;

  spg_issue_check dut (.*);

  // spare cells of the changed netlist, on the kept nets of the same issue check
  logic [1:0] spare_grant;

  spare_cone u_spare_cone (
    .clk     (clk),
    .scan_en (1'b0),
    .reset   (!rst_n),
    .request (dut.request),
    .differs (dut.pipe_differs[1]),
    .grant   (spare_grant)
  );

  // Both lanes are kept pending most of the time and the pipelines mostly idle, so that the requests
  // often meet on one adder.
  task automatic drive_inputs;
    cfg_clear_q = 1'b0;
    slot_valid = 1'($urandom);
    slot_entry = {$urandom, $urandom, $urandom};
    value_available = 1'($urandom);
    drain_free = 1'($urandom);
    accumulator_clean = 1'($urandom);
    clean_accumulator = 1'($urandom);
    pending = ($urandom % 4 == 0) ? LANES'($urandom) : '1;
    read_valid = ($urandom % 4 == 0) ? LANES'($urandom) : '0;
    add_valid = ($urandom % 4 == 0) ? LANES'($urandom) : '0;
    write_valid = ($urandom % 4 == 0) ? LANES'($urandom) : '0;
    read_accumulator = LANES'($urandom);
    add_accumulator = LANES'($urandom);
    write_accumulator = LANES'($urandom);
    for (int lane = 0; lane < LANES; lane++) begin
      pending_slot[lane] = SLOT_W'($urandom);
      read_slot[lane] = SLOT_W'($urandom);
      add_slot[lane] = SLOT_W'($urandom);
      write_slot[lane] = SLOT_W'($urandom);
      product[lane] = $urandom;
    end
  endtask

  int conflicts = 0;
  int wins [LANES] = '{default: 0};
  int mismatches = 0;

  initial begin
    drive_inputs();
    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // a reset now and then, so that the pointer is seen to restart at lane 0
      rst_n = $urandom % 5000 != 0;
      drive_inputs();
      #0.1;
      if (rst_n && dut.conflict) begin
        conflicts++;
        for (int lane = 0; lane < LANES; lane++) begin
          wins[lane] += int'(grant[lane]);
        end
      end
      if (rst_n && spare_grant !== grant) begin
        if (mismatches < 5) begin
          $display("cycle %0d pointer %0d requests %b differs %b grants %b, spare cells %b", cycle,
                   dut.priority_lane, dut.request, dut.pipe_differs[1], grant, spare_grant);
        end
        mismatches++;
      end
    end
    $display("cycles %0d, conflicts %0d, won by lane 0 %0d, by lane 1 %0d, cycles that differ %0d", CYCLES,
             conflicts, wins[0], wins[1], mismatches);
    if (mismatches != 0 || wins[0] == 0 || wins[1] == 0) begin
      $error("ARBITRATION FAIL");
    end else begin
      $display("ARBITRATION PASS");
    end
    $finish;
  end

endmodule
