// ============================================================================
// apb_slave.sv
// APB slave and pclk end of the crossing
// ============================================================================

(* keep_hierarchy *)
module apb_slave (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        scan_en,

  // APB port
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Request, held until the acknowledge returns
  output logic        request_toggle,
  output logic        held_write,
  output logic [9:0]  held_address,
  output logic [31:0] held_wdata,
  output logic [3:0]  held_strb,

  // Response from the clk end
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  // Reset handshake
  output logic        bus_flag,
  output logic        bus_acknowledge,
  input  logic        core_flag,
  input  logic        core_acknowledge
);

  logic acknowledge_sync;
  logic core_flag_sync;
  logic core_acknowledge_sync;

  sync_bit u_acknowledge_cdc (
    .clk     (pclk),
    .data_in (acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  sync_bit u_core_flag_cdc (
    .clk     (pclk),
    .data_in (core_flag),
    .data_out(core_flag_sync)
  );

  sync_bit u_core_acknowledge_cdc (
    .clk     (pclk),
    .data_in (core_acknowledge),
    .data_out(core_acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  logic crossing_reset;

  // The request toggle is cleared only once the clk end has acknowledged
  // the flag, and the flag falls a clock later, so the clk end is still in
  // reset when the cleared toggle reaches it and never performs it. The
  // toggle has no reset, so the flag's clear reads a reset register that
  // records the toggle's clear rather than the toggle itself, and stays
  // known in a four-state simulation.
  logic toggle_cleared;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      bus_flag <= 1'b1;
    end else if (core_acknowledge_sync && toggle_cleared) begin
      bus_flag <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    bus_acknowledge <= core_flag_sync;
  end

  assign crossing_reset = bus_flag || core_acknowledge_sync || core_flag_sync || bus_acknowledge;

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  logic busy;
  logic ready_register;
  logic access;
  logic start;
  logic held_clock;

  // The internal reset gates the port
  assign apb_ready = ready_register && reset_n;
  assign access    = apb_sel && apb_enable && !ready_register;
  assign start  = access && !busy && !crossing_reset;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      busy           <= 1'b0;
      ready_register <= 1'b0;
      apb_slverr     <= 1'b0;
      apb_rdata      <= '0;
      toggle_cleared <= 1'b0;
    end else begin
      ready_register <= 1'b0;
      if (crossing_reset) begin
        busy <= 1'b0;
        if (core_acknowledge_sync) begin
          request_toggle <= 1'b0;
          toggle_cleared <= 1'b1;
        end
        if (access) begin
          ready_register <= 1'b1;
          apb_slverr     <= 1'b1;
          apb_rdata      <= '0;
        end
      end else if (start) begin
        busy           <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (busy && acknowledge_sync == request_toggle) begin
        busy           <= 1'b0;
        ready_register <= 1'b1;
        apb_slverr     <= response_error;
        apb_rdata      <= response_rdata;
      end
    end
  end

  // Held request
  // The register follows the bus while no access is pending, so that its
  // gate opens on a register rather than on apb_sel and apb_enable. An
  // access is loaded at its start edge and held until the acknowledge
  // returns.
  clock_gate u_held_gate (
    .clk      (pclk),
    .enable   (!busy || !reset_n),
    .scan_en  (scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write   <= apb_write;
    held_address <= apb_addr[11:2];
    held_wdata   <= apb_wdata;
    held_strb    <= apb_strb;
  end

endmodule
