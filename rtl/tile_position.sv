// ============================================================================
// tile_position.sv
// Pipelined position function of one subdivided edge
// ============================================================================

module tile_position (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [6:0]  position,
  input  logic [6:0]  count,
  input  logic [20:0] reciprocal,
  output logic [15:0] coordinate
);

  localparam logic [15:0] ONE  = 16'd32768;
  localparam logic [15:0] HALF = 16'd16384;

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // --------------------------------------------------------------------------
  // Distance from the nearer end
  // --------------------------------------------------------------------------

  // The nearer end is at most 31 segments away, so five bits are enough.
  logic [7:0]  doubled;
  logic        lower;
  logic        middle;
  logic [6:0]  distance;

  assign doubled  = {position, 1'b0};
  assign lower    = doubled < {1'b0, count};
  assign middle   = doubled == {1'b0, count};
  assign distance = lower ? position : count - position;

  logic        select_lower;
  logic        select_middle;
  logic [4:0]  select_distance;
  logic [20:0] select_reciprocal;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      select_lower      <= 1'b0;
      select_middle     <= 1'b0;
      select_distance   <= '0;
      select_reciprocal <= '0;
    end else begin
      select_lower      <= lower;
      select_middle     <= middle;
      select_distance   <= distance[4:0];
      select_reciprocal <= reciprocal;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply: two partial sums, then their sum with the rounding term
  // --------------------------------------------------------------------------

  logic        partial_lower;
  logic        partial_middle;
  logic [22:0] partial_low;
  logic [22:0] partial_high;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      partial_lower  <= 1'b0;
      partial_middle <= 1'b0;
      partial_low    <= '0;
      partial_high   <= '0;
    end else begin
      partial_lower  <= select_lower;
      partial_middle <= select_middle;
      partial_low    <= 23'(select_distance[2:0] * select_reciprocal) + 23'd16;
      partial_high   <= 23'(select_distance[4:3] * select_reciprocal);
    end
  end

  logic        product_lower;
  logic        product_middle;
  logic [25:0] product;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      product_lower  <= 1'b0;
      product_middle <= 1'b0;
      product        <= '0;
    end else begin
      product_lower  <= partial_lower;
      product_middle <= partial_middle;
      product        <= 26'(partial_low) + {partial_high, 3'b000};
    end
  end

  // --------------------------------------------------------------------------
  // Mirror
  // --------------------------------------------------------------------------

  logic [20:0] rounded;

  assign rounded = product[25:5];

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      coordinate <= '0;
    end else if (product_middle) begin
      coordinate <= HALF;
    end else if (product_lower) begin
      coordinate <= rounded[15:0];
    end else begin
      coordinate <= ONE - rounded[15:0];
    end
  end

endmodule
