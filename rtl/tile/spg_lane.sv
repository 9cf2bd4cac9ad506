module spg_lane
  import spg_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  // operands
  input  logic              advance,
  input  logic              operand_load,
  input  logic [31:0]       a_value,
  input  logic [31:0]       b_value,
  input  logic [SLOT_W-1:0] slot,
  input  logic              live,
  output logic [31:0]       operand_b,

  // issue stage
  input  logic              grant,
  output logic              pending,
  output logic [SLOT_W-1:0] pending_slot,
  output logic [31:0]       product,

  // read-modify-write of this lane's bank
  input  logic              issue,
  input  logic [SLOT_W-1:0] issue_slot,
  input  logic [31:0]       issue_product,
  input  logic              issue_accumulator,
  input  logic [63:0]       read_data [ROWBUF_BANKS],
  output logic              read_valid,
  output logic [SLOT_W-1:0] read_slot,
  output logic              read_accumulator,
  output logic              add_valid,
  output logic [SLOT_W-1:0] add_slot,
  output logic              add_accumulator,
  output logic              write_valid,
  output logic [SLOT_W-1:0] write_slot,
  output logic              write_accumulator,
  output logic [31:0]       write_sum
);

  // operand register and multiplier
  logic [31:0]       operand_a;
  logic              stage_live [FMUL_STAGES+1];
  logic [SLOT_W-1:0] stage_slot [FMUL_STAGES+1];

  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_a <= a_value;
      operand_b <= b_value;
    end
  end

  spg_fmul u_fmul (
    .clk (clk),
    .en  (advance),
    .a   (operand_a),
    .b   (operand_b),
    .p   (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= FMUL_STAGES; stage++) begin
        stage_live[stage] <= 1'b0;
      end
    end else if (advance) begin
      stage_live[0] <= operand_load && live;
      for (int stage = 1; stage <= FMUL_STAGES; stage++) begin
        stage_live[stage] <= stage_live[stage-1];
      end
    end else begin
      stage_live[FMUL_STAGES] <= stage_live[FMUL_STAGES] && !grant;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_slot[0] <= slot;
      for (int stage = 1; stage <= FMUL_STAGES; stage++) begin
        stage_slot[stage] <= stage_slot[stage-1];
      end
    end
  end

  assign pending = stage_live[FMUL_STAGES];
  assign pending_slot = stage_slot[FMUL_STAGES];

  // read stage
  logic [31:0] read_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= issue_slot;
    read_accumulator <= issue_accumulator;
    read_product <= issue_product;
  end

  // first add stage
  // updates of the same slot issued three, four and five cycles earlier pass their sums forward, because
  // the one at five is written in the very edge that samples this read, which the register file leaves
  // undefined
  logic [63:0] read_word;
  logic [31:0] add_memory;
  logic [31:0] add_product;
  logic        add_from_sum;
  logic        add_from_held;
  logic        add_from_older;
  logic        stage2_valid;
  logic [SLOT_W-1:0] stage2_slot;
  logic        stage2_accumulator;
  logic [31:0] held_sum;
  logic [31:0] older_sum;
  logic        held_valid;
  logic [SLOT_W-1:0] held_slot;
  logic        held_accumulator;
  logic        match_stage2;
  logic        match_write;
  logic        match_held;

  logic [1:0] read_bank;

  assign read_bank = LANES == 4 ? 2'(PIPE) : read_slot[1:0];
  assign read_word = read_data[{read_accumulator, read_bank}];
  assign match_stage2 = stage2_valid && stage2_slot == read_slot
                        && stage2_accumulator == read_accumulator;
  assign match_write = write_valid && write_slot == read_slot
                       && write_accumulator == read_accumulator;
  assign match_held = held_valid && held_slot == read_slot
                      && held_accumulator == read_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_slot <= read_slot;
    add_accumulator <= read_accumulator;
    add_product <= read_product;
    add_memory <= read_slot[SLOT_W-1] ? read_word[63:32] : read_word[31:0];
    add_from_sum <= match_stage2;
    add_from_held <= match_write;
    add_from_older <= match_held;
  end

  logic [31:0] addend;

  always_comb begin
    if (add_from_sum) begin
      addend = write_sum;
    end else if (add_from_held) begin
      addend = held_sum;
    end else if (add_from_older) begin
      addend = older_sum;
    end else begin
      addend = add_memory;
    end
  end

  spg_fadd u_fadd (
    .clk (clk),
    .a   (addend),
    .b   (add_product),
    .s   (write_sum)
  );

  // slot and accumulator alongside the adder
  logic              stage1_valid;
  logic [SLOT_W-1:0] stage1_slot;
  logic              stage1_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      write_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      stage1_valid <= add_valid;
      stage2_valid <= stage1_valid;
      write_valid <= stage2_valid;
      held_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= add_slot;
    stage1_accumulator <= add_accumulator;
    stage2_slot <= stage1_slot;
    stage2_accumulator <= stage1_accumulator;
    write_slot <= stage2_slot;
    write_accumulator <= stage2_accumulator;
    held_sum <= write_sum;
    held_slot <= write_slot;
    held_accumulator <= write_accumulator;
    older_sum <= held_sum;
  end

endmodule
