// Two-port 128x64 register file wrapper

module ksme_regfile_128x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_clk;
  logic write_clk;

  // clock each port only in cycles that use it
  ksme_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  ksme_clock_gate u_write_gate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
