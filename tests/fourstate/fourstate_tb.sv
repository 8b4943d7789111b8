// ============================================================================
// fourstate_tb.sv
// Unknown-state check of the control outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CLK_HALF     = 454;
  localparam int PCLK_HALF    = 2500;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  localparam int APB_TIMEOUT  = 64;
  localparam int APB_ATTEMPTS = 16;
  localparam int APB_ANSWERS  = 4;

  // The internal reset ends at the fourth pin-side edge, or the fifth when
  // the pin rises inside the first flop's recovery window.
  localparam int RESET_END_EDGE = 5;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         patch_ready;
  logic         rec_valid;
  logic [511:0] rec_data;
  logic [7:0]   rec_keep;
  logic         rec_last;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [39:0]  scan_out;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [3:0]   apb_strb = '0;

  tess dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .patch_valid(1'b0),
    .patch_ready(patch_ready),
    .patch_data (128'd0),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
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
    .scan_in    (40'd0),
    .scan_out   (scan_out)
  );

  // Enables of every clock gate, listed by the run script
  `include "gate_enables.svh"

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // pclk starts out of phase so that the two domains never share an edge
  always #CLK_HALF clk = ~clk;

  initial begin
    #1300;
    forever #PCLK_HALF pclk = ~pclk;
  end

  int clk_edges  = 0;
  int pclk_edges = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge pclk);
    #1700;
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      clk_edges <= clk_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (presetn) begin
      pclk_edges <= pclk_edges + 1;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------

  // Called at a falling pclk edge, so that accesses run back to back. An
  // access ends at the first pclk cycle in which apb_ready is not low, so
  // that an unknown ready ends it too and is left to the checks below.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output bit answered, output bit hung);
    int waited;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = data;
    apb_strb   = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready === 1'b0 && waited < APB_TIMEOUT);
    answered = apb_ready === 1'b1 && apb_slverr === 1'b0;
    hung     = apb_ready === 1'b0;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_strb   = 4'h0;
  endtask

  // --------------------------------------------------------------------------
  // Accesses after each reset
  // --------------------------------------------------------------------------

  localparam int PHASES = 4;

  string phase_names [PHASES] = '{"both resets from power-up", "presetn alone", "rst_n alone",
                                   "both resets"};
  int    phase_attempts [PHASES];
  int    phase_answers [PHASES];
  int    phase_hangs [PHASES];
  bit    sequence_done = 1'b0;
  int    apb_gap = 0;

  initial begin
    void'($value$plusargs("apb_gap=%d", apb_gap));
  end

  // Reads and writes from the first pclk cycle after the pins rise, the
  // first ones answered with apb_slverr while the crossing is still in reset.
  // An idle gap of apb_gap cycles after the first access moves the later
  // access phases against the crossing's exit.
  task automatic access_burst(input int phase);
    logic [11:0] address;
    bit          answered;
    bit          hung;
    phase_attempts[phase] = 0;
    phase_answers[phase]  = 0;
    phase_hangs[phase]    = 0;
    @(negedge pclk);
    while (phase_answers[phase] < APB_ANSWERS && phase_attempts[phase] < APB_ATTEMPTS) begin
      case (phase_attempts[phase] % 4)
        0:       address = 12'h000;
        1:       address = 12'h028;
        2:       address = 12'h010;
        default: address = 12'h004;
      endcase
      apb_access(phase_attempts[phase] % 2 == 1, address, 32'h5A5A_0001 + phase_attempts[phase],
                 answered, hung);
      phase_attempts[phase]++;
      phase_answers[phase] += answered;
      phase_hangs[phase]   += hung;
      if (phase_attempts[phase] == 1) begin
        repeat (apb_gap) @(negedge pclk);
      end
    end
  endtask

  initial begin
    wait (rst_n && presetn);
    access_burst(0);

    @(posedge pclk);
    #700 presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1700 presetn = 1'b1;
    access_burst(1);

    @(posedge clk);
    #200 rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #200 rst_n = 1'b1;
    access_burst(2);

    @(posedge pclk);
    #700;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1700;
    rst_n   = 1'b1;
    presetn = 1'b1;
    access_burst(3);
    sequence_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam int SIGNALS = 9;

  string names [SIGNALS] = '{"patch_ready", "rec_valid", "rec_keep", "rec_last", "rec_data",
                             "apb_ready", "apb_slverr", "apb_rdata", "clock_gate_enable"};
  int    samples [SIGNALS];
  int    unknowns [SIGNALS];
  time   first_unknown [SIGNALS];
  int    first_gate = -1;

  initial begin
    for (int s = 0; s < SIGNALS; s++) begin
      samples[s]       = 0;
      unknowns[s]      = 0;
      first_unknown[s] = 0;
    end
  end

  function automatic void sample(int index, logic known);
    samples[index]++;
    if (!known) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknowns[index]++;
    end
  endfunction

  function automatic logic all_known(logic [511:0] value);
    return (^value) !== 1'bx;
  endfunction

  // Sample at every edge of either clock, before that edge's updates
  always @(clk or pclk) begin
    if (clk_edges >= RESET_END_EDGE) begin
      sample(0, all_known(patch_ready));
      sample(1, all_known(rec_valid));
      sample(2, all_known(rec_keep));
      sample(3, all_known(rec_last));
      if (rec_valid === 1'b1) begin
        sample(4, all_known(rec_data));
      end
    end
    if (pclk_edges >= RESET_END_EDGE) begin
      sample(5, all_known(apb_ready));
      sample(6, all_known(apb_slverr));
      sample(7, all_known(apb_rdata));
    end
    if (clk_edges >= RESET_END_EDGE && pclk_edges >= RESET_END_EDGE) begin
      sample(8, (^gate_enable) !== 1'bx);
      if ((^gate_enable) === 1'bx && first_gate < 0) begin
        for (int g = GATE_COUNT - 1; g >= 0; g--) begin
          if (gate_enable[g] !== 1'b0 && gate_enable[g] !== 1'b1) begin
            first_gate = g;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  initial begin
    wait (sequence_done);
    repeat (CHECK_CYCLES) @(posedge pclk);
    for (int s = 0; s < SIGNALS; s++) begin
      if (unknowns[s] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at %0t ps",
                 names[s], unknowns[s], samples[s], first_unknown[s]);
      end else if (samples[s] == 0 && s == 4) begin
        $display("PASS %s not sampled, rec_valid stayed low", names[s]);
      end else if (samples[s] == 0) begin
        $display("FAIL %s never sampled", names[s]);
      end else begin
        $display("PASS %s known in %0d samples", names[s], samples[s]);
      end
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase_hangs[phase] != 0 || phase_answers[phase] == 0) begin
        $display("FAIL APB after %s: %0d of %0d accesses answered without apb_slverr, %0d not answered",
                 phase_names[phase], phase_answers[phase], phase_attempts[phase], phase_hangs[phase]);
      end else begin
        $display("PASS APB after %s: %0d of %0d accesses answered without apb_slverr",
                 phase_names[phase], phase_answers[phase], phase_attempts[phase]);
      end
    end
    if (first_gate >= 0) begin
      $display("first unknown clock gate enable: %0d", first_gate);
    end
    $display("clk edges %0d, pclk edges %0d after reset", clk_edges, pclk_edges);
    $display("END");
    $finish;
  end

endmodule
