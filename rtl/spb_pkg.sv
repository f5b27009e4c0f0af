// Shared packet buffer constants

package spb_pkg;

  // sizes
  localparam int NUM_PORTS = 16;
  localparam int NUM_SLICES = 8;
  localparam int NUM_CLASSES = 8;
  localparam int NUM_BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int NUM_CELLS = NUM_BANKS * BANK_ROWS;
  localparam int ADDR_BITS = 11;
  localparam int ROW_BITS = 8;
  localparam int CELL_BITS = 512;
  localparam int CELL_BEATS = 16;
  localparam int WORD_BITS = 64;
  localparam int LINK_BITS = 32;
  localparam int LANES_PER_SLICE = 7;

  // frame limits in bytes
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 2048;
  localparam int LEN_BITS = 14;
  localparam int MAX_FRAME_CELLS = 32;

  // counter widths
  localparam int COUNT_BITS = 12;
  localparam int STAT_BITS = 32;

  // pipeline timing at the partition pins
  localparam int ADMIT_LATENCY = 5;
  localparam int WRITE_LAG = 10;
  localparam int READ_LATENCY = 3;
  localparam int LINK_LATENCY = 2;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int SPINE_CHAINS = 8;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_CHAINS + SPINE_CHAINS + 1;

  // uplink sideband
  localparam int UP_USER_BITS = 22;

  // configuration
  localparam logic [31:0] ID_VALUE = 32'h5350_4231;
  localparam logic [23:0] CLASS_MAP_RESET = 24'hFAC688;

endpackage
