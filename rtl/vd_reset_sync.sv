// Reset synchronizer of one clock domain, bypassed in test mode.
module vd_reset_sync (
  input  logic clk,
  input  logic rst_n,       // reset pin, asserted asynchronously
  input  logic test_mode,
  output logic reset        // domain reset, active high, used synchronously
);

  logic [1:0] sync_q;
  logic [1:0] release_q;

  // SYNCHRONIZER
  // These two flops are the only ones in the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // RELEASE STAGES
  always_ff @(posedge clk) begin
    release_q <= {release_q[0], sync_q[1]};
  end

  // The domain enters reset from the first edge after the pin falls, through the first release
  // stage, and leaves it at the fourth edge after the pin rises, through the second.
  assign reset = test_mode ? ~rst_n : ~(release_q[0] & release_q[1]);

endmodule
