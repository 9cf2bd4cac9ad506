module spg_popcount64 (
  input  logic [63:0] bits,
  output logic [6:0]  count
);

  logic [1:0] sum2 [32];
  logic [2:0] sum4 [16];
  logic [3:0] sum8 [8];
  logic [4:0] sum16 [4];
  logic [5:0] sum32 [2];

  for (genvar index = 0; index < 32; index++) begin : g_sum2
    assign sum2[index] = {1'b0, bits[2*index]} + {1'b0, bits[2*index+1]};
  end

  for (genvar index = 0; index < 16; index++) begin : g_sum4
    assign sum4[index] = {1'b0, sum2[2*index]} + {1'b0, sum2[2*index+1]};
  end

  for (genvar index = 0; index < 8; index++) begin : g_sum8
    assign sum8[index] = {1'b0, sum4[2*index]} + {1'b0, sum4[2*index+1]};
  end

  for (genvar index = 0; index < 4; index++) begin : g_sum16
    assign sum16[index] = {1'b0, sum8[2*index]} + {1'b0, sum8[2*index+1]};
  end

  for (genvar index = 0; index < 2; index++) begin : g_sum32
    assign sum32[index] = {1'b0, sum16[2*index]} + {1'b0, sum16[2*index+1]};
  end

  assign count = {1'b0, sum32[0]} + {1'b0, sum32[1]};

endmodule
