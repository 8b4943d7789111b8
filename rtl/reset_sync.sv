// ============================================================================
// reset_sync.sv
// Reset synchronizer with two retiming flops
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic [1:0] sync_ff;
  logic [1:0] retime;

  // Asynchronous assertion, kept out of the scan chains by name
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_ff <= 2'b00;
    end else begin
      sync_ff <= {sync_ff[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    retime <= {retime[0], sync_ff[1]};
  end

  assign reset_n = retime[1];

endmodule
