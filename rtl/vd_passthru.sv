// Pass-through of the sector buffer write bus in exactly two register stages.
module vd_passthru (
  input  logic         clk_core,
  input  logic [255:0] sbw_in_data,
  input  logic [7:0]   sbw_in_ctrl,
  output logic [255:0] sbw_out_data,
  output logic [7:0]   sbw_out_ctrl
);

  logic [255:0] west_data_q;
  logic [7:0]   west_ctrl_q;
  logic [255:0] east_data_q;
  logic [7:0]   east_ctrl_q;

  // The bus is neither reset nor stalled.
  always_ff @(posedge clk_core) begin
    west_data_q <= sbw_in_data;
    west_ctrl_q <= sbw_in_ctrl;
    east_data_q <= west_data_q;
    east_ctrl_q <= west_ctrl_q;
  end

  assign sbw_out_data = east_data_q;
  assign sbw_out_ctrl = east_ctrl_q;

endmodule
