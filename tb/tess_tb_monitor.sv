// ============================================================================
// tess_tb_monitor.sv
// Patch and record port checks against the case vectors
// ============================================================================

`timescale 1ns / 1ps

module tess_tb_monitor
  import tess_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         patch_valid,
  input logic         patch_ready,
  input logic [127:0] patch_data,
  input int           patch_index,
  input logic         rec_valid,
  input logic         rec_ready,
  input logic [511:0] rec_data,
  input logic [7:0]   rec_keep,
  input logic         rec_last
);

  // ==========================================================================
  // Internal reset as the unit derives it
  // ==========================================================================

  logic sync_first;
  logic sync_second;
  logic held_first;
  logic core_reset_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end

  always_ff @(posedge clk) begin
    held_first   <= sync_second;
    core_reset_n <= held_first;
  end

  // ==========================================================================
  // State since the last reset
  // ==========================================================================

  longint cycle;
  longint pin_fall_cycle;
  longint pin_rise_cycle;
  bit     armed;

  // Patches in arrival order, tag = arrival number mod 16
  int      taken;
  int      head;
  int      head_offset;
  int      sequence_patch [MAX_SEQUENCE];
  longint  first_beat_cycle [MAX_SEQUENCE];
  longint  last_beat_cycle [MAX_SEQUENCE];
  realtime first_beat_ns [MAX_SEQUENCE];
  realtime last_beat_ns [MAX_SEQUENCE];
  longint  steps_before [MAX_SEQUENCE];
  longint  steps_after [MAX_SEQUENCE];

  // Port counts, in counter order of the register map
  longint  counts [NUM_COUNTERS];
  longint  steps_total;
  int      patches_done;

  // Hold check
  bit           stalled;
  logic [511:0] stalled_data;
  logic [7:0]   stalled_keep;
  logic         stalled_last;

  // Order rule
  bit seen [8192];
  int point_count;
  int largest_point;

  always @(negedge rst_n)
    pin_fall_cycle = cycle;

  always @(posedge rst_n)
    pin_rise_cycle = cycle;

  function automatic string reset_edge();
    if (pin_rise_cycle > pin_fall_cycle)
      return $sformatf("edge %0d after rst_n rose", cycle - pin_rise_cycle);
    return $sformatf("edge %0d after rst_n fell", cycle - pin_fall_cycle);
  endfunction

  initial begin
    pin_fall_cycle = 0;
    pin_rise_cycle = 0;
    armed = 0;
    cycle = 0;
    clear_state();
  end

  function automatic void clear_order();
    foreach (seen[i])
      seen[i] = 0;
    point_count = 0;
    largest_point = -1;
  endfunction

  function automatic void clear_state();
    taken = 0;
    head = 0;
    head_offset = 0;
    stalled = 0;
    foreach (counts[i])
      counts[i] = 0;
    steps_total = 0;
    patches_done = 0;
    clear_order();
  endfunction

  // ==========================================================================
  // Queries for the test sequence
  // ==========================================================================

  function automatic bit drained();
    for (int number = head; number < taken; number++)
      if (record_count[sequence_patch[number]] != 0)
        return 0;
    return 1;
  endfunction

  function automatic int records_left(int number);
    if (number < head)
      return 0;
    if (number == head)
      return record_count[sequence_patch[number]] - head_offset;
    return record_count[sequence_patch[number]];
  endfunction

  function automatic int head_patch_records();
    skip_culled();
    if (head >= taken)
      return 0;
    return record_count[sequence_patch[head]];
  endfunction

  function automatic void skip_culled();
    while (head < taken && record_count[sequence_patch[head]] == 0) begin
      first_beat_cycle[head] = cycle;
      last_beat_cycle[head] = cycle;
      first_beat_ns[head] = $realtime;
      last_beat_ns[head] = $realtime;
      steps_before[head] = steps_total;
      steps_after[head] = steps_total;
      head++;
      patches_done++;
    end
  endfunction

  // ==========================================================================
  // Order rule, from the records alone
  // ==========================================================================

  function automatic void check_order(logic [63:0] word, int number);
    logic [12:0] vertex;
    if (word[63:62] == 2'b01) begin
      vertex = word[44:32];
      if (seen[vertex])
        fail($sformatf("order: patch %0d (number %0d) emits point %0d twice",
                       sequence_patch[number], number, vertex));
      seen[vertex] = 1;
      point_count++;
      if (int'(vertex) > largest_point)
        largest_point = int'(vertex);
    end else begin
      for (int corner = 0; corner < 3; corner++) begin
        vertex = word[16 * corner +: 13];
        if (!seen[vertex])
          fail($sformatf("order: patch %0d (number %0d) names vertex %0d before its point",
                         sequence_patch[number], number, vertex));
      end
    end
  endfunction

  function automatic void close_order(int number);
    int patch;
    patch = sequence_patch[number];
    if (largest_point >= point_count)
      fail($sformatf("order: patch %0d (number %0d) has %0d points but index %0d",
                     patch, number, point_count, largest_point));
    if (point_count != spec_point_count(patch_words[patch]))
      fail($sformatf("point count: patch %0d (number %0d) has %0d points, its ring sizes give %0d",
                     patch, number, point_count, spec_point_count(patch_words[patch])));
    clear_order();
  endfunction

  // ==========================================================================
  // Beat check
  // ==========================================================================

  function automatic void check_beat();
    int          patch;
    int          count;
    int          tag;
    logic [63:0] word;
    logic [63:0] expected;
    logic [3:0]  step_mask;

    skip_culled();
    if (head >= taken) begin
      fail($sformatf("record extra: beat taken with no patch pending (keep %02h last %0d, record 0 %016h)",
                     rec_keep, rec_last, rec_data[63:0]));
      return;
    end
    patch = sequence_patch[head];
    count = record_count[patch];
    tag = head % 16;
    if (head_offset == 0) begin
      first_beat_cycle[head] = cycle;
      first_beat_ns[head] = $realtime;
      steps_before[head] = steps_total;
    end
    if (rec_keep == 0)
      fail($sformatf("record keep: beat of patch %0d keeps no record", patch));

    step_mask = 0;
    for (int slot = 0; slot < 8; slot++) begin
      word = rec_data[64 * slot +: 64];
      if (!rec_keep[slot]) begin
        if (word != 0)
          fail($sformatf("record keep: slot %0d not kept but not zero (%016h), patch %0d",
                         slot, word, patch));
        continue;
      end
      if (word[63:62] == 2'b00)
        fail($sformatf("record keep: keep marks the empty slot %0d, patch %0d", slot, patch));
      if (head_offset >= count) begin
        fail($sformatf("record extra: slot %0d carries a record beyond the %0d of patch %0d (tag %0d): %016h",
                       slot, count, patch, tag, word));
        continue;
      end
      if (slot != head_offset % 8)
        fail($sformatf("record slot: record %0d of patch %0d in slot %0d, not %0d",
                       head_offset, patch, slot, head_offset % 8));
      expected = expected_record(patch, head_offset, tag);
      if (word !== expected)
        fail($sformatf("record data: patch %0d (number %0d, tag %0d) record %0d: read %016h, expected %016h",
                       patch, head, tag, head_offset, word, expected));
      check_order(word, head);
      if (word[63:62] == 2'b01)
        counts[2]++;
      else if (word[63:62] == 2'b10)
        counts[3]++;
      step_mask[slot / 2] = 1'b1;
      head_offset++;
    end

    counts[4]++;
    steps_total += $countones(step_mask);
    if (rec_last != (head_offset == count))
      fail($sformatf("record last: rec_last %0d after record %0d of %0d, patch %0d",
                     rec_last, head_offset, count, patch));
    if (head_offset >= count) begin
      close_order(head);
      last_beat_cycle[head] = cycle;
      last_beat_ns[head] = $realtime;
      steps_after[head] = steps_total;
      head++;
      head_offset = 0;
      patches_done++;
    end
  endfunction

  // ==========================================================================
  // Patch acceptance
  // ==========================================================================

  function automatic void accept_patch();
    int oldest;
    int visible;

    if (taken >= MAX_SEQUENCE) begin
      fail("bench: more patches than the bench tracks");
      return;
    end
    if (patch_index < 0 || patch_index >= num_patches || patch_data !== patch_words[patch_index]) begin
      fail($sformatf("bench: patch word %032h is not patch %0d of the case", patch_data, patch_index));
      return;
    end

    // Tag t + 16 only once patch t has left the queue. Up to two rows of t may
    // still sit in the drain's read-data and output registers, because the
    // head advances when its last row is read.
    if (taken >= 16) begin
      oldest = taken - 16;
      while (oldest >= 0 && record_count[sequence_patch[oldest]] == 0)
        oldest--;
      if (oldest >= 0) begin
        visible = 0;
        if (oldest == head && rec_valid)
          visible = $countones(rec_keep);
        if (records_left(oldest) - visible > 16)
          fail($sformatf("tag in use: patch %0d taken while patch %0d, sixteen tags earlier, has %0d records queued",
                         taken, oldest, records_left(oldest) - visible));
      end
    end

    sequence_patch[taken] = patch_index;
    taken++;
    counts[0]++;
    if (is_culled(patch_data))
      counts[1]++;
  endfunction

  // ==========================================================================
  // Every clock edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!core_reset_n) begin
      if (armed && patch_ready)
        fail({"reset ports: patch_ready high in reset, at the ", reset_edge()});
      if (armed && rec_valid)
        fail({"reset ports: rec_valid high in reset, at the ", reset_edge()});
      clear_state();

      // Judge the ports once the bench's own copy of the reset is known
      if (cycle - pin_fall_cycle >= 3)
        armed = 1;
    end else if (armed) begin
      if (stalled) begin
        if (!rec_valid)
          fail("record hold: rec_valid fell while rec_ready was low");
        else if (rec_data !== stalled_data || rec_keep !== stalled_keep || rec_last !== stalled_last)
          fail($sformatf("record hold: beat changed while rec_ready was low (keep %02h to %02h)",
                         stalled_keep, rec_keep));
      end

      stalled = rec_valid && !rec_ready;
      stalled_data = rec_data;
      stalled_keep = rec_keep;
      stalled_last = rec_last;
      if (stalled)
        counts[5]++;

      if (rec_valid && rec_ready)
        check_beat();
      if (patch_valid && patch_ready)
        accept_patch();
      skip_culled();
    end
  end

endmodule
