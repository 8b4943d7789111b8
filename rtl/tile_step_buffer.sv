// ============================================================================
// tile_step_buffer.sv
// Step buffer, credit counter and step output register
// ============================================================================

module tile_step_buffer
  import tess_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic              advance,

  // Steps from the stitcher
  input  logic [1:0]        steps_valid,
  input  logic [1:0][W-1:0] steps_word,

  // Step port
  output logic [1:0]        step_valid,
  output logic [2*W-1:0]    step_data,
  input  logic [1:0]        step_credit,
  input  logic              step_hold
);

  localparam int         DEPTH   = 4;
  localparam logic [3:0] CREDITS = 4'(FIFO_DEPTH);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [1:0] credit_return;
  logic       hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      hold          <= 1'b0;
    end else begin
      credit_return <= step_credit;
      hold          <= step_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              fill;
  logic [DEPTH-1:0][W-1:0] entry;
  logic [1:0]              written;
  logic [1:0]              sent;
  logic [2:0]              fill_next;

  // The stitcher may hand over two steps whenever two entries are free, so
  // the pipeline runs only while that holds. Advance is registered because
  // it enables every pipeline stage.
  assign written   = advance ? 2'(steps_valid[0]) + 2'(steps_valid[1]) : 2'd0;
  assign fill_next = fill + 3'(written) - 3'(sent);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic         first_hit;
    logic         second_hit;
    logic         entry_clk;
    logic [W-1:0] value;

    assign first_hit  = steps_valid[0] & (write_pointer == 2'(slot));
    assign second_hit = steps_valid[1] & (write_pointer + 2'd1 == 2'(slot));

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((advance & (first_hit | second_hit)) | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= first_hit ? steps_word[0] : steps_word[1];
      end
    end

    assign entry[slot] = value;
  end

  // --------------------------------------------------------------------------
  // Send decision
  // --------------------------------------------------------------------------

  logic [W-1:0] head;
  logic [W-1:0] next;
  logic [3:0]   credits;
  logic         send_one;
  logic         send_two;

  assign head = entry[read_pointer];
  assign next = entry[read_pointer + 2'd1];

  // Two steps go together only from one patch and one queue row
  assign send_one = (fill != 3'd0) & (credits != 4'd0) & ~hold;
  assign send_two = send_one & (fill >= 3'd2) & (credits >= 4'd2)
                  & (head[STEP_INDEX_LSB +: 2] != 2'd3) & ~head[STEP_LAST_BIT];
  assign sent     = 2'(send_one) + 2'(send_two);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      advance       <= 1'b0;
      credits       <= CREDITS;
    end else begin
      write_pointer <= write_pointer + written;
      read_pointer  <= read_pointer + sent;
      fill          <= fill_next;
      advance       <= (fill_next <= 3'(DEPTH - 2));
      credits       <= credits - 4'(sent) + 4'(credit_return);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic output_clk;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (send_one | reset),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      step_data <= '0;
    end else begin
      step_data <= {next, head};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= '0;
    end else begin
      step_valid <= {send_two, send_one};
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
    if (!reset) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      assert (!(step_valid[1] && !step_valid[0]));
      assert (!(step_valid[1] && step_data[STEP_INDEX_LSB +: 2] == 2'd3));
      assert (4'(sent) <= credits);
      assert (credits + 4'(credit_return) - 4'(sent) <= CREDITS);
      assert (fill + 3'(written) <= 3'(DEPTH));
    end
  end

endmodule
