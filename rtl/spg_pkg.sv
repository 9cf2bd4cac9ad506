package spg_pkg;

  // tile size
  localparam int LANES = 2;
  localparam int TILES = 4;
  localparam int FMUL_STAGES = 2;

  // panel and row buffers
  localparam int PANEL_COLS = 1024;
  localparam int COL_W = 10;
  localparam int COUNT_W = 11;
  localparam int SLOT_W = 10;
  localparam int ROWBUF_BANKS = 8;
  localparam int ROWBUF_WORDS = 128;

  // a queue
  localparam int QUEUE_ROWS = 16;
  localparam int QUEUE_ENTRIES = 256;
  localparam int LOAD_W = 9;

  // a entry
  localparam int TAG_W = 6;
  localparam int AROW_W = 64;
  localparam int PASS_BOTH = 0;
  localparam int PASS_SYMBOLIC = 1;
  localparam int PASS_NUMERIC = 2;

  // b panel banks
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int WORD_ADDR_W = 11;
  localparam int BLOCK_W = 10;
  localparam int BLOCKS = 682;
  localparam int BWORD_W = 128;

  // drain beat
  localparam int DRAIN_ENTRIES = 4;

  // scan
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
