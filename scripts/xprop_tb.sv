// Four-state run of vd_top in which no control output may be unknown once the resets have ended.
`timescale 1ns/1ps

module xprop_tb;

  localparam int SECTOR_STEPS = 300;
  localparam int RESET_CYCLES = 8;      // the interface note's minimum for both resets
  localparam int SETTLE_EDGES = 4;      // a domain leaves reset at the fourth edge after release
  localparam int TIMEOUT_CYCLES = 4000;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         smp_valid;
  logic [15:0]  smp_data;
  logic         smp_first;
  logic         smp_last;
  logic         smp_ready;
  logic         ring_si = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_upd = 1'b0;
  logic         ring_so;
  logic         out_valid;
  logic [31:0]  out_data;
  logic [2:0]   out_offset;
  logic         out_last;
  logic [4:0]   out_count;
  logic         out_ready = 1'b1;
  logic [255:0] sbw_in_data = '0;
  logic [7:0]   sbw_in_ctrl = '0;
  logic [255:0] sbw_out_data;
  logic [7:0]   sbw_out_ctrl;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [37:0]  scan_in = '0;
  logic [37:0]  scan_out;

  vd_top dut (.*);

  always #0.625 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;

  // SAMPLE LINK
  // One sector of random pairs, offered once both domains are out of reset.
  logic        sending = 1'b0;
  int          step = 0;
  logic [15:0] pairs [SECTOR_STEPS];

  assign smp_valid = sending && step < SECTOR_STEPS;
  assign smp_data = pairs[step < SECTOR_STEPS ? step : 0];
  assign smp_first = step == 0;
  assign smp_last = step == SECTOR_STEPS - 1;

  always @(posedge clk_core) begin
    if (smp_valid && smp_ready) begin
      step <= step + 1;
    end
  end

  // STALLS AND PASS-THROUGH TRAFFIC
  always @(posedge clk_core) begin
    if (sending) begin
      out_ready <= $urandom_range(3) != 0;
    end
    sbw_in_data <= {8{$urandom()}};
    sbw_in_ctrl <= 8'($urandom());
  end

  // CHECKS
  int core_edges = 0;
  int checked = 0;
  int words = 0;
  string names [5] = '{"smp_ready", "out_valid", "out_last", "ring_so", "sbw_out_ctrl"};
  int unknown [5] = '{0, 0, 0, 0, 0};
  int unknown_outputs;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  logic ended = 1'b0;

  task automatic note_unknown(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        $display("xprop: %s first unknown at %0t ps", names[index], $time);
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    core_edges <= core_edges + 1;
    if (core_edges >= 2) begin
      note_unknown(4, ^sbw_out_ctrl);
    end
    if (core_checked) begin
      checked <= checked + 1;
      note_unknown(0, smp_ready);
      note_unknown(1, out_valid);
      note_unknown(2, out_last);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      note_unknown(3, ring_so);
    end
  end

  always @(posedge clk_core) begin
    if (out_valid === 1'b1 && out_ready) begin
      words <= words + 1;
      ended <= ended | out_last === 1'b1;
    end
  end

  // SEQUENCE
  // Both resets at their minimum length, released together. The run with +no_reset never
  // asserts them, which must leave outputs unknown and fail.
  initial begin
    for (int i = 0; i < SECTOR_STEPS; i++) begin
      pairs[i] = 16'($urandom());
    end
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
    end else begin
      repeat (RESET_CYCLES) @(posedge clk_ring);
      #1 rst_core_n = 1'b1;
      rst_ring_n = 1'b1;
    end
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk_core);
        @(negedge clk_core) core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge clk_ring);
        @(negedge clk_ring) ring_checked = 1'b1;
      end
    join
    sending = 1'b1;
    repeat (TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      if (ended) break;
    end
    repeat (16) @(posedge clk_core);
    $display("xprop: %0d core cycles checked, %0d pairs sent, %0d words taken", checked, step, words);
    unknown_outputs = 0;
    for (int i = 0; i < 5; i++) begin
      $display("xprop: %-12s unknown in %0d cycles", names[i], unknown[i]);
      unknown_outputs += unknown[i] != 0;
    end
    if (!ended) begin
      $display("xprop: FAIL the sector's final word did not leave within %0d cycles", TIMEOUT_CYCLES);
    end else if (unknown_outputs != 0) begin
      $display("xprop: FAIL %0d control outputs unknown after reset", unknown_outputs);
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
