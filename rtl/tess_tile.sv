// ============================================================================
// tess_tile.sv
// Tessellation tile, one patch walked while the next waits
// ============================================================================

module tess_tile
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Patch input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [PATCH_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]   in_tag,

  // Step output
  output logic [1:0]             step_valid,
  output logic [2*W-1:0]         step_data,
  input  logic [1:0]             step_credit,
  input  logic                   step_hold,

  // Scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset    = ~reset_n;
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Patch setup
  // --------------------------------------------------------------------------

  logic                   advance;
  logic                   setup_valid;
  logic                   setup_take;
  logic                   setup_domain;
  logic [TAG_WIDTH-1:0]   setup_tag;
  logic [3:0][6:0]        setup_edge_count;
  logic [3:0][20:0]       setup_edge_reciprocal;
  logic [1:0][6:0]        setup_inner_count;
  logic [1:0][20:0]       setup_inner_reciprocal;
  logic [5:0]             setup_inner_u_length;
  logic [5:0]             setup_inner_v_length;
  logic [8:0]             setup_outer_size;
  logic [8:0]             setup_inner_size;
  logic [INDEX_WIDTH-1:0] setup_point_total;

  tile_setup u_setup (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_tag          (in_tag),
    .result_valid    (setup_valid),
    .result_take     (setup_take),
    .result_domain   (setup_domain),
    .result_tag      (setup_tag),
    .edge_count      (setup_edge_count),
    .edge_reciprocal (setup_edge_reciprocal),
    .inner_count     (setup_inner_count),
    .inner_reciprocal(setup_inner_reciprocal),
    .inner_u_length  (setup_inner_u_length),
    .inner_v_length  (setup_inner_v_length),
    .outer_size      (setup_outer_size),
    .inner_size      (setup_inner_size),
    .point_total     (setup_point_total)
  );

  // --------------------------------------------------------------------------
  // Ring walker
  // --------------------------------------------------------------------------

  logic                   patch_domain;
  logic [TAG_WIDTH-1:0]   patch_tag;
  logic [3:0][6:0]        patch_edge_count;
  logic [3:0][20:0]       patch_edge_reciprocal;
  logic [1:0][6:0]        patch_inner_count;
  logic [1:0][20:0]       patch_inner_reciprocal;
  logic [INDEX_WIDTH-1:0] patch_point_total;

  logic                   step_valid_walk;
  logic                   step_outer_first;
  logic                   step_pair;
  logic                   step_final;
  logic                   step_first_patch;
  logic                   step_first_pass;
  logic                   step_outer_edge;
  logic                   step_outer_wrap;
  logic                   step_inner_wrap;
  logic                   step_backward;
  logic                   step_corner;
  logic [5:0]             step_ring;
  logic [1:0]             step_side;
  logic [6:0]             step_i;
  logic [6:0]             step_j;
  logic [INDEX_WIDTH-1:0] step_outer_index;
  logic [INDEX_WIDTH-1:0] step_inner_index;
  logic [INDEX_WIDTH-1:0] step_outer_base;
  logic [INDEX_WIDTH-1:0] step_inner_base;

  tile_walker u_walker (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .advance               (advance),
    .setup_valid           (setup_valid),
    .setup_take            (setup_take),
    .setup_domain          (setup_domain),
    .setup_tag             (setup_tag),
    .setup_edge_count      (setup_edge_count),
    .setup_edge_reciprocal (setup_edge_reciprocal),
    .setup_inner_count     (setup_inner_count),
    .setup_inner_reciprocal(setup_inner_reciprocal),
    .setup_inner_u_length  (setup_inner_u_length),
    .setup_inner_v_length  (setup_inner_v_length),
    .setup_outer_size      (setup_outer_size),
    .setup_inner_size      (setup_inner_size),
    .setup_point_total     (setup_point_total),
    .patch_domain          (patch_domain),
    .patch_tag             (patch_tag),
    .patch_edge_count      (patch_edge_count),
    .patch_edge_reciprocal (patch_edge_reciprocal),
    .patch_inner_count     (patch_inner_count),
    .patch_inner_reciprocal(patch_inner_reciprocal),
    .patch_point_total     (patch_point_total),
    .step_valid            (step_valid_walk),
    .step_outer_first      (step_outer_first),
    .step_pair             (step_pair),
    .step_final            (step_final),
    .step_first_patch      (step_first_patch),
    .step_first_pass       (step_first_pass),
    .step_outer_edge       (step_outer_edge),
    .step_outer_wrap       (step_outer_wrap),
    .step_inner_wrap       (step_inner_wrap),
    .step_backward         (step_backward),
    .step_corner           (step_corner),
    .step_ring             (step_ring),
    .step_side             (step_side),
    .step_i                (step_i),
    .step_j                (step_j),
    .step_outer_index      (step_outer_index),
    .step_inner_index      (step_inner_index),
    .step_outer_base       (step_outer_base),
    .step_inner_base       (step_inner_base)
  );

  // --------------------------------------------------------------------------
  // Vertices and point unit
  // --------------------------------------------------------------------------

  logic                        vertex_valid;
  logic                        vertex_outer_first;
  logic                        vertex_pair;
  logic                        vertex_final;
  logic [3:0]                  vertex_new;
  logic [3:0][INDEX_WIDTH-1:0] vertex_index;
  logic [TAG_WIDTH-1:0]        vertex_tag;
  logic [INDEX_WIDTH-1:0]      vertex_total;
  logic [1:0]                  lane_edge;
  logic [1:0]                  lane_corner;
  logic [1:0][6:0]             lane_along_position;
  logic [1:0][6:0]             lane_along_count;
  logic [1:0][20:0]            lane_along_reciprocal;
  logic [1:0]                  point_side;
  logic                        point_domain;
  logic [6:0]                  ring_position;
  logic [6:0]                  ring_count;
  logic [20:0]                 ring_reciprocal;
  logic [1:0][15:0]            lane_u;
  logic [1:0][15:0]            lane_v;

  tile_vertex u_vertex (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .advance               (advance),
    .patch_domain          (patch_domain),
    .patch_tag             (patch_tag),
    .patch_edge_count      (patch_edge_count),
    .patch_edge_reciprocal (patch_edge_reciprocal),
    .patch_inner_count     (patch_inner_count),
    .patch_inner_reciprocal(patch_inner_reciprocal),
    .patch_point_total     (patch_point_total),
    .step_valid            (step_valid_walk),
    .step_outer_first      (step_outer_first),
    .step_pair             (step_pair),
    .step_final            (step_final),
    .step_first_patch      (step_first_patch),
    .step_first_pass       (step_first_pass),
    .step_outer_edge       (step_outer_edge),
    .step_outer_wrap       (step_outer_wrap),
    .step_inner_wrap       (step_inner_wrap),
    .step_backward         (step_backward),
    .step_corner           (step_corner),
    .step_ring             (step_ring),
    .step_side             (step_side),
    .step_i                (step_i),
    .step_j                (step_j),
    .step_outer_index      (step_outer_index),
    .step_inner_index      (step_inner_index),
    .step_outer_base       (step_outer_base),
    .step_inner_base       (step_inner_base),
    .vertex_valid          (vertex_valid),
    .vertex_outer_first    (vertex_outer_first),
    .vertex_pair           (vertex_pair),
    .vertex_final          (vertex_final),
    .vertex_new            (vertex_new),
    .vertex_index          (vertex_index),
    .vertex_tag            (vertex_tag),
    .vertex_total          (vertex_total),
    .lane_edge             (lane_edge),
    .lane_corner           (lane_corner),
    .lane_along_position   (lane_along_position),
    .lane_along_count      (lane_along_count),
    .lane_along_reciprocal (lane_along_reciprocal),
    .point_side            (point_side),
    .point_domain          (point_domain),
    .ring_position         (ring_position),
    .ring_count            (ring_count),
    .ring_reciprocal       (ring_reciprocal)
  );

  tile_point u_point (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .advance              (advance),
    .lane_edge            (lane_edge),
    .lane_corner          (lane_corner),
    .lane_along_position  (lane_along_position),
    .lane_along_count     (lane_along_count),
    .lane_along_reciprocal(lane_along_reciprocal),
    .point_side           (point_side),
    .point_domain         (point_domain),
    .ring_position        (ring_position),
    .ring_count           (ring_count),
    .ring_reciprocal      (ring_reciprocal),
    .lane_u               (lane_u),
    .lane_v               (lane_v)
  );

  // --------------------------------------------------------------------------
  // Stitcher and step buffer
  // --------------------------------------------------------------------------

  logic [1:0]        steps_valid;
  logic [1:0][W-1:0] steps_word;

  tile_stitcher u_stitcher (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .vertex_valid      (vertex_valid),
    .vertex_outer_first(vertex_outer_first),
    .vertex_pair       (vertex_pair),
    .vertex_final      (vertex_final),
    .vertex_new        (vertex_new),
    .vertex_index      (vertex_index),
    .vertex_tag        (vertex_tag),
    .vertex_total      (vertex_total),
    .lane_u            (lane_u),
    .lane_v            (lane_v),
    .steps_valid       (steps_valid),
    .steps_word        (steps_word)
  );

  tile_step_buffer u_step_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .advance    (advance),
    .steps_valid(steps_valid),
    .steps_word (steps_word),
    .step_valid (step_valid),
    .step_data  (step_data),
    .step_credit(step_credit),
    .step_hold  (step_hold)
  );

endmodule
