// ============================================================================
// tile_stitcher.sv
// Record order, point merge and pairing into steps
// ============================================================================

module tile_stitcher
  import tess_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          advance,

  // Vertices of one clock
  input  logic                          vertex_valid,
  input  logic                          vertex_outer_first,
  input  logic                          vertex_pair,
  input  logic                          vertex_final,
  input  logic [3:0]                    vertex_new,
  input  logic [3:0][INDEX_WIDTH-1:0]   vertex_index,
  input  logic [TAG_WIDTH-1:0]          vertex_tag,
  input  logic [INDEX_WIDTH-1:0]        vertex_total,

  // Coordinates from the point unit
  input  logic [1:0][15:0]              lane_u,
  input  logic [1:0][15:0]              lane_v,

  // Steps of one clock
  output logic [1:0]                    steps_valid,
  output logic [1:0][W-1:0]             steps_word
);

  localparam int DELAY       = 7;
  localparam int OUTER_FIRST = 0;
  localparam int OUTER_NEXT  = 1;
  localparam int INNER_FIRST = 2;
  localparam int INNER_NEXT  = 3;

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // --------------------------------------------------------------------------
  // Record order
  // --------------------------------------------------------------------------

  // Candidates: the constant corner O[0] on a patch's first triangle, the
  // new vertices of the first triangle, the first triangle, the new vertex
  // of the second triangle and the second triangle. Their places in the
  // clock's records are worked out here and travel with the indices.
  logic [5:0]      candidate_valid;
  logic [5:0][2:0] place;
  logic [23:0]     pick;
  logic [2:0]      count;
  logic            second_lane;
  logic            third_lane;

  assign candidate_valid[0] = vertex_valid & vertex_new[OUTER_FIRST];
  assign candidate_valid[1] = vertex_valid
                            & (vertex_outer_first ? vertex_new[OUTER_NEXT] : vertex_new[INNER_NEXT]);
  assign candidate_valid[2] = vertex_valid & vertex_new[INNER_FIRST];
  assign candidate_valid[3] = vertex_valid;
  assign candidate_valid[4] = vertex_valid & vertex_pair
                            & (vertex_outer_first ? vertex_new[INNER_NEXT] : vertex_new[OUTER_NEXT]);
  assign candidate_valid[5] = vertex_valid & vertex_pair;

  assign second_lane = candidate_valid[1];
  assign third_lane  = candidate_valid[1] | candidate_valid[2];

  always_comb begin
    place = '0;
    for (int k = 1; k < 6; k++) begin
      place[k] = place[k-1] + 3'(candidate_valid[k-1]);
    end
    count = place[5] + 3'(candidate_valid[5]);
    for (int slot = 0; slot < 4; slot++) begin
      for (int k = 0; k < 6; k++) begin
        pick[6*slot+k] = candidate_valid[k] & (place[k] == 3'(slot));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Vertex delay, matched to the point unit
  // --------------------------------------------------------------------------

  logic [DELAY-1:0]                        delay_outer_first;
  logic [DELAY-1:0]                        delay_final;
  logic [DELAY-1:0][23:0]                  delay_pick;
  logic [DELAY-1:0][2:0]                   delay_count;
  logic [DELAY-1:0][1:0]                   delay_lane;
  logic [DELAY-1:0][3:0][INDEX_WIDTH-1:0]  delay_index;
  logic [DELAY-1:0][TAG_WIDTH-1:0]         delay_tag;
  logic [DELAY-1:0][INDEX_WIDTH-1:0]       delay_total;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      delay_outer_first <= '0;
      delay_final       <= '0;
      delay_pick        <= '0;
      delay_count       <= '0;
      delay_lane        <= '0;
      delay_index       <= '0;
      delay_tag         <= '0;
      delay_total       <= '0;
    end else begin
      delay_outer_first <= {delay_outer_first[DELAY-2:0], vertex_outer_first};
      delay_final       <= {delay_final[DELAY-2:0], vertex_valid & vertex_final};
      delay_pick        <= {delay_pick[DELAY-2:0], pick};
      delay_count       <= {delay_count[DELAY-2:0], count};
      delay_lane        <= {delay_lane[DELAY-2:0], third_lane, second_lane};
      delay_index       <= {delay_index[DELAY-2:0], vertex_index};
      delay_tag         <= {delay_tag[DELAY-2:0], vertex_tag};
      delay_total       <= {delay_total[DELAY-2:0], vertex_total};
    end
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  function automatic logic [SLOT_WIDTH-1:0] point_slot(
    input logic [INDEX_WIDTH-1:0] vertex,
    input logic [15:0]            u,
    input logic [15:0]            v
  );
    return {KIND_POINT, vertex, v, u};
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] triangle_slot(
    input logic [INDEX_WIDTH-1:0] vertex0,
    input logic [INDEX_WIDTH-1:0] vertex1,
    input logic [INDEX_WIDTH-1:0] vertex2
  );
    return {KIND_TRIANGLE, vertex2, 3'b000, vertex1, 3'b000, vertex0};
  endfunction

  logic                        outer_first;
  logic [3:0][INDEX_WIDTH-1:0] index;
  logic [1:0]                  lane;
  logic [5:0][SLOT_WIDTH-1:0]  candidate;
  logic [INDEX_WIDTH-1:0]      first_index;
  logic [INDEX_WIDTH-1:0]      third_index;

  assign outer_first = delay_outer_first[DELAY-1];
  assign index       = delay_index[DELAY-1];
  assign lane        = delay_lane[DELAY-1];
  assign first_index = outer_first ? index[OUTER_NEXT] : index[INNER_NEXT];
  assign third_index = outer_first ? index[INNER_NEXT] : index[OUTER_NEXT];

  assign candidate[0] = point_slot(index[OUTER_FIRST], 16'd0, 16'd0);
  assign candidate[1] = point_slot(first_index, lane_u[0], lane_v[0]);
  assign candidate[2] = point_slot(index[INNER_FIRST], lane_u[lane[0]], lane_v[lane[0]]);
  assign candidate[3] = outer_first
                      ? triangle_slot(index[OUTER_FIRST], index[OUTER_NEXT], index[INNER_FIRST])
                      : triangle_slot(index[OUTER_FIRST], index[INNER_NEXT], index[INNER_FIRST]);
  assign candidate[4] = point_slot(third_index, lane_u[lane[1]], lane_v[lane[1]]);
  assign candidate[5] = outer_first
                      ? triangle_slot(index[OUTER_NEXT], index[INNER_NEXT], index[INNER_FIRST])
                      : triangle_slot(index[OUTER_FIRST], index[OUTER_NEXT], index[INNER_NEXT]);

  logic [23:0]                last_pick;
  logic [3:0][SLOT_WIDTH-1:0] packed_record;
  logic [3:0]                 packed_point;

  assign last_pick = delay_pick[DELAY-1];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      packed_record[slot] = '0;
      for (int k = 0; k < 6; k++) begin
        if (last_pick[6*slot+k]) begin
          packed_record[slot] = packed_record[slot] | candidate[k];
        end
      end
      packed_point[slot] = |(last_pick[6*slot +: 6] & 6'b010111);
    end
  end

  logic [3:0][SLOT_WIDTH-1:0] record;
  logic [3:0]                 record_point;
  logic [2:0]                 record_count;
  logic                       record_final;
  logic [TAG_WIDTH-1:0]       record_tag;
  logic [INDEX_WIDTH-1:0]     record_total;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      record       <= '0;
      record_point <= '0;
      record_count <= '0;
      record_final <= 1'b0;
      record_tag   <= '0;
      record_total <= '0;
    end else begin
      record       <= packed_record;
      record_point <= packed_point;
      record_count <= delay_count[DELAY-1];
      record_final <= delay_final[DELAY-1];
      record_tag   <= delay_tag[DELAY-1];
      record_total <= delay_total[DELAY-1];
    end
  end

  // --------------------------------------------------------------------------
  // Pairing into steps
  // --------------------------------------------------------------------------

  logic                   held_valid;
  logic                   held_point;
  logic [SLOT_WIDTH-1:0]  held_record;
  logic [STEP_WIDTH-1:0]  step_count;
  logic                   patch_start;
  logic [INDEX_WIDTH-1:0] points_left;

  logic [4:0][SLOT_WIDTH-1:0] line;
  logic [4:0]                 line_point;
  logic [2:0]                 line_count;
  logic                       form_first;
  logic                       form_second;
  logic [1:0][SLOT_WIDTH-1:0] first_slots;
  logic [1:0][SLOT_WIDTH-1:0] second_slots;
  logic [1:0]                 first_points;
  logic [2:0]                 both_points;
  logic [INDEX_WIDTH-1:0]     left_before;
  logic [INDEX_WIDTH-1:0]     first_left;
  logic [INDEX_WIDTH-1:0]     second_left;
  logic                       keep_valid;
  logic                       keep_point;
  logic [SLOT_WIDTH-1:0]      keep_record;

  assign line       = held_valid ? {record, held_record} : {{SLOT_WIDTH{1'b0}}, record};
  assign line_point = held_valid ? {record_point, held_point} : {1'b0, record_point};
  assign line_count = record_count + 3'(held_valid);

  // The last triangles of a patch never carry new points, so a final clock
  // has at most three records and forms at most two steps.
  assign form_first  = (line_count >= 3'd2) | (record_final & (line_count != 3'd0));
  assign form_second = (line_count >= 3'd4) | (record_final & (line_count == 3'd3));

  assign first_slots[0]  = line[0];
  assign first_slots[1]  = (line_count >= 3'd2) ? line[1] : '0;
  assign second_slots[0] = line[2];
  assign second_slots[1] = (line_count >= 3'd4) ? line[3] : '0;

  assign first_points = 2'(line_point[0]) + 2'(line_point[1] & (line_count >= 3'd2));
  assign both_points  = 3'(first_points) + 3'(line_point[2]) + 3'(line_point[3] & (line_count >= 3'd4));
  assign left_before  = patch_start ? record_total : points_left;
  assign first_left   = left_before - 13'(first_points);
  assign second_left  = left_before - 13'(both_points);

  always_comb begin
    keep_valid  = ~record_final & line_count[0];
    keep_record = line[0];
    keep_point  = line_point[0];
    if (line_count == 3'd3) begin
      keep_record = line[2];
      keep_point  = line_point[2];
    end else if (line_count == 3'd5) begin
      keep_record = line[4];
      keep_point  = line_point[4];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      held_valid  <= 1'b0;
      held_point  <= 1'b0;
      held_record <= '0;
      step_count  <= '0;
      patch_start <= 1'b1;
      points_left <= '0;
      steps_valid <= '0;
      steps_word  <= '0;
    end else begin
      held_valid  <= keep_valid;
      held_point  <= keep_point;
      held_record <= keep_record;
      if (record_final) begin
        step_count  <= '0;
        patch_start <= 1'b1;
      end else begin
        step_count  <= step_count + 13'(form_first) + 13'(form_second);
        patch_start <= patch_start & (record_count == 3'd0);
      end
      if (form_second) begin
        points_left <= second_left;
      end else if (form_first) begin
        points_left <= first_left;
      end else begin
        points_left <= left_before;
      end
      steps_valid   <= {form_second, form_first};
      steps_word[0] <= {first_left, record_tag, record_final & ~form_second,
                        step_count, first_slots[1], first_slots[0]};
      steps_word[1] <= {second_left, record_tag, record_final,
                        step_count + 13'd1, second_slots[1], second_slots[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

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
    if (!reset && checks_armed && advance) begin
      assert (count <= 3'd4);
      assert (!record_final || line_count <= 3'd3);
    end
  end

endmodule
