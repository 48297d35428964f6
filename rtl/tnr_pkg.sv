// ----------------------------------------------------------------------
// tnr_pkg.sv
// Shared constants of Frevo-TNR
// ----------------------------------------------------------------------

`ifndef TNR_NUM_PRED
`define TNR_NUM_PRED 3
`endif

package tnr_pkg;

  // Build-time predictor count
  localparam int NUM_PRED_DEFAULT = `TNR_NUM_PRED;

  // Slot and block
  localparam int SLOT_CYCLES     = 16;
  localparam int BLOCK_BEATS     = 4;

  // Search range
  localparam int RANGE_X         = 64;
  localparam int RANGE_Y         = 16;

  // Reference window
  localparam int BAND_ROWS       = 48;
  localparam int BAND_TOP        = 20;
  localparam int RING_SLOTS      = 8;
  localparam int FILL_ENTRIES    = 12;
  localparam int CREDIT_DELAY    = 64;

  // Frame limits
  localparam int MAX_WIDTH       = 3840;
  localparam int MAX_HEIGHT      = 2160;

  // Side-info fields
  localparam int SIDE_MVX_LSB    = 0;
  localparam int SIDE_MVY_LSB    = 12;
  localparam int SIDE_QP_LSB     = 22;
  localparam int SIDE_INTRA      = 28;
  localparam int SIDE_SKIP       = 29;
  localparam int SIDE_FRAME      = 30;

endpackage
