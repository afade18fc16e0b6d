// Expected-value registers of one tile, written one table word at a time.
module vd_tile_ev (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         hold_n,      // low during stall or reset
  input  logic         ld_valid,
  input  logic [1:0]   ld_addr,
  input  logic [63:0]  ld_data,
  output logic [255:0] expected     // transition t in [16t+15:16t], reader 1 in the upper byte
);

  for (genvar t = 0; t < 16; t++) begin : g_transition
    logic enable;
    logic gated_clk;
    logic [15:0] value_q;

    assign enable = ld_valid & hold_n & (ld_addr == 2'(t / 4));

    vd_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= ld_data[16 * (t % 4) +: 16];
    end

    assign expected[16 * t +: 16] = value_q;
  end

endmodule
