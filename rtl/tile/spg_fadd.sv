module spg_fadd (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] s
);

  // operand classes
  logic        a_zero;
  logic        b_zero;
  logic        a_max_exp;
  logic        b_max_exp;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        subtract;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hff;
  assign b_max_exp = b[30:23] == 8'hff;
  assign a_nan = a_max_exp & (a[22:0] != 23'd0);
  assign b_nan = b_max_exp & (b[22:0] != 23'd0);
  assign a_inf = a_max_exp & (a[22:0] == 23'd0);
  assign b_inf = b_max_exp & (b[22:0] == 23'd0);
  assign subtract = a[31] ^ b[31];

  // order by magnitude
  logic        a_larger;
  logic        a_exponent_larger;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_exponent_larger = a[30:23] >= b[30:23];
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  // stage a1
  logic        sign_a2;
  logic [7:0]  exponent_a2;
  logic [23:0] large_a2;
  logic [23:0] small_a2;
  logic [7:0]  distance_a2;
  logic        subtract_a2;
  logic        nan_a2;
  logic        inf_a2;
  logic        zeros_a2;
  logic        zeros_sign_a2;

  always_ff @(posedge clk) begin
    sign_a2 <= a_larger ? a[31] : b[31];
    exponent_a2 <= a_larger ? a[30:23] : b[30:23];
    large_a2 <= a_larger ? a_significand : b_significand;
    small_a2 <= a_larger ? b_significand : a_significand;
    distance_a2 <= a_exponent_larger ? a_minus_b : b_minus_a;
    subtract_a2 <= subtract;
    nan_a2 <= a_nan | b_nan | (a_inf & b_inf & subtract);
    inf_a2 <= a_inf | b_inf;
    zeros_a2 <= a_zero & b_zero;
    zeros_sign_a2 <= a[31] & b[31];
  end

  // align the smaller operand with guard, round and sticky bits
  logic [57:0] shifted;
  logic [26:0] aligned;
  logic        lost;
  logic [27:0] total;

  assign shifted = {small_a2, 34'd0} >> distance_a2[4:0];
  assign lost = distance_a2[7:5] != 3'd0 ? small_a2 != 24'd0 : shifted[30:0] != 31'd0;
  assign aligned = distance_a2[7:5] != 3'd0 ? {26'd0, lost} : {shifted[57:32], shifted[31] | lost};
  assign total = subtract_a2 ? {1'b0, large_a2, 3'd0} - {1'b0, aligned} : {1'b0, large_a2, 3'd0} + {1'b0, aligned};

  // stage a2
  logic        sign_a3;
  logic [7:0]  exponent_a3;
  logic [27:0] total_a3;
  logic        nan_a3;
  logic        inf_a3;
  logic        zeros_a3;
  logic        zeros_sign_a3;

  always_ff @(posedge clk) begin
    sign_a3 <= sign_a2;
    exponent_a3 <= exponent_a2;
    total_a3 <= total;
    nan_a3 <= nan_a2;
    inf_a3 <= inf_a2;
    zeros_a3 <= zeros_a2;
    zeros_sign_a3 <= zeros_sign_a2;
  end

  // normalize
  logic [4:0]  leading;
  logic [26:0] normalized;

  always_comb begin
    leading = 5'd27;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (total_a3[bit_index]) begin
        leading = 5'(27 - bit_index);
      end
    end
  end

  assign normalized = total_a3[26:0] << leading;

  // an exact zero sum is +0 unless both operands are -0
  logic        cancelled;
  logic [31:0] result;

  assign cancelled = total_a3 == 28'd0;

  spg_fp_round u_round (
    .sign(zeros_a3 ? zeros_sign_a3 : sign_a3 & !cancelled),
    .exponent({2'b00, exponent_a3} + 10'd1 - {5'd0, leading}),
    .fraction(normalized[26:4]),
    .guard(normalized[3]),
    .sticky(normalized[2:0] != 3'd0),
    .nan(nan_a3),
    .inf(inf_a3),
    .zero(zeros_a3 | cancelled),
    .result(result)
  );

  // stage a3
  always_ff @(posedge clk) begin
    s <= result;
  end

endmodule
