// ============================================================================
// tile_tb.sv
// Tile check against the reference model's step stream
// ============================================================================

module tile_tb;
  import tess_pkg::*;

  localparam int MAX_PATCHES = 4096;
  localparam int MAX_RECORDS = 262144;
  localparam int MAX_STEPS   = 262144;
  localparam int TIMEOUT     = 2000000;
  localparam int MAX_RESETS  = 4;

  // --------------------------------------------------------------------------
  // Clock, reset and tile
  // --------------------------------------------------------------------------

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           in_valid = 1'b0;
  logic           in_ready;
  logic [127:0]   in_data = '0;
  logic [3:0]     in_tag = '0;
  logic [1:0]     step_valid;
  logic [2*W-1:0] step_data;
  logic [1:0]     step_credit = '0;
  logic           step_hold = 1'b0;
  logic [3:0]     scan_out;

  always #5 clk = ~clk;

  tess_tile u_tile (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .step_valid (step_valid),
    .step_data  (step_data),
    .step_credit(step_credit),
    .step_hold  (step_hold),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [127:0] patch_memory  [MAX_PATCHES];
  logic [63:0]  record_memory [MAX_RECORDS];
  logic [W-1:0] expected      [MAX_STEPS];
  int           step_patch    [MAX_STEPS];
  int           step_sequence [MAX_STEPS];
  int           sent_patch    [MAX_PATCHES];
  int           sent_count;
  int           expected_count;
  int           patch_count;
  int           culled_count;

  string        case_name;
  string        case_dir;
  string        mode;
  int           seed;
  bit           stress;
  bit           resets;

  function automatic logic [SLOT_WIDTH-1:0] slot_of(input logic [63:0] record);
    return {record[63:62], record[44:0]};
  endfunction

  task automatic load_vectors();
    int position;
    int record_at;
    int count;
    int points;
    int steps;
    int tag;
    logic [SLOT_WIDTH-1:0] first;
    logic [SLOT_WIDTH-1:0] second;

    for (int k = 0; k < MAX_RECORDS; k++) begin
      record_memory[k] = '0;
    end
    $readmemh({case_dir, "/", case_name, ".patches.hex"}, patch_memory);
    $readmemh({case_dir, "/", case_name, ".records.hex"}, record_memory);

    position       = 0;
    record_at      = 0;
    expected_count = 0;
    sent_count     = 0;
    culled_count   = 0;
    tag            = 0;
    while (record_memory[record_at][63:62] == 2'b11) begin
      if (record_memory[record_at][47:32] != 16'(position)) begin
        $display("FAIL %s: header %0d names patch %0d", case_name, position,
                 record_memory[record_at][47:32]);
        $finish;
      end
      count = int'(record_memory[record_at][15:0]);
      if (count == 0) begin
        culled_count++;
      end else begin
        sent_patch[sent_count] = position;
        sent_count++;
        points = 0;
        for (int k = 1; k <= count; k++) begin
          if (record_memory[record_at + k][63:62] == 2'b01) begin
            points++;
          end
        end
        steps = (count + 1) / 2;
        for (int j = 0; j < steps; j++) begin
          first  = slot_of(record_memory[record_at + 1 + 2 * j]);
          second = (2 * j + 1 < count) ? slot_of(record_memory[record_at + 2 + 2 * j]) : '0;
          points -= (first[46:45] == 2'b01) + (second[46:45] == 2'b01);
          expected[expected_count]   = {13'(points), 4'(tag), j == steps - 1, 13'(j), second, first};
          step_patch[expected_count]    = position;
          step_sequence[expected_count] = sent_count - 1;
          expected_count++;
        end
        tag = (tag + 1) % 16;
      end
      record_at += count + 1;
      position++;
    end
    patch_count = position;
    if (patch_count == 0 || expected_count == 0) begin
      $display("FAIL %s: no vectors read from %s", case_name, case_dir);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset control
  // --------------------------------------------------------------------------

  // The initial reset and, in reset mode, resets at random times. Steps seen
  // from the reset until the tile has settled are ignored, and the stream
  // restarts at the first patch that was not complete.
  int cycle = 0;
  int received_count = 0;
  int reset_low = 5;
  int settle = 0;
  int next_reset = 0;
  int reset_count = 0;
  int resume_step = 0;
  int resume_sequence = 0;
  bit window = 1'b1;
  bit restart = 1'b0;

  always_ff @(posedge clk) begin
    restart <= 1'b0;
    if (reset_low > 0) begin
      rst_n     <= 1'b0;
      reset_low <= reset_low - 1;
      window    <= 1'b1;
      settle    <= 4;
    end else begin
      rst_n <= 1'b1;
      if (settle > 0) begin
        settle <= settle - 1;
        if (settle == 1) begin
          window     <= 1'b0;
          restart    <= 1'b1;
          next_reset <= cycle + $urandom_range(20, 1500);
        end
      end else if (resets && reset_count < MAX_RESETS && cycle >= next_reset
                   && received_count < expected_count) begin
        reset_low       <= $urandom_range(1, 4);
        reset_count     <= reset_count + 1;
        window          <= 1'b1;
        resume_step     <= received_count - int'(expected[received_count][STEP_INDEX_LSB +: STEP_WIDTH]);
        resume_sequence <= step_sequence[received_count - int'(expected[received_count][STEP_INDEX_LSB +: STEP_WIDTH])];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Patch driver
  // --------------------------------------------------------------------------

  int  next_patch = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (window) begin
      in_valid <= 1'b0;
    end else if (restart) begin
      next_patch <= resume_sequence;
      in_valid   <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        next_patch <= next_patch + 1;
        in_valid   <= 1'b0;
      end
      if (!(in_valid && !in_ready) && next_patch + int'(in_valid && in_ready) < sent_count) begin
        if (!stress || $urandom_range(3) != 0) begin
          in_valid <= 1'b1;
          in_data  <= patch_memory[sent_patch[next_patch + int'(in_valid && in_ready)]];
          in_tag   <= 4'(next_patch + int'(in_valid && in_ready));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice model: credits and hold
  // --------------------------------------------------------------------------

  int release_time [$];
  int occupancy = 0;
  bit hold_seen = 1'b0;
  bit hold_acting = 1'b0;
  int errors = 0;
  int slice_errors = 0;

  always_ff @(posedge clk) begin
    int returned;
    int received;

    received = window ? 0 : int'(step_valid[0]) + int'(step_valid[1]);
    if (window) begin
      release_time.delete();
    end
    for (int k = 0; k < received; k++) begin
      release_time.push_back(cycle + (stress ? $urandom_range(1, 12) : 1));
    end
    returned = 0;
    while (returned < 2 && release_time.size() > 0 && release_time[0] <= cycle) begin
      void'(release_time.pop_front());
      returned++;
    end
    step_credit <= window ? 2'd0 : 2'(returned);
    occupancy   <= window ? 0 : occupancy + received - returned;
    if (occupancy + received > FIFO_DEPTH) begin
      $display("ERROR %s: %0d steps outstanding at cycle %0d", case_name, occupancy + received, cycle);
      slice_errors <= slice_errors + 1;
    end

    if (window) begin
      step_hold <= 1'b0;
    end else if (stress) begin
      if (step_hold) begin
        step_hold <= $urandom_range(3) != 0;
      end else begin
        step_hold <= $urandom_range(15) == 0;
      end
    end
    hold_seen   <= step_hold & ~window;
    hold_acting <= hold_seen & ~window;
    if (hold_acting && !window && step_valid != 2'b00) begin
      $display("ERROR %s: step sent under hold at cycle %0d", case_name, cycle);
      slice_errors <= slice_errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Step checker
  // --------------------------------------------------------------------------

  int first_cycle [MAX_PATCHES];
  int last_cycle  [MAX_PATCHES];
  int start_cycle = 0;

  task automatic check_step(input logic [W-1:0] word, input int at);
    int patch;
    if (at >= expected_count) begin
      $display("ERROR %s: extra step %h at cycle %0d", case_name, word, cycle);
      errors++;
      return;
    end
    patch = step_patch[at];
    if (word !== expected[at]) begin
      if (errors < 10) begin
        $display("ERROR %s: patch %0d step %0d at cycle %0d", case_name, patch,
                 int'(expected[at][STEP_INDEX_LSB +: STEP_WIDTH]), cycle);
        $display("  got      slot0 %h slot1 %h j %0d last %0d tag %0d left %0d",
                 word[46:0], word[93:47], word[106:94], word[107], word[111:108], word[124:112]);
        $display("  expected slot0 %h slot1 %h j %0d last %0d tag %0d left %0d",
                 expected[at][46:0], expected[at][93:47], expected[at][106:94],
                 expected[at][107], expected[at][111:108], expected[at][124:112]);
      end
      errors++;
    end
    if (expected[at][STEP_INDEX_LSB +: STEP_WIDTH] == '0) begin
      first_cycle[patch] = cycle;
    end
    last_cycle[patch] = cycle;
  endtask

  always_ff @(posedge clk) begin
    if (window) begin
      received_count <= received_count;
    end else if (restart) begin
      received_count <= resume_step;
    end else begin
      check_clock();
      received_count <= received_count + int'(step_valid[0]) + int'(step_valid[1]);
    end
  end

  task automatic check_clock();
    if (step_valid == 2'b10) begin
      $display("ERROR %s: second step without the first at cycle %0d", case_name, cycle);
      errors++;
    end
    if (step_valid == 2'b11 && step_data[STEP_INDEX_LSB +: 2] == 2'd3) begin
      $display("ERROR %s: pair across a queue row at cycle %0d", case_name, cycle);
      errors++;
    end
    if (step_valid[0]) begin
      check_step(step_data[W-1:0], received_count);
    end
    if (step_valid[1]) begin
      check_step(step_data[2*W-1:W], received_count + 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int largest;
    int largest_steps;
    int span;
    real rate;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "single";
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "stress";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stress = (mode == "stress") || (mode == "reset");
    resets = (mode == "reset");
    void'($urandom(seed));
    load_vectors();

    while (window) begin
      @(posedge clk);
    end
    start_cycle = cycle;

    while (received_count < expected_count && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    errors        = errors + slice_errors;
    largest       = 0;
    largest_steps = 0;
    for (int p = 0; p < expected_count; p++) begin
      if (expected[p][STEP_INDEX_LSB +: STEP_WIDTH] + 1 > largest_steps) begin
        largest_steps = int'(expected[p][STEP_INDEX_LSB +: STEP_WIDTH]) + 1;
        largest       = step_patch[p];
      end
    end
    span = last_cycle[largest] - first_cycle[largest] + 1;
    rate = real'(largest_steps) / real'(span);
    $display("%s %s: patches %0d (culled %0d), steps %0d of %0d, errors %0d, clocks %0d, resets %0d",
             case_name, mode, patch_count, culled_count, received_count, expected_count,
             errors, cycle - start_cycle, reset_count);
    $display("%s %s: clocks per patch %0.2f, largest patch %0d steps in %0d clocks, %0.3f steps per clock",
             case_name, mode, real'(last_cycle[sent_patch[sent_count - 1]] - start_cycle) / real'(sent_count),
             largest_steps, span, rate);
    $display("%s %s: first step %0d clocks after the start",
             case_name, mode, first_cycle[sent_patch[0]] - start_cycle);
    if (errors == 0 && received_count == expected_count) begin
      $display("PASS %s %s", case_name, mode);
    end else begin
      $display("FAIL %s %s", case_name, mode);
    end
    $finish;
  end

endmodule
