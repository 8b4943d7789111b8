// ============================================================================
// tile_setup.sv
// Patch input register, factor setup and ring sizes
// ============================================================================

module tile_setup
  import tess_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Patch port
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [PATCH_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]   in_tag,

  // Result, held until the walker takes it
  output logic                   result_valid,
  input  logic                   result_take,
  output logic                   result_domain,
  output logic [TAG_WIDTH-1:0]   result_tag,
  output logic [3:0][6:0]        edge_count,
  output logic [3:0][20:0]       edge_reciprocal,
  output logic [1:0][6:0]        inner_count,
  output logic [1:0][20:0]       inner_reciprocal,
  output logic [5:0]             inner_u_length,
  output logic [5:0]             inner_v_length,
  output logic [8:0]             outer_size,
  output logic [8:0]             inner_size,
  output logic [INDEX_WIDTH-1:0] point_total
);

  // --------------------------------------------------------------------------
  // Reciprocal tables
  // --------------------------------------------------------------------------

  // T[m] = round(2^20 / m) and the drop to the next entry, as ORed decodes so
  // that the tables map flat. Entry 64 has no drop because its fraction is
  // always zero.
  function automatic logic [20:0] reciprocal_of(input logic [6:0] entry);
    reciprocal_of = '0;
    for (int m = 1; m <= 64; m++) begin
      reciprocal_of = reciprocal_of | ((entry == 7'(m)) ? 21'(((1 << 21) + m) / (2 * m)) : 21'd0);
    end
  endfunction

  function automatic logic [17:0] drop_of(input logic [6:0] entry);
    drop_of = '0;
    for (int m = 1; m < 64; m++) begin
      drop_of = drop_of | ((entry == 7'(m))
                ? 18'(((1 << 21) + m) / (2 * m) - ((1 << 21) + m + 1) / (2 * m + 2)) : 18'd0);
    end
  endfunction

  localparam logic [3:0] FIRST_ISSUE = 4'd1;
  localparam logic [3:0] LAST_ISSUE  = 4'd6;
  localparam logic [3:0] RING_FIRST  = 4'd12;
  localparam logic [3:0] RING_SECOND = 4'd13;
  localparam logic [3:0] RING_THIRD  = 4'd14;
  localparam logic [3:0] RING_FOURTH = 4'd15;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_free;
  logic        input_held;
  logic        input_load;
  logic        input_clk;
  logic        input_release;
  logic        held_next;
  logic [97:0] patch_word;
  logic [3:0]  patch_tag;
  logic [3:0]  phase;
  logic        start;

  assign in_ready   = input_free;
  assign input_load = in_valid & input_free;

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (input_load | reset),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (reset) begin
      patch_word <= '0;
      patch_tag  <= '0;
    end else begin
      patch_word <= in_data[97:0];
      patch_tag  <= in_tag;
    end
  end

  assign input_release = (phase == LAST_ISSUE);
  assign held_next     = input_load | (input_held & ~input_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_held <= 1'b0;
      input_free <= 1'b0;
    end else begin
      input_held <= held_next;
      input_free <= ~held_next;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Factors are issued in phases 1 to 6, their results land in phases 6 to
  // 11 and the ring sizes follow in phases 12 to 15.
  assign start = input_held & (phase == 4'd0) & (~result_valid | result_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (start) begin
      phase <= FIRST_ISSUE;
    end else if (phase == RING_FOURTH) begin
      phase <= '0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Factor pipeline: select
  // --------------------------------------------------------------------------

  logic        issue;
  logic [2:0]  issue_index;
  logic        raw_valid;
  logic [2:0]  raw_index;
  logic [15:0] raw_factor;
  logic        raw_spacing;

  assign issue       = (phase >= FIRST_ISSUE) & (phase <= LAST_ISSUE);
  assign issue_index = 3'(phase - FIRST_ISSUE);

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid   <= 1'b0;
      raw_index   <= '0;
      raw_factor  <= '0;
      raw_spacing <= 1'b0;
    end else begin
      raw_valid   <= issue;
      raw_index   <= issue_index;
      raw_factor  <= patch_word[16*issue_index +: 16];
      raw_spacing <= patch_word[PATCH_SPACING];
    end
  end

  // --------------------------------------------------------------------------
  // Factor pipeline: clamp and count
  // --------------------------------------------------------------------------

  // An inner count of integer spacing rounded up to even is the count of
  // fractional-even spacing, 2 ceil(F / 512). Counts are formed from the raw
  // factor and replaced where it clamps, to keep the increment off the
  // compare.
  logic       clamp_low;
  logic       clamp_high;
  logic       even;
  logic [6:0] integer_count;
  logic [6:0] even_count;
  logic [6:0] count;
  logic [6:0] whole;
  logic [7:0] fraction;

  assign clamp_low     = raw_factor < (raw_spacing ? 16'd512 : 16'd256);
  assign clamp_high    = raw_factor > 16'd16384;
  assign even          = raw_spacing | raw_index[2];
  assign integer_count = raw_factor[14:8] + 7'(raw_factor[7:0] != 8'd0);
  assign even_count    = {raw_factor[14:9] + 6'(raw_factor[8:0] != 9'd0), 1'b0};

  always_comb begin
    if (clamp_high) begin
      count    = 7'd64;
      whole    = 7'd64;
      fraction = 8'd0;
    end else if (clamp_low) begin
      count    = even ? 7'd2 : 7'd1;
      whole    = 7'd2;
      fraction = 8'd0;
    end else begin
      count    = even ? even_count : integer_count;
      whole    = raw_factor[14:8];
      fraction = raw_factor[7:0];
    end
  end

  logic       first_valid;
  logic [2:0] first_index;
  logic [6:0] first_count;
  logic [6:0] first_entry;
  logic [7:0] first_fraction;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid    <= 1'b0;
      first_index    <= '0;
      first_count    <= '0;
      first_entry    <= '0;
      first_fraction <= '0;
    end else begin
      first_valid    <= raw_valid;
      first_index    <= raw_index;
      first_count    <= count;
      first_entry    <= raw_spacing ? whole : count;
      first_fraction <= raw_spacing ? fraction : 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Factor pipeline: table look-up
  // --------------------------------------------------------------------------

  logic        second_valid;
  logic [2:0]  second_index;
  logic [6:0]  second_count;
  logic [20:0] second_reciprocal;
  logic [17:0] second_drop;
  logic [7:0]  second_fraction;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid      <= 1'b0;
      second_index      <= '0;
      second_count      <= '0;
      second_reciprocal <= '0;
      second_drop       <= '0;
      second_fraction   <= '0;
    end else begin
      second_valid      <= first_valid;
      second_index      <= first_index;
      second_count      <= first_count;
      second_reciprocal <= reciprocal_of(first_entry);
      second_drop       <= drop_of(first_entry);
      second_fraction   <= first_fraction;
    end
  end

  // --------------------------------------------------------------------------
  // Factor pipeline: interpolation multiply in two halves
  // --------------------------------------------------------------------------

  logic        half_valid;
  logic [2:0]  half_index;
  logic [6:0]  half_count;
  logic [20:0] half_reciprocal;
  logic [21:0] half_low;
  logic [21:0] half_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid      <= 1'b0;
      half_index      <= '0;
      half_count      <= '0;
      half_reciprocal <= '0;
      half_low        <= '0;
      half_high       <= '0;
    end else begin
      half_valid      <= second_valid;
      half_index      <= second_index;
      half_count      <= second_count;
      half_reciprocal <= second_reciprocal;
      half_low        <= 22'(second_drop * second_fraction[3:0]) + 22'd255;
      half_high       <= 22'(second_drop * second_fraction[7:4]);
    end
  end

  logic        third_valid;
  logic [2:0]  third_index;
  logic [6:0]  third_count;
  logic [20:0] third_reciprocal;
  logic [25:0] third_product;

  always_ff @(posedge clk) begin
    if (reset) begin
      third_valid      <= 1'b0;
      third_index      <= '0;
      third_count      <= '0;
      third_reciprocal <= '0;
      third_product    <= '0;
    end else begin
      third_valid      <= half_valid;
      third_index      <= half_index;
      third_count      <= half_count;
      third_reciprocal <= half_reciprocal;
      third_product    <= 26'(half_low) + {half_high, 4'b0000};
    end
  end

  // --------------------------------------------------------------------------
  // Factor results
  // --------------------------------------------------------------------------

  logic [20:0] interpolated;

  assign interpolated = third_reciprocal - 21'(third_product[25:8]);

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_count       <= '0;
      edge_reciprocal  <= '0;
      inner_count      <= '0;
      inner_reciprocal <= '0;
    end else if (third_valid) begin
      if (third_index[2]) begin
        inner_count[third_index[0]]      <= third_count;
        inner_reciprocal[third_index[0]] <= interpolated;
      end else begin
        edge_count[third_index[1:0]]      <= third_count;
        edge_reciprocal[third_index[1:0]] <= interpolated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_domain <= 1'b0;
      result_tag    <= '0;
    end else if (input_release) begin
      result_domain <= patch_word[PATCH_DOMAIN];
      result_tag    <= patch_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Ring sizes and point total
  // --------------------------------------------------------------------------

  logic [5:0]  last_ring;
  logic [4:0]  ring_less;
  logic [7:0]  inner_sum;
  logic [11:0] side_product;
  logic [9:0]  ring_product;
  logic [6:0]  u_count;
  logic [6:0]  v_count;
  logic        innermost;

  assign u_count   = inner_count[0];
  assign v_count   = result_domain ? inner_count[0] : inner_count[1];
  assign innermost = (inner_u_length == 6'd0) | (inner_v_length == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_ring      <= '0;
      ring_less      <= '0;
      inner_sum      <= '0;
      outer_size     <= '0;
      inner_u_length <= '0;
      inner_v_length <= '0;
    end else if (phase == RING_FIRST) begin
      last_ring      <= (u_count < v_count) ? u_count[6:1] : v_count[6:1];
      ring_less      <= (u_count < v_count) ? 5'(u_count[6:1] - 6'd1) : 5'(v_count[6:1] - 6'd1);
      inner_sum      <= 8'(u_count + v_count);
      outer_size     <= 9'(edge_count[0]) + 9'(edge_count[1]) + 9'(edge_count[2])
                      + (result_domain ? 9'd0 : 9'(edge_count[3]));
      inner_u_length <= 6'(u_count - 7'd2);
      inner_v_length <= 6'(v_count - 7'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_product <= '0;
      ring_product <= '0;
      inner_size   <= '0;
    end else if (phase == RING_SECOND) begin
      side_product <= 12'(inner_sum * ring_less);
      ring_product <= 10'(last_ring * ring_less);
      if (result_domain) begin
        inner_size <= innermost ? 9'd1 : 9'(3 * inner_u_length);
      end else if (innermost) begin
        inner_size <= 9'(inner_u_length) + 9'(inner_v_length) + 9'd1;
      end else begin
        inner_size <= {9'(inner_u_length) + 9'(inner_v_length)} << 1;
      end
    end
  end

  // A quad adds 2 (nu + nv) (rl - 1) - 4 rl (rl - 1) on its closed inner rings
  // and nu + nv - 4 rl + 1 on the innermost one. A triangle adds 3 rl (rl - 1)
  // and its centre point.
  logic [13:0] total_plus;
  logic [13:0] total_minus;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_plus  <= '0;
      total_minus <= '0;
    end else if (phase == RING_THIRD) begin
      if (result_domain) begin
        total_plus  <= 14'(outer_size) + 14'({ring_product, 1'b0}) + 14'(ring_product) + 14'd1;
        total_minus <= '0;
      end else begin
        total_plus  <= 14'(outer_size) + 14'({side_product, 1'b0}) + 14'(inner_sum) + 14'd1;
        total_minus <= 14'({ring_product, 2'b00}) + 14'({last_ring, 2'b00});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      point_total  <= '0;
      result_valid <= 1'b0;
    end else begin
      if (phase == RING_FOURTH) begin
        point_total <= 13'(total_plus - total_minus);
      end
      if (phase == RING_FOURTH) begin
        result_valid <= 1'b1;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

endmodule
