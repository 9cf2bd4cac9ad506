module merge_queue #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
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

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic load;
    logic slot_clk;
    logic [34:0] beat_q;
    logic [255:0] data_q;
    logic [31:0] strobe_q;
    logic [34:0] next_beat;
    logic [255:0] next_data;
    logic [31:0] next_strobe;

    assign load = push && kept == COUNT_W'(i);

    // a slot takes the pushed beat or, on a pop, its neighbour's
    if (i == DEPTH - 1) begin : g_last
      assign next_beat = push_beat;
      assign next_data = push_data;
      assign next_strobe = push_strobe;
    end else begin : g_inner
      assign next_beat = load ? push_beat : beats[i+1];
      assign next_data = load ? push_data : data[i+1];
      assign next_strobe = load ? push_strobe : strobes[i+1];
    end

    spg_clock_gate u_gate (
      .clk(clk),
      .enable(load || pop),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat_q <= next_beat;
      data_q <= next_data;
      strobe_q <= next_strobe;
    end

    assign beats[i] = beat_q;
    assign data[i] = data_q;
    assign strobes[i] = strobe_q;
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
