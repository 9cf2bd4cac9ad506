module merge_queue #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [34:0] push_beat,
  input  logic [255:0] push_data,
  input  logic [31:0] push_strobe,
  input  logic pop,
  output logic [34:0] head_beat,
  output logic [255:0] head_data,
  output logic [31:0] head_strobe,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [4:0] run
);

  localparam int COUNT_W = $clog2(DEPTH+1);

  logic [34:0] beats [DEPTH];
  logic [255:0] data [DEPTH];
  logic [31:0] strobes [DEPTH];
  logic [COUNT_W-1:0] kept;

  assign kept = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && kept == COUNT_W'(i)) begin
        beats[i] <= push_beat;
        data[i] <= push_data;
        strobes[i] <= push_strobe;
      end else if (pop && i < DEPTH - 1) begin
        beats[i] <= beats[i+1];
        data[i] <= data[i+1];
        strobes[i] <= strobes[i+1];
      end
    end
  end

  assign head_beat = beats[0];
  assign head_data = data[0];
  assign head_strobe = strobes[0];

  // beats at the head that one burst can carry: consecutive and inside one 4 KB page
  always_comb begin
    logic open;
    run = (count != '0) ? 5'd1 : 5'd0;
    open = 1'b1;
    for (int i = 1; i < DEPTH; i++) begin
      if (open && COUNT_W'(i) < count && beats[i] == beats[i-1] + 35'd1 && beats[i][6:0] != 7'd0) begin
        run = 5'(i + 1);
      end else begin
        open = 1'b0;
      end
    end
  end

endmodule
