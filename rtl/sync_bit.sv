// ============================================================================
// sync_bit.sv
// Two-flop synchronizer for one level signal
// ============================================================================

module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] sync_ff;

  always_ff @(posedge clk) begin
    sync_ff <= {sync_ff[0], data_in};
  end

  assign data_out = sync_ff[1];

endmodule
