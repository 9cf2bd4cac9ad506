module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    index;

  initial begin
    for (index = 0; index < 256; index = index + 1) begin
      mem[index] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // read data is defined only in the cycle after a read
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
