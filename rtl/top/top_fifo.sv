module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH+1);

  logic [WIDTH-1:0] slots [2**INDEX_W];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    if (index == INDEX_W'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // each slot has its own clock gate in place of a load multiplexer on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    spg_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_W'(i)),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    logic [WIDTH-1:0] slot_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign slots[i] = slot_q;
  end

  // slots past the depth read as zero, so the head is defined for every index
  for (genvar i = DEPTH; i < 2**INDEX_W; i++) begin : g_unused
    assign slots[i] = '0;
  end

  assign head = slots[read_index];
  assign empty = (count == '0);
  assign full = (count == COUNT_W'(DEPTH));

endmodule
