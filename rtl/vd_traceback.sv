// Two traceback engines, the sector flush and the three block buffers.
module vd_traceback #(
  parameter int NUM_OFFSETS = 8
) (
  input  logic                        clk_core,
  input  logic                        core_reset,
  input  logic                        stall_q,
  input  logic                        scan_en,
  input  logic                        wr_valid,
  input  logic [8:0]                  wr_step,
  input  logic [3:0]                  wr_block,
  input  logic                        wr_later,
  input  logic                        wr_end,
  input  logic [5:0]                  best_state,
  output logic                        rd_en_0,
  output logic [8:0]                  rd_step_0,
  input  logic [24*NUM_OFFSETS-1:0]   rd_data_0,
  output logic                        rd_en_1,
  output logic [8:0]                  rd_step_1,
  input  logic [24*NUM_OFFSETS-1:0]   rd_data_1,
  output logic                        word_valid,
  output logic [31:0]                 word_data,
  output logic [2:0]                  word_offset,
  output logic                        word_last,
  output logic [4:0]                  word_last_bit,
  input  logic                        word_take,
  output logic                        sector_closed
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  // sector end
  logic start_regular;
  logic start_flush;
  logic end_both;
  logic started_last;
  logic flush_pending;
  logic [8:0] flush_step;
  logic [6:0] flush_position;
  logic [3:0] flush_block;
  logic [8:0] flush_left;
  logic closing;
  logic closed_pending;
  logic next_engine;
  logic engines_idle;

  // engine issue stage
  logic [1:0] start_engine;
  logic [1:0] issue_busy;
  logic [1:0] issue_flush;
  logic [1:0] issue_first;
  logic [1:0] issue_decoding;
  logic [8:0] issue_step [2];
  logic [8:0] issue_left [2];
  logic [1:0] issue_buffer [2];
  logic [3:0] issue_block [2];
  logic [1:0] is_virtual;
  logic [1:0] need_buffer;
  logic [1:0] yield_buffer;
  logic [1:0] granted;
  logic [1:0] grant_index [2];
  logic [1:0] clash;
  logic [1:0] fire;

  // engine return stage
  logic [1:0] return_valid;
  logic [1:0] return_virtual;
  logic [1:0] return_best;
  logic [1:0] return_decode;
  logic [6:0] return_position [2];
  logic [1:0] return_buffer [2];
  logic [7:0][23:0] read_tiles [2];
  logic [5:0] current [2];
  logic [23:0] tile_decisions [2];
  logic [2:0] decision [2];
  logic [5:0] next_state [2];
  logic [5:0] state_q [2];

  // engine bit stage
  logic [1:0] write_valid;
  logic [1:0] write_offset;
  logic [1:0] write_done;
  logic [6:0] write_position [2];
  logic [1:0] write_buffer [2];

  // block buffers
  logic [2:0] buffer_free;
  logic first_found;
  logic [1:0] first_index;
  logic second_found;
  logic [1:0] second_index;
  logic [1:0] buffer_status [3];
  logic [3:0] buffer_block [3];
  logic [2:0] buffer_final;
  logic [6:0] buffer_last [3];
  logic [1:0] buffer_word [3];
  logic [6:0] buffer_next [3];      // next position a fill may write, for the rewrite check
  logic [31:0] buffer_data [3];
  logic [2:0] buffer_word_offset [3];
  logic [1:0] allocate_by [3];
  logic [2:0] allocate;
  logic [1:0] write_hit [3];
  logic [2:0] buffer_enable;
  logic [2:0] buffer_clk;
  logic [6:0] buffer_position [3];
  logic [2:0] buffer_bit;
  logic [2:0] buffer_offset_value [3];
  logic [2:0] buffer_offset_write;
  logic [2:0] complete;
  logic [2:0] head_hit;
  logic [2:0] word_end;
  logic head_end;
  logic [3:0] next_block;

  // SECTOR END
  // A block end starts a regular traceback unless mark_end follows the step at once. A flush
  // then decodes block m alone only when a regular traceback already runs on block m - 1.
  assign start_regular = wr_valid & (wr_step[6:0] == 7'd127) & wr_later & ~wr_end & ~stall_q;
  assign start_flush = flush_pending & ~issue_busy[next_engine] & ~stall_q;
  assign end_both = wr_later & (wr_valid | ~started_last);
  assign engines_idle = ~(|issue_busy) & ~(|return_valid) & ~(|write_valid);
  assign sector_closed = closed_pending & ~stall_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      started_last <= 1'b0;
      flush_pending <= 1'b0;
      closing <= 1'b0;
      closed_pending <= 1'b0;
      next_engine <= 1'b0;
    end else begin
      if (!stall_q) begin
        if (wr_valid) begin
          started_last <= start_regular;
        end
        if (wr_end) begin
          flush_pending <= 1'b1;
          closing <= 1'b1;
        end
        if (start_flush) begin
          flush_pending <= 1'b0;
        end
        if (start_regular || start_flush) begin
          next_engine <= ~next_engine;
        end
        if (closing && !flush_pending && engines_idle) begin
          closing <= 1'b0;
          closed_pending <= 1'b1;
        end
      end
      if (sector_closed) begin
        closed_pending <= 1'b0;
      end
    end
  end

  // The flush starts one step above L - 1 with a virtual read that loads the best state.
  always_ff @(posedge clk_core) begin
    if (wr_end && !stall_q) begin
      flush_step <= wr_step + 9'd1;
      flush_position <= wr_step[6:0];
      flush_block <= wr_block;
      flush_left <= {2'b00, wr_step[6:0]} + (end_both ? 9'd129 : 9'd1);
    end
  end

  // BUFFER ALLOCATION
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      buffer_free[k] = buffer_status[k] == FREE;
    end
  end

  always_comb begin
    first_found = 1'b0;
    first_index = 2'd0;
    second_found = 1'b0;
    second_index = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (buffer_free[k] && first_found && !second_found) begin
        second_found = 1'b1;
        second_index = 2'(k);
      end
      if (buffer_free[k] && !first_found) begin
        first_found = 1'b1;
        first_index = 2'(k);
      end
    end
  end

  // A flush leaves one buffer to a regular engine that has not reached its block yet, because a
  // regular engine that waited would meet the writer in the bank that it reads last.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      is_virtual[e] = issue_flush[e] & issue_first[e];
      need_buffer[e] = is_virtual[e] | (issue_step[e][6:0] == 7'd0);
    end
    yield_buffer[0] = issue_flush[0] & issue_busy[1] & ~issue_decoding[1];
    yield_buffer[1] = issue_flush[1] ? issue_busy[0] & ~issue_decoding[0] : issue_busy[0] & need_buffer[0] & ~issue_flush[0];
    for (int e = 0; e < 2; e++) begin
      granted[e] = yield_buffer[e] ? second_found : first_found;
      grant_index[e] = yield_buffer[e] ? second_index : first_index;
    end
  end

  // ISSUE STAGE
  // The flush holds a read while the other engine reads the same bank.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      start_engine[e] = (start_regular | start_flush) & (next_engine == 1'(e));
      clash[e] = issue_flush[e] & ~is_virtual[e] & issue_busy[1 - e] & ~is_virtual[1 - e]
               & (issue_step[e][8:7] == issue_step[1 - e][8:7]);
      fire[e] = issue_busy[e] & ~stall_q & (~need_buffer[e] | granted[e]) & ~clash[e];
    end
  end

  assign rd_en_0 = fire[0] & ~is_virtual[0];
  assign rd_en_1 = fire[1] & ~is_virtual[1];
  assign rd_step_0 = issue_step[0];
  assign rd_step_1 = issue_step[1];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      issue_busy <= 2'b00;
      issue_flush <= 2'b00;
      return_valid <= 2'b00;
      write_valid <= 2'b00;
    end else if (!stall_q) begin
      for (int e = 0; e < 2; e++) begin
        if (start_engine[e]) begin
          issue_busy[e] <= 1'b1;
          issue_flush[e] <= ~start_regular;
        end else if (fire[e] && issue_left[e] == 9'd1) begin
          issue_busy[e] <= 1'b0;
        end
        return_valid[e] <= fire[e];
        write_valid[e] <= return_valid[e] & return_decode[e];
      end
    end
  end

  // A regular traceback reads 255 steps from the block end, the first 127 only merging.
  always_ff @(posedge clk_core) begin
    if (!stall_q) begin
      for (int e = 0; e < 2; e++) begin
        if (start_engine[e]) begin
          issue_first[e] <= 1'b1;
          issue_decoding[e] <= ~start_regular;
          issue_step[e] <= start_regular ? wr_step : flush_step;
          issue_left[e] <= start_regular ? 9'd255 : flush_left;
          issue_block[e] <= start_regular ? wr_block - 4'd1 : flush_block;
        end else if (fire[e]) begin
          issue_first[e] <= 1'b0;
          issue_decoding[e] <= issue_decoding[e] | need_buffer[e];
          issue_step[e] <= issue_step[e] - 9'd1;
          issue_left[e] <= issue_left[e] - 9'd1;
          if (need_buffer[e]) begin
            issue_buffer[e] <= grant_index[e];
            issue_block[e] <= issue_block[e] - 4'd1;
          end
        end
        if (fire[e]) begin
          return_virtual[e] <= is_virtual[e];
          return_best[e] <= issue_first[e];
          return_decode[e] <= issue_decoding[e] | need_buffer[e];
          return_position[e] <= issue_step[e][6:0] - 7'd1;
          return_buffer[e] <= need_buffer[e] ? grant_index[e] : issue_buffer[e];
        end
      end
    end
  end

  // RETURN STAGE
  // The read of step s at state (o, d) with decision p = 2k + b gives the state of step s - 1,
  // (o + k - 1, ((d & 3) << 1) | b). The first return of a job starts from the best state.
  assign read_tiles[0] = 192'(rd_data_0);
  assign read_tiles[1] = 192'(rd_data_1);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      current[e] = return_best[e] ? best_state : state_q[e];
      tile_decisions[e] = read_tiles[e][current[e][5:3]];
      decision[e] = tile_decisions[e][3 * current[e][2:0] +: 3];
      if (return_virtual[e]) begin
        next_state[e] = current[e];
      end else begin
        next_state[e] = {current[e][5:3] + {1'b0, decision[e][2:1]} - 3'd1, current[e][1:0], decision[e][0]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!stall_q) begin
      for (int e = 0; e < 2; e++) begin
        if (return_valid[e]) begin
          state_q[e] <= next_state[e];
          write_position[e] <= return_position[e];
          write_buffer[e] <= return_buffer[e];
          write_offset[e] <= return_virtual[e] | (return_position[e][4:0] == 5'd31);
          write_done[e] <= return_position[e] == 7'd0;
        end
      end
    end
  end

  // BLOCK BUFFERS
  // The bit stage writes the newest data bit of the state register, and the offset at the
  // last valid step of each word.
  for (genvar k = 0; k < 3; k++) begin : g_buffer
    logic [127:0] bits;
    logic [2:0] offsets [4];

    assign write_hit[k][0] = write_valid[0] & (write_buffer[0] == 2'(k));
    assign write_hit[k][1] = write_valid[1] & (write_buffer[1] == 2'(k));
    assign buffer_enable[k] = (|write_hit[k]) & ~stall_q;
    assign buffer_position[k] = write_hit[k][1] ? write_position[1] : write_position[0];
    assign buffer_bit[k] = write_hit[k][1] ? state_q[1][2] : state_q[0][2];
    assign buffer_offset_value[k] = write_hit[k][1] ? state_q[1][5:3] : state_q[0][5:3];
    assign buffer_offset_write[k] = write_hit[k][1] ? write_offset[1] : write_offset[0];
    assign complete[k] = buffer_enable[k] & (write_hit[k][1] ? write_done[1] : write_done[0]);
    assign allocate_by[k][0] = fire[0] & need_buffer[0] & (grant_index[0] == 2'(k));
    assign allocate_by[k][1] = fire[1] & need_buffer[1] & (grant_index[1] == 2'(k));
    assign allocate[k] = |allocate_by[k];

    vd_clock_gate u_gate_buffer (
      .clk       (clk_core),
      .enable    (buffer_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[k])
    );

    always_ff @(posedge buffer_clk[k]) begin
      bits[buffer_position[k]] <= buffer_bit[k];
      if (buffer_offset_write[k]) begin
        offsets[buffer_position[k][6:5]] <= buffer_offset_value[k];
      end
    end

    assign buffer_data[k] = bits[32 * buffer_word[k] +: 32];
    assign buffer_word_offset[k] = offsets[buffer_word[k]];
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      for (int k = 0; k < 3; k++) begin
        buffer_status[k] <= FREE;
      end
      next_block <= 4'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (allocate[k]) begin
          buffer_status[k] <= FILL;
        end
        if (complete[k]) begin
          buffer_status[k] <= FULL;
        end
        if (word_take && head_hit[k] && word_end[k]) begin
          buffer_status[k] <= FREE;
        end
      end
      if (word_take && head_end) begin
        next_block <= next_block + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 3; k++) begin
      if (allocate[k]) begin
        buffer_block[k] <= allocate_by[k][1] ? issue_block[1] : issue_block[0];
        buffer_final[k] <= allocate_by[k][1] ? is_virtual[1] : is_virtual[0];
        buffer_last[k] <= flush_position;
        buffer_next[k] <= (allocate_by[k][1] ? is_virtual[1] : is_virtual[0]) ? flush_position : 7'd127;
      end else if (buffer_enable[k]) begin
        buffer_next[k] <= buffer_position[k] - 7'd1;
      end
      if (complete[k]) begin
        buffer_word[k] <= 2'd0;
      end else if (word_take && head_hit[k]) begin
        buffer_word[k] <= buffer_word[k] + 2'd1;
      end
    end
  end

  // WORDS IN BLOCK ORDER
  always_comb begin
    word_valid = 1'b0;
    word_data = 32'd0;
    word_offset = 3'd0;
    word_last = 1'b0;
    word_last_bit = 5'd0;
    head_end = 1'b0;
    for (int k = 0; k < 3; k++) begin
      head_hit[k] = (buffer_status[k] == FULL) & (buffer_block[k] == next_block);
      word_end[k] = buffer_final[k] ? buffer_word[k] == buffer_last[k][6:5] : buffer_word[k] == 2'd3;
      if (head_hit[k]) begin
        word_valid = 1'b1;
        word_data = buffer_data[k];
        word_offset = buffer_word_offset[k];
        word_last = buffer_final[k] & word_end[k];
        word_last_bit = buffer_last[k][4:0];
        head_end = word_end[k];
      end
    end
  end

  // SCHEDULE CHECKS
  always_ff @(posedge clk_core) begin
    if (!core_reset && !stall_q) begin
      a_regular_engine_free: assert (!(start_regular && issue_busy[next_engine]))
        else $error("regular traceback starts on a busy engine");
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine_check
    always_ff @(posedge clk_core) begin
      if (!core_reset && !stall_q) begin
        a_regular_buffer: assert (!(issue_busy[e] && !issue_flush[e] && need_buffer[e] && !granted[e]))
          else $error("regular traceback of engine %0d waits for a block buffer", e);
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_buffer_check
    always_ff @(posedge clk_core) begin
      if (!core_reset && !stall_q) begin
        a_buffer_allocate: assert (!allocate[k] || buffer_status[k] == FREE)
          else $error("block buffer %0d allocated before its words have left", k);
        a_buffer_writer: assert (!(write_hit[k][0] && write_hit[k][1]))
          else $error("block buffer %0d written by both engines", k);
        a_buffer_rewrite: assert (!buffer_enable[k] || (buffer_status[k] == FILL && buffer_position[k] == buffer_next[k]))
          else $error("block buffer %0d bit %0d rewritten before its word has left", k, buffer_position[k]);
      end
    end
  end

endmodule
