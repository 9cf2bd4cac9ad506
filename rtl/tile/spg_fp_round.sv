module spg_fp_round (
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [22:0] fraction,
  input  logic        guard,
  input  logic        sticky,
  input  logic        nan,
  input  logic        inf,
  input  logic        zero,
  output logic [31:0] result
);

  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;
  logic        overflow;
  logic        underflow;

  // round to nearest even, then flush or saturate on the rounded exponent
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign rounded_exponent = exponent + {9'd0, rounded[23]};
  assign overflow = !rounded_exponent[9] & (rounded_exponent[8:0] >= 9'd255);
  assign underflow = rounded_exponent[9] | (rounded_exponent == 10'd0);

  always_comb begin
    if (nan) begin
      result = 32'h7fc0_0000;
    end else if (inf) begin
      result = {sign, 8'hff, 23'd0};
    end else if (zero) begin
      result = {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
