module spg_tb_axi_fabric
  import spg_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_rd_arvalid,
  output logic         axi_rd_arready,
  input  logic [3:0]   axi_rd_arid,
  input  logic [39:0]  axi_rd_araddr,
  input  logic [7:0]   axi_rd_arlen,
  output logic         axi_rd_rvalid,
  input  logic         axi_rd_rready,
  output logic [3:0]   axi_rd_rid,
  output logic [255:0] axi_rd_rdata,
  output logic [1:0]   axi_rd_rresp,
  output logic         axi_rd_rlast,

  input  logic         axi_wr_awvalid,
  output logic         axi_wr_awready,
  input  logic [3:0]   axi_wr_awid,
  input  logic [39:0]  axi_wr_awaddr,
  input  logic [7:0]   axi_wr_awlen,
  input  logic         axi_wr_wvalid,
  output logic         axi_wr_wready,
  input  logic [255:0] axi_wr_wdata,
  input  logic [31:0]  axi_wr_wstrb,
  input  logic         axi_wr_wlast,
  output logic         axi_wr_bvalid,
  input  logic         axi_wr_bready,
  output logic [3:0]   axi_wr_bid,
  output logic [1:0]   axi_wr_bresp
);

  localparam longint MEM_BYTES = longint'(MEM_WORDS) * 32;
  localparam int WRITE_BUFFER_BEATS = 64;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0] len;
    logic [3:0] id;
    logic [7:0] beat;
    logic [31:0] serial;
    logic [31:0] ready_cycle;
    logic [31:0] address_cycle;
  } burst_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] resp;
    logic [31:0] ready_cycle;
  } response_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } write_beat_t;

  // memory and its expected image
  logic [255:0] mem [MEM_WORDS];
  logic [255:0] expected [MEM_WORDS];
  bit [31:0] written [MEM_WORDS];

  // byte ranges of c, row pointers, column indices and values, so that awid 2 - k writes range k
  longint c_low [3];
  longint c_high [3];

  traffic_t traffic;
  random_source rng;
  bit job_open = 0;
  bit once_check = 0;

  // counters of the current job
  int read_bursts = 0;
  int write_bursts = 0;
  int read_beats [16];
  int write_beats = 0;
  int burst_beats = 0;
  longint value_bytes = 0;
  longint read_error_cycle = -1;
  longint write_error_cycle = -1;
  longint first_address_cycle = -1;
  longint last_response_cycle = -1;
  longint last_transfer_cycle = 0;
  int unsigned ar_stall_until = 0;

  // set when a job error's flush begins (bready falls), after which the job may move nothing
  bit flushed = 0;
  bit bready_seen = 0;

  int unsigned cycle = 0;
  realtime last_transfer = 0;
  burst_t reads [$];
  burst_t writes [$];
  write_beat_t write_data [$];
  response_t responses [$];

  logic rvalid_q = 0;
  logic bvalid_q = 0;
  logic arready_q = 0;
  logic awready_q = 0;
  logic wready_q = 0;
  int read_index = 0;
  int response_index = 0;

  // a reset pulse that falls and rises between two clock edges still resets the fabric at the next edge,
  // as it resets the engine through its synchronizer
  bit reset_pulse = 0;

  always @(negedge rst_n)
    reset_pulse = 1;

  // the fabric is reset with rst_n, so nothing is valid or ready while it is low
  assign axi_rd_arready = arready_q && rst_n;
  assign axi_rd_rvalid = rvalid_q && rst_n;
  assign axi_wr_awready = awready_q && rst_n;
  assign axi_wr_wready = wready_q && rst_n;
  assign axi_wr_bvalid = bvalid_q && rst_n;

  initial begin
    rng = new(run_seed() * 7 + 3);
    traffic = traffic_ideal(8);
    for (int id = 0; id < 16; id++)
      read_beats[id] = 0;
    for (int region = 0; region < 3; region++) begin
      c_low[region] = 0;
      c_high[region] = 0;
    end
    axi_rd_rid = 0;
    axi_rd_rdata = 0;
    axi_rd_rresp = RESP_OKAY;
    axi_rd_rlast = 0;
    axi_wr_bid = 0;
    axi_wr_bresp = RESP_OKAY;
  end

  // memory set-up
  // the generator's own steps run inline, because a call a word would cost more than the rest of the load
  function automatic void fill_random();
    bit [63:0] state = {rng.next(), rng.next()} | 64'd1;
    bit [63:0] parts [4];
    for (int word = 0; word < MEM_WORDS; word++) begin
      for (int part = 0; part < 4; part++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        parts[part] = state;
      end
      mem[word] = {parts[3], parts[2], parts[1], parts[0]};
    end
  endfunction

  task automatic load_image(string mem_file, string expect_file);
    damage_word = -1;
    fill_random();
    $readmemh(mem_file, mem);
    expected = mem;
    $readmemh(expect_file, expected);
  endtask

  // a word that the fabric changes once it has been read, so that a later fetch of it in the same job reads
  // other data
  int damage_word = -1;
  logic [255:0] damage_data;
  int damage_reads = 0;

  task automatic load_damage(string damage_file);
    logic [255:0] damage [2];
    damage[0] = '1;
    $readmemh(damage_file, damage);
    if (damage[0] >= MEM_WORDS)
      bench_error($sformatf("%s holds no word to change", damage_file));
    damage_word = int'(damage[0]);
    damage_data = damage[1];
    damage_reads = 0;
  endtask

  // the expected image is memory as it stands, for a job without case files
  function automatic void expect_unchanged();
    expected = mem;
  endfunction

  function automatic void set_c_arrays(longint rowptr_base, longint rows, longint col_base, longint val_base,
                                       longint entries);
    c_low[0] = rowptr_base;
    c_high[0] = rowptr_base + 4 * (rows + 1);
    c_low[1] = col_base;
    c_high[1] = col_base + 2 * entries;
    c_low[2] = val_base;
    c_high[2] = val_base + 4 * entries;
  endfunction

  // job bracketing
  function automatic void begin_job(traffic_t setting, bit exactly_once);
    traffic = setting;
    once_check = exactly_once;
    read_bursts = 0;
    write_bursts = 0;
    write_beats = 0;
    value_bytes = 0;
    read_error_cycle = -1;
    write_error_cycle = -1;
    first_address_cycle = -1;
    last_response_cycle = -1;
    last_transfer_cycle = cycle;
    ar_stall_until = 0;
    flushed = 0;
    for (int id = 0; id < 16; id++)
      read_beats[id] = 0;
    for (int word = 0; word < MEM_WORDS; word++)
      written[word] = 0;
    job_open = 1;
  endfunction

  function automatic int outstanding();
    return reads.size() + writes.size() + write_data.size() + responses.size();
  endfunction

  function automatic void end_job();
    if (outstanding() != 0)
      bench_error($sformatf("job ended with %0d read bursts, %0d write bursts, %0d write beats and %0d responses outstanding",
                            reads.size(), writes.size(), write_data.size(), responses.size()));
    job_open = 0;
  endfunction

  function automatic void describe();
    $display("fabric: %0d read bursts issued, %0d outstanding, beats by id %0d %0d %0d %0d %0d %0d", read_bursts,
             reads.size(), read_beats[0], read_beats[1], read_beats[2], read_beats[3], read_beats[4], read_beats[5]);
    $display("fabric: %0d write bursts, %0d beats, %0d addresses and %0d beats unmatched, %0d responses due",
             write_bursts, write_beats, writes.size(), write_data.size(), responses.size());
    $display("fabric: last transfer at %t", last_transfer);
    $display("fabric: arvalid %b rvalid %b rready %b awvalid %b wvalid %b bvalid %b bready %b", axi_rd_arvalid,
             axi_rd_rvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bvalid, axi_wr_bready);
  endfunction

  function automatic void abandon_job();
    job_open = 0;
  endfunction

  function automatic bit in_c(longint address);
    for (int region = 0; region < 3; region++) begin
      if (address >= c_low[region] && address < c_high[region])
        return 1;
    end
    return 0;
  endfunction

  // after a job that ended without error
  function automatic int check_memory(int report_limit);
    int mismatches = 0;
    for (int word = 0; word < MEM_WORDS; word++) begin
      if (mem[word] !== expected[word]) begin
        if (mismatches < report_limit)
          $display("memory word 0x%05h (byte 0x%06h): expected %064h, seen %064h", word, word * 32,
                   expected[word], mem[word]);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  function automatic longint unwritten_c_bytes();
    longint missing = 0;
    for (int region = 0; region < 3; region++) begin
      for (longint word = c_low[region] / 32; 32 * word < c_high[region]; word++) begin
        bit [31:0] wanted = '1;
        bit [31:0] unwritten;
        if (32 * word < c_low[region])
          wanted &= 32'hFFFF_FFFF << (c_low[region] - 32 * word);
        if (32 * word + 32 > c_high[region])
          wanted &= 32'hFFFF_FFFF >> (32 * word + 32 - c_high[region]);
        unwritten = wanted & ~written[word];
        if (unwritten != 0 && missing == 0)
          $display("byte 0x%06h of C was never written", 32 * word + $clog2(unwritten & -unwritten));
        missing += $countones(unwritten);
      end
    end
    return missing;
  endfunction

  // one write beat into memory
  function automatic void apply_beat(burst_t burst, write_beat_t beat);
    longint base = longint'(burst.addr) + 32 * longint'(burst.beat);
    int word = int'(base / 32);
    bit final_beat = burst.beat == burst.len;
    int stream = 2 - int'(burst.id);

    if (beat.last !== final_beat)
      bench_error($sformatf("write burst 0x%010h len %0d: wlast %b on beat %0d", burst.addr, burst.len, beat.last,
                            burst.beat));
    if (base + 32 > MEM_BYTES)
      bench_error($sformatf("write beat at 0x%010h outside the 4 MiB memory", base));

    for (int lane = 0; lane < 32; lane++) begin
      if (beat.strb[lane] !== 1'b1)
        continue;
      if (!in_c(base + lane))
        bench_error($sformatf("write strobes byte 0x%010h outside C's arrays (awid %0d)", base + lane, burst.id));
      if (base + lane < c_low[stream] || base + lane >= c_high[stream])
        bench_error($sformatf("write with awid %0d strobes byte 0x%010h outside the array of its stream", burst.id,
                              base + lane));
      if ($isunknown(beat.data[8*lane +: 8]))
        bench_error($sformatf("write of an unknown value to byte 0x%010h", base + lane));
      if (once_check && written[word][lane])
        bench_error($sformatf("byte 0x%010h of C written twice", base + lane));
      written[word][lane] = 1;
      mem[word][8*lane +: 8] = beat.data[8*lane +: 8];
      if (base + lane >= c_low[2] && base + lane < c_high[2])
        value_bytes++;
    end
  endfunction

  // oldest burst of each id whose data is due
  function automatic int pick_read();
    int candidates [$];
    bit [15:0] seen = 0;
    if (!traffic.interleave) begin
      foreach (reads[index]) begin
        if (reads[index].beat != 0)
          return index;
      end
    end
    foreach (reads[index]) begin
      if (!seen[reads[index].id] && reads[index].ready_cycle <= cycle)
        candidates.push_back(index);
      seen[reads[index].id] = 1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic int pick_response();
    int candidates [$];
    bit [15:0] seen = 0;
    foreach (responses[index]) begin
      if (!seen[responses[index].id] && responses[index].ready_cycle <= cycle)
        candidates.push_back(index);
      seen[responses[index].id] = 1;
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.below(candidates.size())];
  endfunction

  function automatic void present_read(int index);
    burst_t burst = reads[index];
    int word = int'((longint'(burst.addr) + 32 * longint'(burst.beat)) / 32);
    bit error_beat = traffic.read_error_burst == int'(burst.serial) &&
                     (traffic.read_error_beat < 0 || int'(burst.beat) == traffic.read_error_beat ||
                      (traffic.read_error_beat > int'(burst.len) && burst.beat == burst.len));
    read_index <= index;
    rvalid_q <= 1;
    axi_rd_rid <= burst.id;
    axi_rd_rdata <= mem[word];
    axi_rd_rresp <= error_beat ? traffic.read_error_resp : RESP_OKAY;
    axi_rd_rlast <= burst.beat == burst.len;
    if (word == damage_word) begin
      damage_reads++;
      mem[word] = damage_data;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || reset_pulse) begin
      reset_pulse = 0;
      reads.delete();
      writes.delete();
      write_data.delete();
      responses.delete();
      rvalid_q <= 0;
      bvalid_q <= 0;
      arready_q <= 0;
      awready_q <= 0;
      wready_q <= 0;
      burst_beats = 0;
      flushed = 0;
      bready_seen = 0;
    end else begin
      bit r_taken;
      bit b_taken;
      int pick;

      r_taken = rvalid_q && axi_rd_rready === 1'b1;
      b_taken = bvalid_q && axi_wr_bready === 1'b1;
      if (r_taken || b_taken || (axi_rd_arvalid === 1'b1 && arready_q) || (axi_wr_awvalid === 1'b1 && awready_q) ||
          (axi_wr_wvalid === 1'b1 && wready_q)) begin
        if (flushed)
          bench_error($sformatf("AXI transfer after the job's flush: ar %b r %b aw %b w %b b %b",
                                axi_rd_arvalid === 1'b1 && arready_q, r_taken, axi_wr_awvalid === 1'b1 && awready_q,
                                axi_wr_wvalid === 1'b1 && wready_q, b_taken));
        last_transfer = $realtime;
        last_transfer_cycle = cycle;
      end
      if (first_address_cycle < 0 && ((axi_rd_arvalid === 1'b1 && arready_q) || (axi_wr_awvalid === 1'b1 && awready_q)))
        first_address_cycle = cycle;

      // read address
      if (axi_rd_arvalid === 1'b1 && arready_q) begin
        burst_t burst;
        if (!job_open)
          bench_error("read address accepted with no job running");
        burst.addr = axi_rd_araddr;
        burst.len = axi_rd_arlen;
        burst.id = axi_rd_arid;
        burst.beat = 0;
        burst.serial = read_bursts;
        burst.ready_cycle = cycle + rng.range(traffic.read_latency_min, traffic.read_latency_max);
        if (longint'(axi_rd_araddr) + 32 * (longint'(axi_rd_arlen) + 1) > MEM_BYTES)
          bench_error($sformatf("read burst at 0x%010h outside the 4 MiB memory", axi_rd_araddr));
        reads.push_back(burst);
        read_bursts++;
      end
      arready_q <= rng.chance(traffic.ar_ready_pct) && reads.size() < traffic.read_outstanding_max && cycle >= ar_stall_until;

      // read data
      if (r_taken) begin
        if (axi_rd_rresp != RESP_OKAY && read_error_cycle < 0 && write_error_cycle < 0)
          ar_stall_until = cycle + traffic.error_ar_stall;
        if (axi_rd_rresp != RESP_OKAY && read_error_cycle < 0)
          read_error_cycle = cycle;
        read_beats[reads[read_index].id]++;
        if (reads[read_index].beat == reads[read_index].len)
          reads.delete(read_index);
        else
          reads[read_index].beat++;
      end
      if (!rvalid_q || r_taken) begin
        pick = rng.chance(traffic.r_valid_pct) ? pick_read() : -1;
        if (pick >= 0 && reads[pick].ready_cycle <= cycle)
          present_read(pick);
        else
          rvalid_q <= 0;
      end

      // write address and data
      if (axi_wr_awvalid === 1'b1 && awready_q) begin
        burst_t burst;
        if (!job_open)
          bench_error("write address accepted with no job running");
        burst.addr = axi_wr_awaddr;
        burst.len = axi_wr_awlen;
        burst.id = axi_wr_awid;
        burst.beat = 0;
        burst.serial = write_bursts;
        burst.ready_cycle = 0;
        burst.address_cycle = cycle;
        writes.push_back(burst);
        write_bursts++;
      end
      awready_q <= rng.chance(traffic.aw_ready_pct);

      if (axi_wr_wvalid === 1'b1 && wready_q) begin
        write_beat_t beat;
        if (!job_open)
          bench_error("write data accepted with no job running");
        beat.data = axi_wr_wdata;
        beat.strb = axi_wr_wstrb;
        beat.last = axi_wr_wlast;
        write_data.push_back(beat);
        write_beats++;
        burst_beats = axi_wr_wlast === 1'b1 ? 0 : burst_beats + 1;
      end
      wready_q <= rng.chance(traffic.w_ready_pct) && write_data.size() < WRITE_BUFFER_BEATS;

      // data follows the order of the addresses
      while (writes.size() != 0 && write_data.size() != 0) begin
        apply_beat(writes[0], write_data[0]);
        write_data.delete(0);
        if (writes[0].beat == writes[0].len) begin
          response_t response;
          response.id = writes[0].id;
          response.resp = traffic.write_error_burst == int'(writes[0].serial) ? traffic.write_error_resp : RESP_OKAY;
          response.ready_cycle = cycle + rng.range(traffic.write_latency_min, traffic.write_latency_max);
          if (traffic.write_error_burst == int'(writes[0].serial) && traffic.write_error_delay >= 0)
            response.ready_cycle = writes[0].address_cycle + traffic.write_error_delay > cycle ?
                                   writes[0].address_cycle + traffic.write_error_delay : cycle;
          responses.push_back(response);
          writes.delete(0);
        end else begin
          writes[0].beat++;
        end
      end

      // write response
      if (b_taken) begin
        if (axi_wr_bresp != RESP_OKAY && write_error_cycle < 0 && read_error_cycle < 0)
          ar_stall_until = cycle + traffic.error_ar_stall;
        if (axi_wr_bresp != RESP_OKAY && write_error_cycle < 0)
          write_error_cycle = cycle;
        last_response_cycle = cycle;
        responses.delete(response_index);
      end
      if (!bvalid_q || b_taken) begin
        pick = rng.chance(traffic.b_valid_pct) ? pick_response() : -1;
        if (pick >= 0) begin
          response_index <= pick;
          bvalid_q <= 1;
          axi_wr_bid <= responses[pick].id;
          axi_wr_bresp <= responses[pick].resp;
        end else begin
          bvalid_q <= 0;
        end
      end

      // the engine takes every read beat and write response that it owes before the flush resets its masters
      if (bready_seen && axi_wr_bready === 1'b0 && job_open && !flushed) begin
        flushed = 1;
        if (outstanding() != 0)
          bench_error($sformatf("flush began with %0d read bursts, %0d write bursts, %0d write beats and %0d responses outstanding",
                                reads.size(), writes.size(), write_data.size(), responses.size()));
      end
      bready_seen = axi_wr_bready === 1'b1;
    end
  end

endmodule
