// ============================================================================
// ece_pkg.sv  Shared sizes and format constants
// ============================================================================

package ece_pkg;

  // Sizes
  localparam int LANES       = 16;
  localparam int BEAT_BITS   = 256;
  localparam int BLOCK_BEATS = 128;
  localparam int BINS        = 64;

  // Bins with fixed meaning
  localparam int BIN_ZERO    = 62;
  localparam int BIN_ESCAPE  = 63;

  // Take rule and size decision
  localparam int TAKE_BITS   = 48;
  localparam int SIZE_BOUND  = 1744;
  localparam int SIZE_LIMIT  = 16384;

  // Register map
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h04;
  localparam logic [7:0] ADDR_TMAX     = 8'h08;
  localparam logic [7:0] ADDR_STATUS   = 8'h0C;
  localparam logic [7:0] ADDR_WR_COUNT = 8'h10;
  localparam logic [7:0] ADDR_RD_COUNT = 8'h14;
  localparam logic [7:0] ADDR_RD_WORDS = 8'h18;
  localparam logic [31:0] BLOCK_ID     = 32'h4543_4531;
  localparam logic [7:0]  TMAX_RESET   = 8'h7F;

endpackage
