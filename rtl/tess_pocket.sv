// ============================================================================
// tess_pocket.sv
// Lane buses of one pocket's four slices, ORed
// ============================================================================

(* keep_hierarchy *)
module tess_pocket
  import tess_pkg::*, tess_crossbar_pkg::*;
#(
  localparam int SLICES = 4
)
(
  input  logic [SLICES-1:0][NUM_LANES-1:0][LANE_WIDTH-1:0] slice_step,
  output logic [NUM_LANES-1:0][LANE_WIDTH-1:0]             lane_step
);

  // A lane is granted to one slice at a time, and the others drive zero
  always_comb begin
    lane_step = '0;
    for (int s = 0; s < SLICES; s++) begin
      lane_step = lane_step | slice_step[s];
    end
  end

endmodule
