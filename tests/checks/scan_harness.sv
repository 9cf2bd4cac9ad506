`timescale 1ns/1ps

module scan_harness;
  localparam int CHAINS = `SCAN_PORTS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int depth;

  always #5 clk = !clk;

  // shift mode: test_mode and scan_en high, both clocks from the one shift clock, resets released
`ifdef REGISTER_CLOCK
  `LEVEL dut (.clk(clk), .rst_n(1'b1), .reg_clk(clk), .reg_rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1),
              .scan_in(scan_in), .scan_out(scan_out));
`else
  `LEVEL dut (.clk(clk), .rst_n(1'b1), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
`endif

  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    @(posedge clk);
    #1;
    seen = scan_out;
  endtask

  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] settled;
  logic [CHAINS-1:0] pattern [];
  int length [CHAINS];
  int mismatched [CHAINS];
  int unsettled [CHAINS];

  initial begin
    if (!$value$plusargs("depth=%d", depth)) begin
      $display("error: no +depth=N");
      $finish;
    end

    // flush with zeros; a chain then shows its polarity as a constant at its output
    for (int cycle = 0; cycle < depth; cycle++)
      shift('0, seen);
    settled = seen;
    for (int cycle = 0; cycle < 16; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        unsettled[chain] += int'(seen[chain] !== settled[chain]);
    end

    // a single marker measures each chain's length
    foreach (length[chain])
      length[chain] = -1;
    shift('1, seen);
    for (int cycle = 1; cycle <= depth; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] < 0 && seen[chain] !== settled[chain])
          length[chain] = cycle;
      shift('0, seen);
    end

    // a random pattern must come out unchanged, or inverted as a whole, after exactly that length
    pattern = new[2 * depth];
    foreach (pattern[cycle])
      pattern[cycle] = CHAINS'({$urandom, $urandom});
    for (int cycle = 0; cycle < 2 * depth; cycle++) begin
      shift(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] > 0 && cycle >= length[chain] - 1
            && seen[chain] !== (pattern[cycle - length[chain] + 1][chain] ^ settled[chain]))
          mismatched[chain]++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = settled[chain] === 1'b1 ? "inverting" : settled[chain] === 1'b0 ? "direct" : "unknown";
      $display("chain %0d length %0d polarity %s wrong %0d of %0d unsettled %0d", chain, length[chain], polarity,
               mismatched[chain], 2 * depth - length[chain] + 1, unsettled[chain]);
    end
    $finish;
  end

endmodule
