// 64-word by 256-bit single-port SRAM with its clock gated by the chip enable.
module mvr_sram_64x256 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata                 // valid the cycle after a read, held until the next access
);

  logic macro_clk;

  mvr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
