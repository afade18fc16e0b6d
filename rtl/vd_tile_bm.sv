// Branch metrics of the 16 transitions in three register stages.
module vd_tile_bm (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic [3:1]   stage_enable,  // stage s loads at edge E+s
  input  logic [15:0]  pair,          // registered sample pair, reader 1 in the upper byte
  input  logic [255:0] expected,
  input  logic [5:0]   penalty,
  output logic [111:0] bm,            // transition t in [7t+6:7t]
  output logic [127:0] bm_penalty     // transition t in [8t+7:8t], BM plus penalty
);

  for (genvar t = 0; t < 16; t++) begin : g_transition
    logic gated_clk_distance;
    logic gated_clk_metric;
    logic [1:0][15:0] square;
    logic [10:0] scaled;
    logic [6:0] metric;
    logic [6:0] metric_q;
    logic [7:0] metric_penalty_q;

    // DIFFERENCE
    vd_clock_gate u_gate_distance (
      .clk       (clk_core),
      .enable    (stage_enable[1]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_distance)
    );

    for (genvar r = 0; r < 2; r++) begin : g_reader
      logic [8:0] sample;
      logic [8:0] value;
      logic [8:0] forward;
      logic [7:0] backward;
      logic [7:0] distance_q;
      logic gated_clk_square;
      logic [15:0] square_q;

      assign sample = {pair[8 * r + 7], pair[8 * r +: 8]};
      assign value = {expected[16 * t + 8 * r + 7], expected[16 * t + 8 * r +: 8]};
      assign forward = sample - value;
      assign backward = value[7:0] - sample[7:0];

      // The magnitude |y - e| is at most 255, so 8 bits are kept.
      always_ff @(posedge gated_clk_distance) begin
        distance_q <= forward[8] ? backward : forward[7:0];
      end

      // SQUARE
      vd_clock_gate u_gate_square (
        .clk       (clk_core),
        .enable    (stage_enable[2]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk_square)
      );

      always_ff @(posedge gated_clk_square) begin
        square_q <= {8'd0, distance_q} * {8'd0, distance_q};
      end

      assign square[r] = square_q;
    end

    // SUM, SHIFT AND SATURATION
    assign scaled = 11'(({1'b0, square[0]} + {1'b0, square[1]}) >> 6);
    assign metric = (scaled[10:7] != 4'd0) ? 7'd127 : scaled[6:0];

    vd_clock_gate u_gate_metric (
      .clk       (clk_core),
      .enable    (stage_enable[3]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_metric)
    );

    always_ff @(posedge gated_clk_metric) begin
      metric_q <= metric;
      metric_penalty_q <= {1'b0, metric} + {2'd0, penalty};
    end

    assign bm[7 * t +: 7] = metric_q;
    assign bm_penalty[8 * t +: 8] = metric_penalty_q;
  end

endmodule
