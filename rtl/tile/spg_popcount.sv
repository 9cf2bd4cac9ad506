module spg_popcount #(
  parameter int WIDTH = 64,
  localparam int LEVELS = $clog2(WIDTH),
  localparam int COUNT_BITS = LEVELS + 1
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  // adder tree, one level of pairs at a time
  logic [COUNT_BITS-1:0] partial [LEVELS+1][WIDTH] /* verilator split_var */;

  for (genvar position = 0; position < WIDTH; position++) begin : g_leaf
    assign partial[0][position] = COUNT_BITS'(bits[position]);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODES = WIDTH >> (level + 1);
    for (genvar node = 0; node < NODES; node++) begin : g_node
      assign partial[level+1][node] = partial[level][2*node] + partial[level][2*node+1];
    end
    for (genvar node = NODES; node < WIDTH; node++) begin : g_unused
      assign partial[level+1][node] = '0;
    end
  end

  assign count = partial[LEVELS][0];

endmodule
