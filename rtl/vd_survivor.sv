// Survivor memory: decision write pipeline, step count and four banks of three macros.
module vd_survivor #(
  parameter int NUM_OFFSETS = 8
) (
  input  logic                        clk_core,
  input  logic                        core_reset,
  input  logic                        stall_q,
  input  logic                        scan_en,
  input  logic                        tile_dec_valid,
  input  logic [24*NUM_OFFSETS-1:0]   tile_dec,
  input  logic                        mark_first,
  input  logic                        mark_end,
  output logic                        wr_valid,     // step wr_step is written in this cycle
  output logic [8:0]                  wr_step,      // step number mod 512 of the latest write
  output logic [3:0]                  wr_block,     // running block number of the latest write
  output logic                        wr_later,     // the latest write lies past the sector's block 0
  output logic                        wr_end,       // mark_end one edge later, in step with the write stage
  input  logic                        rd_en_0,
  input  logic [8:0]                  rd_step_0,
  output logic [24*NUM_OFFSETS-1:0]   rd_data_0,
  input  logic                        rd_en_1,
  input  logic [8:0]                  rd_step_1,
  output logic [24*NUM_OFFSETS-1:0]   rd_data_1
);

  localparam int WORD = 24 * NUM_OFFSETS;

  logic capture_valid;
  logic capture_first;
  logic capture_enable;
  logic capture_clk;
  logic [WORD-1:0] capture_dec;
  logic write_enable;
  logic write_clk;
  logic [WORD-1:0] write_dec;
  logic [191:0] write_word;
  logic [3:0] write_hit;
  logic [3:0] read_hit_0;
  logic [3:0] read_hit_1;
  logic [1:0] read_bank_0;
  logic [1:0] read_bank_1;
  logic [3:0][191:0] bank_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0] read_word_0;         // bits above 24 * NUM_OFFSETS are unused below eight offsets
  logic [191:0] read_word_1;
  /* verilator lint_on UNUSEDSIGNAL */

  // CAPTURE STAGE
  assign capture_enable = tile_dec_valid & ~stall_q;

  vd_clock_gate u_gate_capture (
    .clk       (clk_core),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_dec <= tile_dec;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      wr_end <= 1'b0;
    end else if (!stall_q) begin
      capture_valid <= tile_dec_valid;
      capture_first <= mark_first;
      wr_end <= mark_end;
    end
  end

  // WRITE STAGE
  assign write_enable = capture_valid & ~stall_q;

  vd_clock_gate u_gate_write (
    .clk       (clk_core),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_dec <= capture_dec;
  end

  // Step and block count. A block starts at a sector's first step and after every step 127 mod 128.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      wr_valid <= 1'b0;
      wr_step <= 9'd0;
      wr_block <= 4'hf;
      wr_later <= 1'b0;
    end else if (!stall_q) begin
      wr_valid <= capture_valid;
      if (capture_valid) begin
        if (capture_first) begin
          wr_step <= 9'd0;
          wr_block <= wr_block + 4'd1;
          wr_later <= 1'b0;
        end else begin
          wr_step <= wr_step + 9'd1;
          if (wr_step[6:0] == 7'd127) begin
            wr_block <= wr_block + 4'd1;
            wr_later <= 1'b1;
          end
        end
      end
    end
  end

  // BANK ACCESS
  // Step t goes to bank (t mod 512) >> 7 at address t mod 128. Every access is dropped under
  // stall_q, so the macros keep rd_out and the engines find their data after the stall.
  assign write_word = 192'(write_dec);

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic bank_ce;
    logic [6:0] bank_addr;

    assign write_hit[k] = wr_valid & ~stall_q & (wr_step[8:7] == 2'(k));
    assign read_hit_0[k] = rd_en_0 & ~stall_q & (rd_step_0[8:7] == 2'(k));
    assign read_hit_1[k] = rd_en_1 & ~stall_q & (rd_step_1[8:7] == 2'(k));
    assign bank_ce = write_hit[k] | read_hit_0[k] | read_hit_1[k];

    always_comb begin
      if (write_hit[k]) begin
        bank_addr = wr_step[6:0];
      end else if (read_hit_0[k]) begin
        bank_addr = rd_step_0[6:0];
      end else begin
        bank_addr = rd_step_1[6:0];
      end
    end

    for (genvar j = 0; j < 3; j++) begin : g_macro
      vd_sram_128x64 u_sram (
        .clk_core (clk_core),
        .ce       (bank_ce),
        .we       (write_hit[k]),
        .addr     (bank_addr),
        .wdata    (write_word[64 * j +: 64]),
        .rdata    (bank_data[k][64 * j +: 64])
      );
    end
  end

  // READ DATA
  always_ff @(posedge clk_core) begin
    if (rd_en_0 && !stall_q) begin
      read_bank_0 <= rd_step_0[8:7];
    end
    if (rd_en_1 && !stall_q) begin
      read_bank_1 <= rd_step_1[8:7];
    end
  end

  assign read_word_0 = bank_data[read_bank_0];
  assign read_word_1 = bank_data[read_bank_1];
  assign rd_data_0 = read_word_0[WORD-1:0];
  assign rd_data_1 = read_word_1[WORD-1:0];

  // BANK CHECK
  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      a_write_read_0: assert ((write_hit & read_hit_0) == 4'd0)
        else $error("survivor bank %0d written and read by engine 0 in one cycle", wr_step[8:7]);
      a_write_read_1: assert ((write_hit & read_hit_1) == 4'd0)
        else $error("survivor bank %0d written and read by engine 1 in one cycle", wr_step[8:7]);
      a_read_read: assert ((read_hit_0 & read_hit_1) == 4'd0)
        else $error("survivor bank %0d read by both engines in one cycle", rd_step_0[8:7]);
    end
  end

endmodule
