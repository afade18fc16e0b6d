// Survivor memory macro behind the project's wrapper.
module vd_sram_128x64 (
  input  logic        clk_core,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk_core),
    .ce_in   (ce)
  );

endmodule
