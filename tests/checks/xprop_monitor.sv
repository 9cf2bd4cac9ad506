module xprop_monitor #(
  parameter int OUTPUTS = 1,
  parameter int SETTLE_CYCLES = 8,
  parameter string CLOCK = "clk",
  // names of the outputs from bit 0 up, separated by spaces
  parameter string NAMES = ""
) (
  input logic               clk,
  input logic               reset_n,
  input logic [OUTPUTS-1:0] outputs
);

  int released = 0;
  int checked = 0;
  int unknown [OUTPUTS];
  string names [OUTPUTS];

  initial begin
    int index = 0;
    string word = "";
    foreach (unknown[bit_index])
      unknown[bit_index] = 0;
    for (int i = 0; i <= NAMES.len(); i++) begin
      if (i == NAMES.len() || NAMES[i] == " ") begin
        if (word != "" && index < OUTPUTS)
          names[index++] = word;
        word = "";
      end else begin
        word = {word, NAMES.substr(i, i)};
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n)
      released <= released + 1;
    if (released >= SETTLE_CYCLES) begin
      checked <= checked + 1;
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(outputs[index])) begin
          if (unknown[index] == 0)
            $display("unknown %s at %0t", names[index], $time);
          unknown[index]++;
        end
    end
  end

  final
    foreach (names[index])
      $display("output %s unknown in %0d of %0d %s cycles", names[index], unknown[index], checked, CLOCK);

endmodule
