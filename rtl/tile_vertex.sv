// ============================================================================
// tile_vertex.sv
// Vertex indices, new points and point-unit operands
// ============================================================================

module tile_vertex
  import tess_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          advance,

  // Patch registers
  input  logic                          patch_domain,
  input  logic [TAG_WIDTH-1:0]          patch_tag,
  input  logic [3:0][6:0]               patch_edge_count,
  input  logic [3:0][20:0]              patch_edge_reciprocal,
  input  logic [1:0][6:0]               patch_inner_count,
  input  logic [1:0][20:0]              patch_inner_reciprocal,
  input  logic [INDEX_WIDTH-1:0]        patch_point_total,

  // Decisions of one clock
  input  logic                          step_valid,
  input  logic                          step_outer_first,
  input  logic                          step_pair,
  input  logic                          step_final,
  input  logic                          step_first_patch,
  input  logic                          step_first_pass,
  input  logic                          step_outer_edge,
  input  logic                          step_outer_wrap,
  input  logic                          step_inner_wrap,
  input  logic                          step_backward,
  input  logic                          step_corner,
  input  logic [5:0]                    step_ring,
  input  logic [1:0]                    step_side,
  input  logic [6:0]                    step_i,
  input  logic [6:0]                    step_j,
  input  logic [INDEX_WIDTH-1:0]        step_outer_index,
  input  logic [INDEX_WIDTH-1:0]        step_inner_index,
  input  logic [INDEX_WIDTH-1:0]        step_outer_base,
  input  logic [INDEX_WIDTH-1:0]        step_inner_base,

  // Vertices of one clock
  output logic                          vertex_valid,
  output logic                          vertex_outer_first,
  output logic                          vertex_pair,
  output logic                          vertex_final,
  output logic [3:0]                    vertex_new,
  output logic [3:0][INDEX_WIDTH-1:0]   vertex_index,
  output logic [TAG_WIDTH-1:0]          vertex_tag,
  output logic [INDEX_WIDTH-1:0]        vertex_total,

  // Point-unit operands: one position along the side for each lane and
  // one position of the ring for both
  output logic [1:0]                    lane_edge,
  output logic [1:0]                    lane_corner,
  output logic [1:0][6:0]               lane_along_position,
  output logic [1:0][6:0]               lane_along_count,
  output logic [1:0][20:0]              lane_along_reciprocal,
  output logic [1:0]                    point_side,
  output logic                          point_domain,
  output logic [6:0]                    ring_position,
  output logic [6:0]                    ring_count,
  output logic [20:0]                   ring_reciprocal
);

  // Vertex order is O[i], O[i+1], I[j], I[j+1]
  localparam int OUTER_FIRST = 0;
  localparam int OUTER_NEXT  = 1;
  localparam int INNER_FIRST = 2;
  localparam int INNER_NEXT  = 3;

  // --------------------------------------------------------------------------
  // Indices and new points
  // --------------------------------------------------------------------------

  logic [3:0][INDEX_WIDTH-1:0] index;
  logic [3:0]                  fresh;

  assign index[OUTER_FIRST] = step_outer_index;
  assign index[OUTER_NEXT]  = step_outer_wrap ? step_outer_base : step_outer_index + 13'd1;
  assign index[INNER_FIRST] = step_inner_index;
  assign index[INNER_NEXT]  = step_inner_wrap ? step_inner_base
                            : step_backward ? step_inner_index - 13'd1
                            : step_inner_index + 13'd1;

  // Only the patch's first triangle and a pass's first triangle name a point
  // that is not the next one along its ring.
  assign fresh[OUTER_FIRST] = step_first_patch;
  assign fresh[OUTER_NEXT]  = step_outer_edge & ~step_outer_wrap;
  assign fresh[INNER_FIRST] = step_first_pass;
  assign fresh[INNER_NEXT]  = ~step_backward & ~step_inner_wrap;

  // --------------------------------------------------------------------------
  // Lane assignment
  // --------------------------------------------------------------------------

  // Candidate points in record order after the constant corner: the second
  // vertex of the first triangle, I[j], and the new vertex of the second
  // triangle. At most two are new in one clock, so the third one always goes
  // to a free lane.
  logic [1:0]      candidate_valid;
  logic [2:0]      candidate_edge;
  logic [2:0]      candidate_corner;
  logic [2:0][6:0] candidate_step;
  logic [1:0][1:0] lane_pick;

  assign candidate_valid[0] = step_outer_first ? fresh[OUTER_NEXT] : fresh[INNER_NEXT];
  assign candidate_valid[1] = fresh[INNER_FIRST];

  assign candidate_edge[0]  = step_outer_first;
  assign candidate_edge[1]  = 1'b0;
  assign candidate_edge[2]  = ~step_outer_first;

  assign candidate_corner[0] = ~step_outer_first & step_corner;
  assign candidate_corner[1] = 1'b0;
  assign candidate_corner[2] = step_outer_first & step_corner;

  assign candidate_step[0]  = step_outer_first ? step_i + 7'd1 : step_j + 7'd1;
  assign candidate_step[1]  = step_j;
  assign candidate_step[2]  = step_outer_first ? step_j + 7'd1 : step_i + 7'd1;

  always_comb begin
    if (candidate_valid[0]) begin
      lane_pick[0] = 2'd0;
      lane_pick[1] = candidate_valid[1] ? 2'd1 : 2'd2;
    end else if (candidate_valid[1]) begin
      lane_pick[0] = 2'd1;
      lane_pick[1] = 2'd2;
    end else begin
      lane_pick[0] = 2'd2;
      lane_pick[1] = 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Position operands
  // --------------------------------------------------------------------------

  // On an inner ring the coordinate along the side varies and the other one
  // is that of the ring. Even quad sides vary in u, odd ones in v.
  logic [5:0]  inner_ring;
  logic        along_v;
  logic [6:0]  along_count;
  logic [20:0] along_reciprocal;
  logic [6:0]  across_count;
  logic [20:0] across_reciprocal;

  assign inner_ring        = step_ring + 6'd1;
  assign along_v           = ~patch_domain & step_side[0];
  assign along_count       = patch_inner_count[along_v];
  assign along_reciprocal  = patch_inner_reciprocal[along_v];
  assign across_count      = patch_inner_count[~patch_domain & ~step_side[0]];
  assign across_reciprocal = patch_inner_reciprocal[~patch_domain & ~step_side[0]];

  logic [1:0]       next_edge;
  logic [1:0]       next_corner;
  logic [1:0][6:0]  next_along_position;
  logic [1:0][6:0]  next_along_count;
  logic [1:0][20:0] next_along_reciprocal;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      next_edge[lane]   = candidate_edge[lane_pick[lane]];
      next_corner[lane] = candidate_corner[lane_pick[lane]];
      if (next_edge[lane]) begin
        next_along_position[lane]   = candidate_step[lane_pick[lane]];
        next_along_count[lane]      = patch_edge_count[step_side];
        next_along_reciprocal[lane] = patch_edge_reciprocal[step_side];
      end else begin
        next_along_position[lane]   = 7'(inner_ring) + candidate_step[lane_pick[lane]];
        next_along_count[lane]      = along_count;
        next_along_reciprocal[lane] = along_reciprocal;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vertex register
  // --------------------------------------------------------------------------

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      vertex_valid          <= 1'b0;
      vertex_outer_first    <= 1'b0;
      vertex_pair           <= 1'b0;
      vertex_final          <= 1'b0;
      vertex_new            <= '0;
      vertex_index          <= '0;
      vertex_tag            <= '0;
      vertex_total          <= '0;
      lane_edge             <= '0;
      lane_corner           <= '0;
      lane_along_position   <= '0;
      lane_along_count      <= '0;
      lane_along_reciprocal <= '0;
      point_side            <= '0;
      point_domain          <= 1'b0;
      ring_position         <= '0;
      ring_count            <= '0;
      ring_reciprocal       <= '0;
    end else begin
      vertex_valid          <= step_valid;
      vertex_outer_first    <= step_outer_first;
      vertex_pair           <= step_pair;
      vertex_final          <= step_final;
      vertex_new            <= fresh;
      vertex_index          <= index;
      vertex_tag            <= patch_tag;
      vertex_total          <= patch_point_total;
      lane_edge             <= next_edge;
      lane_corner           <= next_corner;
      lane_along_position   <= next_along_position;
      lane_along_count      <= next_along_count;
      lane_along_reciprocal <= next_along_reciprocal;
      point_side            <= step_side;
      point_domain          <= patch_domain;
      ring_position         <= 7'(inner_ring);
      ring_count            <= across_count;
      ring_reciprocal       <= across_reciprocal;
    end
  end

endmodule
