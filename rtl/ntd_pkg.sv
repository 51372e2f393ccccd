// ============================================================================
// ntd_pkg.sv : sizing parameter and shared widths
// ============================================================================
package ntd_pkg;

  // Sizing
  localparam int LANES         = 5;
  localparam int LANE_ID_BITS  = 3;

  // Request and result
  localparam int REQ_BITS      = 96;
  localparam int RET_BITS      = 40;
  localparam int TAG_BITS      = 8;
  localparam int NET_BITS      = 3;
  localparam int COORD_BITS    = 16;

  // Fill port
  localparam int FILL_BITS     = 128;

  // Memories
  localparam int INDEX_BITS    = 10;
  localparam int CB_WORD_BITS  = 64;
  localparam int WT_WORD_BITS  = 128;
  localparam int BIAS_BITS     = 24;
  localparam int SHIFT_BITS    = 5;
  localparam int NETWORKS      = 8;

  // Network
  localparam int FEATURES      = 16;
  localparam int HIDDEN        = 16;
  localparam int OUTPUTS       = 4;
  localparam int SLOT_CYCLES   = HIDDEN + OUTPUTS;

endpackage
