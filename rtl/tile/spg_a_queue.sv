module spg_a_queue
  import spg_pkg::*;
#(
  localparam int SYMBOLIC_ENTRY_W = 29
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clearing,

  // arrival register
  input  logic                    arow_valid_q,
  input  logic [AROW_W-1:0]       arow_data_q,
  output logic                    arow_ready_d,

  // symbolic side
  output logic                    symbolic_valid,
  output logic [SYMBOLIC_ENTRY_W-1:0] symbolic_entry,
  input  logic                    symbolic_take,

  // numeric side
  input  logic                    read_request,
  output logic                    read_grant,
  output logic [AROW_W-1:0]       read_data,
  output logic                    queue_nonempty,

  // load count
  input  logic [1:0]              symbolic_done,
  input  logic [1:0]              numeric_done,
  output logic [LOAD_W-1:0]       load_count_d,
  output logic                    busy
);

  localparam int SYMBOLIC_DEPTH = 16;
  localparam int ARRIVAL_MARGIN = 8;

  logic [1:0] arrival_pass;
  logic       arrival_queued;
  logic       arrival_symbolic;

  assign arrival_pass = arow_data_q[61:60];
  assign arrival_queued = arow_valid_q && arrival_pass != 2'(PASS_SYMBOLIC);
  assign arrival_symbolic = arow_valid_q && arrival_pass != 2'(PASS_NUMERIC);

  // entries for the symbolic unit
  logic [$clog2(SYMBOLIC_DEPTH+1)-1:0] symbolic_count;

  spg_fifo #(
    .WIDTH (SYMBOLIC_ENTRY_W),
    .DEPTH (SYMBOLIC_DEPTH)
  ) u_symbolic_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (arrival_symbolic),
    .push_data ({arrival_pass == 2'(PASS_SYMBOLIC), arow_data_q[59:32]}),
    .pop       (symbolic_take),
    .head      (symbolic_entry),
    .count     (symbolic_count)
  );

  assign symbolic_valid = symbolic_count != '0;

  // a-queue ram
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] queue_count;

  assign read_grant = read_request && !arrival_queued && queue_count != '0;
  assign queue_nonempty = queue_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (arrival_queued) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + 9'(arrival_queued) - 9'(read_grant);
    end
  end

  spg_sram_256x64 u_queue_ram (
    .clk          (clk),
    .enable       (arrival_queued || read_grant),
    .write_enable (arrival_queued),
    .address      (arrival_queued ? write_pointer : read_pointer),
    .write_data   (arow_data_q),
    .read_data    (read_data)
  );

  // with a sender that acts on a ready four cycles old, an entry can still arrive for each of the last eight
  // ready decisions before the count shows it
  assign arow_ready_d = !clearing
                        && symbolic_count <= 5'(SYMBOLIC_DEPTH - ARRIVAL_MARGIN)
                        && queue_count <= 9'(QUEUE_ENTRIES - ARRIVAL_MARGIN);

  // entries taken whose words have not all arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count_d <= '0;
    end else begin
      load_count_d <= load_count_d + LOAD_W'(arow_valid_q)
                      - LOAD_W'(symbolic_done) - LOAD_W'(numeric_done);
    end
  end

  assign busy = symbolic_valid || queue_nonempty || load_count_d != '0;

endmodule
