module spg_tb;
  import spg_pkg::*;
  import spg_tb_pkg::*;

  localparam int REG_CLK_HALF_PS = 10000;
  localparam realtime WATCHDOG = 10ms;

  // a job that ends in error is flushed and its tiles cleared in a few hundred cycles after its last AXI transfer
  localparam int ERROR_END_CYCLES = 5000;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic checks_on = 0;
  realtime clk_half = 0.45ns;
  longint unsigned core_cycle = 0;
  bit completed = 0;
  int job_timeout_cycles = 50000;

  realtime reset_released_at = 0;
  realtime ack_rose_at = 0;

  always @(posedge reg_ack)
    ack_rose_at = $realtime;

  // core cycles at the start written, the start acknowledged, the end seen and the last busy poll
  longint unsigned job_cycles [4];

  // flushes that the AXI checker had seen when the job started
  int job_flushes = 0;

  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [3:0]   axi_rd_arid;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [3:0]   axi_rd_rid;
  logic [255:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [3:0]   axi_wr_awid;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [255:0] axi_wr_wdata;
  logic [31:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [3:0]   axi_wr_bid;
  logic [1:0]   axi_wr_bresp;

  spg_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_arid    (axi_rd_arid),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_rd_rid     (axi_rd_rid),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_awid    (axi_wr_awid),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_wr_bid     (axi_wr_bid),
    .axi_wr_bresp   (axi_wr_bresp)
  );

  spg_tb_axi_fabric fabric (.*);

  spg_tb_axi_checker axi_checker (.enable (checks_on), .*);

  spg_tb_reg_host host (.*);

  spg_tb_reg_checker reg_checker (.enable (checks_on), .*);

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // case files
  bit [63:0] case_writes [256];
  int case_write_count = 0;
  bit [31:0] summary [6];
  bit [31:0] last_c_nnz = 0;
  bit [31:0] case_regs [1024];
  string case_name = "";
  random_source rng;

  function automatic bit readable(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic longint base_of(logic [11:0] low);
    return {longint'(case_regs[(low >> 2) + 1][7:0]), case_regs[low >> 2]};
  endfunction

  function automatic longint next_base(longint base);
    longint limit = longint'(MEM_WORDS) * 32;
    for (logic [11:0] low = REG_A_ROWPTR_LO; low <= REG_C_VAL_LO; low += 8) begin
      if (base_of(low) > base && base_of(low) < limit)
        limit = base_of(low);
    end
    return limit;
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};

    foreach (case_writes[index])
      case_writes[index] = '1;
    foreach (summary[index])
      summary[index] = '1;
    foreach (case_regs[index])
      case_regs[index] = 0;
    if (!readable({folder, "regs.hex"}) || !readable({folder, "summary.hex"}) || !readable({folder, "mem.hex"}) ||
        !readable({folder, "expect.hex"}))
      bench_error($sformatf("case %s is incomplete in %s", name, folder));

    $readmemh({folder, "regs.hex"}, case_writes);
    $readmemh({folder, "summary.hex"}, summary);
    fabric.load_image({folder, "mem.hex"}, {folder, "expect.hex"});

    case_write_count = 0;
    while (case_write_count < 256 && case_writes[case_write_count] != '1) begin
      if (case_writes[case_write_count][63:44] != 0)
        bench_error($sformatf("case %s: register write %0d has address %h", name, case_write_count,
                              case_writes[case_write_count][63:32]));
      case_regs[case_writes[case_write_count][43:34]] = case_writes[case_write_count][31:0];
      case_write_count++;
    end
    if (summary[5] != 0 || summary[3] != case_regs[REG_A_ROWS >> 2])
      bench_error($sformatf("case %s: summary.hex does not match regs.hex", name));

    fabric.set_c_arrays(base_of(REG_C_ROWPTR_LO), longint'(case_regs[REG_A_ROWS >> 2]), base_of(REG_C_COL_LO),
                        base_of(REG_C_VAL_LO), longint'(summary[4]));

    // a case that ends in error gives no C size, so its columns and values may reach the next array
    if (summary[0] != STATUS_DONE && summary[4] == 0) begin
      fabric.c_high[1] = next_base(base_of(REG_C_COL_LO));
      fabric.c_high[2] = next_base(base_of(REG_C_VAL_LO));
    end
    case_name = name;
  endtask

  task automatic program_case();
    for (int index = 0; index < case_write_count; index++)
      host.write_changed(case_writes[index][43:32], case_writes[index][31:0]);
  endtask

  // job control
  task automatic start_job(traffic_t traffic, bit exactly_once);
    logic [31:0] status;
    host.write(REG_STATUS, STATUS_DONE | STATUS_ERROR);
    host.read(REG_STATUS, status);
    if ((status & ~STATUS_BUSY) != 0)
      bench_error($sformatf("%s: STATUS 0x%08h after clearing done and error", case_name, status));
    fabric.begin_job(traffic, exactly_once);
    job_flushes = axi_checker.flushes;
    $display("[%t] %s: start", $time, case_name);
    job_cycles[0] = core_cycle;
    host.write(REG_CTRL, 1);
    job_cycles[1] = core_cycle;
  endtask

  task automatic wait_job(output logic [31:0] status);
    longint unsigned started = core_cycle;
    longint unsigned limit = longint'(job_timeout_cycles) + 4 * longint'(summary[2]);
    do begin
      job_cycles[2] = core_cycle;
      host.read(REG_STATUS, status);
      if ((status & (STATUS_BUSY | STATUS_DONE | STATUS_ERROR)) == 0)
        bench_error($sformatf("%s: STATUS 0x%08h after the start, the job neither runs nor ended", case_name, status));
      if (core_cycle - started > limit) begin
        fabric.describe();
        bench_error($sformatf("%s: job still busy after %0d cycles", case_name, limit));
      end
      if (status[0] && !fabric.once_check && fabric.cycle - fabric.last_transfer_cycle > ERROR_END_CYCLES) begin
        fabric.describe();
        bench_error($sformatf("%s: job that may end in error still busy (STATUS 0x%08h) %0d cycles after its last AXI transfer",
                              case_name, status, fabric.cycle - fabric.last_transfer_cycle));
      end
      if (status[0])
        job_cycles[3] = job_cycles[2];
    end while (status[0]);
    job_cycles[2] = core_cycle;
  endtask

  // TILE_STATUS of every tile in turn until the job ends, and each tile that retires products must have read
  // busy at least once
  task automatic watch_tiles();
    longint unsigned started = core_cycle;
    bit seen_busy [TILES] = '{default: 0};
    logic [31:0] value;
    int tile = 0;
    do begin
      host.read(REG_TILE_BASE + 12'(16 * tile + 4), value);
      seen_busy[tile] |= value[0];
      tile = (tile + 1) % TILES;
      if (tile == 0)
        host.read(REG_STATUS, value);
      if (core_cycle - started > longint'(job_timeout_cycles) + 4 * longint'(summary[2]))
        bench_error($sformatf("%s: job still busy while its tiles were watched", case_name));
    end while (tile != 0 || value[0]);
    for (tile = 0; tile < TILES; tile++) begin
      host.read(REG_TILE_BASE + 12'(16 * tile), value);
      if (value != 0 && !seen_busy[tile])
        bench_error($sformatf("%s: tile %0d retired %0d products and never read busy", case_name, tile, value));
    end
  endtask

  task automatic check_job(logic [31:0] status, logic [31:0] expected_status);
    longint mismatches;
    logic [31:0] cycles;

    if (status !== expected_status)
      bench_error($sformatf("%s: STATUS 0x%08h at the end of the job, expected 0x%08h", case_name, status,
                            expected_status));
    fabric.end_job();

    // a job that ends in error is flushed once, and one that ends without error never
    if (axi_checker.flushes - job_flushes != (expected_status == STATUS_DONE ? 0 : 1))
      bench_error($sformatf("%s: %0d flushes in a job that ends with STATUS 0x%08h", case_name,
                            axi_checker.flushes - job_flushes, expected_status));

    // C_NNZ keeps its value through a job that ends in error
    if (expected_status != STATUS_DONE) begin
      host.expect_read(REG_C_NNZ, last_c_nnz, {case_name, " C_NNZ after the error"});
      $display("[%t] %s: ended in error, STATUS 0x%08h", $time, case_name, status);
      return;
    end

    // busy spans the job's first address and its last write response
    host.read(REG_CYCLES, cycles);
    if (fabric.first_address_cycle >= 0 && fabric.last_response_cycle >= 0 &&
        longint'(cycles) < fabric.last_response_cycle - fabric.first_address_cycle)
      bench_error($sformatf("%s: CYCLES %0d, but the first address and the last write response were %0d cycles apart",
                            case_name, cycles, fabric.last_response_cycle - fabric.first_address_cycle));

    host.expect_read(REG_C_NNZ, summary[1], {case_name, " C_NNZ"});
    last_c_nnz = summary[1];
    host.expect_read(REG_PRODUCTS, summary[2], {case_name, " PRODUCTS"});
    mismatches = fabric.check_memory(8);
    if (mismatches != 0)
      bench_error($sformatf("%s: %0d memory words differ from expect.hex", case_name, mismatches));
    mismatches = fabric.unwritten_c_bytes();
    if (mismatches != 0)
      bench_error($sformatf("%s: %0d bytes of C were not written", case_name, mismatches));
    $display("[%t] %s: done, C_NNZ %0d, PRODUCTS %0d", $time, case_name, summary[1], summary[2]);
  endtask

  // the case's own outcome, from summary.hex
  task automatic run_case(string name, traffic_t traffic);
    logic [31:0] status;
    load_case(name);
    program_case();
    start_job(traffic, summary[0] == STATUS_DONE);
    wait_job(status);
    check_job(status, summary[0]);
  endtask

  task automatic run_cases(string names [$], traffic_t traffic);
    foreach (names[index])
      run_case(names[index], traffic);
  endtask

  // resets, asserted at arbitrary times
  task automatic core_reset(realtime length);
    rst_n = 0;
    host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
    fabric.abandon_job();
    last_c_nnz = 0;
    #(length);
    rst_n = 1;
    reset_released_at = $realtime;
  endtask

  task automatic reg_port_reset(realtime length);
    reg_rst_n = 0;
    #(length);
    reg_rst_n = 1;
  endtask

  function automatic realtime any_time(realtime low, realtime high);
    return low + 1ps * rng.range(0, int'((high - low) / 1ps));
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    do
      host.read(REG_STATUS, status);
    while (status[0]);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // rate over a window inside the job, from PRODUCTS and its CYCLES_SNAP snapshot
  task automatic measure_rate(string figure, bit per_lane_too);
    longint total = 4 * longint'(summary[4]);
    longint target [2];
    logic [31:0] products [2];
    logic [31:0] snapshot [2];
    realtime taken [2];
    longint unsigned counted [2];
    longint window_products;
    longint window_cycles;

    target[0] = total / 5;
    target[1] = total * 7 / 10;
    for (int sample = 0; sample < 2; sample++) begin
      while (fabric.value_bytes < target[sample]) begin
        @(posedge clk);
        if (!fabric.job_open)
          bench_error({figure, ": job ended before the measurement window"});
      end
      taken[sample] = $realtime;
      counted[sample] = core_cycle;
      host.read(REG_PRODUCTS, products[sample]);
      host.read(REG_CYCLES_SNAP, snapshot[sample]);
    end

    window_products = longint'(products[1]) - longint'(products[0]);
    window_cycles = longint'(snapshot[1]) - longint'(snapshot[0]);
    if (window_cycles <= 0 || window_products <= 0 || products[1] >= summary[2])
      bench_error($sformatf("%s: window of %0d products in %0d cycles is not inside the job", figure,
                            window_products, window_cycles));
    $display("[%t] %s: %0d products in %0d cycles, from %0d to %0d", $time, figure, window_products, window_cycles,
             products[0], products[1]);

    // the two reads reach the core after the same synchronizer delay, give or take two reg_clk cycles
    if (window_cycles > longint'(counted[1] - counted[0]) + 60 || window_cycles < longint'(counted[1] - counted[0]) - 60)
      bench_error($sformatf("%s: CYCLES_SNAP window of %0d cycles, the bench counted %0d", figure, window_cycles,
                            counted[1] - counted[0]));
    if (per_lane_too) begin
      $display("FIGURE lane_products_per_kcycle %0d", window_products * 1000 / (window_cycles * LANES * TILES));
      $display("FIGURE window_start_ns %0d", longint'(taken[0] / 1ns));
      $display("FIGURE window_end_ns %0d", longint'(taken[1] / 1ns));
    end
    $display("FIGURE %s %0d", figure, window_products * 1000 / window_cycles);
  endtask

  // the cause is that of the error response that the fabric gave, which must have been taken
  task automatic run_injected(string name, traffic_t traffic, int cause);
    logic [31:0] status;
    load_case(name);
    program_case();
    start_job(traffic, 0);
    wait_job(status);
    if ((cause == 1 ? fabric.read_error_cycle : fabric.write_error_cycle) < 0)
      bench_error($sformatf("%s: the injected error response was never taken", name));
    check_job(status, STATUS_ERROR | (cause << 4));
  endtask

  task automatic expect_tiles_idle();
    logic [31:0] value;
    logic [31:0] products;
    longint sum = 0;

    // CYCLES counts from the start to the fall of busy, which the bench brackets by its own count
    host.read(REG_CYCLES, value);
    if (value > job_cycles[2] - job_cycles[0] || value < job_cycles[3] - job_cycles[1])
      bench_error($sformatf("CYCLES %0d outside the job's %0d to %0d core cycles", value,
                            job_cycles[3] - job_cycles[1], job_cycles[2] - job_cycles[0]));
    host.read(REG_PRODUCTS, products);
    for (int tile = 0; tile < TILES; tile++) begin
      host.read(REG_TILE_BASE + 12'(16 * tile), value);
      sum += value;
      host.expect_read(REG_TILE_BASE + 12'(16 * tile + 4), 0, "TILE_STATUS after the job");
    end
    if (sum != products)
      bench_error($sformatf("TILE_PRODUCTS add up to %0d, PRODUCTS is %0d", sum, products));
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS in stepping A");
  endtask

  // runs
  // a conflict-free stream at an ideal fabric, measured inside the job
  task automatic run_stream(string name, string figure, bit per_lane_too);
    logic [31:0] status;
    load_case(name);
    program_case();
    start_job(traffic_ideal(16), 1);
    measure_rate(figure, per_lane_too);
    wait_job(status);
    check_job(status, summary[0]);
    expect_tiles_idle();
  endtask

  task automatic run_random();
    run_cases('{"rand0", "rand1", "rand2", "rand3", "shared_beats", "dense_row"}, traffic_ordinary());
  endtask

  task automatic run_batches();
    run_cases('{"big_panel", "self_conflict", "alias", "long_row"}, traffic_ideal(0));
  endtask

  // lane_conflict puts both lanes of a group on one adder, so that lane 1 adds alone a cycle after lane 0
  task automatic run_slots();
    logic [31:0] status;
    run_case("slot_distance", traffic_ideal(4));
    load_case("lane_conflict");
    program_case();
    start_job(traffic_ideal(4), 1);
    watch_tiles();
    wait_job(status);
    check_job(status, summary[0]);
  endtask

  task automatic run_axi_extremes();
    traffic_t traffic;

    // data the cycle after the address, nothing held back
    traffic = traffic_ideal(0);
    run_case("shared_beats", traffic);

    // every channel throttled
    traffic = traffic_throttled(traffic_ordinary(), 10);
    run_case("rand0", traffic);

    // long latency
    traffic = traffic_ordinary();
    traffic.ar_ready_pct = 100;
    traffic.r_valid_pct = 100;
    traffic.read_latency_min = 100;
    traffic.read_latency_max = 300;
    traffic.write_latency_min = 100;
    traffic.write_latency_max = 300;
    run_case("rand3", traffic);

    // one read burst outstanding at a time
    traffic = traffic_ordinary();
    traffic.read_outstanding_max = 1;
    run_case("rand1", traffic);

    // half rate on every channel, latency from 0 to 200 cycles, read data interleaved out of order
    traffic = traffic_throttled(traffic_ordinary(), 50);
    traffic.read_latency_min = 0;
    traffic.read_latency_max = 200;
    traffic.write_latency_min = 0;
    traffic.write_latency_max = 200;
    run_case("rand2", traffic);
  endtask

  task automatic run_errors();
    traffic_t traffic;
    int last_burst;

    // read error response in mid-burst, half way through the job
    run_case("rand1", traffic_ordinary());
    traffic = traffic_ordinary();
    traffic.read_error_burst = fabric.read_bursts / 2;
    traffic.read_error_beat = 1;
    traffic.read_error_resp = RESP_SLVERR;
    run_injected("rand1", traffic, 1);

    // write error response
    run_case("rand2", traffic_ordinary());
    traffic = traffic_ordinary();
    traffic.write_error_burst = fabric.write_bursts / 2;
    traffic.write_error_resp = RESP_DECERR;
    run_injected("rand2", traffic, 2);

    // write error on the last burst, when the job has finished but for its responses
    run_case("rand2", traffic_ideal(16));
    last_burst = fabric.write_bursts - 1;
    run_case("rand3", traffic_ordinary());
    traffic = traffic_ideal(16);
    traffic.write_error_burst = last_burst;
    traffic.write_error_resp = RESP_SLVERR;
    run_injected("rand2", traffic, 2);

    // errors found in the data, in mid-job
    run_case("err_long_brow", traffic_ordinary());
    run_case("rand0", traffic_ordinary());
    run_case("err_brow_range", traffic_ordinary());
    run_case("rand0", traffic_ordinary());
  endtask

  // rows of count 0 (an empty A row, then a row over an empty B row) whose tags return while a long row holds
  // back the offsets, in the same job and in the next one
  task automatic run_empty_row_tag();
    run_cases('{"empty_row_tag", "zero_count_tag", "stale_tag_first", "stale_tag_next"}, traffic_ideal(8));
  endtask

  // a write error response 4 to 40 cycles after its address, so that the drain begins in every phase of the
  // reads around it, with arready low for a few cycles then and without; the case runs again after each error
  task automatic run_drain_read_push();
    traffic_t traffic;
    for (int stall = 4; stall >= 0; stall -= 4) begin
      for (int delay = 4; delay <= 40; delay++) begin
        traffic = traffic_ideal(2);
        traffic.write_error_burst = 0;
        traffic.write_error_resp = RESP_SLVERR;
        traffic.write_error_delay = delay;
        traffic.error_ar_stall = stall;
        $display("[%t] write error response %0d cycles after its address, arready low for %0d cycles after it",
                 $time, delay, stall);
        run_injected("drain_rows", traffic, 2);
        run_case("drain_rows", traffic_ideal(2));
      end
    end
  endtask

  // jobs that stop on a B row index out of range while C is being written, back to back and after a job
  // without error, at read latencies from 10 out to 4 and 16 cycles so that the stop meets the write bursts in
  // every phase
  task automatic run_drain_write_push();
    traffic_t traffic;
    for (int step = 0; step < 13; step++) begin
      traffic = traffic_ideal(step % 2 ? 10 - (step + 1) / 2 : 10 + step / 2);
      traffic.write_latency_min = 2;
      traffic.write_latency_max = 2;
      $display("[%t] read latency %0d", $time, traffic.read_latency_min);
      run_cases('{"drain_brow_range0", "drain_brow_range1", "drain_rows"}, traffic);
    end
    run_case("rand0", traffic);
  endtask

  // the first access after a core reset finds the job registers at their reset values
  task automatic access_after_core_reset();
    logic [31:0] value;
    host.expect_read(REG_A_ROWS, 0, "first access after rst_n rises");
    host.read(REG_STATUS, value);
    if ((value & ~STATUS_BUSY) != 0)
      bench_error($sformatf("STATUS 0x%08h after a core reset", value));
  endtask

  // a start that the core has executed must not run again after a core reset
  task automatic start_under_reset(bit while_acknowledged);
    load_case("rand0");
    program_case();
    host.write(REG_STATUS, STATUS_DONE | STATUS_ERROR);
    fabric.begin_job(traffic_ideal(4), 1);
    fork
      host.write(REG_CTRL, 1);
      begin
        if (while_acknowledged) begin
          wait (reg_ack === 1'b1);
          #(any_time(0ns, 5ns));
        end else begin
          wait (axi_rd_arvalid === 1'b1);
          if (reg_ack === 1'b1)
            bench_error("the start was acknowledged before the job's first read, so the reset cannot fall between");
          #(any_time(0ns, 0.8ns));
        end
        core_reset(any_time(2ns, 8ns));
      end
    join
    wait_cycles(1000);
    host.expect_read(REG_STATUS, 0, "STATUS after a core reset during an executed start");
  endtask

  // rand2 from its start to a random cycle after its second write beat, while the lanes add
  task automatic run_rand2_to_mid_row();
    longint unsigned waited;
    load_case("rand2");
    program_case();
    start_job(traffic_ideal(4), 1);
    waited = core_cycle;
    while (fabric.write_beats < 2) begin
      @(posedge clk);
      if (core_cycle - waited > job_timeout_cycles)
        bench_error("rand2: no second write beat");
    end
    wait_cycles(rng.range(0, 16));
  endtask

  // a pulse inside one cycle gives the tiles the two reset cycles that the synchronizer and the reset pipeline
  // give at least, and a pulse across one edge gives them three
  task automatic short_reset_in_mid_row(bit across_edge);
    realtime start;
    realtime length;
    run_rand2_to_mid_row();
    if (across_edge) begin
      start = any_time(0.05ns, 2 * clk_half - 0.1ns);
      length = 2 * clk_half - start + any_time(0.05ns, 2 * clk_half - 0.1ns);
    end else begin
      start = any_time(0.05ns, clk_half - 0.05ns);
      length = any_time(0.05ns, clk_half - 0.05ns);
    end
    #(start);
    $display("[%t] core reset of %0.3f ns %s after %0d write beats", $time, length / 1ns,
             across_edge ? "across one edge" : "between two edges", fabric.write_beats);
    core_reset(length);
    access_after_core_reset();
  endtask

  // a pulse that falls and rises inside the next window, at least 5 ps from either end of it
  task automatic pulse_inside(realtime window, string where);
    realtime fall = any_time(5ps, window - 10ps);
    realtime length = any_time(5ps, window - fall - 5ps);
    #(fall);
    $display("[%t] core reset of %0.3f ns %s", $time, length / 1ns, where);
    core_reset(length);
  endtask

  task automatic short_reset_in_low_phase();
    run_rand2_to_mid_row();
    @(negedge clk);
    pulse_inside(clk_half, $sformatf("inside a low phase after %0d write beats", fabric.write_beats));
    access_after_core_reset();
  endtask

  // the start's own register handshake is still open when the pulse ends, so the first access follows it
  task automatic short_reset_at_first_read();
    load_case("rand2");
    program_case();
    host.write(REG_STATUS, STATUS_DONE | STATUS_ERROR);
    fabric.begin_job(traffic_ideal(4), 1);
    fork
      host.write(REG_CTRL, 1);
      begin
        wait (axi_rd_arvalid === 1'b1);
        pulse_inside(2 * clk_half, "in the cycle of the job's first read address");
      end
    join
    access_after_core_reset();
  endtask

  // a pulse in the cycle after a core reset in mid-row ends
  task automatic short_reset_after_core_reset();
    run_rand2_to_mid_row();
    #(any_time(0ns, 0.8ns));
    $display("[%t] core reset after %0d write beats", $time, fabric.write_beats);
    core_reset(any_time(2ns, 40ns));
    @(posedge clk);
    pulse_inside(2 * clk_half, "in the first cycle after a core reset");
    access_after_core_reset();
  endtask

  // a fall a few ps before and one a few ps after a rising edge stand for the two outcomes of a fall inside that
  // edge's setup window. The pulse rises before the next edge.
  task automatic short_reset_at_edge(bit after_edge);
    realtime offset;
    realtime rise;
    run_rand2_to_mid_row();
    @(posedge clk);
    offset = any_time(1ps, 5ps);
    rise = any_time(10ps, 2 * clk_half - 10ps);
    #(2 * clk_half + (after_edge ? offset : -offset));
    $display("[%t] core reset falling %0d ps %s a rising edge, rising %0d ps after it", $time, int'(offset / 1ps),
             after_edge ? "after" : "before", int'(rise / 1ps));
    core_reset(rise + (after_edge ? -offset : offset));
    access_after_core_reset();
  endtask

  // the rest of the job registers and counters, after access_after_core_reset
  task automatic expect_reset_values();
    for (logic [11:0] address = REG_A_ROWPTR_LO; address <= REG_C_VAL_HI; address += 4)
      host.expect_read(address, 0, "job register after a short core reset");
    host.expect_read(REG_B_ROWS, 0, "B_ROWS after a short core reset");
    host.expect_read(REG_C_NNZ, 0, "C_NNZ after a short core reset");
    host.expect_read(REG_PRODUCTS, 0, "PRODUCTS after a short core reset");
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS after a short core reset");
    for (int tile = 0; tile < TILES; tile++)
      host.expect_read(REG_TILE_BASE + 12'(16 * tile), 0, "TILE_PRODUCTS after a short core reset");
  endtask

  // short pulses, each followed by an access in the first register cycle after it and a whole job
  task automatic run_short_reset();
    short_reset_in_mid_row(0);
    expect_reset_values();
    run_case("rand2", traffic_ordinary());

    short_reset_in_low_phase();
    expect_reset_values();
    run_case("rand2", traffic_ordinary());

    short_reset_at_first_read();
    expect_reset_values();
    run_case("rand2", traffic_ordinary());

    short_reset_after_core_reset();
    expect_reset_values();
    run_case("rand2", traffic_ordinary());

    short_reset_at_edge(0);
    expect_reset_values();
    run_case("rand2", traffic_ordinary());

    short_reset_at_edge(1);
    expect_reset_values();
    run_case("rand2", traffic_ordinary());
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint unsigned waited;

    // in mid-burst on the write data channel
    load_case("dense_row");
    program_case();
    start_job(traffic_ordinary(), 1);
    waited = core_cycle;
    // sampled between edges, so that the reset falls before the burst's next beat
    while (fabric.burst_beats == 0) begin
      @(negedge clk);
      if (core_cycle - waited > job_timeout_cycles)
        bench_error("dense_row: no write burst of more than one beat");
    end
    $display("[%t] core reset after beat %0d of a write burst", $time, fabric.burst_beats);
    #(any_time(0ns, clk_half - 0.05ns));
    core_reset(any_time(2ns, 40ns));
    access_after_core_reset();
    run_case("rand0", traffic_ordinary());

    // in mid-row, while the tiles hold partial sums
    load_case("rand2");
    program_case();
    start_job(traffic_ordinary(), 1);
    waited = core_cycle;
    while (fabric.read_beats[ARID_B_VALUES] == 0 || fabric.write_beats != 0) begin
      @(posedge clk);
      if (core_cycle - waited > job_timeout_cycles || fabric.write_beats != 0)
        bench_error("rand2: no B value arrived before the first write");
    end
    wait_cycles(rng.range(0, 30));
    #(any_time(0ns, 0.8ns));
    $display("[%t] core reset after %0d B value beats, before any write", $time,
             fabric.read_beats[ARID_B_VALUES]);
    core_reset(any_time(2ns, 40ns));
    access_after_core_reset();
    run_case("rand2", traffic_ordinary());

    // the shortest core reset that spans a clock edge, while the lanes add
    short_reset_in_mid_row(1);
    run_case("rand2", traffic_ordinary());

    // a request that rises while rst_n is low waits for the core, so a read returns the reset value, a
    // write is performed after the reset, and neither is acknowledged before rst_n rises
    old_value = rng.next() & ~32'h3 | 32'h100;
    host.write(REG_A_ROWPTR_LO, old_value);
    fork
      host.read(REG_A_ROWPTR_LO, value);
      core_reset(any_time(35ns, 60ns));
    join
    if (value !== 0 || ack_rose_at < reset_released_at)
      bench_error($sformatf("read requested during a core reset returned 0x%08h, acknowledged at %t", value,
                            ack_rose_at));
    new_value = rng.next() & 32'hFFFFFF | 32'h1;
    fork
      host.write(REG_A_ROWS, new_value);
      core_reset(any_time(35ns, 60ns));
    join
    if (ack_rose_at < reset_released_at)
      bench_error($sformatf("write requested during a core reset acknowledged at %t, before rst_n rose", ack_rose_at));
    host.expect_read(REG_A_ROWS, new_value, "write requested during a core reset");

    // during register reads, which return the whole old or the whole reset value
    for (int trial = 1; trial < 4; trial++) begin
      old_value = rng.next() & ~32'h3 | 32'h100;
      host.write(REG_A_ROWPTR_LO, old_value);
      host.expect_read(REG_A_ROWPTR_LO, old_value, "A_ROWPTR_LO before the core reset");
      fork
        host.read(REG_A_ROWPTR_LO, value);
        begin
          wait (reg_req === 1'b1);
          #(any_time(0ns, 30ns * trial));
          core_reset(any_time(2ns, 30ns));
        end
      join
      if (value !== old_value && value !== 0)
        bench_error($sformatf("read during a core reset returned 0x%08h, neither 0x%08h nor 0", value, old_value));
      $display("[%t] read during a core reset returned the %s value", $time, value === old_value ? "old" : "reset");
      wait_idle();
    end

    // during a register write
    new_value = rng.next() & 32'hFFFFFF | 32'h1;
    fork
      host.write(REG_A_ROWS, new_value);
      begin
        wait (reg_req === 1'b1);
        #(any_time(0ns, 100ns));
        core_reset(any_time(2ns, 30ns));
      end
    join
    host.read(REG_A_ROWS, value);
    if (value !== new_value && value !== 0)
      bench_error($sformatf("A_ROWS 0x%08h after a write during a core reset, neither 0x%08h nor 0", value, new_value));
    wait_idle();

    // a start held through the row-buffer clear runs with the reset values, so A_ROWS is 0 and the job
    // writes only C_ROWPTR[0] = 0 at address 0
    case_name = "start during the clear";
    summary = '{STATUS_DONE, 0, 0, 0, 0, 0};
    fabric.expect_unchanged();
    fabric.expected[0][31:0] = 0;
    fabric.set_c_arrays(0, 0, 0, 0, 0);
    core_reset(any_time(2ns, 40ns));
    fabric.begin_job(traffic_ideal(8), 1);
    job_flushes = axi_checker.flushes;
    host.write(REG_CTRL, 1);
    wait_job(status);
    check_job(status, STATUS_DONE);

    // during the start, once the job has begun, and again while reg_ack is high
    start_under_reset(0);
    start_under_reset(1);
    run_case("rand0", traffic_ordinary());
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status;
    bit completed;

    // in mid-write, the write is either done once or dropped
    old_value = 32'h00123456;
    host.write(REG_A_ROWS, old_value);
    for (int trial = 0; trial < 3; trial++) begin
      new_value = rng.next() & 32'hFFFFFF;
      fork
        host.access(1, REG_A_ROWS, new_value, value, completed);
        begin
          wait (reg_req === 1'b1);
          #(trial == 0 ? any_time(0.1ns, 5ns) : any_time(0ns, 40ns * trial));
          reg_port_reset(any_time(5ns, 60ns));
        end
      join
      host.read(REG_A_ROWS, value);
      if (value !== old_value && value !== new_value)
        bench_error($sformatf("A_ROWS 0x%08h after a write cut by reg_rst_n, neither 0x%08h nor 0x%08h", value, old_value,
                              new_value));
      $display("[%t] write cut by reg_rst_n was %s", $time, value === new_value ? "performed" : "dropped");
      old_value = value;
    end

    // in mid-read, the next read must get its own data
    fork
      host.access(0, REG_ID, 0, value, completed);
      begin
        wait (reg_req === 1'b1);
        #(any_time(20ns, 100ns));
        reg_port_reset(any_time(5ns, 60ns));
      end
    join
    host.expect_read(REG_A_ROWS, old_value, "first read after reg_rst_n rises");

    // in mid-job, the job goes on
    load_case("rand2");
    program_case();
    start_job(traffic_ordinary(), 1);
    wait_cycles(150);
    fork
      host.access(0, REG_STATUS, 0, value, completed);
      begin
        wait (reg_req === 1'b1);
        #(any_time(0ns, 80ns));
        reg_port_reset(any_time(5ns, 60ns));
      end
    join
    host.expect_read(REG_ID, ID_VALUE, "first read after reg_rst_n rises in mid-job");
    wait_job(status);
    check_job(status, summary[0]);
  endtask

  // a case whose damage.hex changes one B word once the fabric has read it. The job must end without error
  // and with the counts of the case as written, and C is not compared, because a product whose column has
  // no bitmap bit is dropped.
  task automatic run_damaged(string name);
    logic [31:0] status;
    load_case(name);
    fabric.load_damage({"tests/cases/", name, "/damage.hex"});
    program_case();
    start_job(traffic_ideal(8), 1);
    wait_job(status);
    if (status !== STATUS_DONE)
      bench_error($sformatf("%s: STATUS 0x%08h after the damaged job", name, status));
    if (fabric.damage_reads < 2)
      bench_error($sformatf("%s: the changed word was read %0d times, so no fetch saw the change", name,
                            fabric.damage_reads));
    fabric.end_job();
    host.expect_read(REG_C_NNZ, summary[1], {name, " C_NNZ of the damaged job"});
    host.expect_read(REG_PRODUCTS, summary[2], {name, " PRODUCTS of the damaged job"});
    last_c_nnz = summary[1];
  endtask

  // stepping B sets exactly one tile's bit for the damaged case, stepping A reads 0
  task automatic expect_one_flag(bit stepping_b, output logic [31:0] flags);
    host.read(REG_TILE_FLAGS, flags);
    if (stepping_b && (flags == 0 || flags >= (1 << TILES) || $countones(flags) != 1))
      bench_error($sformatf("TILE_FLAGS 0x%08h after one damaged row, expected one tile's bit", flags));
    if (!stepping_b && flags != 0)
      bench_error($sformatf("TILE_FLAGS 0x%08h in stepping A", flags));
    $display("[%t] TILE_FLAGS 0x%08h after the damaged job", $time, flags);
  endtask

  task automatic run_column_flag();
    string stepping;
    logic [31:0] flags;

    stepping = "a";
    void'($value$plusargs("stepping=%s", stepping));
    if (stepping != "a" && stepping != "b")
      bench_error({"unknown stepping ", stepping});
    wait_idle();
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS after reset");

    // the case as written sets no flag
    run_case("missing_column", traffic_ideal(8));
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS after the case as written");

    // set by a product whose column has no bitmap bit, then held through reads, another job, writes that
    // name no set bit and a job that ends in error
    run_damaged("missing_column");
    expect_one_flag(stepping == "b", flags);
    host.expect_read(REG_TILE_FLAGS, flags, "TILE_FLAGS read again");
    run_case("rand0", traffic_ordinary());
    host.expect_read(REG_TILE_FLAGS, flags, "TILE_FLAGS after another job");
    host.write(REG_TILE_FLAGS, 0);
    host.expect_read(REG_TILE_FLAGS, flags, "TILE_FLAGS after writing 0");
    host.write(REG_TILE_FLAGS, ~flags);
    host.expect_read(REG_TILE_FLAGS, flags, "TILE_FLAGS after writing the other bits");
    run_case("err_brow_range", traffic_ordinary());
    host.expect_read(REG_TILE_FLAGS, flags, "TILE_FLAGS after a job that ended in error");
    reg_port_reset(any_time(5ns, 60ns));
    host.expect_read(REG_TILE_FLAGS, flags, "TILE_FLAGS after a register port reset");

    // cleared by writing its bit, and stays clear through a job
    host.write(REG_TILE_FLAGS, flags);
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS after writing its bit");
    run_case("rand0", traffic_ordinary());
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS after a job that followed the clear");

    // set again, and cleared by a core reset
    run_damaged("missing_column");
    expect_one_flag(stepping == "b", flags);
    core_reset(any_time(2ns, 40ns));
    host.expect_read(REG_TILE_FLAGS, 0, "TILE_FLAGS after a core reset");
  endtask

  // cases by name, for debugging: +test=case +case=NAME[,NAME] [+traffic=ideal|ordinary|slow] [+interleave=0]
  task automatic run_named_case();
    string name;
    string kind;
    int interleave;
    int first;
    traffic_t traffic;

    name = "rand0";
    kind = "ordinary";
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("traffic=%s", kind));
    case (kind)
      "ideal": traffic = traffic_ideal(8);
      "slow": traffic = traffic_throttled(traffic_ordinary(), 20);
      default: traffic = traffic_ordinary();
    endcase
    if ($value$plusargs("interleave=%d", interleave))
      traffic.interleave = interleave != 0;
    first = 0;
    for (int index = 0; index <= name.len(); index++) begin
      if (index == name.len() || name[index] == ",") begin
        run_case(name.substr(first, index - 1), traffic);
        first = index + 1;
      end
    end
  endtask

  task automatic run_registers();
    logic [11:0] writable [$];
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] patterns [$];
    logic [31:0] value;
    logic [31:0] products;
    logic [31:0] snapshot;
    logic [31:0] status;
    bit [63:0] next_writes [$];

    for (logic [11:0] address = 12'h010; address <= 12'h054; address += 4)
      writable.push_back(address);
    writable.push_back(REG_A_ROWS);
    writable.push_back(REG_B_ROWS);
    unmapped = '{12'h00C, 12'h058, 12'h068, 12'h074, 12'h08C, 12'h0F4, 12'h108, 12'h13C, 12'h100 + 12'(16 * TILES),
                 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_C_NNZ, REG_PRODUCTS, REG_CYCLES, REG_CYCLES_SNAP, REG_TILE_FLAGS};
    for (int tile = 0; tile < TILES; tile++) begin
      read_only.push_back(REG_TILE_BASE + 12'(16 * tile));
      read_only.push_back(REG_TILE_BASE + 12'(16 * tile + 4));
    end

    // reset values, once the row buffers are cleared
    wait_idle();
    host.expect_read(REG_ID, ID_VALUE, "ID");
    host.expect_read(REG_CTRL, 0, "CTRL reads 0");
    host.expect_read(REG_STATUS, 0, "STATUS after reset");
    foreach (writable[index])
      host.expect_read(writable[index], 0, "reset value");
    foreach (read_only[index]) begin
      if (read_only[index] != REG_ID)
        host.expect_read(read_only[index], 0, "reset value");
    end

    // every writable register, back to back
    host.idle_max = 0;
    foreach (writable[index]) begin
      if (writable[index][2] && writable[index] < REG_A_ROWS)
        patterns.push_back(rng.next() & 32'hFF);
      else if (writable[index] >= REG_A_ROWS)
        patterns.push_back(rng.next() & 32'hFFFFFF);
      else
        patterns.push_back(rng.next() & ~32'h3);
      host.write(writable[index], patterns[index]);
    end
    foreach (writable[index])
      host.expect_read(writable[index], patterns[index], "read back");

    // unmapped and read-only addresses
    foreach (unmapped[index]) begin
      host.write(unmapped[index], rng.next());
      host.expect_read(unmapped[index], 0, "unmapped address");
    end
    foreach (read_only[index])
      host.write(read_only[index], rng.next());
    host.write(REG_STATUS, STATUS_BUSY);
    host.expect_read(REG_ID, ID_VALUE, "ID after a write to it");
    host.expect_read(REG_STATUS, 0, "STATUS after writing its busy bit");
    foreach (read_only[index]) begin
      if (read_only[index] != REG_ID)
        host.expect_read(read_only[index], 0, "read-only register after a write");
    end
    foreach (writable[index])
      host.expect_read(writable[index], patterns[index], "read back after writes elsewhere");

    // address bits 1:0 are ignored
    host.expect_read(REG_ID | 12'h3, ID_VALUE, "ID at byte 3");
    host.write(REG_A_ROWS | 12'h2, 32'h0000ABCD);
    host.expect_read(REG_A_ROWS | 12'h1, 32'h0000ABCD, "A_ROWS written and read at unaligned bytes");

    // the next job's registers, written while this one runs
    load_case("rand3");
    for (int index = 0; index < case_write_count; index++)
      next_writes.push_back(case_writes[index]);
    load_case("even_rows");
    program_case();
    start_job(traffic_ordinary(), 1);
    host.read(REG_PRODUCTS, products);
    host.read(REG_CYCLES_SNAP, snapshot);
    host.expect_read(REG_CYCLES_SNAP, snapshot, "CYCLES_SNAP with no PRODUCTS read between");
    host.read(REG_CYCLES, value);
    if (value <= snapshot)
      bench_error($sformatf("CYCLES %0d not past the snapshot %0d while busy", value, snapshot));
    foreach (next_writes[index])
      host.write(next_writes[index][43:32], next_writes[index][31:0]);
    host.write(REG_CTRL, 1);
    host.read(REG_STATUS, status);
    if (!status[0])
      bench_error("even_rows ended before the writes for the next job, so they were not made while busy");
    host.read(REG_PRODUCTS, value);
    if (value < products)
      bench_error($sformatf("PRODUCTS went down from %0d to %0d in a job", products, value));
    host.read(REG_CYCLES_SNAP, value);
    if (value <= snapshot)
      bench_error($sformatf("CYCLES_SNAP %0d not past the earlier snapshot %0d", value, snapshot));
    wait_job(status);
    check_job(status, summary[0]);

    // the start written while busy was ignored
    wait_cycles(1000);
    host.expect_read(REG_STATUS, STATUS_DONE, "STATUS after a start written while busy");
    host.read(REG_CYCLES, value);
    host.expect_read(REG_CYCLES, value, "CYCLES while idle");
    expect_tiles_idle();

    // write-1-to-clear
    host.write(REG_STATUS, STATUS_ERROR | STATUS_BUSY);
    host.expect_read(REG_STATUS, STATUS_DONE, "STATUS after clearing error alone");
    host.write(REG_STATUS, STATUS_DONE);
    host.expect_read(REG_STATUS, 0, "STATUS after clearing done");

    // those registers serve the next job
    load_case("rand3");
    start_job(traffic_ordinary(), 1);
    wait_job(status);
    check_job(status, summary[0]);

    // error and cause clear together
    run_case("err_brow_range", traffic_ordinary());
    host.write(REG_STATUS, STATUS_DONE);
    host.expect_read(REG_STATUS, summary[0], "STATUS after clearing done alone");
    host.write(REG_STATUS, STATUS_ERROR);
    host.expect_read(REG_STATUS, 0, "STATUS after clearing error");
  endtask

  initial begin
    string test;
    real period_ns;

    test = "workload";
    period_ns = 0.9;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout_cycles=%d", job_timeout_cycles));
    rng = new(run_seed() * 13 + 1);
    $timeformat(-9, 1, " ns", 0);
    clk_half = period_ns * 1ns / 2;
    $display("test %s, seed %0d, clk period %0.3f ns", test, run_seed(), period_ns);

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(1ps * rng.range(1, 2 * REG_CLK_HALF_PS));
        forever #(1ps * REG_CLK_HALF_PS) reg_clk = ~reg_clk;
      end
      begin
        #(WATCHDOG);
        bench_error($sformatf("watchdog: run %s still going at %0t", test, $time));
      end
    join_none

    // power-on reset, released at arbitrary times
    #(any_time(60ns, 90ns));
    checks_on = 1;
    #(any_time(1ns, 20ns));
    reg_rst_n = 1;
    #(any_time(1ns, 20ns));
    rst_n = 1;
    host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);

    case (test)
      "workload": run_stream("workload", "engine_products_per_kcycle", 1);
      "random": run_random();
      "random_and_empty_rows": begin
        run_random();
        run_empty_row_tag();
      end
      "batches": run_batches();
      "slots": run_slots();
      "even_rows": run_stream("even_rows", "even_rows_products_per_kcycle", 0);
      "axi_extremes": run_axi_extremes();
      "errors": run_errors();
      "errors_and_drain": begin
        run_errors();
        run_drain_read_push();
        run_drain_write_push();
      end
      "empty_row_tag": run_empty_row_tag();
      "drain_read_push": run_drain_read_push();
      "drain_write_push": run_drain_write_push();
      "core_reset": run_core_reset();
      "short_reset": run_short_reset();
      "reg_reset": run_reg_reset();
      "registers": run_registers();
      "column_flag": run_column_flag();
      "case": run_named_case();
      default: bench_error({"unknown test ", test});
    endcase

    completed = 1;
    $finish;
  end

  final begin
    if (failures == 0 && completed) begin
      $display("BENCH PASS");
    end else begin
      if (failures == 0)
        $display("the run stopped before its sequence was complete");
      else
        $display("first failure: %s", first_failure);
      $display("BENCH FAIL");
    end
  end

endmodule
