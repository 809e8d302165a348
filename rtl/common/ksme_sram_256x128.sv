// Single-port 256x128 SRAM wrapper

module ksme_sram_256x128 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  // clock the macro only in cycles that access it
  ksme_clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
