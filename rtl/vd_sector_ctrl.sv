// Sector sequence: table loads, steps issued from the sample FIFO and the end of each sector.
module vd_sector_ctrl (
  input  logic clk_core,
  input  logic core_reset,
  input  logic stall_q,
  // configuration
  input  logic config_valid,
  input  logic config_write,
  input  logic table_write,
  // sample FIFO
  input  logic read_available,
  input  logic read_head_first,
  input  logic read_head_last,
  output logic read_take,
  input  logic link_quiet,
  output logic link_open,
  // table load
  output logic load_start,
  input  logic load_active,
  // end of sector
  output logic step_end,            // end marker, aligned with the FIFO's read_valid
  input  logic sector_closed
);

  typedef enum logic [2:0] {
    SECTOR_WAIT_CONFIG,
    SECTOR_LOAD,
    SECTOR_IDLE,
    SECTOR_RUN,
    SECTOR_END,
    SECTOR_DRAIN
  } sector_state_t;

  // The load starts 6 edges after the end marker, when the last step has left the tiles'
  // branch-metric stages.
  localparam logic [2:0] DRAIN_LAST = 3'd5;

  sector_state_t state_q;
  sector_state_t state_next;
  logic [2:0]    drain_q;
  logic          changed_q;
  logic          closed_q;
  logic          open_q;
  logic [2:0]    end_q;
  logic          end_issue;
  logic          start;
  logic          take;
  logic          advance;

  assign advance = ~stall_q;

  // SEQUENCE
  always_comb begin
    state_next = state_q;
    start = 1'b0;
    take = 1'b0;
    end_issue = 1'b0;
    case (state_q)
      SECTOR_WAIT_CONFIG: begin
        if (config_valid) begin
          start = 1'b1;
          state_next = SECTOR_LOAD;
        end
      end
      SECTOR_LOAD: begin
        if (!load_active) begin
          if (changed_q) begin
            start = 1'b1;
          end else if (closed_q) begin
            state_next = SECTOR_IDLE;
          end
        end
      end
      SECTOR_IDLE: begin
        if (read_available) begin
          take = 1'b1;
          state_next = SECTOR_RUN;
          if (read_head_last) begin
            state_next = SECTOR_END;
          end
        end else if (changed_q & link_quiet & ~open_q) begin
          start = 1'b1;
          state_next = SECTOR_LOAD;
        end
      end
      SECTOR_RUN: begin
        if (read_available) begin
          if (read_head_first) begin
            state_next = SECTOR_END;
          end else begin
            take = 1'b1;
            if (read_head_last) begin
              state_next = SECTOR_END;
            end
          end
        end
      end
      SECTOR_END: begin
        end_issue = 1'b1;
        state_next = SECTOR_DRAIN;
      end
      default: begin
        if (drain_q == DRAIN_LAST) begin
          start = 1'b1;
          state_next = SECTOR_LOAD;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state_q <= SECTOR_WAIT_CONFIG;
      drain_q <= 3'd0;
      end_q <= 3'd0;
    end else if (advance) begin
      state_q <= state_next;
      drain_q <= (state_q == SECTOR_DRAIN) ? drain_q + 3'd1 : 3'd0;
      end_q <= {end_q[1:0], end_issue};
    end
  end

  // CONFIGURATION CHANGED AND SECTOR CLOSED
  // Writes and the close pulse are taken during a stall as well. A write at the edge that
  // starts a load keeps the flag set, so another load follows.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      changed_q <= 1'b0;
      closed_q <= 1'b1;
    end else begin
      if (config_write | table_write) begin
        changed_q <= 1'b1;
      end else if (start & advance) begin
        changed_q <= 1'b0;
      end
      if (sector_closed) begin
        closed_q <= 1'b1;
      end else if (end_issue & advance) begin
        closed_q <= 1'b0;
      end
    end
  end

  // LINK OPEN
  // Not held by the stall, so that a write while idle closes the link at once.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      open_q <= 1'b0;
    end else begin
      open_q <= (state_q == SECTOR_IDLE) & ~changed_q & ~read_available;
    end
  end

  assign read_take = take;
  assign link_open = open_q;
  assign load_start = start & advance;
  assign step_end = end_q[2];

endmodule
