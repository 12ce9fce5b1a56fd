// ===========================================================================
// mspa_pkg.sv -- shared sizes and constants
// ===========================================================================

package mspa_pkg;

  // engine sizing
  localparam int ANTENNAS      = 4;
  localparam int ENGINES       = 4;
  localparam int ANTENNA_PATHS = 2;

  // samples, words and counts
  localparam int SAMPLE_BITS     = 8;
  localparam int WORD_BITS       = 64;
  localparam int COUNT_BITS      = 32;
  localparam int WORD_COUNT_BITS = 29;
  localparam int WORD_INDEX_BITS = 10;
  localparam int BANK_ADDR_BITS  = 9;

  // delay buffer limits, in samples and words
  localparam int KMAX          = 8160;
  localparam int SAFE_WORDS    = 1022;
  localparam int OVERRUN_WORDS = 1020;

  // crossbar frame
  localparam int FRAME_SLOTS = 5;
  localparam int WRITE_SLOT  = 4;

  // beam output
  localparam int BEAM_OUT_DEPTH  = 8;
  localparam int BEAM_FIFO_DEPTH = 16;

  // register map
  localparam int REG_ADDR_BITS    = 12;
  localparam int CFG_ADDR_BITS    = 9;
  localparam logic [31:0] BLOCK_ID = 32'h4D53_5041;

  // scan chains
  localparam int TOP_SCAN_CHAINS    = 8;
  localparam int ENGINE_SCAN_CHAINS = 2;

endpackage
