module spg_fmul
  import spg_pkg::*;
(
  input  logic        clk,
  input  logic        en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] p
);

  // the carry-save tree takes the first stage and rounding the second
  if (FMUL_STAGES != 2) begin : g_stages_check
    $error("spg_fmul has two register stages");
  end

  localparam int ROWS = 24;
  localparam int LEVELS = 7;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // operand classes
  logic       a_zero;
  logic       b_zero;
  logic       a_max_exp;
  logic       b_max_exp;
  logic       a_inf;
  logic       b_inf;
  logic       a_nan;
  logic       b_nan;
  logic       nan_m1;
  logic       inf_m1;
  logic       zero_m1;
  logic       sign_m1;
  logic [9:0] exponent_m1;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_max_exp = a[30:23] == 8'hff;
  assign b_max_exp = b[30:23] == 8'hff;
  assign a_inf = a_max_exp & (a[22:0] == 23'd0);
  assign b_inf = b_max_exp & (b[22:0] == 23'd0);
  assign a_nan = a_max_exp & (a[22:0] != 23'd0);
  assign b_nan = b_max_exp & (b[22:0] != 23'd0);

  assign nan_m1 = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign inf_m1 = a_inf | b_inf;
  assign zero_m1 = a_zero | b_zero;
  assign sign_m1 = a[31] ^ b[31];
  assign exponent_m1 = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // partial products and carry-save tree
  logic [47:0] multiplicand;
  logic [23:0] multiplier;
  logic [47:0] tree [LEVELS + 1][ROWS] /* verilator split_var */;

  assign multiplicand = {25'd0, a[22:0]} | 48'h80_0000;
  assign multiplier = {1'b1, b[22:0]};

  for (genvar row = 0; row < ROWS; row++) begin : g_partial
    assign tree[0][row] = multiplier[row] ? multiplicand << row : 48'd0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int OUT_ROWS = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      logic [47:0] majority;

      assign x = tree[level][3 * group];
      assign y = tree[level][3 * group + 1];
      assign z = tree[level][3 * group + 2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[level + 1][2 * group] = x ^ y ^ z;
      assign tree[level + 1][2 * group + 1] = majority << 1;
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign tree[level + 1][row - GROUPS] = tree[level][row];
    end

    for (genvar row = OUT_ROWS; row < ROWS; row++) begin : g_unused
      assign tree[level + 1][row] = 48'd0;
    end
  end

  // stage m1
  logic [47:0] sum_m2;
  logic [47:0] carry_m2;
  logic [9:0]  exponent_m2;
  logic        sign_m2;
  logic        nan_m2;
  logic        inf_m2;
  logic        zero_m2;

  always_ff @(posedge clk) begin
    if (en) begin
      sum_m2 <= tree[LEVELS][0];
      carry_m2 <= tree[LEVELS][1];
      exponent_m2 <= exponent_m1;
      sign_m2 <= sign_m1;
      nan_m2 <= nan_m1;
      inf_m2 <= inf_m1;
      zero_m2 <= zero_m1;
    end
  end

  // final add and normalization
  logic [47:0] product;
  logic        high;
  logic [31:0] result;

  assign product = sum_m2 + carry_m2;
  assign high = product[47];

  spg_fp_round u_round (
    .sign(sign_m2),
    .exponent(exponent_m2 + {9'd0, high}),
    .fraction(high ? product[46:24] : product[45:23]),
    .guard(high ? product[23] : product[22]),
    .sticky(high ? product[22:0] != 23'd0 : product[21:0] != 22'd0),
    .nan(nan_m2),
    .inf(inf_m2),
    .zero(zero_m2),
    .result(result)
  );

  // stage m2
  always_ff @(posedge clk) begin
    if (en) begin
      p <= result;
    end
  end

endmodule
