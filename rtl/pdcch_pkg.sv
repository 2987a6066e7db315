package pdcch_pkg;

  // Sizes
  localparam int LIST_DEPTH = 8;
  localparam int NUM_ANTENNAS = 4;
  localparam int NUM_CORESETS = 3;
  localparam int NUM_SEARCH_SPACES = 4;
  localparam int RANK_BITS = 5;

  // Scan chains per level
  localparam int FE_SCAN_CHAINS = 2;
  localparam int SCORER_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 16;

  // Stream and memory widths
  localparam int RE_DATA_BITS = 288;
  localparam int WORD_BITS = 64;
  localparam int WORD_ADDR_BITS = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_LANES = 3;

  // Statistic fields
  localparam int COH_BITS = 28;
  localparam int RES_BITS = 18;
  localparam int DAT_BITS = 18;
  localparam int METRIC_BITS = 24;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h5044_4343;

endpackage
