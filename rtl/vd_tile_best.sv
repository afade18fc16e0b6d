// Lowest path metric of the tile and its data state, in two register stages.
module vd_tile_best (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic [2:1]  stage_enable,  // stage s loads at edge E+4+s
  input  logic [95:0] pm,
  output logic [11:0] best_pm,
  output logic [2:0]  best_state
);

  logic [1:0] half_gated_clk;
  logic [1:0][11:0] half_pm_q;
  logic [1:0][1:0] half_state_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] final_difference;     // only the sign bit is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic final_upper;
  logic final_gated_clk;

  // FOUR-WAY SEARCH PER HALF
  // On a tie the lower state is kept, because the upper one is taken only when strictly smaller.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [11:0] pm_0;
    logic [11:0] pm_1;
    logic [11:0] pm_2;
    logic [11:0] pm_3;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] difference_01;
    logic [11:0] difference_23;
    logic [11:0] difference_pair;
    /* verilator lint_on UNUSEDSIGNAL */
    logic upper_01;
    logic upper_23;
    logic upper_pair;
    logic [11:0] pm_01;
    logic [11:0] pm_23;

    assign pm_0 = pm[48 * h +: 12];
    assign pm_1 = pm[48 * h + 12 +: 12];
    assign pm_2 = pm[48 * h + 24 +: 12];
    assign pm_3 = pm[48 * h + 36 +: 12];

    assign difference_01 = pm_1 - pm_0;
    assign difference_23 = pm_3 - pm_2;
    assign upper_01 = difference_01[11];
    assign upper_23 = difference_23[11];
    assign pm_01 = upper_01 ? pm_1 : pm_0;
    assign pm_23 = upper_23 ? pm_3 : pm_2;

    assign difference_pair = pm_23 - pm_01;
    assign upper_pair = difference_pair[11];

    vd_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (stage_enable[1]),
      .scan_en   (scan_en),
      .gated_clk (half_gated_clk[h])
    );

    always_ff @(posedge half_gated_clk[h]) begin
      half_pm_q[h] <= upper_pair ? pm_23 : pm_01;
      half_state_q[h] <= upper_pair ? {1'b1, upper_23} : {1'b0, upper_01};
    end
  end

  // TWO-WAY SEARCH
  assign final_difference = half_pm_q[1] - half_pm_q[0];
  assign final_upper = final_difference[11];

  vd_clock_gate u_gate_final (
    .clk       (clk_core),
    .enable    (stage_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (final_gated_clk)
  );

  always_ff @(posedge final_gated_clk) begin
    best_pm <= final_upper ? half_pm_q[1] : half_pm_q[0];
    best_state <= final_upper ? {1'b1, half_state_q[1]} : {1'b0, half_state_q[0]};
  end

endmodule
