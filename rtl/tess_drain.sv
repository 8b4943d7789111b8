// ============================================================================
// tess_drain.sv
// Queue control, head tracking and record port
// ============================================================================

(* keep_hierarchy *)
module tess_drain
  import tess_pkg::*;
#(
  localparam int TAGS  = 1 << TAG_WIDTH,
  localparam int SLOTS = 8
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_reset_n,
  input  logic                                  scan_en,

  // Record port
  output logic                                  rec_valid,
  input  logic                                  rec_ready,
  output logic [NUM_BANKS*RECORD_WIDTH-1:0]     rec_data,
  output logic [NUM_BANKS-1:0]                  rec_keep,
  output logic                                  rec_last,

  // Slot assignment and release
  input  logic                                  assign_valid,
  input  logic [TAG_WIDTH-1:0]                  assign_tag,
  input  logic                                  assign_culled,
  output logic                                  release_valid,
  output logic [TAG_WIDTH-1:0]                  release_tag,
  output logic                                  culled_release_valid,
  output logic [TAG_WIDTH-1:0]                  culled_release_tag,

  // Lane writes and last-step arrivals
  input  logic [NUM_LANES-1:0]                  lane_write_valid,
  input  logic [NUM_LANES-1:0][TAG_WIDTH-1:0]   lane_write_tag,
  input  logic [NUM_LANES-1:0][4:0]             lane_write_row,
  input  logic [NUM_LANES-1:0]                  lane_write_last,
  input  logic [NUM_TILES-1:0]                  last_arrival,
  input  logic [NUM_TILES-1:0][TAG_WIDTH-1:0]   last_arrival_tag,

  // Queue rings
  output logic [SLOTS-1:0][4:0]                 slot_base,
  output logic [SLOTS-1:0][4:0]                 slot_offset,
  output logic [SLOTS-1:0]                      writer_msb,

  // Queue read
  output logic                                  read_enable,
  output logic [6:0]                            read_address,
  input  logic [NUM_BANKS-1:0][RECORD_WIDTH-1:0] read_data,

  // Head state for the slices
  output logic [TAG_WIDTH-1:0]                  head_tag,
  output logic [TAG_WIDTH-1:0]                  head_tag_next,
  output logic                                  pace_valid,
  output logic [TAG_WIDTH-1:0]                  pace_tag,
  output logic                                  head_caught_up,
  output logic                                  drain_backlog,

  // Counter events
  output logic                                  beat_event,
  output logic                                  stall_event,
  output logic [3:0]                            point_count,
  output logic [3:0]                            triangle_count,

  // Head-patch bound check
  output logic [TAGS-1:0][STEP_WIDTH-1:0]       check_delivered,
  output logic [TAGS-1:0]                       check_generation
);

  localparam int BUFFER_DEPTH = 3;
  localparam int BEATS_AHEAD  = BUFFER_DEPTH + 1;
  localparam int NEAR_ROWS    = 7;

  // --------------------------------------------------------------------------
  // Tag and slot state
  // --------------------------------------------------------------------------

  // A tag is busy from its assignment until the head passes it. The write
  // counters belong to the tag, and passing the head clears them a clock
  // later, so a head that moves to a tag not yet assigned finds them clear.
  // Seven bits are enough, because a patch has at most 64 steps written
  // before it becomes the head, and the head keeps its own count.
  logic [TAGS-1:0]                  tag_busy;
  logic [TAGS-1:0]                  tag_culled;
  logic [TAGS-1:0]                  last_seen;
  logic [TAGS-1:0][6:0]             written;
  logic [TAGS-1:0]                  last_written;
  logic [TAGS-1:0][2:0]             tag_writes;
  logic [TAGS-1:0]                  tag_last;
  logic [SLOTS-1:0]                 slot_busy;
  logic [SLOTS-1:0]                 slot_culled;
  logic [SLOTS-1:0][6:0]            slot_written;

  logic [2:0]            head_slot;
  logic [TAG_WIDTH-1:0]  output_tag;
  logic [STEP_WIDTH-1:0] sent;
  logic [2:0]            pending;
  logic                  advance;
  logic                  passed;
  logic [TAG_WIDTH-1:0]  passed_tag;

  assign head_slot = head_tag[2:0];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_writes[t] = '0;
      tag_last[t]   = 1'b0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_write_valid[l] && lane_write_tag[l] == TAG_WIDTH'(t)) begin
          tag_writes[t] = tag_writes[t] + 3'd1;
          tag_last[t]   = tag_last[t] || lane_write_last[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else begin
      passed <= advance;
    end
  end

  always_ff @(posedge clk) begin
    passed_tag <= head_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy   <= '0;
      tag_culled <= '0;
      last_seen  <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        for (int k = 0; k < NUM_TILES; k++) begin
          if (last_arrival[k] && last_arrival_tag[k] == TAG_WIDTH'(t)) begin
            last_seen[t] <= 1'b1;
          end
        end
        if (assign_valid && assign_tag == TAG_WIDTH'(t)) begin
          tag_busy[t]   <= 1'b1;
          tag_culled[t] <= assign_culled;
          last_seen[t]  <= 1'b0;
        end else if (passed && passed_tag == TAG_WIDTH'(t)) begin
          tag_busy[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written      <= '0;
      last_written <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (passed && passed_tag == TAG_WIDTH'(t)) begin
          written[t]      <= '0;
          last_written[t] <= 1'b0;
        end else begin
          written[t] <= written[t] + 7'(tag_writes[t]);
          if (tag_last[t]) begin
            last_written[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Tag of each slot in the window
  logic [SLOTS-1:0] window_msb;
  logic [SLOTS-1:0] window_done;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_WIDTH-1:0] tag;
      tag             = {head_tag[3] ^ (3'(s) < head_slot), 3'(s)};
      window_msb[s]   = tag[3];
      slot_busy[s]    = tag_busy[tag];
      slot_culled[s]  = tag_culled[tag];
      slot_written[s] = written[tag];
      window_done[s]  = tag_busy[tag] && (tag_culled[tag] || last_written[tag] || tag_last[tag]);
    end
  end

  // --------------------------------------------------------------------------
  // Queue rings
  // --------------------------------------------------------------------------

  // Each slot's 16 rows form a ring that the slot's patches fill in tag
  // order. Row counts are kept modulo 32: the end of the last patch fully
  // written, which is the base of the next, and the rows read. A patch
  // writes only once the patch before it in the slot has written its last
  // step, so only the oldest unfinished patch of a slot, the writer, ever
  // writes, and a partial last row is not shared.
  logic [SLOTS-1:0][4:0] slot_end;
  logic [SLOTS-1:0][4:0] slot_read;
  logic [SLOTS-1:0][4:0] end_next;
  logic [SLOTS-1:0][4:0] read_next;
  logic [SLOTS-1:0]      slot_row_read;
  logic                  row_read;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      end_next[s] = slot_end[s];
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_write_valid[l] && lane_write_last[l] && lane_write_tag[l][2:0] == 3'(s)) begin
          end_next[s] = lane_write_row[l] + 5'd1;
        end
      end
      slot_row_read[s] = row_read && head_slot == 3'(s);
      read_next[s]     = slot_read[s] + 5'(slot_row_read[s]);
    end
  end

  // The slices take the offset, the writer's base less the rows read, and
  // the tag's top bit of the writer. The writer is found from the present
  // head, so when the head passes a slot whose next patch has already
  // finished, the slot moves on a clock later, long before a further patch
  // can be assigned to it. The offset and the writer move in the same edge,
  // so a new writer is never checked against the old writer's base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_end    <= '0;
      slot_read   <= '0;
      slot_offset <= '0;
      writer_msb  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_end[s]    <= end_next[s];
        slot_read[s]   <= read_next[s];
        slot_offset[s] <= end_next[s] - read_next[s];
        writer_msb[s]  <= window_msb[s] ^ window_done[s];
      end
    end
  end

  assign slot_base = slot_end;

  // --------------------------------------------------------------------------
  // Head pacing
  // --------------------------------------------------------------------------

  // Oldest patch still being generated, from the head on
  // The tags are searched in their own order, from the head round to the
  // tag before it, for the first one that is free or still being generated.
  function automatic logic [TAGS-1:0] lowest(input logic [TAGS-1:0] flags);
    logic [TAGS-1:0] below;
    below = '0;
    for (int t = 1; t < TAGS; t++) begin
      below[t] = below[t-1] | flags[t-1];
    end
    return flags & ~below;
  endfunction

  logic [TAGS-1:0]      open_flag;
  logic [TAGS-1:0]      stop_flag;
  logic [TAGS-1:0]      from_head;
  logic [TAGS-1:0]      first_stop;
  logic                 first_open_valid;
  logic [TAG_WIDTH-1:0] first_open_tag;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      open_flag[t] = tag_busy[t] && !tag_culled[t] && !last_seen[t];
      stop_flag[t] = !tag_busy[t] || open_flag[t];
      from_head[t] = TAG_WIDTH'(t) >= head_tag;
    end
    first_stop       = (|(stop_flag & from_head)) ? lowest(stop_flag & from_head) : lowest(stop_flag);
    first_open_valid = |(first_stop & open_flag);
    first_open_tag   = '0;
    for (int t = 0; t < TAGS; t++) begin
      if (first_stop[t]) begin
        first_open_tag = first_open_tag | TAG_WIDTH'(t);
      end
    end
  end

  // Rows still to read ahead of each patch
  // The drain reads at most one row a clock, so a patch with few rows ahead
  // of it can become the head within a few clocks. The pacing flag lags the
  // rows by three clocks, which the threshold covers. A culled patch counts
  // as one row. Patch head + 8 has every slot's rows ahead of it, and later
  // patches are never near.
  function automatic logic [3:0] add_rows(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = 5'(left) + 5'(right);
    return sum[4] ? 4'd15 : sum[3:0];
  endfunction

  logic [SLOTS-1:0][3:0] rows_left;
  logic [6:0]            head_unread;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [STEP_WIDTH-1:0] rows;
      rows = STEP_WIDTH'((8'(slot_written[s]) + 8'd3) >> 2);
      if (head_slot == 3'(s)) begin
        rows = STEP_WIDTH'((9'(head_unread) + 9'(sent[1:0]) + 9'd3) >> 2);
      end
      if (!slot_busy[s] || (passed && passed_tag[2:0] == 3'(s))) begin
        rows_left[s] <= '0;
      end else if (slot_culled[s]) begin
        rows_left[s] <= 4'd1;
      end else begin
        rows_left[s] <= (rows > STEP_WIDTH'(15)) ? 4'd15 : rows[3:0];
      end
    end
  end

  // Near flags are kept by tag, from row sums registered a clock earlier.
  // When the head moves they still count the rows that it has just read,
  // at most one a clock over the two clocks of lag, so the threshold takes
  // three rows more than the pacing lag needs.
  logic [SLOTS:0][3:0] ahead;
  logic [TAGS-1:0]     tag_near;

  always_ff @(posedge clk) begin
    logic [SLOTS:0][3:0] sum;
    for (int k = 0; k <= SLOTS; k++) begin
      sum[k] = (k == 0) ? 4'd0 : rows_left[head_slot + 3'(k - 1)];
    end
    for (int span = 1; span <= SLOTS; span = span * 2) begin
      for (int k = SLOTS; k >= span; k--) begin
        sum[k] = add_rows(sum[k], sum[k - span]);
      end
    end
    ahead <= sum;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      logic [TAG_WIDTH-1:0] offset;
      offset      = TAG_WIDTH'(t) - head_tag;
      tag_near[t] <= offset <= TAG_WIDTH'(SLOTS) && ahead[offset] <= 4'(NEAR_ROWS + 3);
    end
  end

  // First open patch with few rows ahead, for the slices' pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_valid <= 1'b0;
    end else begin
      pace_valid <= first_open_valid && |(first_stop & tag_near);
    end
  end

  always_ff @(posedge clk) begin
    pace_tag <= first_open_tag;
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // The head's own state is kept in registers, with the count of written
  // steps not yet read, so that issue and the last beat are decided from a
  // few flops. When the head moves, the next slot's counters are loaded.
  logic                  head_complete;
  logic                  head_live;
  logic                  release_culled;
  logic                  available;
  logic                  room;
  logic                  issue;
  logic [2:0]            row_space;
  logic [2:0]            take;
  logic                  row_done;
  logic [3:0]            head_row;
  logic [STEP_WIDTH-1:0] sent_after;
  logic                  last_beat;
  logic [3:0]            step_mask;

  assign row_space  = 3'd4 - 3'(sent[1:0]);
  assign take       = (head_unread < 7'(row_space)) ? head_unread[2:0] : row_space;
  assign row_done   = take == row_space;
  assign available  = head_live && head_unread != '0;
  assign room       = pending < 3'(BEATS_AHEAD);
  assign issue      = available && room;
  assign last_beat  = issue && head_complete && head_unread <= 7'(row_space);
  assign advance    = release_culled || last_beat;
  assign sent_after = sent + STEP_WIDTH'(take);
  assign row_read   = issue && (row_done || last_beat);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      step_mask[p] = 3'(p) >= 3'(sent[1:0]) && 3'(p) < 3'(sent[1:0]) + take;
    end
  end

  // The banks read whenever the head is live, and only issued reads are
  // kept, so the read enable comes straight from a register.
  assign read_enable  = head_live;
  assign read_address = {head_slot, head_row};

  logic [TAG_WIDTH-1:0] next_head;
  logic [2:0]           next_slot;
  logic                 stay_busy;
  logic                 stay_culled;
  logic                 next_busy;
  logic                 next_culled;

  assign next_head   = head_tag + 1'b1;

  // Writes of the head and the next patch, from the lanes directly
  logic [2:0] head_writes;
  logic [2:0] next_writes;
  logic       head_last_write;
  logic       next_last_write;

  always_comb begin
    head_writes     = '0;
    next_writes     = '0;
    head_last_write = 1'b0;
    next_last_write = 1'b0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (lane_write_valid[l] && lane_write_tag[l] == head_tag) begin
        head_writes     = head_writes + 3'd1;
        head_last_write = head_last_write || lane_write_last[l];
      end
      if (lane_write_valid[l] && lane_write_tag[l] == next_head) begin
        next_writes     = next_writes + 3'd1;
        next_last_write = next_last_write || lane_write_last[l];
      end
    end
  end
  assign next_slot   = next_head[2:0];
  assign stay_busy   = tag_busy[head_tag] || (assign_valid && assign_tag == head_tag);
  assign stay_culled = (assign_valid && assign_tag == head_tag) ? assign_culled : tag_culled[head_tag];
  assign next_busy   = tag_busy[next_head] || (assign_valid && assign_tag == next_head);
  assign next_culled = (assign_valid && assign_tag == next_head) ? assign_culled : tag_culled[next_head];

  // The slices register the next head tag themselves, so each of them
  // holds a copy that moves with the drain's own register.
  assign head_tag_next = advance ? next_head : head_tag;

  // The next head is available once it is live and has a row written, as
  // its counters are loaded at the advance below
  logic next_available;

  assign next_available = next_busy && !next_culled
                       && (written[next_head] != '0 || next_writes != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_tag        <= '0;
      sent            <= '0;
      head_row        <= '0;
      head_unread     <= '0;
      head_complete   <= 1'b0;
      head_live       <= 1'b0;
      release_culled  <= 1'b0;
      head_caught_up  <= 1'b1;
      drain_backlog   <= 1'b0;
      culled_release_valid <= 1'b0;
    end else begin
      if (advance) begin
        head_tag        <= next_head;
        sent            <= '0;
        head_row        <= slot_read[next_slot][3:0];
        head_unread     <= written[next_head] + 7'(next_writes);
        head_complete   <= last_written[next_head] || next_last_write;
        head_live       <= next_busy && !next_culled;
        release_culled  <= next_busy && next_culled;
      end else begin
        if (issue) begin
          sent <= sent_after;
        end
        head_row        <= head_row + 4'(row_read);
        head_unread     <= head_unread + 7'(head_writes) - (issue ? 7'(take) : 7'd0);
        head_complete   <= head_complete || head_last_write;
        head_live       <= stay_busy && !stay_culled;
        release_culled  <= stay_busy && stay_culled;
      end
      // The slices read both flags as the state of the head in the clock
      // after this edge, so in a clock in which the head moves they are
      // taken from the new head: a culled head that leaves is never
      // available, and its flags would let a new head's tile run ahead of
      // rows that are written and not yet read.
      if (advance) begin
        head_caught_up <= !next_available;
        drain_backlog  <= next_available && !room;
      end else begin
        head_caught_up <= !available;
        drain_backlog  <= available && !room;
      end
      culled_release_valid <= release_culled;
    end
  end

  // A slot is given a new tag only after the beat with rec_last is taken
  always_ff @(posedge clk) begin
    culled_release_tag <= head_tag;
    release_tag        <= output_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= rec_valid && rec_ready && rec_last;
    end
  end

  // --------------------------------------------------------------------------
  // Read-data buffer
  // --------------------------------------------------------------------------

  // The buffer and the output register hold every beat issued and not yet
  // taken, because rec_ready is seen only after the read is issued.
  logic                  meta_valid;
  logic [3:0]            meta_mask;
  logic                  meta_last;
  logic [TAG_WIDTH-1:0]  meta_tag;
  logic [STEP_WIDTH-1:0] meta_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    meta_mask <= step_mask;
    meta_last <= last_beat;
    meta_tag  <= head_tag;
    meta_end  <= sent_after;
  end

  logic [NUM_BANKS-1:0][SLOT_WIDTH-1:0] beat_slots;
  logic [NUM_BANKS-1:0]                 beat_keep;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      beat_slots[b] = {read_data[b][RECORD_WIDTH-1 -: 2], read_data[b][PAYLOAD_WIDTH-1:0]};
      beat_keep[b]  = meta_mask[b/2] && read_data[b][RECORD_WIDTH-1 -: 2] != KIND_EMPTY;
    end
  end

  logic [NUM_BANKS-1:0][SLOT_WIDTH-1:0] buffer_slots [BUFFER_DEPTH];
  logic [NUM_BANKS-1:0]                 buffer_keep  [BUFFER_DEPTH];
  logic                                 buffer_last  [BUFFER_DEPTH];
  logic [TAG_WIDTH-1:0]                 buffer_tag   [BUFFER_DEPTH];
  logic [STEP_WIDTH-1:0]                buffer_end   [BUFFER_DEPTH];
  logic [1:0]                           buffer_read;
  logic [1:0]                           buffer_write;
  logic [1:0]                           buffer_count;
  logic                                 output_load;
  logic                                 buffer_pop;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic                                 entry_clock;
    logic [NUM_BANKS-1:0][SLOT_WIDTH-1:0] entry_slots;
    logic [NUM_BANKS-1:0]                 entry_keep;
    logic                                 entry_last;
    logic [TAG_WIDTH-1:0]                 entry_tag;
    logic [STEP_WIDTH-1:0]                entry_end;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((meta_valid && buffer_write == 2'(e)) || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_slots <= beat_slots;
      entry_keep  <= beat_keep;
      entry_last  <= meta_last;
      entry_tag   <= meta_tag;
      entry_end   <= meta_end;
    end

    assign buffer_slots[e] = entry_slots;
    assign buffer_keep[e]  = entry_keep;
    assign buffer_last[e]  = entry_last;
    assign buffer_tag[e]   = entry_tag;
    assign buffer_end[e]   = entry_end;
  end

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  assign output_load = !rec_valid || rec_ready;
  assign buffer_pop  = output_load && buffer_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read  <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
      pending      <= '0;
    end else begin
      if (meta_valid) begin
        buffer_write <= next_entry(buffer_write);
      end
      if (buffer_pop) begin
        buffer_read <= next_entry(buffer_read);
      end
      buffer_count <= buffer_count + 2'(meta_valid) - 2'(buffer_pop);
      pending      <= pending + 3'(issue) - 3'(rec_valid && rec_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0][SLOT_WIDTH-1:0] head_slots;
  logic [NUM_BANKS-1:0]                 head_keep;
  logic                                 head_last;
  logic [TAG_WIDTH-1:0]                 head_patch;
  logic [STEP_WIDTH-1:0]                head_end;
  logic                                 output_clock;
  logic [3:0]                           head_points;
  logic [3:0]                           head_triangles;
  logic [3:0]                           output_points;
  logic [3:0]                           output_triangles;

  always_comb begin
    head_slots = '0;
    head_keep  = '0;
    head_last  = 1'b0;
    head_patch = '0;
    head_end   = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      head_slots = head_slots | ({(NUM_BANKS*SLOT_WIDTH){buffer_read == 2'(e)}} & buffer_slots[e]);
      head_keep  = head_keep | ({NUM_BANKS{buffer_read == 2'(e)}} & buffer_keep[e]);
      head_last  = head_last | (buffer_read == 2'(e) && buffer_last[e]);
      head_patch = head_patch | ({TAG_WIDTH{buffer_read == 2'(e)}} & buffer_tag[e]);
      head_end   = head_end | ({STEP_WIDTH{buffer_read == 2'(e)}} & buffer_end[e]);
    end
  end

  always_comb begin
    head_points    = '0;
    head_triangles = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (head_keep[b] && head_slots[b][SLOT_WIDTH-1 -: 2] == KIND_POINT) begin
        head_points = head_points + 4'd1;
      end
      if (head_keep[b] && head_slots[b][SLOT_WIDTH-1 -: 2] == KIND_TRIANGLE) begin
        head_triangles = head_triangles + 4'd1;
      end
    end
  end

  logic output_valid;

  // A copy of the internal reset gates the port, so no beat is offered in reset
  assign rec_valid = output_valid && port_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= buffer_count != 2'd0;
    end
  end

  // The gate opens whenever the buffer holds a beat, and rec_ready only
  // selects between the next beat and the one held, because an input port
  // leaves too little of the half clock for a clock-gate enable.
  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (buffer_count != 2'd0 || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_load) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        rec_data[b*RECORD_WIDTH +: RECORD_WIDTH] <= head_keep[b]
          ? {head_slots[b][SLOT_WIDTH-1 -: 2], head_patch, 13'd0, head_slots[b][PAYLOAD_WIDTH-1:0]}
          : '0;
      end
      rec_keep         <= head_keep;
      rec_last         <= head_last;
      output_tag       <= head_patch;
      output_points    <= head_points;
      output_triangles <= head_triangles;
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event     <= 1'b0;
      stall_event    <= 1'b0;
      point_count    <= '0;
      triangle_count <= '0;
    end else begin
      beat_event     <= rec_valid && rec_ready;
      stall_event    <= rec_valid && !rec_ready;
      point_count    <= (rec_valid && rec_ready) ? output_points : 4'd0;
      triangle_count <= (rec_valid && rec_ready) ? output_triangles : 4'd0;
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

  a_buffer_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !meta_valid || buffer_count != 2'(BUFFER_DEPTH) || buffer_pop);

  a_pending_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    pending <= 3'(BEATS_AHEAD));

  a_unread_bound: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    head_unread <= 7'd64);

  // A lane writes only to a ring row that the drain has read
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_ring_check
    a_write_row_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !lane_write_valid[l]
      || 5'(lane_write_row[l] - slot_read[lane_write_tag[l][2:0]]) < 5'd16);
  end

  a_beat_kept: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !rec_valid || rec_keep != '0);

  logic                                 stalled;
  logic [NUM_BANKS*RECORD_WIDTH-1:0]    stalled_data;
  logic [NUM_BANKS-1:0]                 stalled_keep;
  logic                                 stalled_last;

  always_ff @(posedge clk) begin
    stalled      <= rst_n && rec_valid && !rec_ready;
    stalled_data <= rec_data;
    stalled_keep <= rec_keep;
    stalled_last <= rec_last;
  end

  a_beat_holds: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !stalled
    || (rec_valid && rec_data == stalled_data && rec_keep == stalled_keep
        && rec_last == stalled_last));

  // Steps of each slot that have reached the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_delivered  <= '0;
      check_generation <= '0;
    end else begin
      if (buffer_pop) begin
        check_delivered[head_patch] <= head_end;
      end
      if (assign_valid) begin
        check_delivered[assign_tag]  <= '0;
        check_generation[assign_tag] <= !check_generation[assign_tag];
      end
    end
  end

endmodule
