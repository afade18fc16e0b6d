// Broadcast registers to the tiles and the sector marks aligned with the tiles' decisions.
module vd_bcast #(
  parameter int NUM_OFFSETS = 8
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   stall_q,
  input  logic                   scan_en,
  // steps from the sample FIFO and the sector sequence
  input  logic                   step_valid,
  input  logic [15:0]            step_pair,
  input  logic                   step_first,
  input  logic                   step_end,
  // table load
  input  logic [NUM_OFFSETS-1:0] ld_valid,
  input  logic [1:0]             ld_addr,
  input  logic [63:0]            ld_data,
  input  logic [5:0]             penalty,
  // tile pins
  output logic                   tile_rst_n,
  output logic                   tile_stall,
  output logic                   tile_smp_valid,
  output logic [15:0]            tile_smp_pair,
  output logic                   tile_smp_first,
  output logic [NUM_OFFSETS-1:0] tile_ld_valid,
  output logic [1:0]             tile_ld_addr,
  output logic [63:0]            tile_ld_data,
  output logic [5:0]             tile_penalty,
  // marks for the survivor and traceback units
  output logic                   mark_first,
  output logic                   mark_end
);

  // A step at the tile pins before edge E shows on dec_valid after edge E+4, so the marks
  // pass five registers, held by the stall like the tiles.
  localparam int MARK_STAGES = 5;

  logic                   control_enable;
  logic                   control_gated_clk;
  logic                   data_enable;
  logic                   data_gated_clk;
  logic                   reset_n_q;
  logic                   valid_q;
  logic                   first_q;
  logic                   end_q;
  logic [NUM_OFFSETS-1:0] ld_valid_q;
  logic [1:0]             ld_addr_q;
  logic [15:0]            pair_q;
  logic [63:0]            ld_data_q;
  logic [5:0]             penalty_q;
  logic [MARK_STAGES-1:0] mark_first_q;
  logic [MARK_STAGES-1:0] mark_end_q;

  // RESET
  // The tiles' reset is registered here and is not held by the stall.
  always_ff @(posedge clk_core) begin
    reset_n_q <= ~core_reset;
  end

  // STALL
  // stall_q is already the single stall register. It reaches the tiles unregistered, so that
  // the tiles stop at the same edge as the top.
  assign tile_stall = stall_q;

  // CONTROL REGISTERS
  assign control_enable = ~stall_q | core_reset;

  vd_clock_gate u_gate_control (
    .clk       (clk_core),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_gated_clk)
  );

  always_ff @(posedge control_gated_clk) begin
    if (core_reset) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      end_q <= 1'b0;
      ld_valid_q <= '0;
      mark_first_q <= '0;
      mark_end_q <= '0;
    end else begin
      valid_q <= step_valid;
      first_q <= step_valid & step_first;
      end_q <= step_end;
      ld_valid_q <= ld_valid;
      mark_first_q <= {mark_first_q[MARK_STAGES-2:0], first_q};
      mark_end_q <= {mark_end_q[MARK_STAGES-2:0], end_q};
    end
  end

  always_ff @(posedge control_gated_clk) begin
    ld_addr_q <= ld_addr;
  end

  // DATA REGISTERS
  // The pair changes only with a step, the ld data and the penalty only during a load.
  assign data_enable = ~stall_q & (step_valid | (|ld_valid));

  vd_clock_gate u_gate_data (
    .clk       (clk_core),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    pair_q <= step_pair;
    ld_data_q <= ld_data;
    penalty_q <= penalty;
  end

  assign tile_rst_n = reset_n_q;
  assign tile_smp_valid = valid_q;
  assign tile_smp_pair = pair_q;
  assign tile_smp_first = first_q;
  assign tile_ld_valid = ld_valid_q;
  assign tile_ld_addr = ld_addr_q;
  assign tile_ld_data = ld_data_q;
  assign tile_penalty = penalty_q;
  assign mark_first = mark_first_q[MARK_STAGES-1];
  assign mark_end = mark_end_q[MARK_STAGES-1];

endmodule
