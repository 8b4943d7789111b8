// ============================================================================
// reset_sync.sv
// Reset synchronizer with two retiming flops
// ============================================================================

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset_n
);

  logic [1:0] sync_ff;
  logic       retime;

  // Asynchronous assertion, kept out of the scan chains by name
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_ff <= 2'b00;
    end else begin
      sync_ff <= {sync_ff[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    retime <= sync_ff[1];
  end

  // Copies of the last flop, one for each group of loads. The keep attribute
  // stops synthesis from merging them.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      reset_n[c] <= retime;
    end
  end

endmodule
