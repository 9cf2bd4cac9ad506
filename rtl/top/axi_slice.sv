module axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic push_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic pop;
  logic load_main;
  logic load_spare;
  logic main_clk;
  logic spare_clk;

  // the port is driven straight from the main register; the spare register catches a beat that arrives
  // while the main one is held, so the ready towards the merge is registered.
  assign pop = out_valid && out_ready;
  assign push_ready = !spare_valid;
  assign load_main = (pop && spare_valid) || (push && (!out_valid || pop));
  assign load_spare = push && out_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (load_main) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
      if (load_spare) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  spg_clock_gate u_main_gate (
    .clk(clk),
    .enable(load_main),
    .test_enable(test_enable),
    .gated_clk(main_clk)
  );

  spg_clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : push_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
