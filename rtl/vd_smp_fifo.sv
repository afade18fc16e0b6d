// Sample link and the 256-pair sample FIFO, four pairs per register-file word.
module vd_smp_fifo (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        stall_q,
  input  logic        scan_en,
  // sample link
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_last,
  output logic        smp_ready,
  input  logic        link_open,        // flushed, loaded and empty: idle may take a sector
  output logic        link_quiet,       // no pair can be taken at the next edge and none is stored
  // status
  input  logic [1:0]  status_clear,
  output logic [1:0]  status_sticky,
  // read side
  output logic        read_available,
  output logic        read_head_first,
  output logic        read_head_last,
  input  logic        read_take,
  output logic        read_valid,
  output logic [15:0] read_pair,
  output logic        read_first,
  output logic        read_last
);

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_SECTOR,
    LINK_WAIT_CLOSE,   // wait: link_open not yet seen low since the sector ended
    LINK_WAIT_OPEN     // wait: link_open seen low, waiting for it to rise
  } link_state_t;

  // link
  link_state_t link_state_q;
  link_state_t link_state_next;
  logic        ready_q;
  logic        ready_next;
  logic        take;
  logic        accept;
  logic        drop;
  logic        first_inside;

  // occupancy
  logic [8:0]  count_q;
  logic [8:0]  count_base;
  logic [8:0]  occupied_base;
  logic        full_next;
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic        issue;

  // sector markers
  logic [3:0][7:0] marker_position_q;
  logic [3:0]      marker_first_q;
  logic [3:0]      marker_last_q;
  logic [1:0]      marker_head_q;
  logic [1:0]      marker_tail_q;
  logic [2:0]      marker_count_q;
  logic [2:0]      marker_base;
  logic            marker_push;
  logic            marker_pop;
  logic            markers_full_next;
  logic            head_match;

  // write stage
  logic        input_gated_clk;
  logic        write_enable_q;
  logic [15:0] write_pair_q;
  logic [5:0]  write_word_q;
  logic [3:0]  write_lane_q;
  logic [63:0] write_mask;

  // read stages
  logic        read_gated_clk;
  logic        read_hold_enable;
  logic        issue_enable_q;
  logic [5:0]  issue_word_q;
  logic [1:0]  issue_lane_q;
  logic        issue_first_q;
  logic        issue_last_q;
  logic        array_valid_q;
  logic [1:0]  array_lane_q;
  logic        array_first_q;
  logic        array_last_q;
  logic [63:0] array_data;
  logic        pair_valid_q;
  logic [15:0] pair_q;
  logic        pair_first_q;
  logic        pair_last_q;

  // status
  logic [1:0]  status_q;

  // LINK TRANSFER
  // The link side keeps running during a stall.
  assign take = smp_valid & smp_ready;
  assign accept = take & ((link_state_q == LINK_SECTOR) | smp_first);
  assign drop = take & (link_state_q != LINK_SECTOR) & ~smp_first;
  assign first_inside = take & (link_state_q == LINK_SECTOR) & smp_first;

  // OCCUPANCY
  // count_q holds the pairs not yet issued. An issued pair keeps its slot until the register
  // file has read it, which a stall delays, so the room counts the pending read as well. The
  // comparisons are taken on values known before the edge, so that only the late link inputs
  // select between them.
  assign issue = read_take & ~stall_q;
  assign count_base = count_q - {8'd0, issue};
  assign occupied_base = count_q + {8'd0, stall_q & issue_enable_q};
  assign full_next = accept ? (occupied_base == 9'd255) : (occupied_base == 9'd256);

  assign head_match = (marker_count_q != 3'd0) & (marker_position_q[marker_head_q] == read_pointer_q);
  assign marker_push = accept & (smp_first | smp_last);
  assign marker_pop = issue & head_match;
  assign marker_base = marker_count_q - {2'd0, marker_pop};
  assign markers_full_next = marker_push ? (marker_base == 3'd3) : (marker_base == 3'd4);

  // LINK STATE
  always_comb begin
    link_state_next = link_state_q;
    case (link_state_q)
      LINK_IDLE: begin
        if (accept & smp_last) begin
          link_state_next = LINK_WAIT_CLOSE;
        end else if (accept) begin
          link_state_next = LINK_SECTOR;
        end
      end
      LINK_SECTOR: begin
        if (take & smp_last) begin
          link_state_next = LINK_WAIT_CLOSE;
        end
      end
      LINK_WAIT_CLOSE: begin
        if (!link_open) begin
          link_state_next = LINK_WAIT_OPEN;
        end
      end
      default: begin
        if (link_open) begin
          link_state_next = LINK_IDLE;
        end
      end
    endcase
  end

  always_comb begin
    case (link_state_next)
      LINK_IDLE: ready_next = link_open;
      LINK_SECTOR: ready_next = ~full_next & ~markers_full_next;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      link_state_q <= LINK_WAIT_CLOSE;
      ready_q <= 1'b0;
      count_q <= 9'd0;
      write_pointer_q <= 8'd0;
      read_pointer_q <= 8'd0;
      marker_head_q <= 2'd0;
      marker_tail_q <= 2'd0;
      marker_count_q <= 3'd0;
      write_enable_q <= 1'b0;
      status_q <= 2'b00;
    end else begin
      link_state_q <= link_state_next;
      ready_q <= ready_next;
      count_q <= count_base + {8'd0, accept};
      write_pointer_q <= write_pointer_q + {7'd0, accept};
      read_pointer_q <= read_pointer_q + {7'd0, issue};
      marker_head_q <= marker_head_q + {1'b0, marker_pop};
      marker_tail_q <= marker_tail_q + {1'b0, marker_push};
      marker_count_q <= marker_base + {2'd0, marker_push};
      write_enable_q <= accept;
      status_q <= (status_q & ~status_clear) | {drop, first_inside};
    end
  end

  // Marker entries carry no reset; the count says which ones hold a marker.
  always_ff @(posedge clk_core) begin
    if (marker_push) begin
      marker_position_q[marker_tail_q] <= write_pointer_q;
      marker_first_q[marker_tail_q] <= smp_first;
      marker_last_q[marker_tail_q] <= smp_last;
    end
  end

  // The ready register clears at the first edge of a core reset, so the reset masks it in
  // that cycle as well and no pair is taken while the core is in reset.
  assign smp_ready = ready_q & ~core_reset;
  assign link_quiet = ~ready_q & (count_q == 9'd0);
  assign status_sticky = status_q;

  // WRITE STAGE
  vd_clock_gate u_gate_input (
    .clk       (clk_core),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    write_pair_q <= smp_data;
    write_word_q <= write_pointer_q[7:2];
    write_lane_q <= 4'b0001 << write_pointer_q[1:0];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign write_mask[16 * lane +: 16] = {16{write_lane_q[lane]}};
  end

  // REGISTER FILE
  // A stalled read would change the read data under a pair that is still waiting for the
  // select stage, so the stall masks the read enable.
  vd_rf_64x64 u_rf (
    .clk           (clk_core),
    .write_enable  (write_enable_q),
    .write_address (write_word_q),
    .write_data    ({4{write_pair_q}}),
    .write_mask    (write_mask),
    .read_enable   (issue_enable_q & ~stall_q),
    .read_address  (issue_word_q),
    .read_data     (array_data)
  );

  // READ STAGES
  assign read_available = (count_q != 9'd0);
  assign read_head_first = head_match & marker_first_q[marker_head_q];
  assign read_head_last = head_match & marker_last_q[marker_head_q];
  assign read_hold_enable = ~stall_q | core_reset;

  vd_clock_gate u_gate_read (
    .clk       (clk_core),
    .enable    (read_hold_enable),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    if (core_reset) begin
      issue_enable_q <= 1'b0;
      array_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
    end else begin
      issue_enable_q <= issue;
      array_valid_q <= issue_enable_q;
      pair_valid_q <= array_valid_q;
    end
  end

  always_ff @(posedge read_gated_clk) begin
    issue_word_q <= read_pointer_q[7:2];
    issue_lane_q <= read_pointer_q[1:0];
    issue_first_q <= read_head_first;
    issue_last_q <= read_head_last;
    array_lane_q <= issue_lane_q;
    array_first_q <= issue_first_q & issue_enable_q;
    array_last_q <= issue_last_q & issue_enable_q;
    pair_q <= array_data[16 * array_lane_q +: 16];
    pair_first_q <= array_first_q;
    pair_last_q <= array_last_q;
  end

  assign read_valid = pair_valid_q;
  assign read_pair = pair_q;
  assign read_first = pair_first_q;
  assign read_last = pair_last_q;

endmodule
