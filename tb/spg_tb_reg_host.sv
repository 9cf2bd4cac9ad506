module spg_tb_reg_host
  import spg_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_TIMEOUT_CYCLES = 4000;

  random_source rng;
  logic request = 0;
  int reset_count = 0;
  int idle_max = 0;
  realtime ended_at = -1.0;

  // register values as last written, so that a case skips the writes that would change nothing
  logic [31:0] written [1024];
  bit known [1024];
  int core_resets = 0;

  // the host shares reg_rst_n, so its request drops as soon as the reset is asserted
  assign reg_req = request && reg_rst_n;

  initial begin
    foreach (known[index])
      known[index] = 0;
    rng = new(run_seed() * 11 + 5);
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  always @(negedge reg_rst_n) begin
    reset_count++;
    request = 0;
  end

  task automatic scramble();
    reg_we = rng.next() & 1;
    reg_addr = rng.next();
    reg_wdata = rng.next();
  endtask

  // reg_ack as sampled at the edge, given up when reg_rst_n is asserted
  task automatic wait_ack(logic level, int epoch, string what);
    int waited = 0;
    do begin
      @(posedge reg_clk);
      if (reset_count != epoch)
        return;
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES)
        bench_error($sformatf("reg_ack not %b within %0d reg_clk cycles, waiting for %s", level, ACK_TIMEOUT_CYCLES,
                              what));
    end while (reg_ack !== level);
  endtask

  // one four-phase access; completed is 0 when reg_rst_n cut it short
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int epoch = reset_count;
    int idle;
    realtime first;
    realtime second;

    completed = 0;
    read_data = 'x;
    if (write)
      known[address >> 2] = 0;
    idle = rng.range(0, idle_max);
    if ($realtime != ended_at && idle == 0)
      idle = 1;
    repeat (idle)
      @(posedge reg_clk);
    if (reset_count != epoch || reg_rst_n !== 1'b1)
      return;

    // inputs change between 0.2 and 10 ns after the edge, within the port's input delay
    first = 0.2ns + 1ps * rng.range(0, 5000);
    second = first + 1ps * rng.range(0, int'((10ns - first) / 1ps));
    #(first);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    #(second - first);
    if (reset_count != epoch)
      return;
    request = 1;

    wait_ack(1, epoch, $sformatf("%s of 0x%03h", write ? "write" : "read", address));
    if (reset_count != epoch)
      return;
    read_data = reg_rdata;

    #(1ps * rng.range(200, 9500));
    if (reset_count != epoch)
      return;
    request = 0;
    #(1ps * rng.range(0, 1000));
    scramble();

    wait_ack(0, epoch, "the end of an access");
    if (reset_count != epoch)
      return;
    completed = 1;
    ended_at = $realtime;
  endtask

  // the job registers after a core reset hold 0, which the registers run checks; a write that a core reset
  // may have cut leaves its register unknown
  function automatic void core_reset_seen(logic [11:0] first, logic [11:0] last);
    core_resets++;
    for (int index = first >> 2; index <= last >> 2; index++) begin
      written[index] = 0;
      known[index] = 1;
    end
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    int resets = core_resets;
    access(1, address, data, unused, completed);
    if (!completed)
      bench_error($sformatf("write of 0x%03h cut short by reg_rst_n", address));
    written[address >> 2] = data;
    known[address >> 2] = resets == core_resets;
  endtask

  task automatic write_changed(input logic [11:0] address, input logic [31:0] data);
    if (!known[address >> 2] || written[address >> 2] !== data)
      write(address, data);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    access(0, address, 0, data, completed);
    if (!completed)
      bench_error($sformatf("read of 0x%03h cut short by reg_rst_n", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== value)
      bench_error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

endmodule
