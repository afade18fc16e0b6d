// Hardened tile of one offset state: branch metrics, add-compare-select and local best state.
module vd_tile (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        smp_valid,
  input  logic [15:0] smp_pair,
  input  logic        smp_first,
  input  logic        ld_valid,
  input  logic [1:0]  ld_addr,
  input  logic [63:0] ld_data,
  input  logic [5:0]  penalty,
  input  logic        edge_lo,
  input  logic        edge_hi,
  input  logic [95:0] pm_lo_in,
  output logic [95:0] pm_lo_out,
  input  logic [95:0] pm_hi_in,
  output logic [95:0] pm_hi_out,
  output logic        dec_valid,
  output logic [23:0] dec,
  output logic [11:0] best_pm,
  output logic [2:0]  best_state,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,       // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic hold_n;
  logic valid_enable;
  logic valid_gated_clk;
  logic [5:0] valid_q;               // valid_q[s] holds the step that entered at edge E+s
  logic [3:0] first_q;
  logic [6:1] stage_enable;
  logic pair_enable;
  logic pair_gated_clk;
  logic [15:0] pair_q;
  logic [5:0] penalty_q;
  logic [255:0] expected;
  logic [111:0] bm;
  logic [127:0] bm_penalty;
  logic [95:0] pm;

  // STALL AND RESET
  // The stall and the reset reach only clock-gate enables. A reset clears the valid pipeline
  // even while stall is high, and it holds every data register like a stall.
  assign hold_n = rst_n & ~stall;
  assign valid_enable = ~stall | ~rst_n;

  vd_clock_gate u_gate_valid (
    .clk       (clk_core),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_gated_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge valid_gated_clk) begin
    if (!rst_n) begin
      valid_q <= 6'd0;
      first_q <= 4'd0;
    end else begin
      valid_q <= {valid_q[4:0], smp_valid};
      first_q <= {first_q[2:0], smp_valid & smp_first};
    end
  end

  // The penalty changes only at a load, long before a sector's first step, so a register at
  // the pin costs no latency and keeps the port off the add-compare-select paths.
  always_ff @(posedge valid_gated_clk) begin
    penalty_q <= penalty;
  end

  for (genvar s = 1; s <= 6; s++) begin : g_stage
    assign stage_enable[s] = valid_q[s - 1] & hold_n;
  end

  // INPUT REGISTER
  assign pair_enable = smp_valid & hold_n;

  vd_clock_gate u_gate_pair (
    .clk       (clk_core),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (pair_gated_clk)
  );

  always_ff @(posedge pair_gated_clk) begin
    pair_q <= smp_pair;
  end

  // EXPECTED VALUES
  vd_tile_ev u_ev (
    .clk_core (clk_core),
    .scan_en  (scan_en),
    .hold_n   (hold_n),
    .ld_valid (ld_valid),
    .ld_addr  (ld_addr),
    .ld_data  (ld_data),
    .expected (expected)
  );

  // BRANCH METRICS
  vd_tile_bm u_bm (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[3:1]),
    .pair         (pair_q),
    .expected     (expected),
    .penalty      (penalty_q),
    .bm           (bm),
    .bm_penalty   (bm_penalty)
  );

  // ADD, COMPARE AND SELECT
  vd_tile_acs u_acs (
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .enable     (stage_enable[4]),
    .first      (first_q[3]),
    .edge_lo    (edge_lo),
    .edge_hi    (edge_hi),
    .pm_lo_in   (pm_lo_in),
    .pm_hi_in   (pm_hi_in),
    .bm         (bm),
    .bm_penalty (bm_penalty),
    .pm         (pm),
    .dec        (dec)
  );

  assign pm_lo_out = pm;
  assign pm_hi_out = pm;
  assign dec_valid = valid_q[4];

  // LOCAL BEST STATE
  vd_tile_best u_best (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[6:5]),
    .pm           (pm),
    .best_pm      (best_pm),
    .best_state   (best_state)
  );

  assign scan_out = 4'd0;

endmodule
