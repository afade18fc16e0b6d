// Best state of each step over all tiles, in two register stages.
module vd_best #(
  parameter int NUM_OFFSETS = 8
) (
  input  logic                        clk_core,
  input  logic                        core_reset,
  input  logic                        stall_q,
  input  logic                        scan_en,
  input  logic                        tile_dec_valid,
  input  logic [12*NUM_OFFSETS-1:0]   tile_best_pm,
  input  logic [3*NUM_OFFSETS-1:0]    tile_best_state,
  output logic [5:0]                  best_state        // offset in [5:3], data state in [2:0]
);

  logic [2:0] valid_q;
  logic pair_enable;
  logic pair_clk;
  logic [7:0][11:0] slot_pm;
  logic [7:0][2:0] slot_state;
  logic [3:0] pair_upper;
  logic [3:0][11:0] pair_pm_q;
  logic [3:0][3:0] pair_state_q;     // upper slot of the pair in [3], data state in [2:0]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] difference_01;        // only the sign bits are used
  logic [11:0] difference_23;
  logic [11:0] difference_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic upper_01;
  logic upper_23;
  logic upper_half;
  logic [11:0] pm_01;
  logic [11:0] pm_23;
  logic [4:0] state_01;
  logic [4:0] state_23;

  // VALID PIPELINE
  // The tiles show best_pm two edges after dec, so valid_q[1] marks the cycle of a valid best.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_q <= 3'd0;
    end else if (!stall_q) begin
      valid_q <= {valid_q[1:0], tile_dec_valid};
    end
  end

  // PAIRS OF TILES
  // Slots above NUM_OFFSETS - 1 never win, and a tie keeps the lower slot.
  for (genvar o = 0; o < 8; o++) begin : g_slot
    if (o < NUM_OFFSETS) begin : g_tile
      assign slot_pm[o] = tile_best_pm[12 * o +: 12];
      assign slot_state[o] = tile_best_state[3 * o +: 3];
    end else begin : g_empty
      assign slot_pm[o] = 12'd0;
      assign slot_state[o] = 3'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    assign difference = slot_pm[2 * i + 1] - slot_pm[2 * i];

    if (2 * i + 1 < NUM_OFFSETS) begin : g_compare
      assign pair_upper[i] = difference[11];
    end else begin : g_lower
      assign pair_upper[i] = 1'b0;
    end
  end

  assign pair_enable = valid_q[1] & ~stall_q;

  vd_clock_gate u_gate_pair (
    .clk       (clk_core),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_pm_q[i] <= pair_upper[i] ? slot_pm[2 * i + 1] : slot_pm[2 * i];
      pair_state_q[i] <= pair_upper[i] ? {1'b1, slot_state[2 * i + 1]} : {1'b0, slot_state[2 * i]};
    end
  end

  // FOUR PAIRS TO ONE
  // With six offsets the last pair holds no tile and never wins.
  assign difference_01 = pair_pm_q[1] - pair_pm_q[0];
  assign difference_23 = pair_pm_q[3] - pair_pm_q[2];
  assign upper_01 = difference_01[11];
  assign upper_23 = (NUM_OFFSETS > 6) & difference_23[11];
  assign pm_01 = upper_01 ? pair_pm_q[1] : pair_pm_q[0];
  assign pm_23 = upper_23 ? pair_pm_q[3] : pair_pm_q[2];
  assign state_01 = upper_01 ? {1'b1, pair_state_q[1]} : {1'b0, pair_state_q[0]};
  assign state_23 = upper_23 ? {1'b1, pair_state_q[3]} : {1'b0, pair_state_q[2]};
  assign difference_half = pm_23 - pm_01;
  assign upper_half = difference_half[11];

  always_ff @(posedge clk_core) begin
    if (valid_q[2] && !stall_q) begin
      best_state <= upper_half ? {1'b1, state_23} : {1'b0, state_01};
    end
  end

endmodule
