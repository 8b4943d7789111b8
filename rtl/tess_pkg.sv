// ============================================================================
// tess_pkg.sv
// Widths and field positions shared by both levels
// ============================================================================

package tess_pkg;

  // Sizes
  localparam int NUM_TILES      = 8;
  localparam int NUM_LANES      = 4;
  localparam int NUM_BANKS      = 8;
  localparam int TAG_WIDTH      = 4;
  localparam int INDEX_WIDTH    = 13;
  localparam int STEP_WIDTH     = 13;
  localparam int COORD_WIDTH    = 16;
  localparam int FIFO_DEPTH     = 10;

  // Compact slot: {kind, record[44:0]}
  localparam int RECORD_WIDTH   = 64;
  localparam int PAYLOAD_WIDTH  = 45;
  localparam int SLOT_WIDTH     = 47;

  // Record kinds
  localparam logic [1:0] KIND_EMPTY    = 2'b00;
  localparam logic [1:0] KIND_POINT    = 2'b01;
  localparam logic [1:0] KIND_TRIANGLE = 2'b10;

  // Step word fields
  localparam int STEP_SLOT0_LSB = 0;
  localparam int STEP_SLOT1_LSB = 47;
  localparam int STEP_INDEX_LSB = 94;
  localparam int STEP_LAST_BIT  = 107;
  localparam int STEP_TAG_LSB   = 108;
  localparam int STEP_LEFT_LSB  = 112;
  localparam int W              = 125;

  // Patch word fields
  localparam int PATCH_WIDTH    = 128;
  localparam int PATCH_DOMAIN   = 96;
  localparam int PATCH_SPACING  = 97;

endpackage
