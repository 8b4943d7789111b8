// ============================================================================
// tess_distributor.sv
// Patch intake, cull test, tag assignment and tile hand-off
// ============================================================================

(* keep_hierarchy *)
module tess_distributor
  import tess_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_reset_n,
  input  logic                       scan_en,

  // Patch port
  input  logic                       patch_valid,
  output logic                       patch_ready,
  input  logic [PATCH_WIDTH-1:0]     patch_data,

  // Tile hand-off
  input  logic [NUM_TILES-1:0]       tile_free,
  output logic [NUM_TILES-1:0]       handoff_valid,
  output logic [PATCH_WIDTH-1:0]     handoff_data,
  output logic [TAG_WIDTH-1:0]       handoff_tag,

  // Queue slots
  output logic                       assign_valid,
  output logic [TAG_WIDTH-1:0]       assign_tag,
  output logic                       assign_culled,
  input  logic                       release_valid,
  input  logic [TAG_WIDTH-1:0]       release_tag,
  input  logic                       culled_release_valid,
  input  logic [TAG_WIDTH-1:0]       culled_release_tag,

  // Status and counter events
  output logic                       patch_event,
  output logic                       culled_event,
  output logic [4:0]                 tags_in_use
);

  localparam int TAGS = 1 << TAG_WIDTH;

  logic                   patch_full;
  logic                   ready_register;
  logic [TAGS-1:0]        tag_release;
  logic [PATCH_WIDTH-1:0] patch_word;
  logic [TAG_WIDTH-1:0]   patch_tag;
  logic [TAG_WIDTH-1:0]   next_tag;
  logic [TAGS-1:0]        tag_busy;
  logic [NUM_TILES-1:0]   offer_previous;
  logic [2:0]             last_tile;

  logic                   patch_load;
  logic                   culled;
  logic [NUM_TILES-1:0]   eligible;
  logic                   tile_found;
  logic [2:0]             chosen_tile;
  logic                   patch_move;
  logic [NUM_TILES-1:0]   offer_now;
  logic                   full_next;
  logic [TAG_WIDTH-1:0]   following_tag;
  logic                   tag_free;
  logic                   following_free;
  logic [NUM_TILES-1:0]   eligible_next;
  logic                   move_next;
  logic                   word_clock;
  logic                   handoff_clock;

  // Cull test on the raw factors that the domain uses
  assign culled = (patch_word[15:0] == 16'd0)
               || (patch_word[31:16] == 16'd0)
               || (patch_word[47:32] == 16'd0)
               || (!patch_word[PATCH_DOMAIN] && (patch_word[63:48] == 16'd0));

  // Tile choice, round robin after the last tile served
  assign eligible = tile_free & ~handoff_valid & ~offer_previous;

  always_comb begin
    tile_found  = 1'b0;
    chosen_tile = '0;
    for (int k = 1; k <= NUM_TILES; k++) begin
      if (!tile_found && eligible[last_tile + 3'(k)]) begin
        tile_found  = 1'b1;
        chosen_tile = last_tile + 3'(k);
      end
    end
  end

  // A copy of the internal reset gates the port, so no patch is taken in reset
  assign patch_ready = ready_register && port_reset_n;
  assign patch_load  = patch_valid && patch_ready;
  assign patch_move = patch_full && (culled || tile_found);

  always_comb begin
    offer_now = '0;
    if (patch_move && !culled) begin
      offer_now[chosen_tile] = 1'b1;
    end
  end

  // Ready look-ahead
  // A patch is taken only with a free tag. The tile-free flags lag the
  // tiles by two clocks, so a tile offered a patch in the last three clocks
  // is not counted on for the next clock. Both candidate tags are looked up
  // ahead of patch_valid, which arrives late.
  assign full_next      = patch_load || (patch_full && !patch_move);
  assign following_tag  = next_tag + 1'b1;
  assign tag_free       = !tag_busy[next_tag] || tag_release[next_tag];
  assign following_free = !tag_busy[following_tag] || tag_release[following_tag];
  assign eligible_next = tile_free & ~offer_now & ~handoff_valid & ~offer_previous;
  assign move_next     = |eligible_next;

  // Patch input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_full     <= 1'b0;
      ready_register <= 1'b0;
      patch_event  <= 1'b0;
      assign_valid <= 1'b0;
    end else begin
      patch_full     <= full_next;
      ready_register <= (patch_load ? following_free : tag_free)
                     && (!full_next || move_next);
      patch_event  <= patch_load;
      assign_valid <= patch_load;
    end
  end

  // The word register loads in every ready clock, taken or not, because
  // patch_valid arrives too late for a clock-gate enable. A full register
  // is ready only in the clock that its patch moves on (a_ready_implies_room),
  // so a held patch is never overwritten.
  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (patch_ready || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    patch_word <= patch_data;
    patch_tag  <= next_tag;
  end

  assign assign_tag    = patch_tag;
  assign assign_culled = culled;

  // Tag counter and tag use
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_release[t] = (release_valid && release_tag == TAG_WIDTH'(t))
                    || (culled_release_valid && culled_release_tag == TAG_WIDTH'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= '0;
      tag_busy <= '0;
    end else begin
      if (patch_load) begin
        next_tag <= following_tag;
      end
      for (int t = 0; t < TAGS; t++) begin
        if (patch_load && next_tag == TAG_WIDTH'(t)) begin
          tag_busy[t] <= 1'b1;
        end else if (tag_release[t]) begin
          tag_busy[t] <= 1'b0;
        end
      end
    end
  end

  // Hand-off register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid  <= '0;
      offer_previous <= '0;
      last_tile      <= 3'(NUM_TILES - 1);
    end else begin
      handoff_valid  <= offer_now;
      offer_previous <= handoff_valid;
      if (patch_move && !culled) begin
        last_tile <= chosen_tile;
      end
    end
  end

  // Counted a clock after the assignment, off the cull test's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      culled_event <= 1'b0;
    end else begin
      culled_event <= assign_valid && culled;
    end
  end

  clock_gate u_handoff_gate (
    .clk      (clk),
    .enable   (patch_move || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(handoff_clock)
  );

  always_ff @(posedge handoff_clock) begin
    handoff_data <= patch_word;
    handoff_tag  <= patch_tag;
  end

  always_comb begin
    tags_in_use = '0;
    for (int t = 0; t < TAGS; t++) begin
      tags_in_use = tags_in_use + 5'(tag_busy[t]);
    end
  end

  // Assertions
  // Checks start once the reset has been low for four edges. A random start
  // can hold the reset copies low for three edges at most, and by the fourth
  // the tiles behind them have been reset too. The flags feed only the
  // assertions.
  bit [2:0] reset_edges  = 3'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  a_ready_implies_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !patch_ready || !patch_full || patch_move);

  a_tag_free_on_take: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !patch_load || !tag_busy[next_tag]);

endmodule
