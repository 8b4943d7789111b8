// ============================================================================
// tess_tb.sv
// Self-checking top-level testbench of the tessellation unit
// ============================================================================

`timescale 1ns / 1ps

module tess_tb;

  import tess_tb_pkg::*;

  // ==========================================================================
  // Ports of the unit
  // ==========================================================================

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;

  logic         patch_valid;
  logic         patch_ready;
  logic [127:0] patch_data;
  int           patch_index;

  logic         rec_valid;
  logic         rec_ready;
  logic [511:0] rec_data;
  logic [7:0]   rec_keep;
  logic         rec_last;

  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  tess dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .patch_valid (patch_valid),
    .patch_ready (patch_ready),
    .patch_data  (patch_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_keep    (rec_keep),
    .rec_last    (rec_last),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_strb    (apb_strb),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tess_tb_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .patch_valid (patch_valid),
    .patch_ready (patch_ready),
    .patch_data  (patch_data),
    .patch_index (patch_index),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_keep    (rec_keep),
    .rec_last    (rec_last)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns;
  real pclk_period_ns;

  // Round the clk phases to whole picoseconds so that the period stays exact
  initial begin
    real low_ns;
    clk_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    low_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(clk_period_ns - low_ns) clk = 1'b0;
    end
  end

  // pclk starts at an offset that keeps its edges off the clk grid
  initial begin
    pclk_period_ns = 5.0;
    pclk = 1'b0;
    #1.373;
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // APB reset as the unit derives it
  // ==========================================================================

  logic apb_sync_first;
  logic apb_sync_second;
  logic apb_held_first;
  logic apb_reset_n;

  always_ff @(posedge pclk or negedge presetn)
    if (!presetn) begin
      apb_sync_first  <= 1'b0;
      apb_sync_second <= 1'b0;
    end else begin
      apb_sync_first  <= 1'b1;
      apb_sync_second <= apb_sync_first;
    end

  always_ff @(posedge pclk) begin
    apb_held_first <= apb_sync_second;
    apb_reset_n    <= apb_held_first;
  end

  // No completion while the APB internal reset is asserted. Its first edge
  // is exempt, because a completion seen there was registered before the
  // reset reached the slave.
  bit   apb_armed;
  logic apb_reset_before;

  always @(posedge pclk) begin
    if (apb_armed && apb_reset_n === 1'b0 && apb_reset_before === 1'b0 && apb_ready !== 1'b0)
      fail($sformatf("APB reset: apb_ready %b while the APB internal reset is asserted", apb_ready));
    apb_reset_before = apb_reset_n;
  end

  // ==========================================================================
  // Patch driver
  // ==========================================================================

  bit feed_on;
  bit feed_random;
  int feed_next;
  int feed_end;
  int feed_gap;
  bit patch_taken;

  always @(posedge clk)
    if (patch_valid && patch_ready)
      patch_taken = 1'b1;

  always @(negedge clk) begin
    if (patch_taken) begin
      patch_taken = 1'b0;
      patch_valid = 1'b0;
      feed_next++;
      feed_gap = 0;
      if (feed_random)
        feed_gap = random_gap();
    end
    if (!patch_valid && feed_on && feed_next < feed_end) begin
      if (feed_gap > 0)
        feed_gap--;
      else begin
        patch_valid = 1'b1;
        patch_data = patch_words[feed_next];
        patch_index = feed_next;
      end
    end
  end

  // Mostly back to back, some short gaps, a few long ones
  function automatic int random_gap();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 60)
      return 0;
    if (draw < 92)
      return $urandom_range(1, 6);
    return $urandom_range(20, 60);
  endfunction

  task automatic feed(input int first, input int last, input bit random_gaps);
    @(negedge clk);
    feed_next = first;
    feed_end = last;
    feed_random = random_gaps;
    feed_gap = 0;
    feed_on = 1'b1;
  endtask

  // ==========================================================================
  // Record port ready
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BEHIND = 3;

  int ready_mode;
  int ready_hold;
  int behind_stalls;
  int behind_sequence;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:
        rec_ready = 1'b1;
      READY_LOW:
        rec_ready = 1'b0;

      // Short random gaps, and now and then a long stall in mid-patch
      READY_RANDOM:
        if (ready_hold > 0)
          ready_hold--;
        else if (u_monitor.head_offset > 0 && $urandom_range(0, 999) < 3) begin
          rec_ready = 1'b0;
          ready_hold = $urandom_range(40, 220);
        end else
          rec_ready = $urandom_range(0, 99) < 70;

      // Long stall while a large patch waits behind a smaller head
      READY_BEHIND:
        if (ready_hold > 0)
          ready_hold--;
        else if (behind_stalls < 4 && large_behind_head()) begin
          rec_ready = 1'b0;
          ready_hold = 400;
          behind_stalls++;
          behind_sequence = u_monitor.head;
        end else
          rec_ready = 1'b1;

      default:
        rec_ready = 1'b1;
    endcase
  end

  function automatic bit large_behind_head();
    int head;
    int size;
    int next_size;
    head = u_monitor.head;
    if (u_monitor.head_offset == 0 || head == behind_sequence || u_monitor.taken <= head + 1)
      return 0;
    size = record_count[u_monitor.sequence_patch[head]];
    next_size = record_count[u_monitor.sequence_patch[head + 1]];
    return next_size >= 256 && next_size >= 2 * size;
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  localparam int APB_TIMEOUT = 200;

  longint apb_start_counts [NUM_COUNTERS];
  longint apb_end_counts [NUM_COUNTERS];

  // The master is reset with the port
  always @(negedge presetn) begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output bit error, output bit aborted);
    int waited;
    read_data = 0;
    error = 0;
    aborted = 0;

    // Setup phase
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    apb_strb = write ? strobe : 4'h0;
    apb_start_counts = u_monitor.counts;

    // Access phase
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1;
        return;
      end
      if (apb_ready) begin
        read_data = apb_rdata;
        error = apb_slverr;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB hang: access to %03h not completed in %0d pclk cycles", address, APB_TIMEOUT));
        aborted = 1;
        break;
      end
    end
    apb_end_counts = u_monitor.counts;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_strb = 4'h0;
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe = 4'hF);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    apb_access(1'b1, address, data, strobe, read_data, error, aborted);
    if (error || aborted)
      fail($sformatf("APB response: write of %08h to %03h: slverr %0d, aborted %0d", data, address, error, aborted));
  endtask

  task automatic apb_read_ok(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 32'h0, 4'h0, read_data, error, aborted);
    if (error || aborted)
      fail($sformatf("APB response: read of %03h: slverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    apb_read_ok(address, read_data);
    if (read_data !== expected)
      fail($sformatf("APB register: %s reads %08h at %03h, expected %08h", what, read_data, address, expected));
  endtask

  // First access right after a reset, then retries until the crossing answers
  task automatic apb_after_reset(input logic [11:0] address, output logic [31:0] read_data);
    bit error;
    bit aborted;
    wait (u_monitor.core_reset_n && apb_reset_n);
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, address, 32'h0, 4'h0, read_data, error, aborted);
      if (!error && !aborted)
        return;
    end
    fail($sformatf("APB reset: still slverr after a reset, reading %03h", address));
  endtask

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  // A register holds its base plus the port count since the last core reset
  longint counter_base [NUM_COUNTERS];
  bit     counter_written [NUM_COUNTERS];
  longint written_value [NUM_COUNTERS];
  longint written_start [NUM_COUNTERS];
  longint written_end [NUM_COUNTERS];

  function automatic logic [31:0] expected_counter(int counter);
    return 32'(counter_base[counter] + u_monitor.counts[counter]);
  endfunction

  task automatic clear_counter_model();
    foreach (counter_base[i]) begin
      counter_base[i] = 0;
      counter_written[i] = 0;
    end
  endtask

  // With traffic idle every counter is exact, or within the window of a write
  task automatic check_counters(input string when);
    logic [31:0] read_data;
    longint      now;
    longint      low;
    longint      high;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      apb_read_ok(counter_address(counter), read_data);
      now = u_monitor.counts[counter];
      if (counter_written[counter]) begin
        low = written_value[counter] + now - written_end[counter];
        high = written_value[counter] + now - written_start[counter];
        if (32'(longint'(read_data) - low) > 32'(high - low))
          fail($sformatf("APB counter: %s %s reads %0d, expected %0d to %0d after a write while counting",
                         when, counter_name(counter), read_data, 32'(low), 32'(high)));
        counter_written[counter] = 0;
        counter_base[counter] = longint'(read_data) - now;
      end else if (read_data !== expected_counter(counter))
        fail($sformatf("APB counter: %s %s reads %0d, expected %0d",
                       when, counter_name(counter), read_data, expected_counter(counter)));
    end
  endtask

  // A read while counting returns a value from the access window
  task automatic check_counter_in_flight(input int counter);
    logic [31:0] read_data;
    longint      low;
    longint      span;
    apb_read_ok(counter_address(counter), read_data);
    low = counter_base[counter] + apb_start_counts[counter];
    span = apb_end_counts[counter] - apb_start_counts[counter];
    if (32'(longint'(read_data) - low) > 32'(span))
      fail($sformatf("APB counter: %s reads %0d while counting, expected %0d to %0d",
                     counter_name(counter), read_data, 32'(low), 32'(low + span)));
  endtask

  task automatic write_counter_in_flight(input int counter, input logic [31:0] value);
    apb_write_ok(counter_address(counter), value);
    counter_written[counter] = 1;
    written_value[counter] = value;
    written_start[counter] = apb_start_counts[counter];
    written_end[counter] = apb_end_counts[counter];
  endtask

  task automatic check_status_idle(input string when);
    apb_expect(ADDR_STATUS, 32'h0, {when, " STATUS"});
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic wait_drained(input int limit_cycles, input string when);
    int waited;
    waited = 0;
    while (!(feed_next >= feed_end && !patch_valid && u_monitor.drained())) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("drain: %s traffic not drained after %0d cycles, %0d of %0d patches fed, %0d delivered",
                       when, limit_cycles, feed_next, feed_end, u_monitor.patches_done));
        return;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_delivered(input int patches, input int limit_cycles);
    int waited;
    waited = 0;
    while (u_monitor.patches_done < patches && waited <= limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit_cycles)
      fail($sformatf("traffic: %0d of %0d patches delivered after %0d cycles",
                     u_monitor.patches_done, patches, limit_cycles));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both();
    logic [31:0] read_data;
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #0.41 rst_n = 1'b1;
    @(posedge pclk);
    #1.7 presetn = 1'b1;
    clear_counter_model();
    apb_after_reset(ADDR_ID, read_data);
    if (read_data !== ID_VALUE)
      fail($sformatf("APB reset: ID reads %08h after reset", read_data));
    apb_armed = 1'b1;
  endtask

  // Pin low between edges, until the internal reset has risen
  task automatic pulse_core_reset(input real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    wait (!u_monitor.core_reset_n);
    clear_counter_model();
  endtask

  task automatic pulse_apb_reset(input real width_ns);
    presetn = 1'b0;
    #(width_ns);
    presetn = 1'b1;
    wait (!apb_reset_n);
  endtask

  // A write cut by a reset of either pin, which the register must never take later
  task automatic reset_in_access(input bit core, input bit setup_phase, input real width_ns,
                                 input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    bit          completed;
    real         delay_ns;

    apb_write_ok(ADDR_SCRATCH, old_value);
    delay_ns = setup_phase ? 0.2 : 2.0 * pclk_period_ns - 1.0;
    completed = 0;
    fork
      begin
        apb_access(1'b1, ADDR_SCRATCH, new_value, 4'hF, read_data, error, aborted);
        completed = !aborted;
      end
      begin
        @(posedge apb_sel);
        #(delay_ns);
        if (core)
          pulse_core_reset(width_ns);
        else
          pulse_apb_reset(width_ns);
      end
    join

    // Outcome of the cut access
    if (core && !completed)
      fail("APB reset: access cut by rst_n never completed");
    if (core && setup_phase && !error)
      fail("APB reset: access begun with rst_n asserted completed without apb_slverr");
    if (!core && completed && setup_phase)
      fail("APB reset: access completed although presetn fell in its setup phase");

    // Read back from the first cycle after the reset
    apb_after_reset(ADDR_SCRATCH, read_data);
    if (core) begin
      if (read_data !== 32'h0)
        fail($sformatf("APB reset: SCRATCH reads %08h after rst_n in mid-access, expected 0", read_data));
    end else if (setup_phase) begin
      if (read_data !== old_value)
        fail($sformatf("APB reset: SCRATCH reads %08h after presetn in a setup phase, expected %08h",
                       read_data, old_value));
    end else if (read_data !== old_value && read_data !== new_value)
      fail($sformatf("APB reset: SCRATCH reads %08h after presetn in mid-access, expected %08h or %08h",
                     read_data, old_value, new_value));

    // A late copy of the cut access would overwrite this
    apb_write_ok(ADDR_SCRATCH, ~new_value);
    repeat (60) @(posedge clk);
    apb_expect(ADDR_SCRATCH, ~new_value, "SCRATCH after a cut access");
  endtask

  // A write offered while presetn is held low must never complete nor land
  task automatic access_in_apb_reset(input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] read_data;
    int          completions;

    apb_write_ok(ADDR_SCRATCH, old_value);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = ADDR_SCRATCH;
    apb_wdata = new_value;
    apb_strb = 4'hF;
    @(negedge pclk);
    apb_enable = 1'b1;
    completions = 0;
    repeat (30) begin
      @(posedge pclk);
      if (apb_ready !== 1'b0)
        completions++;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_strb = 4'h0;
    if (completions != 0)
      fail($sformatf("APB reset: access with presetn low saw apb_ready in %0d cycles", completions));

    // Pin rises between pclk edges
    #1.3 presetn = 1'b1;
    apb_after_reset(ADDR_SCRATCH, read_data);
    if (read_data !== old_value)
      fail($sformatf("APB reset: SCRATCH reads %08h after a write offered in presetn, expected %08h",
                     read_data, old_value));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  string case_folder;
  string test_name;
  int    seed;

  task automatic test_stream();
    real cycles_per_patch;
    int  measured;
    ready_mode = READY_HIGH;
    feed(0, num_patches, 1'b0);
    wait_drained(40 * num_patches + 2000, "quad4_stream");
    measured = num_patches - 16;
    if (measured < 48)
      fail($sformatf("bench: quad4_stream has %0d patches after the first 16, at least 48 needed", measured));
    else begin
      cycles_per_patch = real'(u_monitor.last_beat_cycle[num_patches - 1] - u_monitor.last_beat_cycle[15])
                         / real'(measured);
      $display("FIGURE cycles_per_patch %0.2f", cycles_per_patch);
      if (cycles_per_patch > 9.0)
        fail($sformatf("throughput: %0.2f cycles a patch, above 9.0", cycles_per_patch));
    end
    check_counters("after the stream:");
    check_status_idle("after the stream:");
  endtask

  task automatic test_power_virus();
    int     window;
    int     busiest;
    longint steps;
    longint cycles;
    real    grant_pct;
    ready_mode = READY_HIGH;
    feed(0, num_patches, 1'b0);
    wait_drained(total_records() / 4 + 40 * num_patches + 4000, "power_virus");
    window = num_patches < 512 ? num_patches : 512;
    if (num_patches < 512)
      fail($sformatf("bench: power_virus has %0d patches, the window needs 512", num_patches));

    // Lane grant over the window of the first patches
    steps = u_monitor.steps_after[window - 1] - u_monitor.steps_before[0];
    cycles = u_monitor.last_beat_cycle[window - 1] - u_monitor.first_beat_cycle[0] + 1;
    grant_pct = 100.0 * real'(steps) / real'(cycles) / 4.0;
    $display("FIGURE lane_grant_pct %0.2f", grant_pct);
    $display("FIGURE virus_start_ns %0.3f", u_monitor.first_beat_ns[0]);
    $display("FIGURE virus_end_ns %0.3f", u_monitor.last_beat_ns[window - 1]);
    if (grant_pct < 95.0)
      fail($sformatf("lane grant: %0.2f%% of lane cycles granted, below 95", grant_pct));

    // Busiest tile window, from the largest patch of the case
    busiest = 0;
    for (int patch = 1; patch < num_patches; patch++)
      if (record_count[patch] > record_count[busiest])
        busiest = patch;
    $display("FIGURE busy_start_ns %0.3f", u_monitor.first_beat_ns[busiest]);
    $display("FIGURE busy_end_ns %0.3f", u_monitor.last_beat_ns[busiest]);
    check_counters("after the virus:");
  endtask

  task automatic test_random_mix();
    ready_mode = READY_RANDOM;
    feed(0, num_patches, 1'b1);
    wait_drained(200 * num_patches + 4000, "random_mix");
    check_counters("after the mix:");
    check_status_idle("after the mix:");
  endtask

  task automatic test_large_behind(input bit stall);
    ready_mode = stall ? READY_BEHIND : READY_HIGH;
    feed(0, num_patches, 1'b0);
    wait_drained(100 * num_patches + 20000, "large_behind");
    if (stall && behind_stalls == 0)
      fail("bench: no large patch seen behind a smaller head to stall on");
    check_counters("after large_behind:");
    check_status_idle("after large_behind:");
  endtask

  task automatic test_triangles_unused();
    ready_mode = READY_HIGH;
    feed(0, num_patches, 1'b0);
    wait_drained(100 * num_patches + 4000, "triangles_unused");
    if (!has_culled())
      fail("bench: triangles_unused holds no culled patch");
    check_counters("after triangles_unused:");
    check_status_idle("after triangles_unused:");

    // Patches with records that become the head as a culled head leaves,
    // fed back to back from idle. The bench already has the twelve runs
    // that sign-off allows, so this case shares the run.
    reset_both();
    load_case(case_folder, "culled_head");
    feed(0, num_patches, 1'b0);
    wait_drained(total_records() + 4000, "culled_head");
    check_counters("after culled_head:");
    check_status_idle("after culled_head:");
  endtask

  task automatic test_single();
    ready_mode = READY_RANDOM;
    feed(0, num_patches, 1'b1);
    wait_drained(total_records() / 2 + 8000, "single");
    check_counters("after a single patch:");
    check_status_idle("after a single patch:");
  endtask

  // Every tile walks rings 8 and above. The unit goes idle with the head on
  // the tag of the culled first patch, which patch 16 then reuses.
  task automatic test_deep_rings();
    if (num_patches < 32 || record_count[0] != 0)
      fail("bench: deep_rings needs a culled first patch and at least 32 patches");
    ready_mode = READY_HIGH;
    feed(0, 16, 1'b0);
    wait_drained(total_records() + 8000, "deep_rings");
    check_status_idle("with the head on a reused culled tag:");
    ready_mode = READY_RANDOM;
    feed(16, num_patches, 1'b0);
    wait_drained(total_records() + 8000, "deep_rings");
    check_counters("after deep_rings:");
    check_status_idle("after deep_rings:");
  endtask

  // rst_n alone with a patch and a beat pending
  task automatic test_reset_traffic();
    logic [31:0] read_data;
    int          waited;
    int          half;

    apb_write_ok(ADDR_SCRATCH, 32'hA5A5_5A5A);
    apb_write_ok(ADDR_CONTROL, 32'h0);
    apb_write_ok(ADDR_BEATS, 32'h0BAD_BEA7);
    half = num_patches / 2;
    ready_mode = READY_RANDOM;
    feed(0, half, 1'b0);
    wait_delivered(12, 20000);

    // Both ports pending
    ready_mode = READY_LOW;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(rec_valid && patch_valid && !patch_ready) && waited < 2000);
    if (waited >= 2000)
      fail("reset traffic: no cycle with a beat and a patch both pending");

    // Pin falls between edges, ready rises once the reset is inside
    #0.3 rst_n = 1'b0;
    clear_counter_model();
    @(posedge clk);
    @(posedge clk);
    ready_mode = READY_HIGH;
    fork
      begin
        bit error;
        bit aborted;
        logic [31:0] ignored;
        apb_access(1'b1, ADDR_SCRATCH, 32'h1111_2222, 4'hF, ignored, error, aborted);
        if (!error || aborted)
          fail("APB reset: write during rst_n completed without apb_slverr");
      end
      begin
        repeat (30) @(posedge clk);
      end
    join
    repeat (4) @(posedge clk);
    #0.41 rst_n = 1'b1;

    // Patch and APB access offered in the first cycle after the reset
    wait (u_monitor.core_reset_n);
    if (!patch_valid)
      fail("reset traffic: no patch offered in the first cycle after reset");
    fork
      begin
        waited = 0;
        while (u_monitor.taken == 0 && waited < 24) begin
          @(posedge clk);
          waited++;
        end
        if (u_monitor.taken == 0)
          fail("reset traffic: no patch taken in the 24 cycles after reset");
      end
      begin
        apb_after_reset(ADDR_SCRATCH, read_data);
        if (read_data !== 32'h0)
          fail($sformatf("APB reset: SCRATCH reads %08h after rst_n", read_data));
      end
    join
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after rst_n");

    // Rest of the case
    ready_mode = READY_RANDOM;
    feed(feed_next, num_patches, 1'b1);
    wait_drained(200 * num_patches + 4000, "reset_traffic");
    check_counters("after rst_n in traffic:");
    check_status_idle("after rst_n in traffic:");
  endtask

  // Resets of either pin in mid-access, traffic running
  task automatic test_apb_resets();
    logic [31:0] read_data;
    ready_mode = READY_RANDOM;
    feed(0, num_patches, 1'b1);
    wait_delivered(5, 20000);

    // presetn alone, with the core and registers carrying on
    apb_write_ok(ADDR_SCRATCH, 32'h5EED_0001);
    reset_in_access(1'b0, 1'b0, 3.0 * pclk_period_ns, 32'h0000_00A1, 32'h0000_00B1);
    reset_in_access(1'b0, 1'b0, pclk_period_ns, 32'h0000_00A2, 32'h0000_00B2);
    reset_in_access(1'b0, 1'b0, 2.0 * pclk_period_ns, 32'h0000_00A3, 32'h0000_00B3);
    reset_in_access(1'b0, 1'b1, pclk_period_ns, 32'h0000_00A4, 32'h0000_00B4);
    access_in_apb_reset(32'h0000_00A5, 32'h0000_00B5);
    apb_expect(ADDR_ID, ID_VALUE, "ID after presetn");
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after presetn");
    wait_drained(200 * num_patches + 4000, "apb_resets");
    check_counters("after presetn in traffic:");

    // rst_n in an access, never performed and then cleared
    feed(0, num_patches, 1'b1);
    wait_delivered(5, 20000);
    reset_in_access(1'b1, 1'b1, 20.0 * clk_period_ns, 32'h0000_00C1, 32'h0000_00D1);
    feed(feed_next, num_patches, 1'b1);
    reset_in_access(1'b1, 1'b0, clk_period_ns, 32'h0000_00C2, 32'h0000_00D2);
    feed(feed_next, num_patches, 1'b1);
    reset_in_access(1'b1, 1'b0, 2.0 * clk_period_ns, 32'h0000_00C3, 32'h0000_00D3);
    feed(feed_next, num_patches, 1'b1);
    reset_in_access(1'b1, 1'b1, clk_period_ns, 32'h0000_00C4, 32'h0000_00D4);
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after rst_n");
    feed(feed_next, num_patches, 1'b1);
    wait_drained(200 * num_patches + 4000, "apb_resets");
    check_counters("after rst_n in accesses:");
    check_status_idle("after rst_n in accesses:");
  endtask

  // Register map, strobes, errors and counters against the port counts
  task automatic test_registers();
    logic [31:0] read_data;
    bit          error;
    bit          aborted;
    logic [11:0] unmapped [6];
    longint      frozen [NUM_COUNTERS];
    int          third;
    logic [31:0] status;
    int          in_flight;
    int          extra;

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL at reset");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS at reset");
    apb_expect(ADDR_SCRATCH, 32'h0, "SCRATCH at reset");
    check_counters("at reset:");

    // Strobes and ignored address bits
    apb_write_ok(ADDR_SCRATCH, 32'hFFFF_FFFF);
    apb_write_ok(ADDR_SCRATCH, 32'h1234_5678, 4'b0101);
    apb_expect(ADDR_SCRATCH, 32'hFF34_FF78, "SCRATCH after strobes 0101");
    apb_write_ok(ADDR_SCRATCH, 32'h0000_0000, 4'b1000);
    apb_expect(ADDR_SCRATCH, 32'h0034_FF78, "SCRATCH after strobes 1000");
    apb_write_ok(ADDR_SCRATCH | 12'h3, 32'hCAFE_F00D, 4'b0000);
    apb_expect(ADDR_SCRATCH | 12'h1, 32'h0034_FF78, "SCRATCH after no strobe");
    apb_write_ok(ADDR_SCRATCH | 12'h2, 32'hCAFE_F00D, 4'b0010);
    apb_expect(ADDR_SCRATCH, 32'h0034_F078, "SCRATCH after strobes 0010");
    apb_write_ok(ADDR_CONTROL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing zero to bit 0");
    apb_write_ok(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    apb_expect(ADDR_CONTROL, 32'h0, "CONTROL after strobes 1110");
    apb_write_ok(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001);
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after strobes 0001");

    // Read-only registers ignore writes
    apb_write_ok(ADDR_ID, 32'h0);
    apb_write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");

    // Unmapped addresses
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, 4'h0, read_data, error, aborted);
      if (!error || read_data !== 32'h0)
        fail($sformatf("APB unmapped: read of unmapped %03h gives slverr %0d, data %08h", unmapped[i], error, read_data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, read_data, error, aborted);
      if (!error)
        fail($sformatf("APB unmapped: write to unmapped %03h without slverr", unmapped[i]));
    end
    apb_expect(ADDR_SCRATCH, 32'h0034_F078, "SCRATCH after unmapped writes");
    apb_expect(ADDR_CONTROL, 32'h1, "CONTROL after unmapped writes");
    check_counters("after unmapped writes:");

    // Counters written while idle, one about to wrap
    apb_write_ok(ADDR_PATCHES, 32'hFFFF_FFFD);
    counter_base[0] = 64'hFFFF_FFFD - u_monitor.counts[0];
    apb_write_ok(ADDR_POINTS, 32'hAB00_0000, 4'b1000);
    counter_base[2] = (expected_counter(2) & 32'h00FF_FFFF | 32'hAB00_0000) - u_monitor.counts[2];
    check_counters("after idle writes:");

    // Counting disabled
    third = num_patches / 3;
    apb_write_ok(ADDR_CONTROL, 32'h0);
    frozen = u_monitor.counts;
    ready_mode = READY_RANDOM;
    feed(0, third, 1'b1);
    wait_drained(200 * third + 4000, "registers");
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      counter_base[counter] -= u_monitor.counts[counter] - frozen[counter];
    check_counters("with counting disabled:");
    apb_write_ok(ADDR_CONTROL, 32'h1);

    // Reads and writes while counting
    feed(third, 2 * third, 1'b1);
    wait_delivered(third + 6, 20000);
    for (int counter = 0; counter < NUM_COUNTERS; counter++)
      check_counter_in_flight(counter);
    write_counter_in_flight(4, 32'h1000_0000);
    write_counter_in_flight(2, 32'h0000_0100);
    check_counter_in_flight(3);
    wait_drained(200 * third + 4000, "registers");
    check_counters("after writes while counting:");
    check_status_idle("after traffic:");

    // Long stall with every tag in use
    ready_mode = READY_LOW;
    feed(2 * third, num_patches, 1'b0);
    repeat (600) @(posedge clk);
    apb_read_ok(ADDR_STATUS, status);
    in_flight = u_monitor.taken - u_monitor.head;
    extra = 0;
    if (u_monitor.records_left(u_monitor.head) <= 16) begin
      extra = 1;
      while (u_monitor.head + extra < u_monitor.taken
             && record_count[u_monitor.sequence_patch[u_monitor.head + extra]] == 0)
        extra++;
    end
    if (status[31:13] != 0 || int'(status[12:8]) > in_flight || int'(status[12:8]) < in_flight - extra)
      fail($sformatf("APB status: STATUS %08h in a stall with %0d patches in flight", status, in_flight));
    if ($countones(status[7:0]) > in_flight)
      fail($sformatf("APB status: STATUS %08h shows more tiles busy than %0d patches in flight", status, in_flight));
    ready_mode = READY_RANDOM;
    wait_drained(200 * num_patches + 4000, "registers");
    check_counters("at the end:");
    check_status_idle("at the end:");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    report_failures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    string case_name;

    errors = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    patch_valid = 1'b0;
    patch_data = '0;
    patch_index = -1;
    rec_ready = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
    scan_en = 1'b0;
    scan_in = '0;
    feed_on = 1'b0;
    feed_next = 0;
    feed_end = 0;
    feed_gap = 0;
    patch_taken = 1'b0;
    ready_mode = READY_LOW;
    ready_hold = 0;
    behind_stalls = 0;
    behind_sequence = -1;
    apb_armed = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "quad4_stream";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test_name)
      "large_behind_stall": case_name = "large_behind";
      "registers":          case_name = "random_mix";
      "apb_resets":         case_name = "reset_traffic";
      default:              case_name = test_name;
    endcase
    load_case(case_folder, case_name);
    $display("Test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", test_name, seed, clk_period_ns, pclk_period_ns);

    watchdog_ns = 150000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    if (errors == 0) begin
      reset_both();
      case (test_name)
        "quad4_stream":       test_stream();
        "power_virus":        test_power_virus();
        "random_mix":         test_random_mix();
        "large_behind":       test_large_behind(1'b0);
        "large_behind_stall": test_large_behind(1'b1);
        "triangles_unused":   test_triangles_unused();
        "reset_traffic":      test_reset_traffic();
        "apb_resets":         test_apb_resets();
        "registers":          test_registers();
        "single":             test_single();
        "deep_rings":         test_deep_rings();
        default:              fail($sformatf("bench: no test named %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
