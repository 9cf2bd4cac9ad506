package spg_tb_pkg;

  // memory image
  localparam int MEM_WORDS = 1 << 17;
  localparam int MEM_INDEX_W = 17;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_A_ROWPTR_LO = 12'h010;
  localparam logic [11:0] REG_C_ROWPTR_LO = 12'h040;
  localparam logic [11:0] REG_C_ROWPTR_HI = 12'h044;
  localparam logic [11:0] REG_C_COL_LO = 12'h048;
  localparam logic [11:0] REG_C_COL_HI = 12'h04C;
  localparam logic [11:0] REG_C_VAL_LO = 12'h050;
  localparam logic [11:0] REG_C_VAL_HI = 12'h054;
  localparam logic [11:0] REG_A_ROWS = 12'h060;
  localparam logic [11:0] REG_B_ROWS = 12'h064;
  localparam logic [11:0] REG_C_NNZ = 12'h070;
  localparam logic [11:0] REG_PRODUCTS = 12'h080;
  localparam logic [11:0] REG_CYCLES = 12'h084;
  localparam logic [11:0] REG_CYCLES_SNAP = 12'h088;
  localparam logic [11:0] REG_TILE_FLAGS = 12'h0F0;
  localparam logic [11:0] REG_TILE_BASE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h53504701;

  // status bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_ERROR = 32'h4;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // read stream ids
  localparam int ARID_B_VALUES = 5;
  localparam int ARID_LAST = 5;
  localparam int AWID_LAST = 2;

  // fabric behaviour of one job
  typedef struct {
    int ar_ready_pct;
    int aw_ready_pct;
    int w_ready_pct;
    int r_valid_pct;
    int b_valid_pct;
    int read_latency_min;
    int read_latency_max;
    int write_latency_min;
    int write_latency_max;
    bit interleave;
    int read_outstanding_max;
    int read_error_burst;
    int read_error_beat;
    logic [1:0] read_error_resp;
    int write_error_burst;
    logic [1:0] write_error_resp;
    // the error burst's response at this many cycles after its address (-1 at the write latency), and
    // arready held low for error_ar_stall cycles after the job's first error response
    int write_error_delay;
    int error_ar_stall;
  } traffic_t;

  function automatic traffic_t traffic_throttled(traffic_t t, int pct);
    t.ar_ready_pct = pct;
    t.aw_ready_pct = pct;
    t.w_ready_pct = pct;
    t.r_valid_pct = pct;
    t.b_valid_pct = pct;
    return t;
  endfunction

  function automatic traffic_t traffic_ideal(int latency);
    traffic_t t;
    t = traffic_throttled(t, 100);
    t.read_latency_min = latency;
    t.read_latency_max = latency;
    t.write_latency_min = latency;
    t.write_latency_max = latency;
    t.interleave = 0;
    t.read_outstanding_max = 64;
    t.read_error_burst = -1;
    t.read_error_beat = -1;
    t.read_error_resp = RESP_OKAY;
    t.write_error_burst = -1;
    t.write_error_resp = RESP_OKAY;
    t.write_error_delay = -1;
    t.error_ar_stall = 0;
    return t;
  endfunction

  function automatic traffic_t traffic_ordinary();
    traffic_t t = traffic_ideal(8);
    t.ar_ready_pct = 80;
    t.aw_ready_pct = 75;
    t.w_ready_pct = 85;
    t.r_valid_pct = 85;
    t.b_valid_pct = 70;
    t.read_latency_max = 40;
    t.write_latency_max = 30;
    t.interleave = 1;
    return t;
  endfunction

  function automatic longint unsigned run_seed();
    longint unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  // failure reporting
  int failures = 0;
  string first_failure = "";

  function automatic void bench_error(string reason);
    $display("[%t] ERROR %s", $time, reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
    $finish;
  endfunction

  // xorshift generator, so that a seed repeats in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // a sure chance draws nothing, which saves a draw a channel and cycle at an ideal fabric
    function bit chance(int pct);
      return pct >= 100 || below(100) < pct;
    endfunction
  endclass

endpackage
