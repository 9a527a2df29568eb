// ----------------------------------------------------------------
// corr_pkg.sv
// Correlator sizes shared by tile and top
// ----------------------------------------------------------------

package corr_pkg;

  // Sizing
  localparam int HISTORY_DEPTH = 18;
  localparam int OFFSET_WIDTH  = 5;

  // Data path shape
  localparam int CHANNELS      = 8;
  localparam int BINS          = 4;
  localparam int READ_PORTS    = 8;
  localparam int SUB_LAGS      = 4;
  localparam int GROUPS        = 64;
  localparam int COUNT_WIDTH   = 9;
  localparam int WORD_WIDTH    = CHANNELS * BINS;

  // Scan
  localparam int TILE_CHAINS   = 2;
  localparam int TOP_CHAINS    = 9;

endpackage
