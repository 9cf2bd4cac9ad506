module spg_row_buffers
  import spg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              clearing,

  // bank pipelines of the lanes
  input  logic              fill_accumulator,
  input  logic [LANES-1:0]  pipe_read,
  input  logic [SLOT_W-1:0] pipe_read_slot [LANES],
  input  logic [LANES-1:0]  pipe_write,
  input  logic [LANES-1:0]  pipe_write_accumulator,
  input  logic [SLOT_W-1:0] pipe_write_slot [LANES],
  input  logic [31:0]       pipe_write_sum [LANES],

  // drain
  input  logic              drain_read_accumulator,
  input  logic [3:0]        drain_read,
  input  logic [6:0]        drain_read_address [4],
  input  logic              drain_write_accumulator,
  input  logic [3:0]        drain_write,
  input  logic [6:0]        drain_write_address [4],
  input  logic [3:0]        drain_write_high,

  output logic [63:0]       read_data [8]
);

  // every word is cleared after reset so that no stale sum reaches a row
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 7'(ROWBUF_WORDS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  for (genvar bank = 0; bank < ROWBUF_BANKS; bank++) begin : g_bank
    localparam int LOCAL = bank % 4;
    localparam int PIPE = LOCAL % LANES;
    localparam logic ACCUMULATOR = 1'(bank / 4);

    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        pipe_owns_write;
    logic        high;

    always_comb begin
      if (fill_accumulator == ACCUMULATOR) begin
        read_enable = pipe_read[PIPE] && (LANES == 4 || pipe_read_slot[PIPE][1:0] == 2'(LOCAL));
        read_address = pipe_read_slot[PIPE][8:2];
      end else begin
        read_enable = drain_read[LOCAL] && drain_read_accumulator == ACCUMULATOR;
        read_address = drain_read_address[LOCAL];
      end
    end

    assign pipe_owns_write = pipe_write[PIPE] && pipe_write_accumulator[PIPE] == ACCUMULATOR
                             && (LANES == 4 || pipe_write_slot[PIPE][1:0] == 2'(LOCAL));
    assign high = pipe_owns_write ? pipe_write_slot[PIPE][SLOT_W-1] : drain_write_high[LOCAL];

    always_comb begin
      if (clearing) begin
        write_enable = 1'b1;
        write_address = clear_address;
        write_data = '0;
        write_mask = '1;
      end else begin
        write_enable = pipe_owns_write
                       || (drain_write[LOCAL] && drain_write_accumulator == ACCUMULATOR);
        write_address = pipe_owns_write ? pipe_write_slot[PIPE][8:2] : drain_write_address[LOCAL];
        write_data = pipe_owns_write ? {pipe_write_sum[PIPE], pipe_write_sum[PIPE]} : '0;
        write_mask = high ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
      end
    end

    spg_rowbuf_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
