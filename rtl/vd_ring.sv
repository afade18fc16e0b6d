// Register ring on clk_ring with the CONFIG and STATUS registers and the handshake to clk_core.
module vd_ring (
  // ring side
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_upd,
  output logic        ring_so,
  // core side
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        ring_reset_core,      // the ring's reset, synchronized to clk_core
  input  logic        scan_en,
  input  logic [1:0]  status_sticky,        // STATUS bits 0 and 1, set in the core
  output logic [1:0]  status_clear,         // one-cycle W1C of STATUS bits 0 and 1
  output logic        config_valid,         // the core holds a CONFIG sent since its reset
  output logic        config_write,         // one-cycle pulse, CONFIG taken by the core
  output logic [5:0]  config_penalty,
  output logic [3:0]  config_set,
  output logic        table_write_request,
  output logic [7:0]  table_write_address,
  output logic [63:0] table_write_data,
  input  logic        table_write_accept    // the table takes the write at this edge
);

  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ  = 8'd2;
  localparam logic [7:0] OP_TABLE = 8'd3;

  localparam logic [7:0] ADDRESS_CONFIG = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_TABLE  = 2'd2;

  localparam logic [5:0] PENALTY_RESET = 6'd16;

  // ring frame and registers
  logic [79:0] frame_q;
  logic [7:0]  frame_op;
  logic [7:0]  frame_address;
  logic [63:0] frame_data;
  logic        frame_enable;
  logic        frame_gated_clk;
  logic [79:0] frame_next;
  logic [63:0] read_data;
  logic [5:0]  ring_penalty_q;
  logic [3:0]  ring_set_q;
  logic        overrun_q;
  logic [1:0]  status_ring;

  // transfer, ring side
  logic        request_q;
  logic        acknowledge_ring;
  logic        config_valid_ring;
  logic        busy;
  logic        write_op;
  logic        config_update;
  logic        status_update;
  logic        table_update;
  logic        host_start;
  logic        resend_start;
  logic        transfer_start;
  logic        payload_gated_clk;
  logic [1:0]  payload_kind_q;
  logic [7:0]  payload_address_q;
  logic [63:0] payload_data_q;
  logic [1:0]  payload_kind_next;
  logic [63:0] payload_data_next;

  // transfer, core side
  logic        request_core;
  logic        request_reset;
  logic        joint_reset_q;
  logic        acknowledge_q;
  logic        pending;
  logic        config_valid_q;
  logic [5:0]  config_penalty_q;
  logic [3:0]  config_set_q;
  logic        config_take;
  logic        status_take;
  logic        perform;

  // FRAME FIELDS
  assign frame_op = frame_q[79:72];
  assign frame_address = frame_q[71:64];
  assign frame_data = frame_q[63:0];

  // UPDATE DECODE
  assign busy = request_q | acknowledge_ring;
  assign write_op = (frame_op == OP_WRITE) | (frame_op == OP_TABLE);
  assign config_update = ring_upd & (frame_op == OP_WRITE) & (frame_address == ADDRESS_CONFIG);
  assign status_update = ring_upd & (frame_op == OP_WRITE) & (frame_address == ADDRESS_STATUS);
  assign table_update = ring_upd & (frame_op == OP_TABLE);
  assign host_start = ~busy & (config_update | status_update | table_update);

  // After a core reset the core holds no CONFIG, so the ring sends its own copy again.
  assign resend_start = ~busy & ~config_valid_ring & ~host_start;
  assign transfer_start = (host_start | resend_start) & ~ring_reset;

  // READ DATA
  always_comb begin
    read_data = 64'd0;
    if (frame_address == ADDRESS_CONFIG) begin
      read_data[11:8] = ring_set_q;
      read_data[5:0] = ring_penalty_q;
    end
    if (frame_address == ADDRESS_STATUS) begin
      read_data[2] = overrun_q;
      read_data[1:0] = status_ring;
    end
  end

  // SHIFT REGISTER
  // An update changes the frame only for a read, and wins over a shift at the same edge.
  assign frame_enable = ring_reset | (ring_upd ? (frame_op == OP_READ) : ring_shift);

  always_comb begin
    frame_next = {ring_si, frame_q[79:1]};
    if (ring_upd) begin
      frame_next = {frame_op, frame_address, read_data};
    end
    if (ring_reset) begin
      frame_next = 80'd0;
    end
  end

  vd_clock_gate u_gate_frame (
    .clk       (clk_ring),
    .enable    (frame_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk) begin
    frame_q <= frame_next;
  end

  assign ring_so = frame_q[0];

  // RING REGISTERS
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_penalty_q <= PENALTY_RESET;
      ring_set_q <= 4'd0;
      overrun_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (config_update & ~busy) begin
        ring_penalty_q <= frame_data[5:0];
        ring_set_q <= frame_data[11:8];
      end
      if (ring_upd & write_op & busy) begin
        overrun_q <= 1'b1;
      end else if (status_update & frame_data[2]) begin
        overrun_q <= 1'b0;
      end
      if (transfer_start) begin
        request_q <= 1'b1;
      end else if (acknowledge_ring) begin
        request_q <= 1'b0;
      end
    end
  end

  // TRANSFER PAYLOAD
  // The payload has no reset: it stays unchanged through a ring reset, so a core that still
  // sees the request takes the value that was written.
  always_comb begin
    payload_kind_next = KIND_CONFIG;
    payload_data_next = {52'd0, ring_set_q, 2'd0, ring_penalty_q};
    if (host_start) begin
      payload_data_next = frame_data;
      if (status_update) begin
        payload_kind_next = KIND_STATUS;
      end
      if (table_update) begin
        payload_kind_next = KIND_TABLE;
      end
    end
  end

  vd_clock_gate u_gate_payload (
    .clk       (clk_ring),
    .enable    (transfer_start),
    .scan_en   (scan_en),
    .gated_clk (payload_gated_clk)
  );

  always_ff @(posedge payload_gated_clk) begin
    payload_kind_q <= payload_kind_next;
    payload_address_q <= frame_address;
    payload_data_q <= payload_data_next;
  end

  // SYNCHRONIZERS INTO THE RING
  vd_sync u_sync_acknowledge (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (acknowledge_q),
    .q     (acknowledge_ring)
  );

  // Reset high, so that a ring reset alone does not send the reset CONFIG to the core.
  vd_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_config_valid (
    .clk   (clk_ring),
    .reset (ring_reset),
    .d     (config_valid_q),
    .q     (config_valid_ring)
  );

  for (genvar b = 0; b < 2; b++) begin : g_sync_status
    vd_sync u_sync_status (
      .clk   (clk_ring),
      .reset (ring_reset),
      .d     (status_sticky[b]),
      .q     (status_ring[b])
    );
  end

  // SYNCHRONIZER INTO THE CORE
  // A core reset clears the acknowledge but leaves the request standing, so the core takes a
  // transfer that meets its reset once after the reset. When the ring's reset reaches the core
  // while the core is in reset, the core takes no request until the ring's reset ends, because
  // the ring's request register clears only at its second clk_ring edge and may hold a
  // request of its power-up state.
  always_ff @(posedge clk_core) begin
    joint_reset_q <= ring_reset_core & (core_reset | joint_reset_q);
  end

  assign request_reset = core_reset | joint_reset_q;

  vd_sync u_sync_request (
    .clk   (clk_core),
    .reset (request_reset),
    .d     (request_q),
    .q     (request_core)
  );

  // CORE SIDE
  assign pending = request_core & ~acknowledge_q;
  assign config_take = pending & (payload_kind_q == KIND_CONFIG);
  assign status_take = pending & (payload_kind_q == KIND_STATUS);
  assign table_write_request = pending & (payload_kind_q == KIND_TABLE);
  assign perform = config_take | status_take | (table_write_request & table_write_accept);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      acknowledge_q <= 1'b0;
      config_valid_q <= 1'b0;
      config_penalty_q <= PENALTY_RESET;
      config_set_q <= 4'd0;
    end else begin
      if (!request_core) begin
        acknowledge_q <= 1'b0;
      end else if (perform) begin
        acknowledge_q <= 1'b1;
      end
      if (config_take) begin
        config_valid_q <= 1'b1;
        config_penalty_q <= payload_data_q[5:0];
        config_set_q <= payload_data_q[11:8];
      end
    end
  end

  assign status_clear = {2{status_take}} & payload_data_q[1:0];
  assign config_valid = config_valid_q;
  assign config_write = config_take;
  assign config_penalty = config_penalty_q;
  assign config_set = config_set_q;
  assign table_write_address = payload_address_q;
  assign table_write_data = payload_data_q;

endmodule
