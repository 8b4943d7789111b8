// ============================================================================
// tess_slice.sv
// Crossbar slice with step FIFO and head pacing
// ============================================================================

(* keep_hierarchy *)
module tess_slice
  import tess_pkg::*, tess_crossbar_pkg::*;
#(
  localparam int TAGS  = 1 << TAG_WIDTH,
  localparam int SLOTS = 8
)
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Tile ports
  input  logic                                tile_in_ready,
  input  logic [1:0]                          tile_step_valid,
  input  logic [2*W-1:0]                      tile_step_data,
  output logic [1:0]                          step_credit,
  output logic                                step_hold,

  // Distributor
  output logic                                tile_free,
  input  logic                                handoff_valid,
  input  logic [TAG_WIDTH-1:0]                handoff_tag,

  // Queue state
  input  logic [TAG_WIDTH-1:0]                head_tag,
  input  logic [TAG_WIDTH-1:0]                head_tag_next,
  input  logic [SLOTS-1:0][4:0]               slot_offset,
  input  logic [SLOTS-1:0]                    writer_msb,
  input  logic                                pace_valid,
  input  logic [TAG_WIDTH-1:0]                pace_tag,
  input  logic                                head_caught_up,
  input  logic                                drain_backlog,
  output logic                                last_arrival,
  output logic [TAG_WIDTH-1:0]                last_arrival_tag,
  output logic                                holding,

  // Arbitration
  output logic                                request_first,
  output logic                                request_second,
  output logic [1:0]                          request_lane,
  output logic                                request_head,
  output logic [STEP_WIDTH-1:0]               request_left,
  input  logic                                grant_first,
  input  logic                                grant_second,
  output logic [NUM_LANES-1:0][LANE_WIDTH-1:0] lane_step,

  // Head-patch bound check
  input  logic                                check_ready,
  input  logic [TAGS-1:0][STEP_WIDTH-1:0]     check_delivered,
  input  logic [TAGS-1:0]                     check_generation
);

  localparam int BANK_DEPTH = FIFO_DEPTH / 2;
  localparam int TAG_QUEUE  = 8;
  localparam int LOOK_AHEAD = 2;

  // --------------------------------------------------------------------------
  // Queue row check
  // --------------------------------------------------------------------------

  // A step may be written only by the writer of its slot, the oldest patch
  // there that has not written its last step, and only while its ring row
  // is free. The offset is the writer's base row less the rows read, so
  // the row's distance ahead of the read point is the offset plus the
  // step's row in its patch. A step that is still to be written lies fewer
  // than 32 rows ahead, so the distance is taken modulo 32.
  function automatic logic row_open(input logic [W-1:0] step,
                                    input logic [SLOTS-1:0][4:0] offset,
                                    input logic [SLOTS-1:0] writer);
    logic [2:0] slot;
    logic [4:0] distance;
    slot     = step[STEP_TAG_LSB +: 3];
    distance = step[STEP_INDEX_LSB + 2 +: 5] + offset[slot];
    return step[STEP_TAG_LSB + 3] == writer[slot] && !distance[4];
  endfunction

  // The same check on a step that arrives late from the tile. The distance
  // is formed for every slot and the step's slot only selects the result,
  // so the tag does not wait for an offset to be selected before the add.
  function automatic logic arrival_row_open(input logic [W-1:0] step,
                                            input logic [SLOTS-1:0][4:0] offset,
                                            input logic [SLOTS-1:0] writer);
    logic [SLOTS-1:0] free;
    logic [4:0]       distance;
    for (int s = 0; s < SLOTS; s++) begin
      distance = step[STEP_INDEX_LSB + 2 +: 5] + offset[s];
      free[s]  = !distance[4] && writer[s] == step[STEP_TAG_LSB + 3];
    end
    return free[step[STEP_TAG_LSB +: 3]];
  endfunction

  // --------------------------------------------------------------------------
  // Step FIFO, even and odd banks
  // --------------------------------------------------------------------------

  // The FIFO entries are the partner registers of the tile's step outputs,
  // so a step sits in an entry one clock after it leaves the tile. Entry e
  // is bank e % 2, row e / 2, so the oldest two steps always come from
  // different banks and each bank needs one read port.
  logic [W-1:0] even_bank [BANK_DEPTH];
  logic [W-1:0] odd_bank  [BANK_DEPTH];
  logic [3:0]   read_pointer;
  logic [3:0]   write_pointer;
  logic [3:0]   fifo_count;

  // Partner register of in_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_free <= 1'b0;
    end else begin
      tile_free <= tile_in_ready;
    end
  end

  // Local copies of the drain's head tag and ring state, so that they fan
  // out from a register in each slice. The head tag is loaded in the same
  // edge as the drain's own register, the ring state a clock after the
  // drain's, so a row or a writer is seen a clock late, which only delays
  // a request. The keep attribute stops synthesis from merging the eight
  // copies with the drain's registers.
  logic [TAG_WIDTH-1:0]  local_head;
  logic [SLOTS-1:0][4:0] local_offset;
  logic [SLOTS-1:0]      local_writer;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_head   <= '0;
      local_offset <= '0;
      local_writer <= '0;
    end else begin
      local_head   <= head_tag_next;
      local_offset <= slot_offset;
      local_writer <= writer_msb;
    end
  end

  logic [BANK_DEPTH-1:0] even_select;
  logic [BANK_DEPTH-1:0] odd_select;
  logic [FIFO_DEPTH-1:0] oldest_select;
  logic [W-1:0]          even_word;
  logic [W-1:0]          odd_word;
  logic [STEP_WIDTH-1:0] oldest_index;
  logic [STEP_WIDTH-1:0] second_index;
  logic                  oldest_odd;

  // Row selects of the two read ports, registered one-hot so that the
  // read sits at the start of the path to the lanes. They show the oldest
  // two entries as they were in the last clock, which are the steps that
  // the grant register holds.
  function automatic logic [BANK_DEPTH-1:0] odd_rows(input logic [3:0] pointer);
    for (int r = 0; r < BANK_DEPTH; r++) begin
      odd_rows[r] = pointer[3:1] == 3'(r);
    end
  endfunction

  function automatic logic [BANK_DEPTH-1:0] even_rows(input logic [3:0] pointer);
    for (int r = 0; r < BANK_DEPTH; r++) begin
      even_rows[r] = pointer[0] ? (pointer[3:1] == 3'((r + BANK_DEPTH - 1) % BANK_DEPTH))
                                : (pointer[3:1] == 3'(r));
    end
  endfunction

  function automatic logic [FIFO_DEPTH-1:0] entry_one_hot(input logic [3:0] pointer);
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      entry_one_hot[e] = pointer == 4'(e);
    end
  endfunction

  always_comb begin
    even_word = '0;
    odd_word  = '0;
    for (int r = 0; r < BANK_DEPTH; r++) begin
      even_word = even_word | ({W{even_select[r]}} & even_bank[r]);
      odd_word  = odd_word | ({W{odd_select[r]}} & odd_bank[r]);
    end
  end

  assign oldest_index = oldest_odd ? odd_word[STEP_INDEX_LSB +: STEP_WIDTH] : even_word[STEP_INDEX_LSB +: STEP_WIDTH];
  assign second_index = oldest_odd ? even_word[STEP_INDEX_LSB +: STEP_WIDTH] : odd_word[STEP_INDEX_LSB +: STEP_WIDTH];

  // --------------------------------------------------------------------------
  // Grant register and pocket multiplexers
  // --------------------------------------------------------------------------

  // The grant arrives from the arbiter's register at edge 2. Its count is
  // the credit returned to the tile, and the lane of the first step is
  // registered here with it.
  logic [1:0] grant_lane;
  logic [1:0] granted;
  logic [1:0] head_popped;

  assign granted     = 2'(grant_first) + 2'(grant_second);
  assign step_credit = granted;

  always_ff @(posedge clk) begin
    grant_lane <= request_lane;
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic first_here;
      logic second_here;
      first_here   = granted != 2'd0 && grant_lane == 2'(l);
      second_here  = granted[1] && grant_lane == 2'(l - 1);
      lane_step[l] = ({LANE_WIDTH{(first_here && !oldest_odd) || (second_here && oldest_odd)}} & lane_word(even_word))
                   | ({LANE_WIDTH{(first_here && oldest_odd) || (second_here && !oldest_odd)}} & lane_word(odd_word));
    end
  end

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------

  // A step is granted exactly once. The head wins every lane it asks for,
  // so its slice pops the requested steps at the grant edge. Any other
  // slice pops when the grant register returns and does not request in
  // that clock.
  logic [FIFO_DEPTH-1:0] entry_open;
  logic [FIFO_DEPTH-1:0] entry_head;
  logic [FIFO_DEPTH-1:0] entry_last;
  logic [FIFO_DEPTH-1:0][1:0] entry_lane;

  logic [LOOK_AHEAD-1:0]      ahead_valid;
  logic [LOOK_AHEAD-1:0]      ahead_open;
  logic [LOOK_AHEAD-1:0]      ahead_head;
  logic [LOOK_AHEAD-1:0]      ahead_last;
  logic [LOOK_AHEAD-1:0][1:0] ahead_lane;

  always_comb begin
    for (int r = 0; r < BANK_DEPTH; r++) begin
      entry_last[2*r]   = even_bank[r][STEP_LAST_BIT];
      entry_last[2*r+1] = odd_bank[r][STEP_LAST_BIT];
      entry_lane[2*r]   = even_bank[r][STEP_INDEX_LSB +: 2];
      entry_lane[2*r+1] = odd_bank[r][STEP_INDEX_LSB +: 2];
    end
  end

  always_comb begin
    for (int o = 0; o < LOOK_AHEAD; o++) begin
      ahead_valid[o] = fifo_count > 4'(o);
      ahead_open[o]  = 1'b0;
      ahead_head[o]  = 1'b0;
      ahead_last[o]  = 1'b0;
      ahead_lane[o]  = '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (oldest_select[(e + FIFO_DEPTH - o) % FIFO_DEPTH]) begin
          ahead_open[o] = ahead_open[o] | entry_open[e];
          ahead_head[o] = ahead_head[o] | entry_head[e];
          ahead_last[o] = ahead_last[o] | entry_last[e];
          ahead_lane[o] = ahead_lane[o] | entry_lane[e];
        end
      end
    end
  end

  logic oldest_valid;
  logic oldest_open;
  logic oldest_head;
  logic oldest_last;
  logic second_valid;
  logic second_open;

  logic [1:0] late_pop;
  logic [1:0] head_pop;
  logic [1:0] popped;

  assign oldest_valid = ahead_valid[0];
  assign oldest_open  = ahead_open[0];
  assign oldest_head  = ahead_head[0];
  assign oldest_last  = ahead_last[0];
  assign request_lane = ahead_lane[0];
  assign second_valid = ahead_valid[1];
  assign second_open  = ahead_open[1];

  assign late_pop = (head_popped != 2'd0) ? 2'd0 : granted;
  assign head_pop = (request_head && late_pop == 2'd0) ? 2'(request_first) + 2'(request_second) : 2'd0;
  assign popped   = late_pop + head_pop;

  assign request_first  = oldest_valid && oldest_open;
  assign request_second = request_first && second_valid && !oldest_last && second_open;
  assign request_head   = oldest_valid && oldest_head;

  // The priority is registered in the arbiter, so left is taken from the
  // oldest entry without regard to the grant in flight
  assign request_left   = oldest_odd ? odd_word[STEP_LEFT_LSB +: STEP_WIDTH] : even_word[STEP_LEFT_LSB +: STEP_WIDTH];

  // --------------------------------------------------------------------------
  // FIFO update
  // --------------------------------------------------------------------------

  logic [1:0]   push_count;
  logic [W-1:0] even_write_data;
  logic [W-1:0] odd_write_data;
  logic [3:0]   write_second;
  logic [FIFO_DEPTH-1:0] entry_write;

  assign push_count = 2'(tile_step_valid[0]) + 2'(tile_step_valid[1]);

  assign even_write_data = write_pointer[0] ? tile_step_data[2*W-1:W] : tile_step_data[W-1:0];
  assign odd_write_data  = write_pointer[0] ? tile_step_data[W-1:0] : tile_step_data[2*W-1:W];

  assign write_second = (write_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

  always_comb begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      entry_write[e] = (push_count != 2'd0 && write_pointer == 4'(e))
                    || (push_count == 2'd2 && write_second == 4'(e));
    end
  end

  for (genvar r = 0; r < BANK_DEPTH; r++) begin : g_fifo_row
    logic         even_clock;
    logic         odd_clock;
    logic [W-1:0] even_entry;
    logic [W-1:0] odd_entry;

    clock_gate u_even_gate (
      .clk      (clk),
      .enable   (entry_write[2*r] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(even_clock)
    );

    clock_gate u_odd_gate (
      .clk      (clk),
      .enable   (entry_write[2*r+1] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_entry <= even_write_data;
    end

    always_ff @(posedge odd_clock) begin
      odd_entry <= odd_write_data;
    end

    assign even_bank[r] = even_entry;
    assign odd_bank[r]  = odd_entry;
  end

  // Open-row and head flags
  // Every entry takes the row check when it is written and again each
  // clock, so that the steps of a row that frees, or of a patch that becomes
  // its slot's writer, can request together. A row only ever opens for the
  // step that waits on it, so a set flag stays set. The check on arrival is
  // made on the tile's two steps before they are steered to the banks,
  // which keeps the write pointer's fanout off the path.
  logic [1:0] arrival_open;
  logic       even_write_open;
  logic       odd_write_open;

  assign arrival_open[0] = arrival_row_open(tile_step_data[W-1:0], local_offset, local_writer);
  assign arrival_open[1] = arrival_row_open(tile_step_data[2*W-1:W], local_offset, local_writer);
  assign even_write_open = write_pointer[0] ? arrival_open[1] : arrival_open[0];
  assign odd_write_open  = write_pointer[0] ? arrival_open[0] : arrival_open[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_open <= '0;
    end else begin
      for (int r = 0; r < BANK_DEPTH; r++) begin
        if (entry_write[2*r]) begin
          entry_open[2*r] <= even_write_open;
        end else begin
          entry_open[2*r] <= entry_open[2*r] || row_open(even_bank[r], local_offset, local_writer);
        end
        if (entry_write[2*r+1]) begin
          entry_open[2*r+1] <= odd_write_open;
        end else begin
          entry_open[2*r+1] <= entry_open[2*r+1] || row_open(odd_bank[r], local_offset, local_writer);
        end
      end
    end
  end

  // Head flags, compared a clock ahead so that the head priority is read
  // straight from a register. They lag a head change by one clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_head <= '0;
    end else begin
      for (int r = 0; r < BANK_DEPTH; r++) begin
        entry_head[2*r]   <= (entry_write[2*r] ? even_write_data[STEP_TAG_LSB +: TAG_WIDTH]
                                               : even_bank[r][STEP_TAG_LSB +: TAG_WIDTH]) == local_head;
        entry_head[2*r+1] <= (entry_write[2*r+1] ? odd_write_data[STEP_TAG_LSB +: TAG_WIDTH]
                                                 : odd_bank[r][STEP_TAG_LSB +: TAG_WIDTH]) == local_head;
      end
    end
  end

  function automatic logic [3:0] advance(input logic [3:0] pointer, input logic [1:0] count);
    logic [4:0] sum;
    sum = 5'(pointer) + 5'(count);
    return (sum >= 5'(FIFO_DEPTH)) ? 4'(sum - 5'(FIFO_DEPTH)) : sum[3:0];
  endfunction

  logic [3:0] read_next;
  logic [3:0] remaining;

  assign read_next = advance(read_pointer, popped);
  assign remaining = fifo_count - 4'(popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      even_select   <= 5'b00001;
      odd_select    <= 5'b00001;
      oldest_select <= 10'b1;
      oldest_odd    <= 1'b0;
      head_popped   <= '0;
      write_pointer <= '0;
      fifo_count    <= '0;
    end else begin
      read_pointer  <= read_next;
      even_select   <= even_rows(read_pointer);
      odd_select    <= odd_rows(read_pointer);
      oldest_select <= entry_one_hot(read_next);
      oldest_odd    <= read_pointer[0];
      head_popped   <= head_pop;
      write_pointer <= advance(write_pointer, push_count);
      fifo_count    <= remaining + 4'(push_count);
    end
  end

  // --------------------------------------------------------------------------
  // Tags of the tile's patches
  // --------------------------------------------------------------------------

  logic [TAG_WIDTH-1:0] tag_queue [TAG_QUEUE];
  logic [2:0]           tag_read;
  logic [2:0]           tag_write;
  logic [3:0]           tag_count;
  logic                 current_valid;
  logic [TAG_WIDTH-1:0] current_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_arrival <= 1'b0;
    end else begin
      last_arrival <= (tile_step_valid[0] && tile_step_data[STEP_LAST_BIT])
                   || (tile_step_valid[1] && tile_step_data[W + STEP_LAST_BIT]);
    end
  end

  always_ff @(posedge clk) begin
    last_arrival_tag <= tile_step_data[STEP_TAG_LSB +: TAG_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read  <= '0;
      tag_write <= '0;
      tag_count <= '0;
    end else begin
      if (handoff_valid) begin
        tag_write <= tag_write + 3'd1;
      end
      if (last_arrival) begin
        tag_read <= tag_read + 3'd1;
      end
      tag_count <= tag_count + 4'(handoff_valid) - 4'(last_arrival);
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      tag_queue[tag_write] <= handoff_tag;
    end
  end

  assign current_valid = tag_count != 4'd0;
  assign current_tag   = tag_queue[tag_read];
  assign holding       = current_valid;

  // --------------------------------------------------------------------------
  // Head pacing
  // --------------------------------------------------------------------------

  // The tile is also held while its patch is the oldest one still being
  // generated, is not yet the head and has few rows ahead of it in the
  // queue, because it can then become the head within a few clocks and its
  // steps would queue behind a backlog.
  // A step waits when it is left over after this clock's pops, which
  // take every step that the head requests
  logic current_head;
  logic pacing;
  logic backlog;
  logic [3:0] waiting;

  assign waiting      = remaining;
  assign current_head = current_valid && current_tag == local_head;
  assign pacing       = current_valid && !current_head && pace_valid && current_tag == pace_tag;
  assign backlog      = waiting != 4'd0 || drain_backlog
                     || (step_hold && !head_caught_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_hold <= 1'b0;
    end else begin
      step_hold <= pacing || (current_head && backlog);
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
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  a_pair_order: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !tile_step_valid[1] || tile_step_valid[0]);

  a_pair_one_patch: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !tile_step_valid[1]
    || tile_step_data[W + STEP_TAG_LSB +: TAG_WIDTH] == tile_step_data[STEP_TAG_LSB +: TAG_WIDTH]);

  a_fifo_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    remaining + 4'(push_count) <= 4'(FIFO_DEPTH));


  a_granted_present: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    4'(late_pop) <= fifo_count);

  a_head_pop_granted: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    head_popped == 2'd0 || granted == head_popped);

  a_granted_in_order: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !granted[1]
    || second_index == oldest_index + 1'b1);

  a_granted_lane: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    granted == 2'd0 || oldest_index[1:0] == grant_lane);

  a_tag_queue: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (tag_count != 4'd0 || !last_arrival) && (tag_count != 4'(TAG_QUEUE) || !handoff_valid));

  // Head-patch bound: a step that left the tile while its patch was the
  // head reaches the output register within 8 clocks of leaving the tile,
  // provided rec_ready stayed high.
  logic [7:0][1:0]                 bound_valid;
  logic [7:0][1:0][TAG_WIDTH-1:0]  bound_tag;
  logic [7:0][1:0][STEP_WIDTH-1:0] bound_index;
  logic [7:0][1:0]                 bound_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        bound_valid[0][k] <= tile_step_valid[k] && check_ready
                          && tile_step_data[k*W + STEP_TAG_LSB +: TAG_WIDTH] == head_tag;
        for (int d = 1; d < 8; d++) begin
          bound_valid[d][k] <= bound_valid[d-1][k] && check_ready;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      bound_tag[0][k]        <= tile_step_data[k*W + STEP_TAG_LSB +: TAG_WIDTH];
      bound_index[0][k]      <= tile_step_data[k*W + STEP_INDEX_LSB +: STEP_WIDTH];
      bound_generation[0][k] <= check_generation[tile_step_data[k*W + STEP_TAG_LSB +: TAG_WIDTH]];
      for (int d = 1; d < 8; d++) begin
        bound_tag[d][k]        <= bound_tag[d-1][k];
        bound_index[d][k]      <= bound_index[d-1][k];
        bound_generation[d][k] <= bound_generation[d-1][k];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bound
    a_head_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !bound_valid[7][k]
      || check_delivered[bound_tag[7][k]] > bound_index[7][k]
      || check_generation[bound_tag[7][k]] != bound_generation[7][k]);
  end

  // Credit loop: a head step that finds the FIFO empty is granted in the
  // clock after it arrives and has its credit on step_credit from the grant
  // edge, so it is back in the tile's counter within 4 clocks of leaving the
  // tile.
  logic [15:0]      arrived_total;
  logic [15:0]      credited_total;
  logic [1:0]       arrived_last;
  logic [1:0]       credit_valid;
  logic [1:0][15:0] credit_due;
  logic [15:0]      credit_margin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_total  <= '0;
      credited_total <= '0;
      arrived_last   <= '0;
      credit_valid   <= '0;
    end else begin
      arrived_total   <= arrived_total + 16'(push_count);
      credited_total  <= credited_total + 16'(step_credit);
      arrived_last    <= push_count;
      credit_valid[0] <= fifo_count - 4'(late_pop) == 4'(arrived_last) && head_pop != 2'd0;
      credit_valid[1] <= credit_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    credit_due[0] <= arrived_total - 16'(arrived_last) + 16'(head_pop);
    credit_due[1] <= credit_due[0];
  end

  assign credit_margin = credited_total - credit_due[1];

  a_credit_loop: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !credit_valid[1] || !credit_margin[15]);

endmodule
