// Kithara-SME top-level testbench

`timescale 1ns/1ps

module ksme_tb;
  import ksme_ref_pkg::*;

  // Design ports
  logic clk;
  logic rst_n;
  logic [3:0] tone_valid;
  logic [47:0] tone_i;
  logic [47:0] tone_q;
  logic [39:0] tone_index;
  logic [7:0] tone_ltf;
  logic [519:0] rxbus_in;
  wire [519:0] rxbus_out;
  wire desc_valid;
  logic desc_ready;
  wire [63:0] desc_data;
  wire rpt_tvalid;
  logic rpt_tready;
  wire [127:0] rpt_tdata;
  wire rpt_tlast;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in;
  wire [7:0] ring_out;
  logic scan_en;
  logic [77:0] scan_in;
  wire [77:0] scan_out;

  kithara_sme dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_i(tone_i),
    .tone_q(tone_q),
    .tone_index(tone_index),
    .tone_ltf(tone_ltf),
    .rxbus_in(rxbus_in),
    .rxbus_out(rxbus_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  real clk_period_ns;
  longint cycle;
  longint ring_cycle;
  longint watchdog_cycles;
  int mismatches;
  bit run_over;
  bit clocks_started = 1'b0;

  // Print and raise a mismatch. Verilator stops at the first $error, so the line comes first.
  function automatic void fail(string message);
    mismatches++;
    $display("BENCH FAIL: %s: cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (mismatches >= 40) finish_run();
  endfunction

  // Report a fault of the bench's own plan
  function automatic void bench_error(string message);
    fail({"bench plan: ", message});
  endfunction

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    ring_summary();
    if (mismatches == 0) begin
      $display("bench: %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d mismatches", test_name, mismatches);
    end
    $finish;
  endfunction

  // Run the clocks, ring_clk off the clk grid
  initial begin
    clk = 1'b0;
    wait (clocks_started);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_started);
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run exceeded %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  `include "ksme_tb_ring.svh"
  `include "ksme_tb_mac.svh"
  `include "ksme_tb_tones.svh"
  `include "ksme_tb_tests.svh"

  initial begin
    cycle = 0;
    ring_cycle = 0;
    mismatches = 0;
    run_over = 1'b0;
    watchdog_cycles = 400000;
    clk_period_ns = 0.7407;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.7407;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in = 8'h00;
    tone_valid = 4'b0000;
    tone_i = '0;
    tone_q = '0;
    tone_index = '0;
    tone_ltf = '0;
    rxbus_in = '0;
    desc_ready = 1'b0;
    rpt_tready = 1'b0;
    bench_init();
    clocks_started = 1'b1;
    $display("bench: test %s, clk period %.4f ns", test_name, clk_period_ns);
    run_test();
    finish_run();
  end

endmodule
