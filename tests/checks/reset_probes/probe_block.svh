  // probe controls
  logic test_mode_in = 0;
  logic scan_en_in = 0;
  bit open_readies = 0;
  logic ready_open;

  // the fabric's readies are legal at any time, so they are held high while the masters are in reset
  assign ready_open = open_readies && (rst_n !== 1'b1 || dut.axi_rst_n !== 1'b1);

  // test mode bypasses the synchronizer's two flops, so the masters leave reset two edges sooner
  initial
    if ($test$plusargs("test_mode"))
      axi_checker.RELEASE_EDGES = 2;

  // handshakes that the logic behind a port cannot see, because its reset is asserted
  always @(posedge clk) begin
    if (checks_on && dut.axi_rst_n === 1'b0) begin
      if (dut.axi_rd_arvalid === 1'b1 && dut.axi_rd_arready === 1'b1)
        bench_error("read address taken while the read master is in reset");
      if (dut.axi_rd_rvalid === 1'b1 && dut.axi_rd_rready === 1'b1)
        bench_error("read data taken while the read master is in reset");
      if (dut.axi_wr_awvalid === 1'b1 && dut.axi_wr_awready === 1'b1)
        bench_error("write address taken while the write master is in reset");
      if (dut.axi_wr_wvalid === 1'b1 && dut.axi_wr_wready === 1'b1)
        bench_error("write data taken while the write master is in reset");
      if (dut.axi_wr_bvalid === 1'b1 && dut.axi_wr_bready === 1'b1)
        bench_error("write response taken while the write master is in reset");
    end
    if (checks_on && dut.csr_rst_n === 1'b0 && {dut.axi_rd_arvalid, dut.axi_rd_rready, dut.axi_wr_awvalid,
        dut.axi_wr_wvalid, dut.axi_wr_bready} !== 5'b0)
      bench_error($sformatf("AXI valid or ready while the core is in reset: arvalid %b rready %b awvalid %b wvalid %b bready %b",
                            dut.axi_rd_arvalid, dut.axi_rd_rready, dut.axi_wr_awvalid, dut.axi_wr_wvalid,
                            dut.axi_wr_bready));
    if (checks_on && dut.csr_rst_n === 1'b0 && dut.u_reg_front.access_valid === 1'b1)
      bench_error("register access executed while the register block is in reset");
  end

  // reset span of every unit, in clk edges counted from the fall of rst_n and sampled between edges
  localparam int UNITS = 12;
  string unit_names [UNITS] = '{"reset_stage", "csr", "axi", "dispatch", "fetch", "xbar", "allocate", "merge",
                                "tile0", "tile1", "tile2", "tile3"};
  bit span_open = 0;
  bit span_rose = 0;
  int span_edge = 0;
  int span_rise_edge = 0;
  int span_first [UNITS];
  int span_last [UNITS];
  int span_count [UNITS];
  int span_port_low = -1;
  bit span_flush = 0;
  realtime span_fall_at = 0;
  realtime span_length = 0;
  realtime last_edge_at = 0;
  int spans = 0;
  int release_after_rise [$];

  function automatic logic [UNITS-1:0] unit_levels();
    return {dut.tile_rst_n[3], dut.tile_rst_n[2], dut.tile_rst_n[1], dut.tile_rst_n[0], dut.merge_rst_n,
            dut.allocate_rst_n, dut.xbar_rst_n, dut.fetch_rst_n, dut.dispatch_rst_n, dut.axi_rst_n, dut.csr_rst_n,
            dut.reset_stage};
  endfunction

  always @(posedge clk) begin
    last_edge_at = $realtime;
    if (span_open)
      span_edge++;
  end

  always @(negedge rst_n or negedge dut.core_reset_n) begin
    if (!span_open) begin
      span_open = 1;
      // a runt clears the synchronizer with rst_n high, so its span counts as risen from the start
      span_rose = rst_n === 1'b1;
      span_rise_edge = 0;
      span_edge = 0;
      span_port_low = -1;
      span_flush = 0;
      span_fall_at = $realtime - last_edge_at;
      span_length = span_rose ? 0 : $realtime;
      for (int unit = 0; unit < UNITS; unit++) begin
        span_first[unit] = -1;
        span_last[unit] = -1;
        span_count[unit] = 0;
      end
    end
  end

  always @(posedge rst_n) begin
    if (span_open && !span_rose) begin
      span_rose = 1;
      span_rise_edge = span_edge;
      span_length = $realtime - span_length;
    end
  end

  always @(negedge clk) begin
    if (span_open) begin
      logic [UNITS-1:0] levels;
      string text;
      int release_edge;
      levels = unit_levels();
      span_flush |= dut.flush === 1'b1;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (levels[unit] !== 1'b1) begin
          if (span_first[unit] < 0)
            span_first[unit] = span_edge;
          span_last[unit] = span_edge;
          span_count[unit]++;
        end
      end
      if (span_rose && dut.u_axi_rd.port_enable !== 1'b1)
        span_port_low = span_edge;
      if (span_rose && levels === '1 && dut.u_axi_rd.port_enable === 1'b1 && span_edge > span_rise_edge + 1) begin
        span_open = 0;
        spans++;
        release_edge = -1;
        text = "";
        for (int unit = 0; unit < UNITS; unit++) begin
          if (span_first[unit] < 0)
            text = {text, $sformatf(" %s -", unit_names[unit])};
          else
            text = {text, $sformatf(" %s %0d-%0d", unit_names[unit], span_first[unit], span_last[unit])};
          if (unit > 0 && span_last[unit] > release_edge)
            release_edge = span_last[unit];
        end
        $display("PROBE reset %0d: fall %0d ps after an edge, %0d ps long, rises after edge %0d; low after edges:%s; port closed to edge %0d%s",
                 spans, int'(span_fall_at / 1ps), int'(span_length / 1ps), span_rise_edge, text, span_port_low,
                 span_flush ? "; flush seen" : "");
        release_after_rise.push_back(release_edge < 0 ? -1 : release_edge - span_rise_edge);
        if (!span_flush) begin
          for (int unit = 1; unit < UNITS; unit++) begin
            if (span_last[unit] != release_edge)
              bench_error($sformatf("reset %0d: %s leaves reset after edge %0d, other units after edge %0d", spans,
                                    unit_names[unit], span_last[unit] + 1, release_edge + 1));
          end
          if (release_edge >= 0 && span_port_low != release_edge)
            $display("PROBE reset %0d: the AXI ports open after edge %0d, the masters leave reset after edge %0d",
                     spans, span_port_low + 1, release_edge + 1);
          for (int unit = 1; unit < UNITS; unit++) begin
            if (span_first[unit] >= 0 && span_count[unit] < 2)
              bench_error($sformatf("reset %0d: %s in reset at %0d edges", spans, unit_names[unit], span_count[unit]));
          end
        end
      end
    end
  end

  // core reset pulses, placed from the last rising edge of clk: 0 held 2 to 40 ns, 1 the shortest across one
  // edge, 2 between two edges
  task automatic core_pulse(int shape);
    realtime start;
    realtime length;
    case (shape)
      0: begin
        start = any_time(0ns, 2 * clk_half - 1ps);
        length = any_time(2ns, 40ns);
      end
      1: begin
        start = any_time(0.05ns, 2 * clk_half - 0.1ns);
        length = 2 * clk_half - start + any_time(0.05ns, 2 * clk_half - 0.1ns);
      end
      default: begin
        start = any_time(0.05ns, clk_half - 0.05ns);
        length = any_time(0.05ns, clk_half - 0.05ns);
      end
    endcase
    @(posedge clk);
    #(start);
    core_reset(length);
  endtask

  string shape_names [3] = '{"held", "across one edge", "between two edges"};

  // register access phases on the core side: 0 request crossing, 1 taken and waiting, 2 acknowledge crossing,
  // 3 acknowledge at the port
  task automatic wait_phase(int phase);
    case (phase)
      0: wait (dut.u_reg_front.hold_req === 1'b1 && dut.u_reg_front.req_seen !== 1'b1);
      1: wait (dut.u_reg_front.pending === 1'b1);
      2: wait (dut.u_reg_front.core_ack === 1'b1 && dut.u_reg_front.ack_seen !== 1'b1);
      default: wait (reg_ack === 1'b1);
    endcase
  endtask

  // a core reset in one access phase, during a write and then during a read
  task automatic core_reset_in_phase(int phase, int shape);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;

    old_value = rng.next() & 32'hFFFFFF | 32'h1;
    host.write(REG_A_ROWS, old_value);
    new_value = rng.next() & 32'hFFFFFF | 32'h1;
    fork
      host.write(REG_A_ROWS, new_value);
      begin
        wait_phase(phase);
        if (phase == 1)
          #(any_time(0ns, 0.3ns));
        else
          #(any_time(0ns, 3ns));
        core_pulse(shape);
      end
    join
    host.read(REG_A_ROWS, value);
    $display("PROBE write in phase %0d, core reset %s: A_ROWS %s", phase, shape_names[shape],
             value === new_value ? "new" : value === 0 ? "reset" : "other");
    if (value !== new_value && value !== 0)
      bench_error($sformatf("A_ROWS 0x%08h after a write in phase %0d and a core reset, neither 0x%08h nor 0", value,
                            phase, new_value));
    wait_idle();

    old_value = rng.next() & ~32'h3 | 32'h100;
    host.write(REG_A_ROWPTR_LO, old_value);
    fork
      host.read(REG_A_ROWPTR_LO, value);
      begin
        wait_phase(phase);
        #(any_time(0ns, phase == 1 ? 0.3ns : 3ns));
        core_pulse(shape);
      end
    join
    $display("PROBE read in phase %0d, core reset %s: %s value", phase, shape_names[shape],
             value === old_value ? "old" : value === 0 ? "reset" : "other");
    if (value !== old_value && value !== 0)
      bench_error($sformatf("read in phase %0d during a core reset returned 0x%08h, neither 0x%08h nor 0", phase,
                            value, old_value));
    wait_idle();
  endtask

  // points inside a job: 0 mid write burst, 1 mid read burst, 2 mid-row before any write
  task automatic reach_point(int point);
    longint unsigned waited = core_cycle;
    case (point)
      0: begin
        load_case("dense_row");
        program_case();
        start_job(traffic_ordinary(), 1);
        while (fabric.burst_beats == 0) begin
          @(negedge clk);
          if (core_cycle - waited > job_timeout_cycles)
            bench_error("dense_row: no write burst of more than one beat");
        end
      end
      1: begin
        load_case("rand1");
        program_case();
        start_job(traffic_ordinary(), 1);
        wait_cycles(rng.range(20, 400));
        do begin
          @(negedge clk);
          if (core_cycle - waited > job_timeout_cycles)
            bench_error("rand1: no read burst in flight");
        end while (!(axi_rd_rvalid === 1'b1 && axi_rd_rready === 1'b1 && axi_rd_rlast === 1'b0));
      end
      default: begin
        load_case("rand2");
        program_case();
        start_job(traffic_ordinary(), 1);
        while (fabric.read_beats[ARID_B_VALUES] == 0 || fabric.write_beats != 0) begin
          @(posedge clk);
          if (core_cycle - waited > job_timeout_cycles || fabric.write_beats != 0)
            bench_error("rand2: no B value arrived before the first write");
        end
        wait_cycles(rng.range(0, 30));
      end
    endcase
  endtask

  string point_names [3] = '{"mid write burst", "mid read burst", "mid-row"};

  task automatic probe_points();
    open_readies = 1;
    for (int shape = 0; shape < 3; shape++) begin
      for (int point = 0; point < 3; point++) begin
        reach_point(point);
        $display("[%t] PROBE core reset %s at %s", $time, shape_names[shape], point_names[point]);
        core_pulse(shape);
        access_after_core_reset();
        run_case("rand0", traffic_ordinary());
      end
      for (int phase = 0; phase < 4; phase++)
        core_reset_in_phase(phase, shape);
      run_case("rand2", traffic_ordinary());
    end
  endtask

  // the fall placed offset ps from a rising edge, the rise 300 ps after that edge or two cycles later
  task automatic pulse_at_edge(int offset, bit held);
    realtime rise;
    @(posedge clk);
    if (offset < 0)
      #(2 * clk_half + 1ps * offset);
    else
      #(2 * clk_half);
    if (offset >= 0)
      #(1ps * offset);
    rst_n = 0;
    host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
    fabric.abandon_job();
    last_c_nnz = 0;
    rise = (held ? 4 * clk_half : 0) + 300ps - 1ps * offset;
    #(rise);
    rst_n = 1;
    reset_released_at = $realtime;
  endtask

  task automatic probe_window();
    int offsets [7] = '{-5, -2, -1, 0, 1, 2, 5};
    open_readies = 1;
    for (int held = 0; held < 2; held++) begin
      foreach (offsets[index]) begin
        reach_point(index % 3);
        $display("[%t] PROBE fall %0d ps from an edge, %s, at %s", $time, offsets[index], held ? "held two cycles" : "short",
                 point_names[index % 3]);
        pulse_at_edge(offsets[index], held);
        access_after_core_reset();
        run_case("rand0", traffic_ordinary());
      end
    end
  endtask

  // A fall inside the setup window of edge E. Every pipeline register outside the mask samples the fall at E
  // when caught is 1 and at E + 1 when it is 0, and the registers in the mask resolve the other way.
  logic [UNITS-1:0] mix_mask = 0;
  bit mix_caught = 0;

  task automatic force_unit(int unit, logic level);
    case (unit)
      0: force dut.reset_stage = level;
      1: force dut.csr_rst_n = level;
      2: force dut.axi_rst_n = level;
      3: force dut.dispatch_rst_n = level;
      4: force dut.fetch_rst_n = level;
      5: force dut.xbar_rst_n = level;
      6: force dut.allocate_rst_n = level;
      7: force dut.merge_rst_n = level;
      8: force dut.tile_rst_n[0] = level;
      9: force dut.tile_rst_n[1] = level;
      10: force dut.tile_rst_n[2] = level;
      default: force dut.tile_rst_n[3] = level;
    endcase
  endtask

  task automatic release_unit(int unit);
    case (unit)
      0: release dut.reset_stage;
      1: release dut.csr_rst_n;
      2: release dut.axi_rst_n;
      3: release dut.dispatch_rst_n;
      4: release dut.fetch_rst_n;
      5: release dut.xbar_rst_n;
      6: release dut.allocate_rst_n;
      7: release dut.merge_rst_n;
      8: release dut.tile_rst_n[0];
      9: release dut.tile_rst_n[1];
      10: release dut.tile_rst_n[2];
      default: release dut.tile_rst_n[3];
    endcase
  endtask

  task automatic mixed_fall(logic [UNITS-1:0] mask, bit caught, bit held);
    @(posedge clk);
    #(2 * clk_half - (caught ? 1ps : -1ps));
    rst_n = 0;
    host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
    fabric.abandon_job();
    last_c_nnz = 0;
    if (caught)
      #(3ps);
    else
      #(1ps);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (mask[unit])
        force_unit(unit, caught);
    end
    // released just before the next edge, which loads every register with the fall
    #(2 * clk_half - 4ps);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (mask[unit])
        release_unit(unit);
    end
    #((held ? 4 * clk_half : 0) + 300ps);
    rst_n = 1;
    reset_released_at = $realtime;
  endtask

  task automatic probe_mix();
    logic [UNITS-1:0] masks [$];
    for (int unit = 0; unit < UNITS; unit++) begin
      masks.push_back(UNITS'(1) << unit);
      masks.push_back(~(UNITS'(1) << unit));
    end
    for (int trial = 0; trial < 8; trial++)
      masks.push_back(UNITS'(rng.next()));
    open_readies = 1;
    foreach (masks[index]) begin
      for (int caught = 0; caught < 2; caught++) begin
        reach_point((index + caught) % 3);
        $display("[%t] PROBE mixed fall, mask %03h %s, at %s", $time, masks[index], caught ? "late" : "early",
                 point_names[(index + caught) % 3]);
        mixed_fall(masks[index], caught, index % 2);
        access_after_core_reset();
        run_case("rand0", traffic_ordinary());
      end
    end
  endtask

  // test mode with scan_en low bypasses the synchronizer, so only pulses that meet an edge reach the pipeline
  task automatic probe_test_mode();
    open_readies = 1;
    for (int trial = 0; trial < 6; trial++) begin
      reach_point(trial % 3);
      $display("[%t] PROBE test mode core reset %s at %s", $time, shape_names[trial < 3 ? 0 : 1],
               point_names[trial % 3]);
      core_pulse(trial < 3 ? 0 : 1);
      access_after_core_reset();
      run_case("rand0", traffic_ordinary());
    end
  endtask

  // a pulse between two edges in test mode meets no edge and resets nothing, as the span lines show
  task automatic probe_test_mode_short();
    wait_idle();
    checks_on = 0;
    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles(20);
      core_pulse(2);
      wait_cycles(20);
    end
    checks_on = 1;
    run_case("rand0", traffic_ordinary());
  endtask

  // reg_rst_n alone in each access phase, then an access in the first reg_clk cycle after it rises
  task automatic reg_pulse(bit short, bit aligned = 1);
    if (aligned)
      @(posedge reg_clk);
    if (short) begin
      #(any_time(0.5ns, 9ns));
      reg_port_reset(any_time(0.5ns, 9ns));
    end else begin
      #(any_time(0ns, 19ns));
      reg_port_reset(any_time(25ns, 80ns));
    end
  endtask

  task automatic reg_reset_in_phase(int phase, bit short, bit in_job);
    logic [31:0] value;
    logic [31:0] after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit completed;

    old_value = rng.next() & 32'hFFFFFF;
    host.write(REG_B_ROWS, old_value);
    new_value = rng.next() & 32'hFFFFFF;
    fork
      host.access(1, REG_B_ROWS, new_value, value, completed);
      begin
        if (phase == 4)
          wait (reg_req === 1'b1);
        else
          wait_phase(phase);
        reg_pulse(short, phase == 3);
      end
    join
    // the first reg_clk cycle after the port reset ends
    host.read(REG_B_ROWS, value);
    $display("PROBE write in phase %0d, %s register port reset%s: %s, first read %s", phase, short ? "short" : "held",
             in_job ? " in a job" : "", completed ? "completed" : "cut",
             value === new_value ? "new" : value === old_value ? "old" : "other");
    if (value !== new_value && value !== old_value)
      bench_error($sformatf("B_ROWS 0x%08h after a write cut by reg_rst_n, neither 0x%08h nor 0x%08h", value, old_value,
                            new_value));
    after = value;
    fork
      host.access(0, REG_ID, 0, value, completed);
      begin
        wait_phase(phase);
        reg_pulse(short);
      end
    join
    host.expect_read(REG_B_ROWS, after, "first read after reg_rst_n rises");
  endtask

  task automatic probe_reg_points();
    logic [31:0] status;
    for (int short = 0; short < 2; short++) begin
      for (int phase = 0; phase < 5; phase++)
        reg_reset_in_phase(phase, short, 0);
    end
    load_case("rand2");
    program_case();
    start_job(traffic_ordinary(), 1);
    for (int phase = 0; phase < 5; phase++)
      reg_reset_in_phase(phase, phase % 2, 1);
    wait_job(status);
    check_job(status, summary[0]);
  endtask

  // both resets overlapping, in either order, while a job runs and an access is in flight
  task automatic both_resets(int order);
    realtime gap;
    fork
      begin
        if (order < 2) begin
          rst_n = 0;
          host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
          fabric.abandon_job();
          last_c_nnz = 0;
          #(any_time(1ns, 30ns));
          reg_rst_n = 0;
          gap = any_time(1ns, 40ns);
          #(gap);
          if (order == 0) begin
            rst_n = 1;
            reset_released_at = $realtime;
            #(any_time(1ns, 40ns));
            reg_rst_n = 1;
          end else begin
            reg_rst_n = 1;
            #(any_time(1ns, 40ns));
            rst_n = 1;
            reset_released_at = $realtime;
          end
        end else begin
          reg_rst_n = 0;
          #(any_time(1ns, 30ns));
          rst_n = 0;
          host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
          fabric.abandon_job();
          last_c_nnz = 0;
          #(any_time(1ns, 40ns));
          if (order == 2) begin
            reg_rst_n = 1;
            #(any_time(1ns, 40ns));
            rst_n = 1;
            reset_released_at = $realtime;
          end else begin
            rst_n = 1;
            reset_released_at = $realtime;
            #(any_time(1ns, 40ns));
            reg_rst_n = 1;
          end
        end
      end
    join
  endtask

  task automatic probe_overlap();
    logic [31:0] value;
    bit completed;
    open_readies = 1;
    for (int order = 0; order < 4; order++) begin
      for (int phase = 0; phase < 4; phase++) begin
        reach_point((order + phase) % 3);
        fork
          host.access(phase % 2, phase % 2 ? REG_CTRL : REG_STATUS, phase % 2, value, completed);
          begin
            wait_phase(phase);
            #(any_time(0ns, 3ns));
            $display("[%t] PROBE both resets, order %0d, in phase %0d", $time, order, phase);
            both_resets(order);
          end
        join
        host.expect_read(REG_ID, ID_VALUE, "first read after both resets");
        // a start cut by both resets may run once with the reset values
        wait_idle();
        host.read(REG_STATUS, value);
        if (value != 0 && value != STATUS_DONE)
          bench_error($sformatf("STATUS 0x%08h after both resets", value));
        if (value != 0)
          host.write(REG_STATUS, STATUS_DONE);
        access_after_core_reset();
        run_case("rand0", traffic_ordinary());
      end
    end
  endtask

  // a core reset during the drain, the flush or the settle of a job that ends in error
  task automatic probe_flush();
    traffic_t traffic;
    logic [2:0] target;
    int delay;
    open_readies = 0;
    for (int trial = 0; trial < 12; trial++) begin
      run_case("rand1", traffic_ordinary());
      traffic = traffic_ordinary();
      traffic.read_error_burst = fabric.read_bursts / 2;
      traffic.read_error_beat = 1;
      traffic.read_error_resp = RESP_SLVERR;
      load_case("rand1");
      program_case();
      start_job(traffic, 0);
      target = 3'(3 + trial % 3);
      delay = trial % 3 == 1 ? rng.range(0, 7) : rng.range(0, 4);
      wait (dut.u_csr.state === target);
      wait_cycles(delay);
      $display("[%t] PROBE core reset %s in csr state %0d after %0d cycles", $time, shape_names[trial / 4], target, delay);
      core_pulse(trial / 4);
      access_after_core_reset();
      run_case("rand0", traffic_ordinary());
    end
  endtask

  // a second core reset during the row-buffer clear, and a start written during it
  task automatic probe_clear();
    logic [31:0] status;
    open_readies = 1;
    for (int trial = 0; trial < 9; trial++) begin
      reach_point(trial % 3);
      core_pulse(trial % 3);
      wait (dut.csr_rst_n === 1'b1);
      wait_cycles(rng.range(0, 140));
      $display("[%t] PROBE second core reset %s in the clear, INIT %0d", $time, shape_names[(trial + 1) % 3],
               dut.u_csr.state === 3'd0);
      if (trial >= 6) begin
        // the start is requested during the second reset, so it is held and runs once the clear ends
        case_name = "start during a reset";
        summary = '{STATUS_DONE, 0, 0, 0, 0, 0};
        fabric.expect_unchanged();
        fabric.expected[0][31:0] = 0;
        fabric.set_c_arrays(0, 0, 0, 0, 0);
        fork
          core_pulse((trial + 1) % 3 == 2 ? 0 : (trial + 1) % 3);
          begin
            wait (rst_n === 1'b0);
            fabric.begin_job(traffic_ideal(8), 1);
            job_flushes = axi_checker.flushes;
            host.write(REG_CTRL, 1);
          end
        join
        wait_job(status);
        check_job(status, STATUS_DONE);
      end else begin
        core_pulse((trial + 1) % 3);
        access_after_core_reset();
      end
      run_case("rand2", traffic_ordinary());
    end
  endtask

  // mixed-subset fall of the reset pipeline, chosen by +mask=HEX +caught=0|1, for one-off runs
  task automatic probe_one_mix();
    int mask = 0;
    int caught = 0;
    int point = 2;
    void'($value$plusargs("mask=%h", mask));
    void'($value$plusargs("caught=%d", caught));
    void'($value$plusargs("point=%d", point));
    open_readies = 1;
    reach_point(point);
    mixed_fall(UNITS'(mask), caught, 0);
    access_after_core_reset();
    run_case("rand0", traffic_ordinary());
  endtask

  // a runt on rst_n that clears only one synchronizer stage, placed like a pulse between two edges and taken
  // by the fabric as a reset
  task automatic runt_pulse(int stage);
    @(posedge clk);
    #(any_time(0.05ns, 2 * clk_half - 0.1ns));
    if (stage == 0)
      force dut.u_core_reset.first_stage = 1'b0;
    else
      force dut.u_core_reset.second_stage = 1'b0;
    #(1ps);
    if (stage == 0)
      release dut.u_core_reset.first_stage;
    else
      release dut.u_core_reset.second_stage;
    reset_released_at = $realtime;

    // the fabric and the checker take the reset when the synchronizer output falls
    wait (dut.core_reset_n === 1'b0);
    span_rose = 1;
    span_rise_edge = span_edge;
    fabric.reset_pulse = 1;
    axi_checker.reset_pulse = 1;
    host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
    fabric.abandon_job();
    last_c_nnz = 0;
  endtask

  task automatic probe_runt();
    int first_trial = 0;
    void'($value$plusargs("first_trial=%d", first_trial));
    open_readies = 1;
    for (int trial = first_trial; trial < 6; trial++) begin
      reach_point(trial % 3);
      $display("[%t] PROBE runt clearing the %s stage at %s", $time, trial < 3 ? "first" : "second",
               point_names[trial % 3]);
      runt_pulse(trial < 3 ? 0 : 1);
      access_after_core_reset();
      run_case("rand0", traffic_ordinary());
    end
  endtask

  // tile outputs that a top unit out of reset takes while the tile's own reset is still to come or asserted
  function automatic bit tile_reset_pending(int t);
    case (t)
      0: return dut.tile_rst_n[0] !== 1'b1 || dut.u_tile0.u_ports.rst_n_q !== 1'b1 || dut.u_tile0.core_rst_n !== 1'b1;
      1: return dut.tile_rst_n[1] !== 1'b1 || dut.u_tile1.u_ports.rst_n_q !== 1'b1 || dut.u_tile1.core_rst_n !== 1'b1;
      2: return dut.tile_rst_n[2] !== 1'b1 || dut.u_tile2.u_ports.rst_n_q !== 1'b1 || dut.u_tile2.core_rst_n !== 1'b1;
      default: return dut.tile_rst_n[3] !== 1'b1 || dut.u_tile3.u_ports.rst_n_q !== 1'b1 || dut.u_tile3.core_rst_n !== 1'b1;
    endcase
  endfunction

  // edges since the write merge, the allocator and the crossbar last sampled their reset asserted
  int merge_out = 100;
  int allocate_out = 100;
  int xbar_out = 100;

  always @(posedge clk) begin
    merge_out = dut.merge_rst_n === 1'b1 ? merge_out + 1 : 0;
    allocate_out = dut.allocate_rst_n === 1'b1 ? allocate_out + 1 : 0;
    xbar_out = dut.xbar_rst_n === 1'b1 ? xbar_out + 1 : 0;
    for (int t = 0; t < TILES; t++) begin
      if (checks_on && tile_reset_pending(t) && !$test$plusargs("no_tile_monitor")) begin
        if (merge_out > 0 && merge_out < 8 && dut.drain_valid[t] === 1'b1)
          bench_error($sformatf("write merge out of reset takes a drain beat of tile %0d, whose reset is pending", t));
        if (allocate_out > 0 && allocate_out < 8 && dut.alloc_valid[t] === 1'b1)
          bench_error($sformatf("allocator out of reset takes a count of tile %0d, whose reset is pending", t));
        if (xbar_out > 0 && xbar_out < 8 && dut.xbar_req_valid[t] !== 2'b00)
          bench_error($sformatf("crossbar out of reset takes a request of tile %0d, whose reset is pending", t));
      end
    end
  end

  // every unit behind the reset pipeline held in reset at exactly +edges=N edges, without the synchronizer
  task automatic unit_reset(int edges);
    realtime base;
    @(posedge clk);
    base = $realtime;
    #(any_time(0.05ns, 2 * clk_half - 0.1ns));
    fabric.reset_pulse = 1;
    axi_checker.reset_pulse = 1;
    host.core_reset_seen(REG_A_ROWPTR_LO, REG_B_ROWS);
    fabric.abandon_job();
    last_c_nnz = 0;
    for (int unit = 1; unit < UNITS; unit++)
      force_unit(unit, 1'b0);
    #(base + edges * 2 * clk_half - 1ps - $realtime);
    for (int unit = 1; unit < UNITS; unit++)
      release_unit(unit);
    reset_released_at = $realtime;
  endtask

  task automatic probe_length();
    int edges = 2;
    int trials = 12;
    void'($value$plusargs("edges=%d", edges));
    void'($value$plusargs("trials=%d", trials));
    open_readies = 1;
    for (int trial = 0; trial < trials; trial++) begin
      reach_point(trial % 3);
      wait_cycles(rng.range(0, 8));
      $display("[%t] PROBE units reset at %0d edges at %s", $time, edges, point_names[trial % 3]);
      unit_reset(edges);
      access_after_core_reset();
      run_case("rand0", traffic_ordinary());
    end
  endtask
