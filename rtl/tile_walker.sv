// ============================================================================
// tile_walker.sv
// Patch registers and the ring merge walk
// ============================================================================

module tile_walker
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   advance,

  // Setup result
  input  logic                   setup_valid,
  output logic                   setup_take,
  input  logic                   setup_domain,
  input  logic [TAG_WIDTH-1:0]   setup_tag,
  input  logic [3:0][6:0]        setup_edge_count,
  input  logic [3:0][20:0]       setup_edge_reciprocal,
  input  logic [1:0][6:0]        setup_inner_count,
  input  logic [1:0][20:0]       setup_inner_reciprocal,
  input  logic [5:0]             setup_inner_u_length,
  input  logic [5:0]             setup_inner_v_length,
  input  logic [8:0]             setup_outer_size,
  input  logic [8:0]             setup_inner_size,
  input  logic [INDEX_WIDTH-1:0] setup_point_total,

  // Patch registers
  output logic                   patch_domain,
  output logic [TAG_WIDTH-1:0]   patch_tag,
  output logic [3:0][6:0]        patch_edge_count,
  output logic [3:0][20:0]       patch_edge_reciprocal,
  output logic [1:0][6:0]        patch_inner_count,
  output logic [1:0][20:0]       patch_inner_reciprocal,
  output logic [INDEX_WIDTH-1:0] patch_point_total,

  // Decisions of one clock
  output logic                   step_valid,
  output logic                   step_outer_first,
  output logic                   step_pair,
  output logic                   step_final,
  output logic                   step_first_patch,
  output logic                   step_first_pass,
  output logic                   step_outer_edge,
  output logic                   step_outer_wrap,
  output logic                   step_inner_wrap,
  output logic                   step_backward,
  output logic                   step_corner,
  output logic [5:0]             step_ring,
  output logic [1:0]             step_side,
  output logic [6:0]             step_i,
  output logic [6:0]             step_j,
  output logic [INDEX_WIDTH-1:0] step_outer_index,
  output logic [INDEX_WIDTH-1:0] step_inner_index,
  output logic [INDEX_WIDTH-1:0] step_outer_base,
  output logic [INDEX_WIDTH-1:0] step_inner_base
);

  // --------------------------------------------------------------------------
  // Patch registers
  // --------------------------------------------------------------------------

  logic walking;
  logic patch_clk;

  assign setup_take = advance & ~walking & setup_valid;

  clock_gate u_patch_gate (
    .clk      (clk),
    .enable   (setup_take | reset),
    .scan_en  (scan_en),
    .gated_clk(patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    if (reset) begin
      patch_domain           <= 1'b0;
      patch_tag              <= '0;
      patch_edge_count       <= '0;
      patch_edge_reciprocal  <= '0;
      patch_inner_count      <= '0;
      patch_inner_reciprocal <= '0;
      patch_point_total      <= '0;
    end else begin
      patch_domain           <= setup_domain;
      patch_tag              <= setup_tag;
      patch_edge_count       <= setup_edge_count;
      patch_edge_reciprocal  <= setup_edge_reciprocal;
      patch_inner_count      <= setup_inner_count;
      patch_inner_reciprocal <= setup_inner_reciprocal;
      patch_point_total      <= setup_point_total;
    end
  end

  // --------------------------------------------------------------------------
  // Walk state
  // --------------------------------------------------------------------------

  logic                   first_patch;
  logic                   first_pass;
  logic                   outer_edge;
  logic                   last_pass;
  logic [5:0]             ring;
  logic [1:0]             side;
  logic [6:0]             length_a;
  logic [6:0]             length_b;
  logic [6:0]             i;
  logic [6:0]             j;
  logic [6:0]             rest_i;
  logic [6:0]             rest_j;
  logic                   outer_done;
  logic                   outer_last;
  logic                   inner_done;
  logic                   inner_last;
  logic                   balance_negative;
  logic signed [15:0]     balance_outer;
  logic signed [15:0]     balance_inner;
  logic signed [15:0]     balance_turn;
  logic [5:0]             outer_u;
  logic [5:0]             outer_v;
  logic [5:0]             inner_u;
  logic [5:0]             inner_v;
  logic [INDEX_WIDTH-1:0] outer_index;
  logic [INDEX_WIDTH-1:0] inner_index;
  logic [INDEX_WIDTH-1:0] outer_base;
  logic [INDEX_WIDTH-1:0] inner_base;
  logic [8:0]             inner_size;

  // --------------------------------------------------------------------------
  // Merge decisions
  // --------------------------------------------------------------------------

  // balance = (2j + 1) a - (2i + 1) b, so the outer ring advances while it is
  // not negative. The balances after one outer or one inner advance are kept
  // in their own registers, so both decisions of a clock come from register
  // signs. Two decisions are taken in one clock when they advance different
  // rings of one side. The first triangle of a patch goes alone because it
  // may name three new points.
  logic                   last_side;
  logic                   inner_line_u;
  logic                   inner_line_v;
  logic                   backward;
  logic                   outer_wrap;
  logic                   inner_wrap;
  logic                   outer_first;
  logic                   pair_outer_inner;
  logic                   pair_inner_outer;
  logic                   pair;
  logic                   advance_outer;
  logic                   advance_inner;
  logic                   side_end;
  logic                   final_step;

  assign last_side     = patch_domain ? (side == 2'd2) : (side == 2'd3);
  assign inner_line_u  = ~patch_domain & last_pass & (inner_v == 6'd0) & (inner_u != 6'd0);
  assign inner_line_v  = ~patch_domain & last_pass & (inner_u == 6'd0) & (inner_v != 6'd0);
  assign backward      = (inner_line_u & (side == 2'd2)) | (inner_line_v & (side == 2'd3));
  assign outer_wrap    = last_side & outer_last;
  assign inner_wrap    = last_side & ~last_pass & inner_last;

  assign outer_first      = inner_done | (~outer_done & ~balance_negative);
  assign pair_outer_inner = outer_first & ~inner_done & (outer_last | balance_outer[15]);
  assign pair_inner_outer = ~outer_first & ~outer_done & (inner_last | ~balance_inner[15]);
  assign pair             = ~first_patch & (pair_outer_inner | pair_inner_outer);
  assign advance_outer    = outer_first | pair;
  assign advance_inner    = ~outer_first | pair;
  assign side_end         = pair ? (outer_last & inner_last)
                          : outer_first ? (outer_last & inner_done)
                          : (outer_done & inner_last);
  assign final_step       = side_end & last_side & last_pass;

  // --------------------------------------------------------------------------
  // Next side and next pass
  // --------------------------------------------------------------------------

  logic [1:0] next_side;
  logic [6:0] next_a;
  logic [6:0] next_b;
  logic [5:0] pass_u;
  logic [5:0] pass_v;
  logic [8:0] pass_size;
  logic       pass_innermost;

  assign next_side = side + 2'd1;
  assign next_a    = outer_edge ? patch_edge_count[next_side]
                   : {1'b0, next_side[0] ? outer_v : outer_u};
  assign next_b    = {1'b0, next_side[0] ? inner_v : inner_u};

  assign pass_u         = inner_u - 6'd2;
  assign pass_v         = inner_v - 6'd2;
  assign pass_innermost = (pass_u == 6'd0) | (pass_v == 6'd0);

  always_comb begin
    if (patch_domain) begin
      pass_size = pass_innermost ? 9'd1 : 9'(3 * pass_u);
    end else if (pass_innermost) begin
      pass_size = 9'(pass_u) + 9'(pass_v) + 9'd1;
    end else begin
      pass_size = {9'(pass_u) + 9'(pass_v)} << 1;
    end
  end

  // --------------------------------------------------------------------------
  // Balances
  // --------------------------------------------------------------------------

  logic               side_start;
  logic [6:0]         start_a;
  logic [6:0]         start_b;
  logic signed [9:0]  start_outer;
  logic signed [9:0]  start_inner;
  logic signed [9:0]  start_turn;
  logic signed [15:0] twice_a;
  logic signed [15:0] twice_b;
  logic signed [15:0] outer_then_outer;
  logic signed [15:0] outer_then_inner;
  logic signed [15:0] inner_then_outer;
  logic signed [15:0] inner_then_inner;
  logic signed [15:0] pair_then_outer;
  logic signed [15:0] pair_then_inner;

  assign side_start = setup_take | (walking & side_end);

  always_comb begin
    if (!walking) begin
      start_a = setup_edge_count[0];
      start_b = {1'b0, setup_inner_u_length};
    end else if (last_side) begin
      start_a = {1'b0, inner_u};
      start_b = {1'b0, pass_u};
    end else begin
      start_a = next_a;
      start_b = next_b;
    end
  end

  // Side start: a - 3b, 3a - b and the turn 2a - 2b of a pair
  assign start_outer = 10'(start_a) - 10'(start_b) - 10'({start_b, 1'b0});
  assign start_inner = 10'({start_a, 1'b0}) + 10'(start_a) - 10'(start_b);
  assign start_turn  = 10'({start_a, 1'b0}) - 10'({start_b, 1'b0});

  assign twice_a          = 16'({length_a, 1'b0});
  assign twice_b          = 16'({length_b, 1'b0});
  assign outer_then_outer = balance_outer - twice_b;
  assign outer_then_inner = balance_outer + twice_a;
  assign inner_then_outer = balance_inner - twice_b;
  assign inner_then_inner = balance_inner + twice_a;
  assign pair_then_outer  = balance_outer + balance_turn;
  assign pair_then_inner  = balance_inner + balance_turn;

  // --------------------------------------------------------------------------
  // Side state
  // --------------------------------------------------------------------------

  logic walk_clk;

  clock_gate u_walk_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      length_a         <= '0;
      length_b         <= '0;
      i                <= '0;
      j                <= '0;
      rest_i           <= '0;
      rest_j           <= '0;
      outer_done       <= 1'b0;
      outer_last       <= 1'b0;
      inner_done       <= 1'b0;
      inner_last       <= 1'b0;
      balance_negative <= 1'b0;
      balance_outer    <= '0;
      balance_inner    <= '0;
      balance_turn     <= '0;
    end else if (side_start) begin
      length_a         <= start_a;
      length_b         <= start_b;
      i                <= '0;
      j                <= '0;
      rest_i           <= start_a;
      rest_j           <= start_b;
      outer_done       <= (start_a == 7'd0);
      outer_last       <= (start_a == 7'd1);
      inner_done       <= (start_b == 7'd0);
      inner_last       <= (start_b == 7'd1);
      balance_negative <= (start_a < start_b);
      balance_outer    <= 16'(start_outer);
      balance_inner    <= 16'(start_inner);
      balance_turn     <= 16'(start_turn);
    end else if (walking) begin
      i      <= i + 7'(advance_outer);
      j      <= j + 7'(advance_inner);
      rest_i <= rest_i - 7'(advance_outer);
      rest_j <= rest_j - 7'(advance_inner);
      if (advance_outer) begin
        outer_done <= outer_last;
        outer_last <= (rest_i == 7'd2);
      end
      if (advance_inner) begin
        inner_done <= inner_last;
        inner_last <= (rest_j == 7'd2);
      end
      if (pair) begin
        balance_negative <= outer_then_inner[15];
        balance_outer    <= pair_then_outer;
        balance_inner    <= pair_then_inner;
      end else if (outer_first) begin
        balance_negative <= balance_outer[15];
        balance_outer    <= outer_then_outer;
        balance_inner    <= outer_then_inner;
      end else begin
        balance_negative <= balance_inner[15];
        balance_outer    <= inner_then_outer;
        balance_inner    <= inner_then_inner;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      walking     <= 1'b0;
      first_patch <= 1'b0;
      first_pass  <= 1'b0;
      outer_edge  <= 1'b0;
      last_pass   <= 1'b0;
      ring        <= '0;
      side        <= '0;
      outer_u     <= '0;
      outer_v     <= '0;
      inner_u     <= '0;
      inner_v     <= '0;
      outer_index <= '0;
      inner_index <= '0;
      outer_base  <= '0;
      inner_base  <= '0;
      inner_size  <= '0;
    end else if (setup_take) begin
      walking     <= 1'b1;
      first_patch <= 1'b1;
      first_pass  <= 1'b1;
      outer_edge  <= 1'b1;
      last_pass   <= (setup_inner_u_length == 6'd0) | (setup_inner_v_length == 6'd0);
      ring        <= '0;
      side        <= '0;
      outer_u     <= '0;
      outer_v     <= '0;
      inner_u     <= setup_inner_u_length;
      inner_v     <= setup_inner_v_length;
      outer_index <= '0;
      inner_index <= 13'(setup_outer_size);
      outer_base  <= '0;
      inner_base  <= 13'(setup_outer_size);
      inner_size  <= setup_inner_size;
    end else if (walking) begin
      first_patch <= 1'b0;
      first_pass  <= 1'b0;
      if (side_end & last_side) begin
        // The inner ring becomes the outer one
        walking     <= ~last_pass;
        first_pass  <= 1'b1;
        outer_edge  <= 1'b0;
        last_pass   <= pass_innermost;
        ring        <= ring + 6'd1;
        side        <= '0;
        outer_u     <= inner_u;
        outer_v     <= inner_v;
        inner_u     <= pass_u;
        inner_v     <= pass_v;
        outer_index <= inner_base;
        inner_index <= inner_base + 13'(inner_size);
        outer_base  <= inner_base;
        inner_base  <= inner_base + 13'(inner_size);
        inner_size  <= pass_size;
      end else begin
        if (side_end) begin
          side <= next_side;
        end
        // A closed ring ends back on its first point
        if (advance_outer) begin
          outer_index <= outer_wrap ? outer_base : outer_index + 13'd1;
        end
        if (advance_inner) begin
          inner_index <= inner_wrap ? inner_base
                       : backward ? inner_index - 13'd1
                       : inner_index + 13'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision register
  // --------------------------------------------------------------------------

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      step_valid       <= 1'b0;
      step_outer_first <= 1'b0;
      step_pair        <= 1'b0;
      step_final       <= 1'b0;
      step_first_patch <= 1'b0;
      step_first_pass  <= 1'b0;
      step_outer_edge  <= 1'b0;
      step_outer_wrap  <= 1'b0;
      step_inner_wrap  <= 1'b0;
      step_backward    <= 1'b0;
      step_corner      <= 1'b0;
      step_ring        <= '0;
      step_side        <= '0;
      step_i           <= '0;
      step_j           <= '0;
      step_outer_index <= '0;
      step_inner_index <= '0;
      step_outer_base  <= '0;
      step_inner_base  <= '0;
    end else begin
      step_valid       <= walking;
      step_outer_first <= outer_first;
      step_pair        <= pair;
      step_final       <= final_step;
      step_first_patch <= first_patch;
      step_first_pass  <= first_pass;
      step_outer_edge  <= outer_edge;
      step_outer_wrap  <= outer_wrap;
      step_inner_wrap  <= inner_wrap;
      step_backward    <= backward;
      step_corner      <= inner_last;
      step_ring        <= ring;
      step_side        <= side;
      step_i           <= i;
      step_j           <= j;
      step_outer_index <= outer_index;
      step_inner_index <= inner_index;
      step_outer_base  <= outer_base;
      step_inner_base  <= inner_base;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Two merge decisions of one side that advance different rings are taken
  // in the same clock, checked against the merge rule in its product form.
  logic        check_outer_first;
  logic [6:0]  check_i;
  logic [6:0]  check_j;
  logic        check_second;
  logic        check_second_outer;

  assign check_outer_first  = (j == length_b)
                            | ((i < length_a) & ((2 * i + 1) * length_b <= (2 * j + 1) * length_a));
  assign check_i            = i + 7'(check_outer_first);
  assign check_j            = j + {6'b0, ~check_outer_first};
  assign check_second       = ~((check_i == length_a) & (check_j == length_b));
  assign check_second_outer = (check_j == length_b)
                            | ((check_i < length_a)
                               & ((2 * check_i + 1) * length_b <= (2 * check_j + 1) * length_a));

  // Checks start once the reset has been low for four edges. A random start
  // can hold the reset copies low for three edges at most, and by the fourth
  // the tiles behind them have been reset too. The flags feed only the
  // assertions.
  bit [2:0] reset_edges  = 3'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed && walking && advance && !setup_take) begin
      assert (outer_first == check_outer_first);
      if (!first_patch && check_second && check_second_outer != check_outer_first) begin
        assert (pair);
      end
    end
  end

endmodule
