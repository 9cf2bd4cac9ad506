module fakeram7_64x256 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [5:0] addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:63];
  integer word;
  integer part;

  initial begin
    for (word = 0; word < 64; word = word + 1) begin
      for (part = 0; part < 8; part = part + 1) begin
        memory[word][part * 32 +: 32] = $urandom;
      end
    end
    rd_out = {256{1'bx}};
  end

  always @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= {256{1'bx}};
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
