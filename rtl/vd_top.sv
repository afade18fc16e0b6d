// Top level of the detector: sample FIFO, table, eight tiles, survivor memory, traceback and output.
module vd_top #(
  parameter int NUM_OFFSETS = 8
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  // sample link
  input  logic         smp_valid,
  input  logic [15:0]  smp_data,
  input  logic         smp_first,
  input  logic         smp_last,
  output logic         smp_ready,
  // register ring
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_upd,
  output logic         ring_so,
  // decided output
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [2:0]   out_offset,
  output logic         out_last,
  output logic [4:0]   out_count,
  input  logic         out_ready,
  // pass-through
  input  logic [255:0] sbw_in_data,
  input  logic [7:0]   sbw_in_ctrl,
  output logic [255:0] sbw_out_data,
  output logic [7:0]   sbw_out_ctrl,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]  scan_in,      // the top's chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [37:0]  scan_out
);

  // resets and stall
  logic core_reset;
  logic ring_reset;
  logic ring_reset_core;
  logic stall_q;

  // ring to core
  logic [1:0]  status_clear;
  logic [1:0]  status_sticky;
  logic        config_valid;
  logic        config_write;
  logic [5:0]  config_penalty;
  logic [3:0]  config_set;
  logic        table_write_request;
  logic [7:0]  table_write_address;
  logic [63:0] table_write_data;
  logic        table_write_accept;

  // sample FIFO and sector sequence
  logic        link_open;
  logic        link_quiet;
  logic        read_available;
  logic        read_head_first;
  logic        read_head_last;
  logic        read_take;
  logic        read_valid;
  logic [15:0] read_pair;
  logic        read_first;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        read_last;            // the sequence ends a sector from the head flags
  /* verilator lint_on UNUSEDSIGNAL */
  logic        step_end;
  logic        load_start;
  logic        load_active;
  logic        sector_closed;

  // table load
  logic [NUM_OFFSETS-1:0] ld_valid;
  logic [1:0]             ld_addr;
  logic [63:0]            ld_data;
  logic [5:0]             penalty;

  // tile pins
  logic                   tile_rst_n;
  logic                   tile_stall;
  logic                   tile_smp_valid;
  logic [15:0]            tile_smp_pair;
  logic                   tile_smp_first;
  logic [NUM_OFFSETS-1:0] tile_ld_valid;
  logic [1:0]             tile_ld_addr;
  logic [63:0]            tile_ld_data;
  logic [5:0]             tile_penalty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_OFFSETS-1:0][95:0] pm_lo_out;      // tile 0's has no lower neighbor
  logic [NUM_OFFSETS-1:0][95:0] pm_hi_out;      // the last tile's has no higher neighbor
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_OFFSETS-1:0] tile_dec_valid_all;   // every tile gives the same; tile 0's is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_OFFSETS-1:0][3:0] tile_scan_out;

  // tile outputs
  logic                      tile_dec_valid;
  logic [24*NUM_OFFSETS-1:0] tile_dec;
  logic [12*NUM_OFFSETS-1:0] tile_best_pm;
  logic [3*NUM_OFFSETS-1:0]  tile_best_state;
  logic                      mark_first;
  logic                      mark_end;

  // survivor memory, best state, traceback and output
  logic                      wr_valid;
  logic [8:0]                wr_step;
  logic [3:0]                wr_block;
  logic                      wr_later;
  logic                      wr_end;
  logic                      rd_en_0;
  logic [8:0]                rd_step_0;
  logic [24*NUM_OFFSETS-1:0] rd_data_0;
  logic                      rd_en_1;
  logic [8:0]                rd_step_1;
  logic [24*NUM_OFFSETS-1:0] rd_data_1;
  logic [5:0]                best_state;
  logic                      word_valid;
  logic [31:0]               word_data;
  logic [2:0]                word_offset;
  logic                      word_last;
  logic [4:0]                word_last_bit;
  logic                      word_take;

  // RESETS
  vd_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  vd_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  vd_reset_sync u_reset_ring_core (
    .clk       (clk_core),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset_core)
  );

  // REGISTER RING
  vd_ring u_ring (
    .clk_ring            (clk_ring),
    .ring_reset          (ring_reset),
    .ring_si             (ring_si),
    .ring_shift          (ring_shift),
    .ring_upd            (ring_upd),
    .ring_so             (ring_so),
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .ring_reset_core     (ring_reset_core),
    .scan_en             (scan_en),
    .status_sticky       (status_sticky),
    .status_clear        (status_clear),
    .config_valid        (config_valid),
    .config_write        (config_write),
    .config_penalty      (config_penalty),
    .config_set          (config_set),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_accept  (table_write_accept)
  );

  // SAMPLE LINK AND FIFO
  vd_smp_fifo u_smp_fifo (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .stall_q         (stall_q),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_first       (smp_first),
    .smp_last        (smp_last),
    .smp_ready       (smp_ready),
    .link_open       (link_open),
    .link_quiet      (link_quiet),
    .status_clear    (status_clear),
    .status_sticky   (status_sticky),
    .read_available  (read_available),
    .read_head_first (read_head_first),
    .read_head_last  (read_head_last),
    .read_take       (read_take),
    .read_valid      (read_valid),
    .read_pair       (read_pair),
    .read_first      (read_first),
    .read_last       (read_last)
  );

  // SECTOR SEQUENCE
  vd_sector_ctrl u_sector_ctrl (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .stall_q         (stall_q),
    .config_valid    (config_valid),
    .config_write    (config_write),
    .table_write     (table_write_accept),
    .read_available  (read_available),
    .read_head_first (read_head_first),
    .read_head_last  (read_head_last),
    .read_take       (read_take),
    .link_quiet      (link_quiet),
    .link_open       (link_open),
    .load_start      (load_start),
    .load_active     (load_active),
    .step_end        (step_end),
    .sector_closed   (sector_closed)
  );

  // RESPONSE TABLE
  vd_table #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_table (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .stall_q             (stall_q),
    .scan_en             (scan_en),
    .config_penalty      (config_penalty),
    .config_set          (config_set),
    .table_write_request (table_write_request),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_accept  (table_write_accept),
    .load_start          (load_start),
    .load_active         (load_active),
    .ld_valid            (ld_valid),
    .ld_addr             (ld_addr),
    .ld_data             (ld_data),
    .penalty             (penalty)
  );

  // BROADCAST
  vd_bcast #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_bcast (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .stall_q        (stall_q),
    .scan_en        (scan_en),
    .step_valid     (read_valid),
    .step_pair      (read_pair),
    .step_first     (read_first),
    .step_end       (step_end),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .penalty        (penalty),
    .tile_rst_n     (tile_rst_n),
    .tile_stall     (tile_stall),
    .tile_smp_valid (tile_smp_valid),
    .tile_smp_pair  (tile_smp_pair),
    .tile_smp_first (tile_smp_first),
    .tile_ld_valid  (tile_ld_valid),
    .tile_ld_addr   (tile_ld_addr),
    .tile_ld_data   (tile_ld_data),
    .tile_penalty   (tile_penalty),
    .mark_first     (mark_first),
    .mark_end       (mark_end)
  );

  // TILES
  // Tile o is offset state o. Each tile takes the path metrics of both offset neighbors, and
  // the edge tiles drop the missing neighbor's candidates.
  for (genvar o = 0; o < NUM_OFFSETS; o++) begin : g_tile
    logic [95:0] pm_lo_in;
    logic [95:0] pm_hi_in;

    if (o == 0) begin : g_lo_edge
      assign pm_lo_in = 96'd0;
    end else begin : g_lo_neighbor
      assign pm_lo_in = pm_hi_out[o - 1];
    end

    if (o == NUM_OFFSETS - 1) begin : g_hi_edge
      assign pm_hi_in = 96'd0;
    end else begin : g_hi_neighbor
      assign pm_hi_in = pm_lo_out[o + 1];
    end

    vd_tile u_tile (
      .clk_core   (clk_core),
      .rst_n      (tile_rst_n),
      .stall      (tile_stall),
      .smp_valid  (tile_smp_valid),
      .smp_pair   (tile_smp_pair),
      .smp_first  (tile_smp_first),
      .ld_valid   (tile_ld_valid[o]),
      .ld_addr    (tile_ld_addr),
      .ld_data    (tile_ld_data),
      .penalty    (tile_penalty),
      .edge_lo    (1'(o == 0)),
      .edge_hi    (1'(o == NUM_OFFSETS - 1)),
      .pm_lo_in   (pm_lo_in),
      .pm_lo_out  (pm_lo_out[o]),
      .pm_hi_in   (pm_hi_in),
      .pm_hi_out  (pm_hi_out[o]),
      .dec_valid  (tile_dec_valid_all[o]),
      .dec        (tile_dec[24*o +: 24]),
      .best_pm    (tile_best_pm[12*o +: 12]),
      .best_state (tile_best_state[3*o +: 3]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*o +: 4]),
      .scan_out   (tile_scan_out[o])
    );
  end

  assign tile_dec_valid = tile_dec_valid_all[0];

  // SURVIVOR MEMORY
  vd_survivor #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_survivor (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .stall_q        (stall_q),
    .scan_en        (scan_en),
    .tile_dec_valid (tile_dec_valid),
    .tile_dec       (tile_dec),
    .mark_first     (mark_first),
    .mark_end       (mark_end),
    .wr_valid       (wr_valid),
    .wr_step        (wr_step),
    .wr_block       (wr_block),
    .wr_later       (wr_later),
    .wr_end         (wr_end),
    .rd_en_0        (rd_en_0),
    .rd_step_0      (rd_step_0),
    .rd_data_0      (rd_data_0),
    .rd_en_1        (rd_en_1),
    .rd_step_1      (rd_step_1),
    .rd_data_1      (rd_data_1)
  );

  // BEST STATE
  vd_best #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_best (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .stall_q         (stall_q),
    .scan_en         (scan_en),
    .tile_dec_valid  (tile_dec_valid),
    .tile_best_pm    (tile_best_pm),
    .tile_best_state (tile_best_state),
    .best_state      (best_state)
  );

  // TRACEBACK
  vd_traceback #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_traceback (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .stall_q       (stall_q),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_step       (wr_step),
    .wr_block      (wr_block),
    .wr_later      (wr_later),
    .wr_end        (wr_end),
    .best_state    (best_state),
    .rd_en_0       (rd_en_0),
    .rd_step_0     (rd_step_0),
    .rd_data_0     (rd_data_0),
    .rd_en_1       (rd_en_1),
    .rd_step_1     (rd_step_1),
    .rd_data_1     (rd_data_1),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_offset   (word_offset),
    .word_last     (word_last),
    .word_last_bit (word_last_bit),
    .word_take     (word_take),
    .sector_closed (sector_closed)
  );

  // OUTPUT AND STALL
  vd_out #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_out (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_offset   (word_offset),
    .word_last     (word_last),
    .word_last_bit (word_last_bit),
    .word_take     (word_take),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_offset    (out_offset),
    .out_last      (out_last),
    .out_count     (out_count),
    .out_ready     (out_ready),
    .stall_q       (stall_q)
  );

  // PASS-THROUGH
  vd_passthru u_passthru (
    .clk_core     (clk_core),
    .sbw_in_data  (sbw_in_data),
    .sbw_in_ctrl  (sbw_in_ctrl),
    .sbw_out_data (sbw_out_data),
    .sbw_out_ctrl (sbw_out_ctrl)
  );

  // SCAN OUTPUTS
  // The tiles' chains use bits 0 to 31; the top's own chains on bits 32 to 37 are stitched
  // after placement and tied low here.
  always_comb begin
    scan_out = 38'd0;
    for (int o = 0; o < NUM_OFFSETS; o++) begin
      scan_out[4*o +: 4] = tile_scan_out[o];
    end
  end

endmodule
