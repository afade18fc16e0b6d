// Path metric and decision registers of the 8 data states of one tile.
module vd_tile_acs (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         enable,       // a valid step leaves the branch-metric stages
  input  logic         first,
  input  logic         edge_lo,
  input  logic         edge_hi,
  input  logic [95:0]  pm_lo_in,
  input  logic [95:0]  pm_hi_in,
  input  logic [111:0] bm,
  input  logic [127:0] bm_penalty,
  output logic [95:0]  pm,           // state d in [12d+11:12d]
  output logic [23:0]  dec           // state d in [3d+2:3d]
);

  for (genvar d = 0; d < 8; d++) begin : g_state
    logic [71:0] pm_pred;
    logic [11:0] pm_next;
    logic [2:0] decision;
    logic gated_clk;
    logic [11:0] pm_q;
    logic [2:0] dec_q;

    // PREDECESSORS
    for (genvar b = 0; b < 2; b++) begin : g_oldest
      localparam int Pred = ((d & 3) << 1) | b;

      assign pm_pred[12 * b +: 12] = pm_lo_in[12 * Pred +: 12];
      assign pm_pred[12 * (2 + b) +: 12] = pm[12 * Pred +: 12];
      assign pm_pred[12 * (4 + b) +: 12] = pm_hi_in[12 * Pred +: 12];
    end

    vd_acs u_acs (
      .pm_pred    (pm_pred),
      .bm         (bm[14 * d +: 14]),
      .bm_penalty (bm_penalty[16 * d +: 16]),
      .first      (first),
      .edge_lo    (edge_lo),
      .edge_hi    (edge_hi),
      .pm_next    (pm_next),
      .decision   (decision)
    );

    // REGISTERS
    vd_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pm_q <= pm_next;
      dec_q <= decision;
    end

    assign pm[12 * d +: 12] = pm_q;
    assign dec[3 * d +: 3] = dec_q;
  end

endmodule
