// SRAM wrappers with clock gates against free-clocked macros

`timescale 1ns/1ps

module sram_gate_tb;

  localparam real PERIOD_NS = 0.7407;

  int unsigned cycles;
  int unsigned seed;

  logic clk = 1'b0;
  logic test_en = 1'b0;

  // single-port 256x128
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;
  logic [127:0] wide_expected;

  ksme_sram_256x128 u_wide (
    .clk     (clk),
    .test_en (test_en),
    .ce      (wide_ce),
    .we      (wide_we),
    .addr    (wide_addr),
    .wdata   (wide_wdata),
    .rdata   (wide_rdata)
  );

  fakeram_256x128 u_wide_free (
    .clk     (clk),
    .ce_in   (wide_ce),
    .we_in   (wide_we),
    .addr_in (wide_addr),
    .wd_in   (wide_wdata),
    .rd_out  (wide_expected)
  );

  // single-port 256x64
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [63:0]  narrow_wdata = '0;
  logic [63:0]  narrow_rdata;
  logic [63:0]  narrow_expected;

  ksme_sram_256x64 u_narrow (
    .clk     (clk),
    .test_en (test_en),
    .ce      (narrow_ce),
    .we      (narrow_we),
    .addr    (narrow_addr),
    .wdata   (narrow_wdata),
    .rdata   (narrow_rdata)
  );

  fakeram_256x64 u_narrow_free (
    .clk     (clk),
    .ce_in   (narrow_ce),
    .we_in   (narrow_we),
    .addr_in (narrow_addr),
    .wd_in   (narrow_wdata),
    .rd_out  (narrow_expected)
  );

  // two-port 128x64
  logic         file_ren = 1'b0;
  logic [6:0]   file_raddr = '0;
  logic [63:0]  file_rdata;
  logic [63:0]  file_expected;
  logic         file_wen = 1'b0;
  logic [6:0]   file_waddr = '0;
  logic [63:0]  file_wdata = '0;
  logic [63:0]  file_wmask = '0;

  ksme_regfile_128x64 u_file (
    .clk     (clk),
    .test_en (test_en),
    .ren     (file_ren),
    .raddr   (file_raddr),
    .rdata   (file_rdata),
    .wen     (file_wen),
    .waddr   (file_waddr),
    .wdata   (file_wdata),
    .wmask   (file_wmask)
  );

  fakeregfile_128x64 u_file_free (
    .rclk      (clk),
    .ren_in    (file_ren),
    .raddr_in  (file_raddr),
    .rdata_out (file_expected),
    .wclk      (clk),
    .wen_in    (file_wen),
    .waddr_in  (file_waddr),
    .wdata_in  (file_wdata),
    .wmask_in  (file_wmask)
  );

  // clock
  initial begin
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // results
  int unsigned cycle;
  int unsigned failures;
  int unsigned compared;
  int unsigned reads;
  int unsigned writes;
  int unsigned shift_cycles;
  int unsigned late_flips;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("sram_gate: FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Stimulus modes: idle runs, dense and sparse traffic, the LTF store's read and write
  // three cycles later, and shift phases with the test enable high.
  typedef enum {IDLE, DENSE, SPARSE, READ_MODIFY_WRITE, SHIFT} mode_t;
  mode_t mode = IDLE;
  int    mode_left = 0;
  int    rmw_wait = 0;
  logic [7:0] rmw_addr;
  bit    stopping = 1'b0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int unsigned percent_of(mode_t which);
    case (which)
      DENSE:             return 90;
      SPARSE:            return 15;
      SHIFT:             return 50;
      default:           return 0;
    endcase
  endfunction

  // Drive new inputs just after each rising edge, as registers would.
  always @(posedge clk) begin
    int unsigned percent;
    logic [7:0] address;
    cycle <= cycle + 1;

    if (stopping) begin
      mode <= IDLE;
      mode_left <= 1;
    end else if (mode_left == 0) begin
      case ($urandom % 5)
        0:       mode <= IDLE;
        1:       mode <= DENSE;
        2:       mode <= SPARSE;
        3:       mode <= READ_MODIFY_WRITE;
        default: mode <= chance(40) ? SHIFT : IDLE;
      endcase
      mode_left <= 1 + $urandom % 300;
      rmw_wait  <= 0;
    end else begin
      mode_left <= mode_left - 1;
    end

    test_en <= mode == SHIFT;
    percent = percent_of(mode);

    if (mode == READ_MODIFY_WRITE) begin
      address   = rmw_wait == 0 ? 8'($urandom) : rmw_addr;
      wide_ce   <= rmw_wait == 0 || rmw_wait == 3;
      wide_we   <= rmw_wait == 3;
      wide_addr <= address;
      rmw_addr  <= address;
      rmw_wait  <= rmw_wait == 3 ? 0 : rmw_wait + 1;
    end else begin
      wide_ce   <= chance(percent);
      wide_we   <= chance(50);
      wide_addr <= 8'($urandom);
    end
    wide_wdata <= {$urandom, $urandom, $urandom, $urandom};

    narrow_ce    <= chance(percent);
    narrow_we    <= chance(40);
    narrow_addr  <= 8'($urandom);
    narrow_wdata <= {$urandom, $urandom};

    file_ren   <= chance(percent);
    file_raddr <= 7'($urandom);
    file_wen   <= chance(percent);
    file_waddr <= 7'($urandom);
    file_wdata <= {$urandom, $urandom};
    file_wmask <= chance(50) ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  end

  // Now and then change an enable while the clock is high, where a gate without its
  // latch would cut the pulse short or start one late.
  always @(posedge clk) begin
    if (!stopping && chance(3)) begin
      #(PERIOD_NS / 4.0);
      late_flips++;
      case ($urandom % 4)
        0:       wide_ce = !wide_ce;
        1:       narrow_ce = !narrow_ce;
        2:       file_ren = !file_ren;
        default: file_wen = !file_wen;
      endcase
    end
  end

  // Count the edges on which each macro may act, and the edges that reach it.
  int unsigned wide_open;
  int unsigned narrow_open;
  int unsigned read_open;
  int unsigned write_open;
  int unsigned wide_edges;
  int unsigned narrow_edges;
  int unsigned read_edges;
  int unsigned write_edges;
  realtime     last_fall = 0;

  always @(posedge clk) begin
    wide_open   += (wide_ce || test_en) ? 1 : 0;
    narrow_open += (narrow_ce || test_en) ? 1 : 0;
    read_open   += (file_ren || test_en) ? 1 : 0;
    write_open  += (file_wen || test_en) ? 1 : 0;
    reads       += (wide_ce && !wide_we) + (narrow_ce && !narrow_we) + file_ren;
    writes      += (wide_ce && wide_we) + (narrow_ce && narrow_we) + file_wen;
    shift_cycles += test_en;
  end

  always @(negedge clk) begin
    last_fall = $realtime;
  end

  // A gated clock must rise with the clock, a half period after its fall, and fall with it.
  task automatic check_rise(string name);
    if (clk !== 1'b1 || ($realtime - last_fall) < PERIOD_NS / 2.0 - 0.001
        || ($realtime - last_fall) > PERIOD_NS / 2.0 + 0.001) begin
      fail($sformatf("%s rose at %0.4f ns, %0.4f ns after the clock fell", name, $realtime,
                     $realtime - last_fall));
    end
  endtask

  task automatic check_fall(string name);
    if (clk !== 1'b0) begin
      fail($sformatf("%s fell at %0.4f ns while the clock was high", name, $realtime));
    end
  endtask

  always @(posedge u_wide.gclk) begin
    wide_edges++;
    check_rise("256x128 clock");
  end

  always @(negedge u_wide.gclk) check_fall("256x128 clock");

  always @(posedge u_narrow.gclk) begin
    narrow_edges++;
    check_rise("256x64 clock");
  end

  always @(negedge u_narrow.gclk) check_fall("256x64 clock");

  always @(posedge u_file.read_clk) begin
    read_edges++;
    check_rise("128x64 read clock");
  end

  always @(negedge u_file.read_clk) check_fall("128x64 read clock");

  always @(posedge u_file.write_clk) begin
    write_edges++;
    check_rise("128x64 write clock");
  end

  always @(negedge u_file.write_clk) check_fall("128x64 write clock");

  // Compare the read data mid-cycle, every cycle.
  always @(negedge clk) begin
    compared++;
    if (wide_rdata !== wide_expected) begin
      fail($sformatf("256x128 read data %h, free-clocked macro %h", wide_rdata, wide_expected));
    end
    if (narrow_rdata !== narrow_expected) begin
      fail($sformatf("256x64 read data %h, free-clocked macro %h", narrow_rdata, narrow_expected));
    end
    if (file_rdata !== file_expected) begin
      fail($sformatf("128x64 read data %h, free-clocked macro %h", file_rdata, file_expected));
    end
  end

  // Compare every word of the arrays at the end.
  task automatic compare_arrays();
    for (int address = 0; address < 256; address++) begin
      if (u_wide.u_macro.mem[address] !== u_wide_free.mem[address]) begin
        fail($sformatf("256x128 word %0d differs", address));
      end
      if (u_narrow.u_macro.mem[address] !== u_narrow_free.mem[address]) begin
        fail($sformatf("256x64 word %0d differs", address));
      end
    end
    for (int address = 0; address < 128; address++) begin
      if (u_file.u_macro.mem[address] !== u_file_free.mem[address]) begin
        fail($sformatf("128x64 word %0d differs", address));
      end
    end
  endtask

  task automatic compare_edges(string name, int unsigned edges, int unsigned open);
    $display("sram_gate: %s: %0d edges reached the macro, %0d cycles had its enable or the test enable high",
             name, edges, open);
    if (edges != open) begin
      fail($sformatf("%s took %0d edges for %0d enabled cycles", name, edges, open));
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("sram_gate: %0d cycles from seed %0d", cycles, seed);
    repeat (cycles / 2) @(posedge clk);
    $display("sram_gate: %0d cycles, %0d failures so far", cycle, failures);
    repeat (cycles - cycles / 2) @(posedge clk);

    // Stop the traffic, let the last accesses land and close the books.
    stopping = 1'b1;
    repeat (4) @(negedge clk);
    compare_arrays();
    compare_edges("256x128 clock", wide_edges, wide_open);
    compare_edges("256x64 clock", narrow_edges, narrow_open);
    compare_edges("128x64 read clock", read_edges, read_open);
    compare_edges("128x64 write clock", write_edges, write_open);
    $display("sram_gate: %0d cycles compared, %0d reads, %0d writes, %0d shift cycles, %0d enables changed with the clock high",
             compared, reads, writes, shift_cycles, late_flips);
    if (failures == 0) begin
      $display("SRAM GATE PASS");
    end else begin
      $display("SRAM GATE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
