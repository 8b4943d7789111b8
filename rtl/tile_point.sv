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

  logic [23:0]      third_low;
  logic [23:0]      third_high;
  logic [1:0][15:0] third_along;
  logic [15:0]      third_across;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      third_low    <= '0;
      third_high   <= '0;
      third_along  <= '0;
      third_across <= '0;
    end else begin
      third_low    <= 24'(across * 8'hAB);
      third_high   <= 24'(across * 8'hAA);
      third_along  <= along;
      third_across <= across;
    end
  end

  logic [31:0]      sum_third;
  logic [15:0]      ring_third;
  logic [1:0][15:0] ring_along;
  logic [15:0]      ring_across;

  assign sum_third = 32'(third_low) + {third_high, 8'd0} + 32'd32768;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      ring_third  <= '0;
      ring_along  <= '0;
      ring_across <= '0;
    end else begin
      ring_third  <= sum_third[31:16];
      ring_along  <= third_along;
      ring_across <= third_across;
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
  assign across_mirror = ONE - ring_across;

  logic [1:0][15:0] mirror;
  logic [1:0][15:0] offset;
  logic [1:0][15:0] rest;
  logic [15:0]      corner_rest;

  // Triangle ring points are q + d and 1 - 2q - d with d = p(r + t) - p(r).
  // A corner is formed as the first point of the next side, because the end
  // of a side rounds differently.
  assign corner_rest = ONE - {ring_third[14:0], 1'b0};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      mirror[lane] = ONE - ring_along[lane];
      if (shape_corner[lane]) begin
        offset[lane] = corner_rest;
        rest[lane]   = ring_third;
      end else begin
        offset[lane] = ring_third + ring_along[lane] - ring_across;
        rest[lane]   = ONE - {ring_third[14:0], 1'b0} - ring_along[lane] + ring_across;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      lane_u <= '0;
      lane_v <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (shape_edge[lane]) begin
          case ({shape_domain, shape_side})
            3'b000:  begin lane_u[lane] <= ring_along[lane]; lane_v[lane] <= '0;               end
            3'b001:  begin lane_u[lane] <= ONE;              lane_v[lane] <= ring_along[lane]; end
            3'b010:  begin lane_u[lane] <= mirror[lane];     lane_v[lane] <= ONE;              end
            3'b011:  begin lane_u[lane] <= '0;               lane_v[lane] <= mirror[lane];     end
            3'b100:  begin lane_u[lane] <= ring_along[lane]; lane_v[lane] <= '0;               end
            3'b101:  begin lane_u[lane] <= mirror[lane];     lane_v[lane] <= ring_along[lane]; end
            default: begin lane_u[lane] <= '0;               lane_v[lane] <= mirror[lane];     end
          endcase
        end else begin
          case ({shape_domain, shape_side})
            3'b000:  begin lane_u[lane] <= ring_along[lane]; lane_v[lane] <= ring_across;      end
            3'b001:  begin lane_u[lane] <= across_mirror;    lane_v[lane] <= ring_along[lane]; end
            3'b010:  begin lane_u[lane] <= mirror[lane];     lane_v[lane] <= across_mirror;    end
            3'b011:  begin lane_u[lane] <= ring_across;      lane_v[lane] <= mirror[lane];     end
            3'b100:  begin lane_u[lane] <= offset[lane];     lane_v[lane] <= ring_third;       end
            3'b101:  begin lane_u[lane] <= rest[lane];       lane_v[lane] <= offset[lane];     end
            default: begin lane_u[lane] <= ring_third;       lane_v[lane] <= rest[lane];       end
          endcase
        end
      end
    end
  end

endmodule
