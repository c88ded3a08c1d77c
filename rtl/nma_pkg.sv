package nma_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int LINE_BITS = 256;
  localparam int WORD_BITS = 128;

  // aggregator
  localparam int BANKS = 4;
  localparam int BANK_ENTRIES = 128;
  localparam int COUNT_BITS = 25;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 12;
  localparam int SPINE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 4 * TILE_SCAN_CHAINS + SPINE_SCAN_CHAINS;

  // ring message header fields
  localparam int HDR_READ = 15;
  localparam int HDR_DONE = 14;
  localparam int HDR_REFUSED = 13;
  localparam int NODE_MASTER = 4;

  // tile register indices
  localparam int REG_KIND = 0;
  localparam int REG_ROWS = 1;
  localparam int REG_S0_ADDR = 2;
  localparam int REG_S0_FORMAT = 3;
  localparam int REG_S1_ADDR = 4;
  localparam int REG_S1_FORMAT = 5;
  localparam int REG_RES_ADDR = 6;
  localparam int REG_RES_FORMAT = 7;
  localparam int REG_PRED = 8;
  localparam int REG_LO = 9;
  localparam int REG_HI = 10;
  localparam int REG_LIST0 = 11;
  localparam int REG_START = 19;
  localparam int REG_STATUS = 20;
  localparam int REG_QUALIFIED = 21;
  localparam int REG_GROUPS = 22;
  localparam int REG_UNPLACED = 23;

  // master register indices
  localparam int REG_PENDING = 0;
  localparam int REG_CLEAR = 1;
  localparam int REG_ID = 2;
  localparam int MAP_VERSION = 1;

endpackage
