// ============================================================================
// tess_arbiter.sv
// Lane arbiters over the eight crossbar slices
// ============================================================================

(* keep_hierarchy *)
module tess_arbiter
  import tess_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [NUM_TILES-1:0]                 request_first,
  input  logic [NUM_TILES-1:0]                 request_second,
  input  logic [NUM_TILES-1:0][1:0]            request_lane,
  input  logic [NUM_TILES-1:0]                 request_head,
  input  logic [NUM_TILES-1:0][STEP_WIDTH-1:0] request_left,

  output logic [NUM_TILES-1:0]                 grant_first,
  output logic [NUM_TILES-1:0]                 grant_second,
  output logic [NUM_LANES-1:0]                 lane_valid
);

  // The grant register at edge 2 sits here, next to the arbitration. A
  // slice that was granted as a non-head slice pops only when this register
  // returns, so it is left out of the next clock's arbitration.
  logic [NUM_TILES-1:0] win_first;
  logic [NUM_TILES-1:0] win_second;
  logic [NUM_TILES-1:0] head_granted;
  logic [NUM_TILES-1:0] popping;

  assign popping = grant_first & ~head_granted;

  localparam int N = NUM_TILES;

  // --------------------------------------------------------------------------
  // Priorities, registered a clock ahead
  // --------------------------------------------------------------------------

  logic [N-1:0][N-1:0] more_left;
  logic [N-1:0][N-1:0] same_left;
  logic [NUM_LANES-1:0][N-1:0] rotation;

  logic [N-1:0][N-1:0] more_pair;
  logic [N-1:0][N-1:0] same_pair;

  // One comparator a pair, the mirror entries are derived
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        more_pair[i][j] <= request_left[i] > request_left[j];
        same_pair[i][j] <= request_left[i] == request_left[j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i < j) begin
          more_left[i][j] = more_pair[i][j];
          same_left[i][j] = same_pair[i][j];
        end else if (i > j) begin
          more_left[i][j] = !more_pair[j][i] && !same_pair[j][i];
          same_left[i][j] = same_pair[j][i];
        end else begin
          more_left[i][j] = 1'b0;
          same_left[i][j] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // First pass: oldest steps, and the head slice's second step
  // --------------------------------------------------------------------------

  // The second step of the head slice competes in the first pass, so that
  // the head wins both lanes it asks for.
  logic [NUM_LANES-1:0][N-1:0] candidate;
  logic [NUM_LANES-1:0][N-1:0] first_win;
  logic [NUM_LANES-1:0][N-1:0] second_win;
  logic [NUM_LANES-1:0]        first_any;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int s = 0; s < N; s++) begin
        candidate[l][s] = !popping[s]
                       && ((request_first[s] && request_lane[s] == 2'(l))
                           || (request_head[s] && request_second[s] && request_lane[s] == 2'(l - 1)));
      end
    end
  end

  function automatic logic beats(input int s, input int o,
                                 input logic [N-1:0] head,
                                 input logic [N-1:0][N-1:0] more,
                                 input logic [N-1:0][N-1:0] same,
                                 input logic [N-1:0] turn);
    logic rotation_first;
    rotation_first = (turn[s] != turn[o]) ? turn[s] : (s < o);
    if (head[s] != head[o]) begin
      return head[s];
    end
    return more[s][o] || (same[s][o] && rotation_first);
  endfunction

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int s = 0; s < N; s++) begin
        first_win[l][s] = candidate[l][s];
        for (int o = 0; o < N; o++) begin
          if (o != s && candidate[l][o]
              && !beats(s, o, request_head, more_left, same_left, rotation[l])) begin
            first_win[l][s] = 1'b0;
          end
        end
      end
      first_any[l] = |candidate[l];
    end
  end

  // --------------------------------------------------------------------------
  // Second pass: next step of the previous lane's winner
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int s = 0; s < N; s++) begin
        second_win[l][s] = !first_any[l] && first_win[(l + NUM_LANES - 1) % NUM_LANES][s]
                        && !request_head[s] && request_second[s]
                        && request_lane[s] == 2'(l - 1);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      win_first[s]  = 1'b0;
      win_second[s] = 1'b0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (request_lane[s] == 2'(l)) begin
          win_first[s] = win_first[s] || first_win[l][s];
        end
        if (request_lane[s] == 2'(l - 1)) begin
          win_second[s] = win_second[s] || first_win[l][s] || second_win[l][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_first  <= '0;
      grant_second <= '0;
      head_granted <= '0;
    end else begin
      grant_first  <= win_first;
      grant_second <= win_second;
      head_granted <= win_first & request_head;
    end
  end

  // Lane valid, registered with the slices' grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_valid[l] <= first_any[l] || (|second_win[l]);
      end
    end
  end

  // Round robin: after a grant the winner goes last among equals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '1;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (first_any[l]) begin
          for (int s = 0; s < N; s++) begin
            rotation[l][s] <= 1'b0;
            for (int w = 0; w < s; w++) begin
              if (first_win[l][w]) begin
                rotation[l][s] <= 1'b1;
              end
            end
          end
        end
      end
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
    if (rst_n) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_check
    a_one_winner: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      ((first_win[l] | second_win[l]) & ((first_win[l] | second_win[l]) - 1'b1)) == '0);
  end

  a_one_head: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    ((request_head & request_first) & ((request_head & request_first) - 1'b1)) == '0);

  a_head_wins: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    ((request_head & request_first & ~popping) & ~win_first) == '0
    && ((request_head & request_second & ~popping) & ~win_second) == '0);

  a_second_needs_first: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (win_second & ~win_first) == '0);

endmodule
