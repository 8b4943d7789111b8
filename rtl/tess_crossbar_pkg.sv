// ============================================================================
// tess_crossbar_pkg.sv
// Lane word carried by the crossbar
// ============================================================================

package tess_crossbar_pkg;

  import tess_pkg::*;

  // Lane word fields
  localparam int LANE_SLOT0_LSB = 0;
  localparam int LANE_SLOT1_LSB = 47;
  localparam int LANE_ROW_LSB   = 94;
  localparam int LANE_LAST_BIT  = 99;
  localparam int LANE_TAG_LSB   = 100;
  localparam int LANE_WIDTH     = 104;

  // The crossbar carries only the step fields that a lane reads, so the
  // step's index and remaining count stay in the slices.
  function automatic logic [LANE_WIDTH-1:0] lane_word(input logic [W-1:0] step);
    return {step[STEP_TAG_LSB +: TAG_WIDTH], step[STEP_LAST_BIT], step[STEP_INDEX_LSB + 2 +: 5],
            step[STEP_SLOT1_LSB +: SLOT_WIDTH], step[STEP_SLOT0_LSB +: SLOT_WIDTH]};
  endfunction

endpackage
