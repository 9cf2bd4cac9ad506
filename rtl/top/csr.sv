module csr
  import spg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic access_valid,
  input  logic access_write,
  input  logic [9:0] access_index,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  output logic [39:0] job_base [9],
  output logic [23:0] job_a_rows,
  output logic [31:0] job_b_rows,
  output logic job_start,
  output logic job_abort,
  output logic flush,

  input  logic err_read,
  input  logic err_write,
  input  logic err_long,
  input  logic err_range,
  input  logic read_idle,
  input  logic write_idle,
  input  logic job_finished,
  input  logic tiles_ready,
  input  logic [31:0] c_nnz,

  input  logic [31:0] stat_products [TILES],
  input  logic stat_busy [TILES],
  output logic cfg_clear [TILES]
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4701;
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_SETTLE
  } state_t;

  state_t state;
  logic [3:0] settle_count;
  logic start_pending;

  logic [31:0] base_lo [9];
  logic [7:0] base_hi [9];
  logic [23:0] a_rows;
  logic [31:0] b_rows;

  logic status_done;
  logic status_error;
  logic [2:0] status_cause;
  logic [2:0] job_cause;
  logic [31:0] c_nnz_q;
  logic [31:0] cycles;
  logic [31:0] cycles_snap;
  logic [31:0] products_total;

  logic [31:0] products_port [TILES];
  logic busy_port [TILES];
  logic [31:0] tile_products [TILES];
  logic tile_busy [TILES];
  logic clear_q;

  logic write_strobe;
  logic start_request;
  logic start_now;
  logic busy;
  logic job_active;
  logic error_any;
  logic job_clk;
  logic [2:0] error_cause;

  assign write_strobe = access_valid & access_write;
  assign start_request = write_strobe && access_index == 10'd1 && access_wdata[0];
  assign busy = (state != STATE_IDLE);
  assign job_active = (state == STATE_RUN) || (state == STATE_DRAIN) || (state == STATE_FLUSH)
      || (state == STATE_SETTLE);
  assign start_now = (state == STATE_IDLE) && (start_request || start_pending);

  // first error of a job, lowest cause on a tie
  assign error_any = err_read | err_write | err_long | err_range;
  always_comb begin
    if (err_read) begin
      error_cause = 3'd1;
    end else if (err_write) begin
      error_cause = 3'd2;
    end else if (err_long) begin
      error_cause = 3'd3;
    end else begin
      error_cause = 3'd4;
    end
  end

  // host registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        base_lo[i] <= '0;
        base_hi[i] <= '0;
      end
      a_rows <= '0;
      b_rows <= '0;
    end else if (write_strobe) begin
      for (int i = 0; i < 9; i++) begin
        if (access_index == 10'(4 + 2 * i)) begin
          base_lo[i] <= access_wdata;
        end
        if (access_index == 10'(5 + 2 * i)) begin
          base_hi[i] <= access_wdata[7:0];
        end
      end
      if (access_index == 10'd24) begin
        a_rows <= access_wdata[23:0];
      end
      if (access_index == 10'd25) begin
        b_rows <= access_wdata;
      end
    end
  end

  // job control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      settle_count <= '0;
      start_pending <= 1'b0;
      job_start <= 1'b0;
      job_abort <= 1'b0;
      flush <= 1'b0;
      job_cause <= '0;
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_cause <= '0;
      c_nnz_q <= '0;
      clear_q <= 1'b0;
    end else begin
      job_start <= 1'b0;
      clear_q <= 1'b0;

      if (write_strobe && access_index == 10'd2) begin
        if (access_wdata[1]) begin
          status_done <= 1'b0;
        end
        if (access_wdata[2]) begin
          status_error <= 1'b0;
          status_cause <= '0;
        end
      end

      case (state)
        STATE_INIT: begin
          if (start_request) begin
            start_pending <= 1'b1;
          end
          if (settle_count != 4'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 1'b1;
          end else if (tiles_ready) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (start_now) begin
            start_pending <= 1'b0;
            state <= STATE_RUN;
            job_start <= 1'b1;
            clear_q <= 1'b1;
            job_cause <= '0;
          end
        end
        STATE_RUN: begin
          if (error_any) begin
            job_cause <= error_cause;
            job_abort <= 1'b1;
            state <= STATE_DRAIN;
          end else if (job_finished && write_idle && read_idle && !job_start) begin
            status_done <= 1'b1;
            c_nnz_q <= c_nnz;
            state <= STATE_IDLE;
          end
        end
        STATE_DRAIN: begin
          if (read_idle && write_idle) begin
            flush <= 1'b1;
            settle_count <= '0;
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 4'(SETTLE_CYCLES - 1)) begin
            flush <= 1'b0;
            job_abort <= 1'b0;
            settle_count <= '0;
            state <= STATE_SETTLE;
          end
        end
        default: begin
          if (settle_count != 4'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 1'b1;
          end else if (tiles_ready) begin
            status_error <= 1'b1;
            status_cause <= job_cause;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // the job's copy of the registers, taken at start through its own clock gate
  spg_clock_gate u_job_gate (
    .clk(clk),
    .enable(start_now),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    for (int i = 0; i < 9; i++) begin
      job_base[i] <= {base_hi[i], base_lo[i]};
    end
    job_a_rows <= a_rows;
    job_b_rows <= b_rows;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      cycles_snap <= '0;
    end else begin
      if (start_now) begin
        cycles <= '0;
      end else if (job_active) begin
        cycles <= cycles + 1'b1;
      end
      if (access_valid && !access_write && access_index == 10'd32) begin
        cycles_snap <= cycles;
      end
    end
  end

  // tile status, registered at the tile and again beside the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        products_port[t] <= '0;
        busy_port[t] <= 1'b0;
        tile_products[t] <= '0;
        tile_busy[t] <= 1'b0;
        cfg_clear[t] <= 1'b0;
      end
      products_total <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        products_port[t] <= stat_products[t];
        busy_port[t] <= stat_busy[t];
        tile_products[t] <= products_port[t];
        tile_busy[t] <= busy_port[t];
        cfg_clear[t] <= clear_q;
      end
      products_total <= tile_products[0] + tile_products[1] + tile_products[2] + tile_products[3];
    end
  end

  // read path
  always_comb begin
    access_rdata = '0;
    case (access_index)
      10'd0: access_rdata = ID_VALUE;
      10'd2: access_rdata = {25'd0, status_cause, 1'b0, status_error, status_done, busy};
      10'd24: access_rdata = {8'd0, a_rows};
      10'd25: access_rdata = b_rows;
      10'd28: access_rdata = c_nnz_q;
      10'd32: access_rdata = products_total;
      10'd33: access_rdata = cycles;
      10'd34: access_rdata = cycles_snap;
      default: begin
        for (int i = 0; i < 9; i++) begin
          if (access_index == 10'(4 + 2 * i)) begin
            access_rdata = base_lo[i];
          end
          if (access_index == 10'(5 + 2 * i)) begin
            access_rdata = {24'd0, base_hi[i]};
          end
        end
        for (int t = 0; t < TILES; t++) begin
          if (access_index == 10'(64 + 4 * t)) begin
            access_rdata = tile_products[t];
          end
          if (access_index == 10'(65 + 4 * t)) begin
            access_rdata = {31'd0, tile_busy[t]};
          end
        end
      end
    endcase
  end

endmodule
