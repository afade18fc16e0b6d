// Response table, its ring writes and the load that interpolates it onto the tiles' ld bus.
module vd_table #(
  parameter int NUM_OFFSETS = 8
) (
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   stall_q,
  input  logic                   scan_en,
  // configuration and ring writes
  input  logic [5:0]             config_penalty,
  input  logic [3:0]             config_set,
  input  logic                   table_write_request,
  input  logic [7:0]             table_write_address,
  input  logic [63:0]            table_write_data,
  output logic                   table_write_accept,
  // load
  input  logic                   load_start,
  output logic                   load_active,
  output logic [NUM_OFFSETS-1:0] ld_valid,
  output logic [1:0]             ld_addr,
  output logic [63:0]            ld_data,
  output logic [5:0]             penalty
);

  localparam int TILE_BITS = 3;                 // 6 to 8 offset states
  localparam logic [TILE_BITS-1:0] TILE_LAST = TILE_BITS'(NUM_OFFSETS - 1);

  // INTERPOLATION CONSTANTS
  // Offset state k sits at 4k/(NUM_OFFSETS-1) between the points: at point i with weight w1.
  // The last state gets i = 4 and w1 = 0, so it copies E[4] and no sixth point is read.
  function automatic logic [3*NUM_OFFSETS-1:0] point_table();
    for (int k = 0; k < NUM_OFFSETS; k++) begin
      point_table[3*k +: 3] = 3'((4 * k) / (NUM_OFFSETS - 1));
    end
  endfunction

  function automatic logic [8*NUM_OFFSETS-1:0] weight_table();
    for (int k = 0; k < NUM_OFFSETS; k++) begin
      weight_table[8*k +: 8] = 8'((512 * ((4 * k) % (NUM_OFFSETS - 1)) + NUM_OFFSETS - 1) / (2 * (NUM_OFFSETS - 1)));
    end
  endfunction

  localparam logic [3*NUM_OFFSETS-1:0] POINT = point_table();
  localparam logic [8*NUM_OFFSETS-1:0] WEIGHT = weight_table();

  // load setup
  logic [7:0]  base_q;
  logic [5:0]  penalty_q;
  logic [3:0]  set_limited;
  logic        active_q;
  logic        advance;

  // fetch: word fetch_word_q, point fetch_point_q; word 4 means every read is issued
  logic [2:0]  fetch_word_q;
  logic [2:0]  fetch_point_q;
  logic        fetch;
  logic        reading;
  logic [7:0]  fetch_address;

  // memory port
  logic        memory_enable_q;
  logic        memory_write_q;
  logic [7:0]  memory_address_q;
  logic [63:0] memory_data_q;
  logic [63:0] memory_read_data;
  logic        write_gated_clk;

  // capture of points
  logic        tag_valid_q;
  logic [2:0]  tag_point_q;
  logic        capture_valid_q;
  logic [2:0]  capture_point_q;
  logic [2:0]  captured_word_q;
  logic [2:0]  captured_point_q;
  logic [4:0][63:0] point;

  // send pointer: word send_word_q, tile send_tile_q
  logic [2:0]           send_word_q;
  logic [TILE_BITS-1:0] send_tile_q;
  logic [2:0]           send_low;
  logic [2:0]           send_high;
  logic [7:0]           send_weight;
  logic                 send_ready;
  logic                 send;
  logic                 send_last_tile;
  logic [63:0]          low_word;
  logic [63:0]          high_word;

  // interpolator stages
  logic                   hold_gated_clk;
  logic                   hold_enable;
  logic                   operand_gated_clk;
  logic                   product_gated_clk;
  logic                   result_gated_clk;
  logic                   operand_valid_q;
  logic [TILE_BITS-1:0]   operand_tile_q;
  logic [1:0]             operand_word_q;
  logic [7:0]             operand_weight_q;
  logic [7:0][7:0]        operand_low_q;
  logic [7:0][8:0]        operand_difference_q;
  logic                   product_valid_q;
  logic [TILE_BITS-1:0]   product_tile_q;
  logic [1:0]             product_word_q;
  logic [7:0][7:0]        product_base_q;   // E[i]
  logic [7:0][8:0]        product_low_q;    // difference x w1[3:0], bits 12 to 4
  logic [7:0][11:0]       product_high_q;   // difference x w1[7:4], bits 11 to 0
  logic                   result_valid_q;
  logic [TILE_BITS-1:0]   result_tile_q;
  logic [1:0]             result_word_q;
  logic [63:0]            result_data_q;

  assign advance = ~stall_q;

  // LOAD SETUP
  // Set s occupies words 20s to 20s+19, and a set above 11 is used as set 11.
  assign set_limited = (config_set > 4'd11) ? 4'd11 : config_set;

  always_ff @(posedge clk_core) begin
    if (load_start) begin
      base_q <= {set_limited, 4'd0} + {2'd0, set_limited, 2'd0};
      penalty_q <= config_penalty;
    end
  end

  // FETCH ORDER AND INTERLOCK
  // Points are read word by word, point 0 to 4. A point of the next word is read only once
  // every remaining tile word of the current word has moved past that point.
  assign reading = active_q & (captured_word_q != 3'd4);   // until the last point is captured
  assign fetch = advance & (fetch_word_q != 3'd4) & ((fetch_word_q == send_word_q) | (fetch_point_q < send_low));
  assign fetch_address = base_q + {3'd0, fetch_point_q, 2'd0} + {6'd0, fetch_word_q[1:0]};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active_q <= 1'b0;
      fetch_word_q <= 3'd4;
      fetch_point_q <= 3'd0;
    end else if (load_start) begin
      active_q <= 1'b1;
      fetch_word_q <= 3'd0;
      fetch_point_q <= 3'd0;
    end else begin
      if (advance & result_valid_q & (result_word_q == 2'd3) & (result_tile_q == TILE_LAST)) begin
        active_q <= 1'b0;
      end
      if (fetch) begin
        fetch_point_q <= (fetch_point_q == 3'd4) ? 3'd0 : fetch_point_q + 3'd1;
        fetch_word_q <= fetch_word_q + {2'd0, fetch_point_q == 3'd4};
      end
    end
  end

  // MEMORY PORT
  // Ring writes wait while a load reads, unless the stall holds the load. A stalled read keeps
  // its address and is repeated once the stall ends, because the enable is masked meanwhile.
  // A write taken during the stall can replace that read, so the load captures a stale word,
  // but every write marks the configuration changed and another load follows at once.
  assign table_write_accept = table_write_request & (~reading | stall_q);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
    end else if (table_write_accept) begin
      memory_enable_q <= 1'b1;
      memory_write_q <= 1'b1;
    end else if (advance | memory_write_q) begin
      memory_enable_q <= fetch;
      memory_write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_write_accept) begin
      memory_address_q <= table_write_address;
    end else if (fetch) begin
      memory_address_q <= fetch_address;
    end
  end

  vd_clock_gate u_gate_write (
    .clk       (clk_core),
    .enable    (table_write_accept),
    .scan_en   (scan_en),
    .gated_clk (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    memory_data_q <= table_write_data;
  end

  vd_sram_256x64 u_sram (
    .clk          (clk_core),
    .enable       (memory_enable_q & (memory_write_q | advance)),
    .write_enable (memory_write_q),
    .address      (memory_address_q),
    .write_data   (memory_data_q),
    .read_data    (memory_read_data)
  );

  // POINT CAPTURE
  assign hold_enable = advance | core_reset;

  vd_clock_gate u_gate_hold (
    .clk       (clk_core),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    if (core_reset) begin
      tag_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
      captured_word_q <= 3'd4;
      captured_point_q <= 3'd0;
    end else begin
      tag_valid_q <= fetch;
      capture_valid_q <= tag_valid_q;
      if (load_start) begin
        captured_word_q <= 3'd0;
        captured_point_q <= 3'd0;
      end else if (capture_valid_q) begin
        captured_point_q <= (captured_point_q == 3'd4) ? 3'd0 : captured_point_q + 3'd1;
        captured_word_q <= captured_word_q + {2'd0, captured_point_q == 3'd4};
      end
    end
  end

  always_ff @(posedge hold_gated_clk) begin
    tag_point_q <= fetch_point_q;
    capture_point_q <= tag_point_q;
  end

  for (genvar p = 0; p < 5; p++) begin : g_point
    logic        enable;
    logic        gated_clk;
    logic [63:0] value_q;

    assign enable = advance & capture_valid_q & (capture_point_q == 3'(p));

    vd_clock_gate u_gate_point (
      .clk       (clk_core),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= memory_read_data;
    end

    assign point[p] = value_q;
  end

  // SEND ORDER
  // Tile words leave word by word, tile 0 to NUM_OFFSETS-1, once both points are captured.
  always_comb begin
    send_low = 3'd0;
    send_weight = 8'd0;
    for (int k = 0; k < NUM_OFFSETS; k++) begin
      if (send_tile_q == TILE_BITS'(k)) begin
        send_low = POINT[3*k +: 3];
        send_weight = WEIGHT[8*k +: 8];
      end
    end
  end

  assign send_high = (send_low == 3'd4) ? 3'd4 : send_low + 3'd1;
  assign send_ready = (captured_word_q > send_word_q) | ((captured_word_q == send_word_q) & (captured_point_q > send_high));
  assign send = advance & active_q & (send_word_q != 3'd4) & send_ready;
  assign send_last_tile = (send_tile_q == TILE_LAST);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      send_word_q <= 3'd4;
      send_tile_q <= '0;
    end else if (load_start) begin
      send_word_q <= 3'd0;
      send_tile_q <= '0;
    end else if (send) begin
      send_tile_q <= send_last_tile ? '0 : send_tile_q + 1'b1;
      send_word_q <= send_word_q + {2'd0, send_last_tile};
    end
  end

  assign low_word = point[send_low];
  assign high_word = point[send_high];

  // INTERPOLATOR
  // value = E[i] + ((w1 (E[i+1] - E[i]) + 128) >>> 8), in three stages: operands, partial
  // products, and the rounded sum.
  vd_clock_gate u_gate_operand (
    .clk       (clk_core),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (operand_gated_clk)
  );

  vd_clock_gate u_gate_product (
    .clk       (clk_core),
    .enable    (advance & operand_valid_q),
    .scan_en   (scan_en),
    .gated_clk (product_gated_clk)
  );

  vd_clock_gate u_gate_result (
    .clk       (clk_core),
    .enable    (advance & product_valid_q),
    .scan_en   (scan_en),
    .gated_clk (result_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    if (core_reset) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= send;
      product_valid_q <= operand_valid_q;
      result_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge operand_gated_clk) begin
    operand_tile_q <= send_tile_q;
    operand_word_q <= send_word_q[1:0];
    operand_weight_q <= send_weight;
    for (int j = 0; j < 8; j++) begin
      operand_low_q[j] <= low_word[8*j +: 8];
      operand_difference_q[j] <= {high_word[8*j + 7], high_word[8*j +: 8]} - {low_word[8*j + 7], low_word[8*j +: 8]};
    end
  end

  always_ff @(posedge product_gated_clk) begin
    product_tile_q <= operand_tile_q;
    product_word_q <= operand_word_q;
    product_base_q <= operand_low_q;
  end

  always_ff @(posedge result_gated_clk) begin
    result_tile_q <= product_tile_q;
    result_word_q <= product_word_q;
  end

  // The product is formed as two 9 x 4 partial products, so that no stage holds a whole
  // multiplier. The low partial product's bits 3 to 0 never carry into bit 8, because 128 has
  // none there, so they are not kept. The result wraps to 8 bits because it lies between E[i]
  // and E[i+1].
  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic signed [12:0] difference;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [12:0] partial_low;
    logic signed [12:0] partial_high;
    logic [11:0]        sum;                // bits 15 to 4 of the rounded sum
    /* verilator lint_on UNUSEDSIGNAL */

    assign difference = 13'(signed'(operand_difference_q[j]));
    assign partial_low = difference * signed'({9'd0, operand_weight_q[3:0]});
    assign partial_high = difference * signed'({9'd0, operand_weight_q[7:4]});
    assign sum = 12'(signed'(product_low_q[j])) + product_high_q[j] + {product_base_q[j], 4'h8};

    always_ff @(posedge product_gated_clk) begin
      product_low_q[j] <= partial_low[12:4];
      product_high_q[j] <= partial_high[11:0];
    end

    always_ff @(posedge result_gated_clk) begin
      result_data_q[8*j +: 8] <= sum[11:4];
    end
  end

  // LD BUS
  for (genvar k = 0; k < NUM_OFFSETS; k++) begin : g_ld_valid
    assign ld_valid[k] = result_valid_q & (result_tile_q == TILE_BITS'(k));
  end

  assign ld_addr = result_word_q;
  assign ld_data = result_data_q;
  assign penalty = penalty_q;
  assign load_active = active_q;

endmodule
