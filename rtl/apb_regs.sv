// ============================================================================
// apb_regs.sv
// Registers, counters and clk end of the crossing
// ============================================================================

(* keep_hierarchy *)
module apb_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Request from the pclk end
  input  logic        request_toggle,
  input  logic        held_write,
  input  logic [9:0]  held_address,
  input  logic [31:0] held_wdata,
  input  logic [3:0]  held_strb,

  // Response
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Reset handshake
  output logic        core_flag,
  output logic        core_acknowledge,
  input  logic        bus_flag,
  input  logic        bus_acknowledge,

  // Counter events and status
  input  logic        patch_event,
  input  logic        culled_event,
  input  logic [3:0]  point_count,
  input  logic [3:0]  triangle_count,
  input  logic        beat_event,
  input  logic        stall_event,
  input  logic [7:0]  tiles_holding,
  input  logic [4:0]  patches_in_flight
);

  localparam logic [31:0] UNIT_ID = 32'h5445_0100;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID        = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL   = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
  localparam logic [9:0] ADDRESS_PATCHES   = 10'h004;
  localparam logic [9:0] ADDRESS_CULLED    = 10'h005;
  localparam logic [9:0] ADDRESS_POINTS    = 10'h006;
  localparam logic [9:0] ADDRESS_TRIANGLES = 10'h007;
  localparam logic [9:0] ADDRESS_BEATS     = 10'h008;
  localparam logic [9:0] ADDRESS_STALLS    = 10'h009;
  localparam logic [9:0] ADDRESS_SCRATCH   = 10'h00A;

  localparam int COUNTERS = 6;

  logic request_sync;
  logic bus_flag_sync;
  logic bus_acknowledge_sync;

  sync_bit u_request_cdc (
    .clk     (clk),
    .data_in (request_toggle),
    .data_out(request_sync)
  );

  sync_bit u_bus_flag_cdc (
    .clk     (clk),
    .data_in (bus_flag),
    .data_out(bus_flag_sync)
  );

  sync_bit u_bus_acknowledge_cdc (
    .clk     (clk),
    .data_in (bus_acknowledge),
    .data_out(bus_acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  logic crossing_reset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_flag <= 1'b1;
    end else if (bus_acknowledge_sync) begin
      core_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_acknowledge <= bus_flag_sync;
  end

  assign crossing_reset = !reset_n || core_flag || bus_acknowledge_sync
                       || bus_flag_sync || core_acknowledge;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // The held request is copied into clk flops every clock. It is stable
  // from before the request toggle changes, so the copy is settled by the
  // time the synchronized toggle arrives, and the access decode starts at
  // clk registers rather than across the crossing.
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_strb;

  always_ff @(posedge clk) begin
    bus_write   <= held_write;
    bus_address <= held_address;
    bus_wdata   <= held_wdata;
    bus_strb    <= held_strb;
  end

  logic        perform;
  logic        write_access;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        mapped;

  logic                         count_enable;
  logic [31:0]                  scratch;
  logic [COUNTERS-1:0][31:0]    counter;
  logic [COUNTERS-1:0][31:0]    increment;
  logic [COUNTERS-1:0]          counter_write;

  assign perform      = !crossing_reset && request_sync != acknowledge_toggle;
  assign write_access = perform && bus_write;

  assign byte_mask = {{8{bus_strb[3]}}, {8{bus_strb[2]}}, {8{bus_strb[1]}}, {8{bus_strb[0]}}};

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (bus_address)
      ADDRESS_ID:        read_value = UNIT_ID;
      ADDRESS_CONTROL:   read_value = {31'd0, count_enable};
      ADDRESS_STATUS:    read_value = {19'd0, patches_in_flight, tiles_holding};
      ADDRESS_PATCHES:   read_value = counter[0];
      ADDRESS_CULLED:    read_value = counter[1];
      ADDRESS_POINTS:    read_value = counter[2];
      ADDRESS_TRIANGLES: read_value = counter[3];
      ADDRESS_BEATS:     read_value = counter[4];
      ADDRESS_STALLS:    read_value = counter[5];
      ADDRESS_SCRATCH:   read_value = scratch;
      default:           mapped = 1'b0;
    endcase
  end

  // Response
  // The response is loaded only in a clock in which the acknowledge toggle
  // changes, so it is stable from the toggle's change until the pclk end
  // has captured it, in the crossing reset too. A request that the reset
  // ends is answered with an error.
  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge_toggle <= request_sync;
      if (request_sync != acknowledge_toggle) begin
        response_error <= 1'b1;
        response_rdata <= '0;
      end
    end else if (perform) begin
      acknowledge_toggle <= request_sync;
      response_error     <= !mapped;
      response_rdata     <= bus_write ? '0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_enable <= 1'b1;
    end else if (write_access && bus_address == ADDRESS_CONTROL && bus_strb[0]) begin
      count_enable <= bus_wdata[0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_scratch
    logic       byte_clock;
    logic [7:0] byte_value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((write_access && bus_address == ADDRESS_SCRATCH && bus_strb[b]) || !reset_n),
      .scan_en  (scan_en),
      .gated_clk(byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      if (!reset_n) begin
        byte_value <= '0;
      end else begin
        byte_value <= bus_wdata[8*b +: 8];
      end
    end

    assign scratch[8*b +: 8] = byte_value;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A write in the clock that a counter counts wins, and that count is lost
  assign increment[0] = 32'(patch_event);
  assign increment[1] = 32'(culled_event);
  assign increment[2] = 32'(point_count);
  assign increment[3] = 32'(triangle_count);
  assign increment[4] = 32'(beat_event);
  assign increment[5] = 32'(stall_event);

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_write[c] = write_access && bus_address == ADDRESS_PATCHES + 10'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (counter_write[c]) begin
          counter[c] <= (counter[c] & ~byte_mask) | (bus_wdata & byte_mask);
        end else if (count_enable) begin
          counter[c] <= counter[c] + increment[c];
        end
      end
    end
  end

endmodule
