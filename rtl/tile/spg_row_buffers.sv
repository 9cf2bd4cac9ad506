module spg_row_buffers
  import spg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              clearing,

  // bank pipelines of the lanes
  input  logic              fill_accumulator,
  input  logic [3:0]        pipe_read,
  input  logic [SLOT_W-1:0] pipe_read_slot [4],
  input  logic [3:0]        pipe_write,
  input  logic [3:0]        pipe_write_accumulator,
  input  logic [SLOT_W-1:0] pipe_write_slot [4],
  input  logic [31:0]       pipe_write_sum [4],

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
    localparam int PIPE = bank % 4;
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
        read_enable = pipe_read[PIPE];
        read_address = pipe_read_slot[PIPE][8:2];
      end else begin
        read_enable = drain_read[PIPE] && drain_read_accumulator == ACCUMULATOR;
        read_address = drain_read_address[PIPE];
      end
    end

    assign pipe_owns_write = pipe_write[PIPE] && pipe_write_accumulator[PIPE] == ACCUMULATOR;
    assign high = pipe_owns_write ? pipe_write_slot[PIPE][SLOT_W-1] : drain_write_high[PIPE];

    always_comb begin
      if (clearing) begin
        write_enable = 1'b1;
        write_address = clear_address;
        write_data = '0;
        write_mask = '1;
      end else begin
        write_enable = pipe_owns_write
                       || (drain_write[PIPE] && drain_write_accumulator == ACCUMULATOR);
        write_address = pipe_owns_write ? pipe_write_slot[PIPE][8:2] : drain_write_address[PIPE];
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
