// ============================================================================
// tess_top_tb.sv
// Smoke test of the top against the reference vectors
// ============================================================================

`timescale 1ps / 1ps

module tess_top_tb;

  localparam int MAX_PATCHES = 2048;
  localparam int MAX_RECORDS = 1 << 18;
  localparam int CLK_HALF    = 454;
  localparam int PCLK_HALF   = 2500;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         patch_valid = 1'b0;
  logic         patch_ready;
  logic [127:0] patch_data = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [511:0] rec_data;
  logic [7:0]   rec_keep;
  logic         rec_last;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [3:0]   apb_strb = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [39:0]  scan_out;

  tess dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data (patch_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_keep   (rec_keep),
    .rec_last   (rec_last),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #(CLK_HALF) clk = !clk;

  initial begin
    #1234;
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [127:0] patches [MAX_PATCHES];
  logic [63:0]  records [MAX_RECORDS];
  int           first_record [MAX_PATCHES];
  int           record_count [MAX_PATCHES];
  int           patch_total;
  string        case_name;
  int           ready_pct;
  int           valid_pct;
  int           stall_every;
  int           seed;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "single";
    if (!$value$plusargs("ready=%d", ready_pct)) ready_pct = 100;
    if (!$value$plusargs("valid=%d", valid_pct)) valid_pct = 100;
    if (!$value$plusargs("stall_every=%d", stall_every)) stall_every = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < MAX_PATCHES; i++) patches[i] = '1;
    $readmemh({"tests/cases/", case_name, ".patches.hex"}, patches);
    $readmemh({"tests/cases/", case_name, ".records.hex"}, records);
    patch_total = 0;
    begin
      int p;
      p = 0;
      while (patch_total < MAX_PATCHES && patches[patch_total] !== '1) begin
        if (records[p][63:62] != 2'b11 || int'(records[p][47:32]) != patch_total) begin
          $fatal(1, "bad header for patch %0d", patch_total);
        end
        record_count[patch_total] = int'(records[p][15:0]);
        first_record[patch_total] = p + 1;
        p += record_count[patch_total] + 1;
        patch_total++;
      end
    end
    $display("case %s: %0d patches", case_name, patch_total);
  end

  // --------------------------------------------------------------------------
  // Patch driver
  // --------------------------------------------------------------------------

  int patches_sent;
  int culled_sent;

  function automatic logic culled(input logic [127:0] word);
    return word[15:0] == 0 || word[31:16] == 0 || word[47:32] == 0
        || (!word[96] && word[63:48] == 0);
  endfunction

  initial begin
    patches_sent = 0;
    culled_sent  = 0;
  end

  always @(posedge clk) begin
    int taken;
    taken = int'(patch_valid && patch_ready);
    if (taken != 0) begin
      culled_sent  += int'(culled(patch_data));
      patches_sent += 1;
      patch_valid  <= 1'b0;
    end
    if (rst_n && (!patch_valid || taken != 0) && patches_sent < patch_total) begin
      if (($urandom % 100) < valid_pct) begin
        patch_valid <= 1'b1;
        patch_data  <= patches[patches_sent];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record checker
  // --------------------------------------------------------------------------

  int    expect_patch;
  int    expect_record;
  int    beats;
  int    stalls;
  int    points;
  int    triangles;
  int    errors;
  longint cycle;
  longint last_cycle [MAX_PATCHES];
  logic  held_valid;
  logic [511:0] held_data;
  logic [7:0]   held_keep;
  logic         held_last;

  task automatic skip_culled();
    while (expect_patch < patch_total && record_count[expect_patch] == 0) begin
      last_cycle[expect_patch] = cycle;
      expect_patch++;
    end
  endtask

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    expect_patch  = 0;
    expect_record = 0;
    beats = 0;
    stalls = 0;
    points = 0;
    triangles = 0;
    errors = 0;
    cycle = 0;
    held_valid = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held_valid && (!rec_valid || rec_data != held_data || rec_keep != held_keep
                         || rec_last != held_last)) begin
        fail("beat changed while stalled");
      end
      held_valid <= rec_valid && !rec_ready;
      held_data  <= rec_data;
      held_keep  <= rec_keep;
      held_last  <= rec_last;
      if (rec_valid && !rec_ready) stalls++;
      if (rec_valid && rec_ready) begin
        int  patch_of_beat;
        logic ended;
        beats++;
        skip_culled();
        patch_of_beat = expect_patch;
        ended = 1'b0;
        if (rec_keep == 0) fail("beat without a kept record");
        for (int b = 0; b < 8; b++) begin
          logic [63:0] got;
          got = rec_data[64*b +: 64];
          if (!rec_keep[b]) begin
            if (got != 0) fail($sformatf("record %0d not kept but not zero", b));
          end else if (ended || expect_patch >= patch_total) begin
            fail($sformatf("record %0d beyond its patch", b));
          end else begin
            logic [63:0] want;
            want = records[first_record[expect_patch] + expect_record];
            want[61:58] = 4'(expect_patch);
            if (got[63:62] == 2'b00) fail("kept record of kind 00");
            if (got != want) begin
              fail($sformatf("patch %0d record %0d: got %h want %h", expect_patch,
                             expect_record, got, want));
            end
            if (got[63:62] == 2'b01) points++;
            if (got[63:62] == 2'b10) triangles++;
            expect_record++;
            if (expect_record == record_count[expect_patch]) begin
              ended = 1'b1;
            end
          end
        end
        if (rec_last != ended) fail($sformatf("rec_last %0d at patch %0d", rec_last, patch_of_beat));
        if (ended) begin
          last_cycle[expect_patch] = cycle;
          expect_patch++;
          expect_record = 0;
          skip_culled();
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall_every > 0) begin
        rec_ready <= (cycle % stall_every) > (stall_every / 3);
      end else begin
        rec_ready <= ($urandom % 100) < ready_pct;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobes,
                            output logic [31:0] read, output logic error);
    int wait_cycles;
    // Inputs change a little after the edge, as from a real APB master
    @(posedge pclk);
    #100;
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= write;
    apb_addr   <= address;
    apb_wdata  <= data;
    apb_strb   <= strobes;
    @(posedge pclk);
    #100;
    apb_enable <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
      if (wait_cycles > 100) $fatal(1, "APB access timed out");
    end while (!apb_ready);
    read  = apb_rdata;
    error = apb_slverr;
    #100;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] want,
                           input logic want_error);
    logic [31:0] read;
    logic        error;
    apb_access(1'b0, address, '0, '0, read, error);
    if (error != want_error || (!want_error && read != want)) begin
      fail($sformatf("APB read %h: got %h error %0d, want %h error %0d", address, read,
                     error, want, want_error));
    end
  endtask

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes);
    logic [31:0] read;
    logic        error;
    apb_access(1'b1, address, data, strobes, read, error);
    if (error) fail($sformatf("APB write %h failed", address));
  endtask

  // Response of the crossing
  // The pclk end loads the clk end's response two synchronizer flops after
  // the acknowledge toggle, so the response may change only with the toggle.
  // The check is armed after the first reset, from which the unreset
  // response starts at any value.
  logic response_armed = 1'b0;

  a_response_held: assert property (@(posedge clk) disable iff (!response_armed)
    $changed({dut.u_apb_regs.response_error, dut.u_apb_regs.response_rdata})
    |-> $changed(dut.u_apb_regs.acknowledge_toggle));

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    longint      watchdog;
    real         per_patch;
    logic [31:0] read;
    logic        error;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (20) @(posedge pclk);
    response_armed = 1'b1;

    apb_check(12'h000, 32'h5445_0100, 1'b0);
    apb_check(12'h004, 32'h0000_0001, 1'b0);
    apb_write_word(12'h028, 32'hA5A5_1234, 4'b1111);
    apb_write_word(12'h028, 32'h0000_7700, 4'b0010);
    apb_check(12'h028, 32'hA5A5_7734, 1'b0);
    apb_check(12'h00C, 32'h0, 1'b1);
    apb_check(12'h400, 32'h0, 1'b1);

    watchdog = 0;
    while (expect_patch < patch_total && watchdog < 400000) begin
      @(posedge clk);
      skip_culled();
      watchdog++;
    end
    if (expect_patch < patch_total) fail($sformatf("timeout at patch %0d", expect_patch));
    repeat (20) @(posedge clk);

    apb_check(12'h010, 32'(patches_sent), 1'b0);
    apb_check(12'h014, 32'(culled_sent), 1'b0);
    apb_check(12'h018, 32'(points), 1'b0);
    apb_check(12'h01C, 32'(triangles), 1'b0);
    apb_check(12'h020, 32'(beats), 1'b0);
    apb_check(12'h024, 32'(stalls), 1'b0);
    apb_check(12'h008, 32'h0, 1'b0);
    apb_write_word(12'h020, 32'h0000_0005, 4'b0001);
    apb_check(12'h020, (32'(beats) & 32'hFFFF_FF00) | 32'h0000_0005, 1'b0);

    // rst_n falls after the clk end has answered a read of PATCHES, before
    // the pclk end has taken the response
    fork
      apb_access(1'b0, 12'h010, '0, '0, read, error);
      begin
        @(dut.u_apb_regs.acknowledge_toggle);
        @(negedge clk);
        rst_n <= 1'b0;
      end
    join
    if (error ? read != 0 : read != 32'(patches_sent)) begin
      fail($sformatf("APB read %h cut by rst_n: got %h error %0d", 12'h010, read, error));
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge pclk);
    apb_check(12'h000, 32'h5445_0100, 1'b0);
    apb_check(12'h010, 32'h0, 1'b0);

    if (patch_total > 32) begin
      per_patch = real'(last_cycle[patch_total - 1] - last_cycle[15]) / real'(patch_total - 16);
      $display("FIGURE cycles_per_patch %0.2f", per_patch);
    end
    $display("beats %0d stalls %0d points %0d triangles %0d", beats, stalls, points, triangles);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
