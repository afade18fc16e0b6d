// Six-way add-compare-select of one trellis state.
module vd_acs (
  input  logic [71:0] pm_pred,       // candidate p in [12p+11:12p], p = 2k + b
  input  logic [13:0] bm,            // oldest bit b in [7b+6:7b]
  input  logic [15:0] bm_penalty,    // oldest bit b in [8b+7:8b]
  input  logic        first,         // first step of a sector, every PM taken as 0
  input  logic        edge_lo,       // no candidates with k = 0
  input  logic        edge_hi,       // no candidates with k = 2
  output logic [11:0] pm_next,
  output logic [2:0]  decision
);

  logic [5:0][11:0] candidate;
  logic [5:0] allowed;
  logic [5:0][5:0] beats;            // beats[p][q], candidate p is kept against candidate q
  logic [5:0] win;

  // ADD
  for (genvar p = 0; p < 6; p++) begin : g_add
    logic [11:0] start;
    logic [7:0] branch;

    assign start = pm_pred[12 * p +: 12] & {12{~first}};
    assign branch = (p / 2 == 1) ? {1'b0, bm[7 * (p % 2) +: 7]} : bm_penalty[8 * (p % 2) +: 8];
    assign candidate[p] = start + {4'd0, branch};
  end

  assign allowed = {~edge_hi, ~edge_hi, 2'b11, ~edge_lo, ~edge_lo};

  // COMPARE
  // All 15 modulo compares run in parallel to keep the neighbor loop short. For p < q,
  // p is kept unless C[q] - C[p] is negative, so a tie goes to the lower p.
  for (genvar p = 0; p < 6; p++) begin : g_row
    for (genvar q = 0; q < 6; q++) begin : g_column
      if (q > p) begin : g_pair
        /* verilator lint_off UNUSEDSIGNAL */
        logic [11:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */

        assign difference = candidate[q] - candidate[p];
        assign beats[p][q] = ~difference[11];
      end else if (q < p) begin : g_mirror
        assign beats[p][q] = ~beats[q][p];
      end else begin : g_self
        assign beats[p][q] = 1'b1;
      end
    end
  end

  // SELECT
  for (genvar p = 0; p < 6; p++) begin : g_win
    assign win[p] = allowed[p] & (&(beats[p] | ~allowed));
  end

  always_comb begin
    pm_next = 12'd0;
    for (int p = 0; p < 6; p++) begin
      pm_next = pm_next | (candidate[p] & {12{win[p]}});
    end
  end

  assign decision[0] = win[1] | win[3] | win[5];
  assign decision[1] = win[2] | win[3];
  assign decision[2] = win[4] | win[5];

endmodule
