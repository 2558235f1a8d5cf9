// Sizes shared by the units of the viewport multicast unit.
package vmc_pkg;

  // MULTIPLIER SHARING
  localparam int MUL_SHARE = 1;          // 1 planned, 2 accepted

  // RATES
  localparam int VERTEX_CYCLES = MUL_SHARE;
  localparam int COPY_CYCLES   = 3 * MUL_SHARE;

  // DEPTHS
  localparam int LANE_CODE_LAT = (MUL_SHARE == 1) ? 6 : 7;
  localparam int LANE_DEPTH    = (MUL_SHARE == 1) ? 18 : 20;
  localparam int SETUP_LAT     = (MUL_SHARE == 1) ? 7 : 8;

  // STORAGE
  localparam int VIEWS       = 16;
  localparam int STORE_DEPTH = 256;
  localparam int FIFO_DEPTH  = 16;
  localparam int CREDITS     = 16;
  localparam int CLIP_DEPTH  = 6;

  // COPY TAG
  localparam int TAG_W = 22;             // view [3:0], version [5:4], handle [21:6]

endpackage
