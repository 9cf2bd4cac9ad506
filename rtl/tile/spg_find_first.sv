module spg_find_first #(
  parameter int WIDTH = 16,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // lowest set bit, by a tree of pairs in which the lower half wins
  logic                  level_found [INDEX_BITS+1][WIDTH] /* verilator split_var */;
  logic [INDEX_BITS-1:0] level_index [INDEX_BITS+1][WIDTH] /* verilator split_var */;

  for (genvar position = 0; position < WIDTH; position++) begin : g_leaf
    assign level_found[0][position] = bits[position];
    assign level_index[0][position] = '0;
  end

  for (genvar level = 0; level < INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> (level + 1);
    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic                  low_found;
      logic                  high_found;
      logic [INDEX_BITS-1:0] low_index;
      logic [INDEX_BITS-1:0] high_index;
      assign low_found = level_found[level][2*node];
      assign high_found = level_found[level][2*node+1];
      assign low_index = level_index[level][2*node];
      assign high_index = level_index[level][2*node+1];
      assign level_found[level+1][node] = low_found | high_found;
      assign level_index[level+1][node] = (low_found ? low_index : high_index)
                                          | (INDEX_BITS'(!low_found) << level);
    end
    for (genvar node = NODES; node < WIDTH; node++) begin : g_unused
      assign level_found[level+1][node] = 1'b0;
      assign level_index[level+1][node] = '0;
    end
  end

  assign found = level_found[INDEX_BITS][0];
  assign index = level_index[INDEX_BITS][0];

endmodule
