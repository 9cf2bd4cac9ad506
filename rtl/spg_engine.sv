module spg_engine
  import spg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  // the flow stitches the top's own chains, so scan_in[19:16] has no reader here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic axi_rd_arvalid,
  input  logic axi_rd_arready,
  output logic [3:0] axi_rd_arid,
  output logic [39:0] axi_rd_araddr,
  output logic [7:0] axi_rd_arlen,
  output logic [2:0] axi_rd_arsize,
  output logic [1:0] axi_rd_arburst,
  input  logic axi_rd_rvalid,
  output logic axi_rd_rready,
  input  logic [3:0] axi_rd_rid,
  input  logic [255:0] axi_rd_rdata,
  input  logic [1:0] axi_rd_rresp,
  input  logic axi_rd_rlast,

  output logic axi_wr_awvalid,
  input  logic axi_wr_awready,
  output logic [3:0] axi_wr_awid,
  output logic [39:0] axi_wr_awaddr,
  output logic [7:0] axi_wr_awlen,
  output logic [2:0] axi_wr_awsize,
  output logic [1:0] axi_wr_awburst,
  output logic axi_wr_wvalid,
  input  logic axi_wr_wready,
  output logic [255:0] axi_wr_wdata,
  output logic [31:0] axi_wr_wstrb,
  output logic axi_wr_wlast,
  input  logic axi_wr_bvalid,
  output logic axi_wr_bready,
  input  logic [3:0] axi_wr_bid,
  input  logic [1:0] axi_wr_bresp
);

  // resets
  logic core_reset_n;
  logic reg_reset_n;
  logic reset_stage;
  logic csr_rst_n;
  logic axi_rst_n;
  logic dispatch_rst_n;
  logic fetch_rst_n;
  logic xbar_rst_n;
  logic allocate_rst_n;
  logic merge_rst_n;
  logic tile_rst_n [TILES];
  logic flush;

  // register access
  logic access_valid;
  logic access_write;
  logic [9:0] access_index;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  // job
  logic [39:0] job_base [9];
  logic [23:0] job_a_rows;
  logic [31:0] job_b_rows;
  logic job_start;
  logic job_abort;
  logic job_finished;
  logic err_read;
  logic err_write;
  logic err_long;
  logic err_range;
  logic read_idle;
  logic write_idle;
  logic tiles_ready;
  logic dispatch_idle;
  logic tags_idle;
  logic pointers_done;
  logic merge_idle;

  // read port
  logic dispatch_req_valid;
  logic [3:0] dispatch_req_id;
  logic [39:0] dispatch_req_addr;
  logic [3:0] dispatch_req_len;
  logic dispatch_req_ready;
  logic fetch_req_valid;
  logic [3:0] fetch_req_id;
  logic [39:0] fetch_req_addr;
  logic [3:0] fetch_req_len;
  logic fetch_req_ready;
  logic beat_valid;
  logic [3:0] beat_id;
  logic [255:0] beat_data;
  logic fetch_accept;

  // fetcher
  logic fetch_start;
  logic [31:0] fetch_row;
  logic fetch_done;
  logic fetch_fit;
  logic fetch_idle;
  logic [BLOCK_W-1:0] ready_block;
  logic ext_write;
  logic [7:0] ext_set;
  logic [31:0] ext_word;
  logic batch_clear;
  logic fetch_write;
  logic [WORD_ADDR_W-1:0] fetch_word;
  logic [BWORD_W-1:0] fetch_data;

  // allocator and write merge
  logic zero_valid;
  logic [TAG_W-1:0] zero_tag;
  logic [63:0] window_valid;
  logic [16:0] window_entry [64];
  logic offset_valid;
  logic [TAG_W-1:0] offset_tag;
  logic [31:0] offset_total;
  logic count_done_valid;
  logic [TAG_W-1:0] count_done_tag;
  logic write_done_valid;
  logic [TAG_W-1:0] write_done_tag;
  logic pointer_beat_valid;
  logic [39:0] pointer_beat_addr;
  logic [255:0] pointer_beat_data;
  logic [31:0] pointer_beat_strobe;
  logic pointer_beat_ready;
  logic burst_valid;
  logic [3:0] burst_id;
  logic [39:0] burst_addr;
  logic [3:0] burst_len;
  logic burst_ready;
  logic data_valid;
  logic [255:0] data_word;
  logic [31:0] data_strobe;
  logic data_last;
  logic data_ready;

  // tile ports
  logic arow_valid [TILES];
  logic arow_ready [TILES];
  logic [AROW_W-1:0] arow_data [TILES];
  logic [LOAD_W-1:0] load_count [TILES];
  logic [1:0] xbar_req_valid [TILES];
  logic [2*WORD_ADDR_W-1:0] xbar_req_addr [TILES];
  logic [1:0] xbar_req_ready [TILES];
  logic [1:0] xbar_rsp_valid [TILES];
  logic [2*BWORD_W-1:0] xbar_rsp_data [TILES];
  logic xbar_rsp_ready [TILES];
  logic alloc_valid [TILES];
  logic [TAG_W-1:0] alloc_tag [TILES];
  logic [COUNT_W-1:0] alloc_count [TILES];
  logic drain_valid [TILES];
  logic drain_ready [TILES];
  logic [TAG_W-1:0] drain_tag [TILES];
  logic [2:0] drain_count [TILES];
  logic drain_last [TILES];
  logic [DRAIN_ENTRIES*COL_W-1:0] drain_col [TILES];
  logic [DRAIN_ENTRIES*32-1:0] drain_value [TILES];
  logic cfg_clear [TILES];
  logic [31:0] stat_products [TILES];
  logic stat_busy [TILES];
  // spare pins are for the respin and have no reader in stepping A
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0] spare_out [TILES];
  // verilator lint_on UNUSEDSIGNAL

  spg_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  spg_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_reset_n)
  );

  // a job error resets the units and the tiles through the same pipeline, so that the next job starts from
  // cleared row buffers and tables.
  always_ff @(posedge clk) begin
    reset_stage <= core_reset_n;
    csr_rst_n <= reset_stage;
    axi_rst_n <= reset_stage && !flush;
    dispatch_rst_n <= reset_stage && !flush;
    fetch_rst_n <= reset_stage && !flush;
    xbar_rst_n <= reset_stage && !flush;
    allocate_rst_n <= reset_stage && !flush;
    merge_rst_n <= reset_stage && !flush;
    for (int t = 0; t < TILES; t++) begin
      tile_rst_n[t] <= reset_stage && !flush;
    end
  end

  reg_front u_reg_front (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_rst_n(csr_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  csr u_csr (
    .clk(clk),
    .rst_n(csr_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .job_base(job_base),
    .job_a_rows(job_a_rows),
    .job_b_rows(job_b_rows),
    .job_start(job_start),
    .job_abort(job_abort),
    .flush(flush),
    .err_read(err_read),
    .err_write(err_write),
    .err_long(err_long),
    .err_range(err_range),
    .read_idle(read_idle),
    .write_idle(write_idle),
    .job_finished(job_finished),
    .tiles_ready(tiles_ready),
    .c_nnz(offset_total),
    .stat_products(stat_products),
    .stat_busy(stat_busy),
    .cfg_clear(cfg_clear)
  );

  assign job_finished = dispatch_idle && tags_idle && pointers_done && merge_idle;

  axi_rd u_axi_rd (
    .clk(clk),
    .rst_n(axi_rst_n),
    .scan_en(scan_en),
    .port_enable(core_reset_n),
    .dispatch_req_valid(dispatch_req_valid),
    .dispatch_req_id(dispatch_req_id),
    .dispatch_req_addr(dispatch_req_addr),
    .dispatch_req_len(dispatch_req_len),
    .dispatch_req_ready(dispatch_req_ready),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_id(fetch_req_id),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_len(fetch_req_len),
    .fetch_req_ready(fetch_req_ready),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .fetch_accept(fetch_accept),
    .read_idle(read_idle),
    .err_read(err_read),
    .axi_rd_arvalid(axi_rd_arvalid),
    .axi_rd_arready(axi_rd_arready),
    .axi_rd_arid(axi_rd_arid),
    .axi_rd_araddr(axi_rd_araddr),
    .axi_rd_arlen(axi_rd_arlen),
    .axi_rd_arsize(axi_rd_arsize),
    .axi_rd_arburst(axi_rd_arburst),
    .axi_rd_rvalid(axi_rd_rvalid),
    .axi_rd_rready(axi_rd_rready),
    .axi_rd_rid(axi_rd_rid),
    .axi_rd_rdata(axi_rd_rdata),
    .axi_rd_rresp(axi_rd_rresp),
    .axi_rd_rlast(axi_rd_rlast)
  );

  dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(dispatch_rst_n),
    .scan_en(scan_en),
    .abort(job_abort),
    .job_start(job_start),
    .a_rowptr_base(job_base[0]),
    .a_col_base(job_base[1]),
    .a_val_base(job_base[2]),
    .a_rows(job_a_rows),
    .b_rows(job_b_rows),
    .req_valid(dispatch_req_valid),
    .req_id(dispatch_req_id),
    .req_addr(dispatch_req_addr),
    .req_len(dispatch_req_len),
    .req_ready(dispatch_req_ready),
    .beat_valid(beat_valid && beat_id < 4'd3),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .fetch_start(fetch_start),
    .fetch_row(fetch_row),
    .fetch_done(fetch_done),
    .fetch_fit(fetch_fit),
    .fetch_idle(fetch_idle),
    .ready_block(ready_block),
    .ext_write(ext_write),
    .ext_set(ext_set),
    .ext_word(ext_word),
    .batch_clear(batch_clear),
    .arow_valid(arow_valid),
    .arow_data(arow_data),
    .arow_ready(arow_ready),
    .load_count(load_count),
    .zero_valid(zero_valid),
    .zero_tag(zero_tag),
    .count_done_valid(count_done_valid),
    .count_done_tag(count_done_tag),
    .write_done_valid(write_done_valid),
    .write_done_tag(write_done_tag),
    .err_range(err_range),
    .tiles_ready(tiles_ready),
    .dispatch_idle(dispatch_idle),
    .tags_idle(tags_idle)
  );

  fetcher u_fetcher (
    .clk(clk),
    .rst_n(fetch_rst_n),
    .abort(job_abort),
    .b_rowptr_base(job_base[3]),
    .b_col_base(job_base[4]),
    .b_val_base(job_base[5]),
    .fetch_start(fetch_start),
    .fetch_row(fetch_row),
    .batch_clear(batch_clear),
    .fetch_done(fetch_done),
    .fetch_fit(fetch_fit),
    .fetch_idle(fetch_idle),
    .ready_block(ready_block),
    .ext_write(ext_write),
    .ext_set(ext_set),
    .ext_word(ext_word),
    .err_long(err_long),
    .req_valid(fetch_req_valid),
    .req_id(fetch_req_id),
    .req_addr(fetch_req_addr),
    .req_len(fetch_req_len),
    .req_ready(fetch_req_ready),
    .beat_valid(beat_valid),
    .beat_id(beat_id),
    .beat_data(beat_data),
    .fetch_accept(fetch_accept),
    .fetch_write(fetch_write),
    .fetch_word(fetch_word),
    .fetch_data(fetch_data)
  );

  xbar u_xbar (
    .clk(clk),
    .rst_n(xbar_rst_n),
    .scan_en(scan_en),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_addr(xbar_req_addr),
    .xbar_req_ready(xbar_req_ready),
    .xbar_rsp_valid(xbar_rsp_valid),
    .xbar_rsp_data(xbar_rsp_data),
    .xbar_rsp_ready(xbar_rsp_ready),
    .fetch_write(fetch_write),
    .fetch_word(fetch_word),
    .fetch_data(fetch_data)
  );

  allocator u_allocator (
    .clk(clk),
    .rst_n(allocate_rst_n),
    .scan_en(scan_en),
    .job_start(job_start),
    .a_rows(job_a_rows),
    .c_rowptr_base(job_base[6]),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_count(alloc_count),
    .zero_valid(zero_valid),
    .zero_tag(zero_tag),
    .window_valid(window_valid),
    .window_entry(window_entry),
    .offset_valid(offset_valid),
    .offset_tag(offset_tag),
    .offset_total(offset_total),
    .count_done_valid(count_done_valid),
    .count_done_tag(count_done_tag),
    .pointer_beat_valid(pointer_beat_valid),
    .pointer_beat_addr(pointer_beat_addr),
    .pointer_beat_data(pointer_beat_data),
    .pointer_beat_strobe(pointer_beat_strobe),
    .pointer_beat_ready(pointer_beat_ready),
    .pointers_done(pointers_done)
  );

  write_merge u_write_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .scan_en(scan_en),
    .abort(job_abort),
    .c_col_base(job_base[7]),
    .c_val_base(job_base[8]),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_tag(drain_tag),
    .drain_count(drain_count),
    .drain_last(drain_last),
    .drain_col(drain_col),
    .drain_value(drain_value),
    .window_valid(window_valid),
    .window_entry(window_entry),
    .offset_valid(offset_valid),
    .offset_tag(offset_tag),
    .offset_total(offset_total),
    .pointer_beat_valid(pointer_beat_valid),
    .pointer_beat_addr(pointer_beat_addr),
    .pointer_beat_data(pointer_beat_data),
    .pointer_beat_strobe(pointer_beat_strobe),
    .pointer_beat_ready(pointer_beat_ready),
    .write_done_valid(write_done_valid),
    .write_done_tag(write_done_tag),
    .burst_valid(burst_valid),
    .burst_id(burst_id),
    .burst_addr(burst_addr),
    .burst_len(burst_len),
    .burst_ready(burst_ready),
    .data_valid(data_valid),
    .data_word(data_word),
    .data_strobe(data_strobe),
    .data_last(data_last),
    .data_ready(data_ready),
    .merge_idle(merge_idle)
  );

  axi_wr u_axi_wr (
    .clk(clk),
    .rst_n(axi_rst_n),
    .scan_en(scan_en),
    .port_enable(core_reset_n),
    .burst_valid(burst_valid),
    .burst_id(burst_id),
    .burst_addr(burst_addr),
    .burst_len(burst_len),
    .burst_ready(burst_ready),
    .data_valid(data_valid),
    .data_word(data_word),
    .data_strobe(data_strobe),
    .data_last(data_last),
    .data_ready(data_ready),
    .write_idle(write_idle),
    .err_write(err_write),
    .axi_wr_awvalid(axi_wr_awvalid),
    .axi_wr_awready(axi_wr_awready),
    .axi_wr_awid(axi_wr_awid),
    .axi_wr_awaddr(axi_wr_awaddr),
    .axi_wr_awlen(axi_wr_awlen),
    .axi_wr_awsize(axi_wr_awsize),
    .axi_wr_awburst(axi_wr_awburst),
    .axi_wr_wvalid(axi_wr_wvalid),
    .axi_wr_wready(axi_wr_wready),
    .axi_wr_wdata(axi_wr_wdata),
    .axi_wr_wstrb(axi_wr_wstrb),
    .axi_wr_wlast(axi_wr_wlast),
    .axi_wr_bvalid(axi_wr_bvalid),
    .axi_wr_bready(axi_wr_bready),
    .axi_wr_bid(axi_wr_bid),
    .axi_wr_bresp(axi_wr_bresp)
  );

  // tiles; scan chains 16 to 19 are stitched by the flow

  spg_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .arow_valid(arow_valid[0]),
    .arow_ready(arow_ready[0]),
    .arow_data(arow_data[0]),
    .load_count(load_count[0]),
    .xbar_req_valid(xbar_req_valid[0]),
    .xbar_req_addr(xbar_req_addr[0]),
    .xbar_req_ready(xbar_req_ready[0]),
    .xbar_rsp_valid(xbar_rsp_valid[0]),
    .xbar_rsp_data(xbar_rsp_data[0]),
    .xbar_rsp_ready(xbar_rsp_ready[0]),
    .alloc_valid(alloc_valid[0]),
    .alloc_tag(alloc_tag[0]),
    .alloc_count(alloc_count[0]),
    .drain_valid(drain_valid[0]),
    .drain_ready(drain_ready[0]),
    .drain_tag(drain_tag[0]),
    .drain_count(drain_count[0]),
    .drain_last(drain_last[0]),
    .drain_col(drain_col[0]),
    .drain_value(drain_value[0]),
    .cfg_clear(cfg_clear[0]),
    .stat_products(stat_products[0]),
    .stat_busy(stat_busy[0]),
    .spare_in(2'b00),
    .spare_out(spare_out[0])
  );

  spg_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .arow_valid(arow_valid[1]),
    .arow_ready(arow_ready[1]),
    .arow_data(arow_data[1]),
    .load_count(load_count[1]),
    .xbar_req_valid(xbar_req_valid[1]),
    .xbar_req_addr(xbar_req_addr[1]),
    .xbar_req_ready(xbar_req_ready[1]),
    .xbar_rsp_valid(xbar_rsp_valid[1]),
    .xbar_rsp_data(xbar_rsp_data[1]),
    .xbar_rsp_ready(xbar_rsp_ready[1]),
    .alloc_valid(alloc_valid[1]),
    .alloc_tag(alloc_tag[1]),
    .alloc_count(alloc_count[1]),
    .drain_valid(drain_valid[1]),
    .drain_ready(drain_ready[1]),
    .drain_tag(drain_tag[1]),
    .drain_count(drain_count[1]),
    .drain_last(drain_last[1]),
    .drain_col(drain_col[1]),
    .drain_value(drain_value[1]),
    .cfg_clear(cfg_clear[1]),
    .stat_products(stat_products[1]),
    .stat_busy(stat_busy[1]),
    .spare_in(2'b00),
    .spare_out(spare_out[1])
  );

  spg_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .arow_valid(arow_valid[2]),
    .arow_ready(arow_ready[2]),
    .arow_data(arow_data[2]),
    .load_count(load_count[2]),
    .xbar_req_valid(xbar_req_valid[2]),
    .xbar_req_addr(xbar_req_addr[2]),
    .xbar_req_ready(xbar_req_ready[2]),
    .xbar_rsp_valid(xbar_rsp_valid[2]),
    .xbar_rsp_data(xbar_rsp_data[2]),
    .xbar_rsp_ready(xbar_rsp_ready[2]),
    .alloc_valid(alloc_valid[2]),
    .alloc_tag(alloc_tag[2]),
    .alloc_count(alloc_count[2]),
    .drain_valid(drain_valid[2]),
    .drain_ready(drain_ready[2]),
    .drain_tag(drain_tag[2]),
    .drain_count(drain_count[2]),
    .drain_last(drain_last[2]),
    .drain_col(drain_col[2]),
    .drain_value(drain_value[2]),
    .cfg_clear(cfg_clear[2]),
    .stat_products(stat_products[2]),
    .stat_busy(stat_busy[2]),
    .spare_in(2'b00),
    .spare_out(spare_out[2])
  );

  spg_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .arow_valid(arow_valid[3]),
    .arow_ready(arow_ready[3]),
    .arow_data(arow_data[3]),
    .load_count(load_count[3]),
    .xbar_req_valid(xbar_req_valid[3]),
    .xbar_req_addr(xbar_req_addr[3]),
    .xbar_req_ready(xbar_req_ready[3]),
    .xbar_rsp_valid(xbar_rsp_valid[3]),
    .xbar_rsp_data(xbar_rsp_data[3]),
    .xbar_rsp_ready(xbar_rsp_ready[3]),
    .alloc_valid(alloc_valid[3]),
    .alloc_tag(alloc_tag[3]),
    .alloc_count(alloc_count[3]),
    .drain_valid(drain_valid[3]),
    .drain_ready(drain_ready[3]),
    .drain_tag(drain_tag[3]),
    .drain_count(drain_count[3]),
    .drain_last(drain_last[3]),
    .drain_col(drain_col[3]),
    .drain_value(drain_value[3]),
    .cfg_clear(cfg_clear[3]),
    .stat_products(stat_products[3]),
    .stat_busy(stat_busy[3]),
    .spare_in(2'b00),
    .spare_out(spare_out[3])
  );

  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
