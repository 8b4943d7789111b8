// ============================================================================
// tile_point.sv
// Point unit, u and v of two new points a clock
// ============================================================================

module tile_point (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 advance,

  // Operands
  input  logic [1:0]           lane_edge,
  input  logic [1:0]           lane_corner,
  input  logic [1:0][6:0]      lane_along_position,
  input  logic [1:0][6:0]      lane_along_count,
  input  logic [1:0][20:0]     lane_along_reciprocal,
  input  logic [1:0]           point_side,
  input  logic                 point_domain,
  input  logic [6:0]           ring_position,
  input  logic [6:0]           ring_count,
  input  logic [20:0]          ring_reciprocal,

  // Coordinates, seven clocks later
  output logic [1:0][15:0]     lane_u,
  output logic [1:0][15:0]     lane_v
);

  localparam logic [15:0] ONE = 16'd32768;

  // --------------------------------------------------------------------------
  // Position functions
  // --------------------------------------------------------------------------

  logic [1:0][15:0] along;
  logic [15:0]      across;

  for (genvar lane = 0; lane < 2; lane++) begin : g_along
    tile_position u_along (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .advance   (advance),
      .position  (lane_along_position[lane]),
      .count     (lane_along_count[lane]),
      .reciprocal(lane_along_reciprocal[lane]),
      .coordinate(along[lane])
    );
  end

  tile_position u_across (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .position  (ring_position),
    .count     (ring_count),
    .reciprocal(ring_reciprocal),
    .coordinate(across)
  );

  // --------------------------------------------------------------------------
  // Shape delay
  // --------------------------------------------------------------------------

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // Edge flags, side and domain wait for the four position stages and the
  // two stages of the two-thirds multiply.
  logic [5:0][1:0] delay_edge;
  logic [5:0][1:0] delay_corner;
  logic [5:0][1:0] delay_side;
  logic [5:0]      delay_domain;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      delay_edge   <= '0;
      delay_corner <= '0;
      delay_side   <= '0;
      delay_domain <= '0;
    end else begin
      delay_edge   <= {delay_edge[4:0], lane_edge};
      delay_corner <= {delay_corner[4:0], lane_corner};
      delay_side   <= {delay_side[4:0], point_side};
      delay_domain <= {delay_domain[4:0], point_domain};
    end
  end

  // --------------------------------------------------------------------------
  // Two-thirds multiply, q = (c * 43691 + 32768) >> 16
  // --------------------------------------------------------------------------

  logic [23:0]      partial_low;
  logic [23:0]      partial_high;
  logic [1:0][15:0] partial_along;
  logic [15:0]      partial_across;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      partial_low    <= '0;
      partial_high   <= '0;
      partial_along  <= '0;
      partial_across <= '0;
    end else begin
      partial_low    <= 24'(across * 8'hAB);
      partial_high   <= 24'(across * 8'hAA);
      partial_along  <= along;
      partial_across <= across;
    end
  end

  logic [31:0]      thirds_sum;
  logic [15:0]      two_thirds;
  logic [1:0][15:0] final_along;
  logic [15:0]      final_across;

  assign thirds_sum = 32'(partial_low) + {partial_high, 8'd0} + 32'd32768;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      two_thirds   <= '0;
      final_along  <= '0;
      final_across <= '0;
    end else begin
      two_thirds   <= thirds_sum[31:16];
      final_along  <= partial_along;
      final_across <= partial_across;
    end
  end

  // --------------------------------------------------------------------------
  // Coordinates
  // --------------------------------------------------------------------------

  logic [1:0]  shape_edge;
  logic [1:0]  shape_corner;
  logic [1:0]  shape_side;
  logic        shape_domain;
  logic [15:0] across_mirror;

  assign shape_edge    = delay_edge[5];
  assign shape_corner  = delay_corner[5];
  assign shape_side    = delay_side[5];
  assign shape_domain  = delay_domain[5];
  assign across_mirror = ONE - final_across;

  logic [1:0][15:0] mirror;
  logic [1:0][15:0] offset;
  logic [1:0][15:0] rest;
  logic [15:0]      corner_rest;
  logic [1:0][15:0] next_u;
  logic [1:0][15:0] next_v;

  // Triangle ring points are q + d and 1 - 2q - d with d = p(r + t) - p(r).
  // A corner is formed as the first point of the next side, because the end
  // of a side rounds differently.
  assign corner_rest = ONE - {two_thirds[14:0], 1'b0};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      mirror[lane] = ONE - final_along[lane];
      if (shape_corner[lane]) begin
        offset[lane] = corner_rest;
        rest[lane]   = two_thirds;
      end else begin
        offset[lane] = two_thirds + final_along[lane] - final_across;
        rest[lane]   = ONE - {two_thirds[14:0], 1'b0} - final_along[lane] + final_across;
      end

      if (shape_edge[lane]) begin
        case ({shape_domain, shape_side})
          3'b000:  {next_u[lane], next_v[lane]} = {final_along[lane], 16'd0};
          3'b001:  {next_u[lane], next_v[lane]} = {ONE, final_along[lane]};
          3'b010:  {next_u[lane], next_v[lane]} = {mirror[lane], ONE};
          3'b011:  {next_u[lane], next_v[lane]} = {16'd0, mirror[lane]};
          3'b100:  {next_u[lane], next_v[lane]} = {final_along[lane], 16'd0};
          3'b101:  {next_u[lane], next_v[lane]} = {mirror[lane], final_along[lane]};
          default: {next_u[lane], next_v[lane]} = {16'd0, mirror[lane]};
        endcase
      end else begin
        case ({shape_domain, shape_side})
          3'b000:  {next_u[lane], next_v[lane]} = {final_along[lane], final_across};
          3'b001:  {next_u[lane], next_v[lane]} = {across_mirror, final_along[lane]};
          3'b010:  {next_u[lane], next_v[lane]} = {mirror[lane], across_mirror};
          3'b011:  {next_u[lane], next_v[lane]} = {final_across, mirror[lane]};
          3'b100:  {next_u[lane], next_v[lane]} = {offset[lane], two_thirds};
          3'b101:  {next_u[lane], next_v[lane]} = {rest[lane], offset[lane]};
          default: {next_u[lane], next_v[lane]} = {two_thirds, rest[lane]};
        endcase
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      lane_u <= '0;
      lane_v <= '0;
    end else begin
      lane_u <= next_u;
      lane_v <= next_v;
    end
  end

endmodule
