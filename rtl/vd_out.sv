// Decided words: formation, the 16-word output buffer, the output port and the stall.
module vd_out #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_OFFSETS = 8      // the word path does not depend on it
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [2:0]  word_offset,
  input  logic        word_last,
  input  logic [4:0]  word_last_bit,
  output logic        word_take,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_offset,
  output logic        out_last,
  output logic [4:0]  out_count,
  input  logic        out_ready,
  output logic        stall_q
);

  localparam int DEPTH = 16;
  localparam int STALL_LEVEL = 8;

  logic offer_q;
  logic [40:0] head_entry;
  logic [4:0] word_count;
  logic [31:0] word_mask;
  logic [15:0][40:0] entry;
  logic [15:0] entry_clk;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fill;
  logic push;
  logic pop;

  // WORD FORMATION
  // Only the sector's final word is partial, and its bits above the last step are cleared.
  assign word_count = word_last ? word_last_bit : 5'd31;
  assign word_mask = 32'hffff_ffff >> (5'd31 - word_count);

  // OUTPUT BUFFER
  // Words keep moving in while the core is stalled, as long as the buffer has room.
  assign push = word_valid & (fill != 5'(DEPTH));
  assign pop = (fill != 5'd0) & (~offer_q | out_ready);
  assign word_take = push;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic [40:0] stored;

    assign entry_enable = push & (write_pointer == 4'(i));

    vd_clock_gate u_gate_entry (
      .clk       (clk_core),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {word_count, word_last, word_offset, word_data & word_mask};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 5'd0;
      stall_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + 5'(push) - 5'(pop);
      stall_q <= fill >= 5'(STALL_LEVEL);
    end
  end

  // OUTPUT PORT
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offer_q <= 1'b0;
    end else if (pop) begin
      offer_q <= 1'b1;
    end else if (out_ready) begin
      offer_q <= 1'b0;
    end
  end

  // The domain reset masks the offer at once, so no word is taken in the first reset cycle.
  assign out_valid = offer_q & ~core_reset;

  assign head_entry = entry[read_pointer];

  // out_last is a control output and is cleared with the offer, the word's fields are data.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_last <= 1'b0;
    end else if (pop) begin
      out_last <= head_entry[35];
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      {out_count, out_offset, out_data} <= {head_entry[40:36], head_entry[34:0]};
    end
  end

endmodule
