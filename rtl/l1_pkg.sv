// Shared sizes of the L1 memory subsystem
package l1_pkg;

  localparam int NUM_TILES = 8;
  localparam int CORES_PER_TILE = 8;
  localparam int NUM_CORES = 64;
  localparam int BANKS_PER_TILE = 16;
  localparam int ROWS = 256;

  // transaction IDs
  localparam int CORE_ID_W = 4;
  localparam int HOST_ID_W = 8;
  localparam int INIT_ID_W = 7;
  localparam int TGT_ID_W = 12;

  // remote flow control
  localparam int REMOTE_CREDITS = 8;
  localparam int RSP_SLOTS = 6;

  // scan
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_CLK_CHAINS = 5;
  localparam int SCAN_CHAINS = NUM_TILES * TILE_SCAN_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
