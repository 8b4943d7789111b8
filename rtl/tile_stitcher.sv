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

  localparam int DELAY       = 6;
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
  // Vertex delay, matched to the point unit
  // --------------------------------------------------------------------------

  logic [DELAY-1:0]                        delay_valid;
  logic [DELAY-1:0]                        delay_outer_first;
  logic [DELAY-1:0]                        delay_pair;
  logic [DELAY-1:0]                        delay_final;
  logic [DELAY-1:0][3:0]                   delay_new;
  logic [DELAY-1:0][3:0][INDEX_WIDTH-1:0]  delay_index;
  logic [DELAY-1:0][TAG_WIDTH-1:0]         delay_tag;
  logic [DELAY-1:0][INDEX_WIDTH-1:0]       delay_total;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      delay_valid       <= '0;
      delay_outer_first <= '0;
      delay_pair        <= '0;
      delay_final       <= '0;
      delay_new         <= '0;
      delay_index       <= '0;
      delay_tag         <= '0;
      delay_total       <= '0;
    end else begin
      delay_valid       <= {delay_valid[DELAY-2:0], vertex_valid};
      delay_outer_first <= {delay_outer_first[DELAY-2:0], vertex_outer_first};
      delay_pair        <= {delay_pair[DELAY-2:0], vertex_pair};
      delay_final       <= {delay_final[DELAY-2:0], vertex_final};
      delay_new         <= {delay_new[DELAY-2:0], vertex_new};
      delay_index       <= {delay_index[DELAY-2:0], vertex_index};
      delay_tag         <= {delay_tag[DELAY-2:0], vertex_tag};
      delay_total       <= {delay_total[DELAY-2:0], vertex_total};
    end
  end

  // --------------------------------------------------------------------------
  // Candidate records
  // --------------------------------------------------------------------------

  logic                        valid;
  logic                        outer_first;
  logic                        pair;
  logic [3:0]                  fresh;
  logic [3:0][INDEX_WIDTH-1:0] index;

  assign valid       = delay_valid[DELAY-1];
  assign outer_first = delay_outer_first[DELAY-1];
  assign pair        = delay_pair[DELAY-1];
  assign fresh       = delay_new[DELAY-1];
  assign index       = delay_index[DELAY-1];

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

  // Record order: the constant corner O[0] on a patch's first triangle, the
  // new vertices of the first triangle, the first triangle, the new vertex
  // of the second triangle and the second triangle.
  logic [5:0]                   candidate_valid;
  logic [5:0][SLOT_WIDTH-1:0]   candidate;
  logic                         second_lane;
  logic                         third_lane;
  logic [INDEX_WIDTH-1:0]       first_index;
  logic [INDEX_WIDTH-1:0]       third_index;

  assign candidate_valid[0] = valid & fresh[OUTER_FIRST];
  assign candidate_valid[1] = valid & (outer_first ? fresh[OUTER_NEXT] : fresh[INNER_NEXT]);
  assign candidate_valid[2] = valid & fresh[INNER_FIRST];
  assign candidate_valid[3] = valid;
  assign candidate_valid[4] = valid & pair & (outer_first ? fresh[INNER_NEXT] : fresh[OUTER_NEXT]);
  assign candidate_valid[5] = valid & pair;

  assign second_lane = candidate_valid[1];
  assign third_lane  = candidate_valid[1] | candidate_valid[2];
  assign first_index = outer_first ? index[OUTER_NEXT] : index[INNER_NEXT];
  assign third_index = outer_first ? index[INNER_NEXT] : index[OUTER_NEXT];

  assign candidate[0] = point_slot(index[OUTER_FIRST], 16'd0, 16'd0);
  assign candidate[1] = point_slot(first_index, lane_u[0], lane_v[0]);
  assign candidate[2] = point_slot(index[INNER_FIRST], lane_u[second_lane], lane_v[second_lane]);
  assign candidate[3] = outer_first
                      ? triangle_slot(index[OUTER_FIRST], index[OUTER_NEXT], index[INNER_FIRST])
                      : triangle_slot(index[OUTER_FIRST], index[INNER_NEXT], index[INNER_FIRST]);
  assign candidate[4] = point_slot(third_index, lane_u[third_lane], lane_v[third_lane]);
  assign candidate[5] = outer_first
                      ? triangle_slot(index[OUTER_NEXT], index[INNER_NEXT], index[INNER_FIRST])
                      : triangle_slot(index[OUTER_FIRST], index[OUTER_NEXT], index[INNER_NEXT]);

  // --------------------------------------------------------------------------
  // Compaction
  // --------------------------------------------------------------------------

  logic [5:0][2:0]            place;
  logic [3:0][SLOT_WIDTH-1:0] packed_record;
  logic [2:0]                 packed_count;

  always_comb begin
    place = '0;
    for (int k = 1; k < 6; k++) begin
      place[k] = place[k-1] + 3'(candidate_valid[k-1]);
    end
    packed_count = place[5] + 3'(candidate_valid[5]);
    for (int slot = 0; slot < 4; slot++) begin
      packed_record[slot] = '0;
      for (int k = 0; k < 6; k++) begin
        if (candidate_valid[k] && place[k] == 3'(slot)) begin
          packed_record[slot] = packed_record[slot] | candidate[k];
        end
      end
    end
  end

  logic [3:0][SLOT_WIDTH-1:0] record;
  logic [2:0]                 record_count;
  logic                       record_final;
  logic [TAG_WIDTH-1:0]       record_tag;
  logic [INDEX_WIDTH-1:0]     record_total;

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      record       <= '0;
      record_count <= '0;
      record_final <= 1'b0;
      record_tag   <= '0;
      record_total <= '0;
    end else begin
      record       <= packed_record;
      record_count <= packed_count;
      record_final <= valid & delay_final[DELAY-1];
      record_tag   <= delay_tag[DELAY-1];
      record_total <= delay_total[DELAY-1];
    end
  end

  // --------------------------------------------------------------------------
  // Pairing into steps
  // --------------------------------------------------------------------------

  logic                   held_valid;
  logic [SLOT_WIDTH-1:0]  held_record;
  logic [STEP_WIDTH-1:0]  step_count;
  logic [INDEX_WIDTH-1:0] points_sent;

  logic [4:0][SLOT_WIDTH-1:0] line;
  logic [2:0]                 line_count;
  logic                       form_first;
  logic                       form_second;
  logic [1:0][SLOT_WIDTH-1:0] first_slots;
  logic [1:0][SLOT_WIDTH-1:0] second_slots;
  logic [1:0]                 first_points;
  logic [1:0]                 second_points;
  logic [INDEX_WIDTH-1:0]     first_left;
  logic [INDEX_WIDTH-1:0]     second_left;
  logic                       keep_valid;
  logic [SLOT_WIDTH-1:0]      keep_record;

  assign line       = held_valid ? {record, held_record} : {{SLOT_WIDTH{1'b0}}, record};
  assign line_count = record_count + 3'(held_valid);

  // The last triangles of a patch never carry new points, so a final clock
  // has at most three records and forms at most two steps.
  assign form_first  = (line_count >= 3'd2) | (record_final & (line_count != 3'd0));
  assign form_second = (line_count >= 3'd4) | (record_final & (line_count == 3'd3));

  assign first_slots[0]  = line[0];
  assign first_slots[1]  = (line_count >= 3'd2) ? line[1] : '0;
  assign second_slots[0] = line[2];
  assign second_slots[1] = (line_count >= 3'd4) ? line[3] : '0;

  assign first_points  = 2'(first_slots[0][46:45] == KIND_POINT) + 2'(first_slots[1][46:45] == KIND_POINT);
  assign second_points = 2'(second_slots[0][46:45] == KIND_POINT) + 2'(second_slots[1][46:45] == KIND_POINT);
  assign first_left    = record_total - points_sent - 13'(first_points);
  assign second_left   = first_left - 13'(second_points);

  always_comb begin
    keep_valid  = ~record_final & line_count[0];
    keep_record = line[0];
    if (line_count == 3'd3) begin
      keep_record = line[2];
    end else if (line_count == 3'd5) begin
      keep_record = line[4];
    end
  end

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      held_valid  <= 1'b0;
      held_record <= '0;
      step_count  <= '0;
      points_sent <= '0;
      steps_valid <= '0;
      steps_word  <= '0;
    end else begin
      held_valid  <= keep_valid;
      held_record <= keep_record;
      if (record_final) begin
        step_count  <= '0;
        points_sent <= '0;
      end else begin
        step_count  <= step_count + 13'(form_first) + 13'(form_second);
        points_sent <= points_sent + 13'(form_first ? first_points : 2'd0)
                                   + 13'(form_second ? second_points : 2'd0);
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

  always_ff @(posedge clk) begin
    if (!reset && advance) begin
      assert (packed_count <= 3'd4);
      assert (!record_final || line_count <= 3'd3);
    end
  end

endmodule
