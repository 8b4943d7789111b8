// ============================================================================
// tess_slice.sv
// Crossbar slice with step FIFO and head pacing
// ============================================================================

module tess_slice
  import tess_pkg::*;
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
  input  logic [11:0]                         head_row_limit,
  input  logic                                first_open_valid,
  input  logic [TAG_WIDTH-1:0]                first_open_tag,
  input  logic [7:0]                          slot_near,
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
  output logic [NUM_LANES-1:0][W-1:0]         lane_step,

  // Head-patch bound check
  input  logic                                check_ready,
  input  logic [7:0][STEP_WIDTH-1:0]          check_delivered,
  input  logic [7:0]                          check_generation
);

  localparam int BANK_DEPTH = FIFO_DEPTH / 2;
  localparam int TAG_QUEUE  = 8;

  // --------------------------------------------------------------------------
  // Queue row check
  // --------------------------------------------------------------------------

  // A step may be written only while its queue row is free
  function automatic logic row_open(input logic [W-1:0] step,
                                    input logic [TAG_WIDTH-1:0] head,
                                    input logic [11:0] limit);
    logic [STEP_WIDTH-1:0] index;
    index = step[STEP_INDEX_LSB +: STEP_WIDTH];
    if (step[STEP_TAG_LSB +: TAG_WIDTH] == head) begin
      return {1'b0, index[STEP_WIDTH-1:2]} < limit;
    end
    return index < STEP_WIDTH'(64);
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

  logic [BANK_DEPTH-1:0] even_select;
  logic [BANK_DEPTH-1:0] odd_select;
  logic [W-1:0]          even_word;
  logic [W-1:0]          odd_word;
  logic                  oldest_odd;

  // Row selects of the two read ports, registered one-hot so that the
  // read sits at the start of the arbitration path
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

  always_comb begin
    even_word = '0;
    odd_word  = '0;
    for (int r = 0; r < BANK_DEPTH; r++) begin
      even_word = even_word | ({W{even_select[r]}} & even_bank[r]);
      odd_word  = odd_word | ({W{odd_select[r]}} & odd_bank[r]);
    end
  end

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------

  // Only the header fields of the oldest two steps are put in age order,
  // the payload goes to the lanes straight from the banks.
  localparam int HEAD_LSB = STEP_INDEX_LSB;

  logic [W-1:HEAD_LSB] oldest;
  logic [W-1:HEAD_LSB] second;
  logic                oldest_valid;
  logic                oldest_open;
  logic                second_open;
  logic                oldest_head;
  logic                second_valid;
  logic                second_same;

  assign oldest = oldest_odd ? odd_word[W-1:HEAD_LSB] : even_word[W-1:HEAD_LSB];
  assign second = oldest_odd ? even_word[W-1:HEAD_LSB] : odd_word[W-1:HEAD_LSB];

  assign oldest_valid = fifo_count != 4'd0;
  assign second_valid = fifo_count > 4'd1;
  assign second_same  = !oldest[STEP_LAST_BIT];

  assign request_first  = oldest_valid && oldest_open;
  assign request_second = request_first && second_valid && second_same && second_open;
  assign request_lane   = oldest[STEP_INDEX_LSB +: 2];
  assign request_head   = oldest_valid && oldest_head;
  assign request_left   = oldest[STEP_LEFT_LSB +: STEP_WIDTH];

  // Pocket multiplexers
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic first_here;
      logic second_here;
      first_here   = grant_first && request_lane == 2'(l);
      second_here  = grant_second && request_lane == 2'(l - 1);
      lane_step[l] = ({W{(first_here && !oldest_odd) || (second_here && oldest_odd)}} & even_word)
                   | ({W{(first_here && oldest_odd) || (second_here && !oldest_odd)}} & odd_word);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO update
  // --------------------------------------------------------------------------

  logic [1:0]   granted;
  logic [1:0]   push_count;
  logic [3:0]   waiting;
  logic [W-1:0] even_write_data;
  logic [W-1:0] odd_write_data;
  logic [3:0]   write_second;
  logic [FIFO_DEPTH-1:0] entry_write;

  assign granted    = 2'(grant_first) + 2'(grant_second);
  assign push_count = 2'(tile_step_valid[0]) + 2'(tile_step_valid[1]);
  assign waiting    = fifo_count - 4'(granted);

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

  // Open-row flags
  // Each entry records whether its queue row was free when it was written,
  // and the oldest two are checked again every clock. A row only ever
  // opens, so the flag of a stored step is never wrongly set.
  logic [FIFO_DEPTH-1:0] entry_open;
  logic                  even_open;
  logic                  odd_open;
  logic [FIFO_DEPTH-1:0] entry_head;
  logic                  even_head;
  logic                  odd_head;
  logic                  oldest_now_open;
  logic                  second_now_open;

  always_comb begin
    even_open = 1'b0;
    odd_open  = 1'b0;
    even_head = 1'b0;
    odd_head  = 1'b0;
    for (int r = 0; r < BANK_DEPTH; r++) begin
      even_open = even_open | (even_select[r] && entry_open[2*r]);
      odd_open  = odd_open | (odd_select[r] && entry_open[2*r+1]);
      even_head = even_head | (even_select[r] && entry_head[2*r]);
      odd_head  = odd_head | (odd_select[r] && entry_head[2*r+1]);
    end
  end

  assign oldest_open     = oldest_odd ? odd_open : even_open;
  assign oldest_head     = oldest_odd ? odd_head : even_head;
  assign second_open     = oldest_odd ? even_open : odd_open;
  assign oldest_now_open = row_open(W'({oldest, HEAD_LSB'(0)}), head_tag, head_row_limit);
  assign second_now_open = row_open(W'({second, HEAD_LSB'(0)}), head_tag, head_row_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_open <= '0;
    end else begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        if (entry_write[e]) begin
          entry_open[e] <= row_open(e % 2 == 0 ? even_write_data : odd_write_data,
                                    head_tag, head_row_limit);
        end else if (e % 2 == 0 && even_select[e/2]) begin
          entry_open[e] <= entry_open[e] || (oldest_odd ? second_now_open : oldest_now_open);
        end else if (e % 2 == 1 && odd_select[e/2]) begin
          entry_open[e] <= entry_open[e] || (oldest_odd ? oldest_now_open : second_now_open);
        end
      end
    end
  end

  // Head flags, compared a clock ahead so that the head priority is read
  // straight from a register. They lag a head change by one clock, when the
  // old head has no step left in any FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_head <= '0;
    end else begin
      for (int r = 0; r < BANK_DEPTH; r++) begin
        entry_head[2*r]   <= (entry_write[2*r] ? even_write_data[STEP_TAG_LSB +: TAG_WIDTH]
                                               : even_bank[r][STEP_TAG_LSB +: TAG_WIDTH]) == head_tag;
        entry_head[2*r+1] <= (entry_write[2*r+1] ? odd_write_data[STEP_TAG_LSB +: TAG_WIDTH]
                                                 : odd_bank[r][STEP_TAG_LSB +: TAG_WIDTH]) == head_tag;
      end
    end
  end

  function automatic logic [3:0] advance(input logic [3:0] pointer, input logic [1:0] count);
    logic [4:0] sum;
    sum = 5'(pointer) + 5'(count);
    return (sum >= 5'(FIFO_DEPTH)) ? 4'(sum - 5'(FIFO_DEPTH)) : sum[3:0];
  endfunction

  logic [3:0] read_next;

  assign read_next = advance(read_pointer, granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      even_select   <= 5'b00001;
      odd_select    <= 5'b00001;
      oldest_odd    <= 1'b0;
      write_pointer <= '0;
      fifo_count    <= '0;
      step_credit   <= '0;
    end else begin
      read_pointer  <= read_next;
      even_select   <= even_rows(read_next);
      odd_select    <= odd_rows(read_next);
      oldest_odd    <= read_next[0];
      write_pointer <= advance(write_pointer, push_count);
      fifo_count    <= waiting + 4'(push_count);
      step_credit   <= granted;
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
  logic current_head;
  logic pacing;
  logic backlog;

  assign current_head = current_valid && current_tag == head_tag;
  assign pacing       = current_valid && !current_head && first_open_valid
                     && current_tag == first_open_tag && slot_near[current_tag[2:0]];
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

  a_pair_order: assert property (@(posedge clk) disable iff (!rst_n)
    !tile_step_valid[1] || tile_step_valid[0]);

  a_pair_one_patch: assert property (@(posedge clk) disable iff (!rst_n)
    !tile_step_valid[1]
    || tile_step_data[W + STEP_TAG_LSB +: TAG_WIDTH] == tile_step_data[STEP_TAG_LSB +: TAG_WIDTH]);

  a_fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    waiting + 4'(push_count) <= 4'(FIFO_DEPTH));

  a_grant_order: assert property (@(posedge clk) disable iff (!rst_n)
    (!grant_second || (grant_first && request_second)) && (!grant_first || request_first));

  a_steps_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !request_second
    || second[STEP_INDEX_LSB +: STEP_WIDTH] == oldest[STEP_INDEX_LSB +: STEP_WIDTH] + 1'b1);

  a_tag_queue: assert property (@(posedge clk) disable iff (!rst_n)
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
      bound_generation[0][k] <= check_generation[tile_step_data[k*W + STEP_TAG_LSB +: 3]];
      for (int d = 1; d < 8; d++) begin
        bound_tag[d][k]        <= bound_tag[d-1][k];
        bound_index[d][k]      <= bound_index[d-1][k];
        bound_generation[d][k] <= bound_generation[d-1][k];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bound
    a_head_bound: assert property (@(posedge clk) disable iff (!rst_n)
      !bound_valid[7][k]
      || check_delivered[bound_tag[7][k][2:0]] > bound_index[7][k]
      || check_generation[bound_tag[7][k][2:0]] != bound_generation[7][k]);
  end

  // Credit loop: a step granted in the clock after it enters the FIFO has
  // its credit at the tile's port within 5 clocks of leaving the tile.
  logic [15:0]      arrived_total;
  logic [15:0]      credited_total;
  logic [1:0]       arrived_last;
  logic [3:0]       credit_valid;
  logic [3:0][15:0] credit_due;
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
      credit_valid[0] <= fifo_count == 4'(arrived_last) && granted != 2'd0;
      for (int d = 1; d < 4; d++) begin
        credit_valid[d] <= credit_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    credit_due[0] <= arrived_total - 16'(arrived_last) + 16'(granted);
    for (int d = 1; d < 4; d++) begin
      credit_due[d] <= credit_due[d-1];
    end
  end

  assign credit_margin = credited_total - credit_due[3];

  a_credit_loop: assert property (@(posedge clk) disable iff (!rst_n)
    !credit_valid[3] || !credit_margin[15]);

endmodule
