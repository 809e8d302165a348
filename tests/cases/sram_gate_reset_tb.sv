// SRAM clock gates through core resets, in four states

`timescale 1ns/1ps

// the enables and gated clocks of one partition's 21 gates, twiddle table first
`define CHAIN_ENABLES(chain) { \
  u_dut.chain.u_twiddle.u_table.ce, \
  u_dut.chain.u_ltf.g_bank[0].u_bank.ce, u_dut.chain.u_ltf.g_bank[1].u_bank.ce, \
  u_dut.chain.u_ltf.g_bank[2].u_bank.ce, u_dut.chain.u_ltf.g_bank[3].u_bank.ce, \
  u_dut.chain.g_engine[0].u_engine.g_bank[0].u_bank.ren, u_dut.chain.g_engine[0].u_engine.g_bank[0].u_bank.wen, \
  u_dut.chain.g_engine[0].u_engine.g_bank[1].u_bank.ren, u_dut.chain.g_engine[0].u_engine.g_bank[1].u_bank.wen, \
  u_dut.chain.g_engine[0].u_engine.g_bank[2].u_bank.ren, u_dut.chain.g_engine[0].u_engine.g_bank[2].u_bank.wen, \
  u_dut.chain.g_engine[0].u_engine.g_bank[3].u_bank.ren, u_dut.chain.g_engine[0].u_engine.g_bank[3].u_bank.wen, \
  u_dut.chain.g_engine[1].u_engine.g_bank[0].u_bank.ren, u_dut.chain.g_engine[1].u_engine.g_bank[0].u_bank.wen, \
  u_dut.chain.g_engine[1].u_engine.g_bank[1].u_bank.ren, u_dut.chain.g_engine[1].u_engine.g_bank[1].u_bank.wen, \
  u_dut.chain.g_engine[1].u_engine.g_bank[2].u_bank.ren, u_dut.chain.g_engine[1].u_engine.g_bank[2].u_bank.wen, \
  u_dut.chain.g_engine[1].u_engine.g_bank[3].u_bank.ren, u_dut.chain.g_engine[1].u_engine.g_bank[3].u_bank.wen}

`define CHAIN_CLOCKS(chain) { \
  u_dut.chain.u_twiddle.u_table.gclk, \
  u_dut.chain.u_ltf.g_bank[0].u_bank.gclk, u_dut.chain.u_ltf.g_bank[1].u_bank.gclk, \
  u_dut.chain.u_ltf.g_bank[2].u_bank.gclk, u_dut.chain.u_ltf.g_bank[3].u_bank.gclk, \
  u_dut.chain.g_engine[0].u_engine.g_bank[0].u_bank.read_clk, u_dut.chain.g_engine[0].u_engine.g_bank[0].u_bank.write_clk, \
  u_dut.chain.g_engine[0].u_engine.g_bank[1].u_bank.read_clk, u_dut.chain.g_engine[0].u_engine.g_bank[1].u_bank.write_clk, \
  u_dut.chain.g_engine[0].u_engine.g_bank[2].u_bank.read_clk, u_dut.chain.g_engine[0].u_engine.g_bank[2].u_bank.write_clk, \
  u_dut.chain.g_engine[0].u_engine.g_bank[3].u_bank.read_clk, u_dut.chain.g_engine[0].u_engine.g_bank[3].u_bank.write_clk, \
  u_dut.chain.g_engine[1].u_engine.g_bank[0].u_bank.read_clk, u_dut.chain.g_engine[1].u_engine.g_bank[0].u_bank.write_clk, \
  u_dut.chain.g_engine[1].u_engine.g_bank[1].u_bank.read_clk, u_dut.chain.g_engine[1].u_engine.g_bank[1].u_bank.write_clk, \
  u_dut.chain.g_engine[1].u_engine.g_bank[2].u_bank.read_clk, u_dut.chain.g_engine[1].u_engine.g_bank[2].u_bank.write_clk, \
  u_dut.chain.g_engine[1].u_engine.g_bank[3].u_bank.read_clk, u_dut.chain.g_engine[1].u_engine.g_bank[3].u_bank.write_clk}

`define CSI_ENABLES { \
  u_dut.u_csi_store.g_chain[0].g_bank[0].u_bank.ce, u_dut.u_csi_store.g_chain[0].g_bank[1].u_bank.ce, \
  u_dut.u_csi_store.g_chain[1].g_bank[0].u_bank.ce, u_dut.u_csi_store.g_chain[1].g_bank[1].u_bank.ce, \
  u_dut.u_csi_store.g_chain[2].g_bank[0].u_bank.ce, u_dut.u_csi_store.g_chain[2].g_bank[1].u_bank.ce, \
  u_dut.u_csi_store.g_chain[3].g_bank[0].u_bank.ce, u_dut.u_csi_store.g_chain[3].g_bank[1].u_bank.ce}

`define CSI_CLOCKS { \
  u_dut.u_csi_store.g_chain[0].g_bank[0].u_bank.gclk, u_dut.u_csi_store.g_chain[0].g_bank[1].u_bank.gclk, \
  u_dut.u_csi_store.g_chain[1].g_bank[0].u_bank.gclk, u_dut.u_csi_store.g_chain[1].g_bank[1].u_bank.gclk, \
  u_dut.u_csi_store.g_chain[2].g_bank[0].u_bank.gclk, u_dut.u_csi_store.g_chain[2].g_bank[1].u_bank.gclk, \
  u_dut.u_csi_store.g_chain[3].g_bank[0].u_bank.gclk, u_dut.u_csi_store.g_chain[3].g_bank[1].u_bank.gclk}

module sram_gate_reset_tb;

  localparam real CLK_NS = 0.7407;
  localparam real RING_CLK_NS = 4.0;
  localparam int  RESET_CYCLES = 40;
  localparam int  READY_LIMIT = 1200;
  localparam int  FILL_WORDS = 256;

  logic         clk;
  logic         rst_n;
  logic [3:0]   tone_valid;
  logic [47:0]  tone_i;
  logic [47:0]  tone_q;
  logic [39:0]  tone_index;
  logic [7:0]   tone_ltf;
  logic [519:0] rxbus_in;
  logic [519:0] rxbus_out;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc_data;
  logic         rpt_tvalid;
  logic         rpt_tready;
  logic [127:0] rpt_tdata;
  logic         rpt_tlast;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   ring_in;
  logic [7:0]   ring_out;
  logic         scan_en;
  logic [77:0]  scan_in;
  logic [77:0]  scan_out;

  kithara_sme u_dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_CLK_NS / 2.0) ring_clk = ~ring_clk;
  end

  // idle ports
  initial begin
    tone_valid = '0;
    tone_i     = '0;
    tone_q     = '0;
    tone_index = '0;
    tone_ltf   = '0;
    rxbus_in   = '0;
    desc_ready = 1'b0;
    rpt_tready = 1'b1;
    ring_in    = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // every gate's enable and clock, partition c in slice c
  logic [3:0][20:0] enables;
  logic [3:0][20:0] clocks;
  logic [7:0]       csi_enables;
  logic [7:0]       csi_clocks;
  logic [3:0]       partition_reset_n;

  assign enables[0] = `CHAIN_ENABLES(u_chain0);
  assign enables[1] = `CHAIN_ENABLES(u_chain1);
  assign enables[2] = `CHAIN_ENABLES(u_chain2);
  assign enables[3] = `CHAIN_ENABLES(u_chain3);
  assign clocks[0]  = `CHAIN_CLOCKS(u_chain0);
  assign clocks[1]  = `CHAIN_CLOCKS(u_chain1);
  assign clocks[2]  = `CHAIN_CLOCKS(u_chain2);
  assign clocks[3]  = `CHAIN_CLOCKS(u_chain3);
  assign csi_enables = `CSI_ENABLES;
  assign csi_clocks  = `CSI_CLOCKS;
  assign partition_reset_n = {u_dut.u_chain3.rst_n, u_dut.u_chain2.rst_n, u_dut.u_chain1.rst_n, u_dut.u_chain0.rst_n};

  int failures = 0;
  int cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("sram_gate_reset: FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // A level's reset counts as seen once an edge has sampled it low. An access issued in
  // the cycle before that edge still lands on it, so enables are held to 0 from the
  // second edge of a reset on, and known from the edge after the first.
  bit [3:0] partition_armed = '0;
  bit       top_armed = 1'b0;
  int       partition_reset_edges [4] = '{0, 0, 0, 0};
  int       top_reset_edges = 0;
  int       unknown_before = 0;
  int       edges_on_first_reset_edge = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 4; c++) begin
      if (partition_reset_n[c] === 1'b0) begin
        if (partition_reset_edges[c] == 1) partition_armed[c] <= 1'b1;
        if (partition_reset_edges[c] == 0 && partition_armed[c]) begin
          edges_on_first_reset_edge += $countones(enables[c]);
        end
        partition_reset_edges[c] <= partition_reset_edges[c] + 1;
      end else begin
        partition_reset_edges[c] <= 0;
      end
    end
    if (u_dut.core_rst_n === 1'b0) begin
      if (top_reset_edges == 1) top_armed <= 1'b1;
      top_reset_edges <= top_reset_edges + 1;
    end else begin
      top_reset_edges <= 0;
    end
  end

  // Check mid-cycle: known enables once the reset has acted, none high while it is held.
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!partition_armed[c]) begin
        unknown_before += $isunknown(enables[c]) ? 1 : 0;
      end else begin
        if ($isunknown(enables[c])) fail($sformatf("u_chain%0d enables unknown: %b", c, enables[c]));
        if ($isunknown(clocks[c])) fail($sformatf("u_chain%0d gated clocks unknown: %b", c, clocks[c]));
      end
      if (partition_reset_n[c] === 1'b0 && partition_reset_edges[c] >= 1 && enables[c] !== '0) begin
        fail($sformatf("u_chain%0d enables %b after %0d edges of reset", c, enables[c], partition_reset_edges[c]));
      end
    end
    if (top_armed) begin
      if ($isunknown(csi_enables)) fail($sformatf("CSI bank enables unknown: %b", csi_enables));
      if ($isunknown(csi_clocks)) fail($sformatf("CSI bank gated clocks unknown: %b", csi_clocks));
    end
    if (u_dut.core_rst_n === 1'b0 && top_reset_edges >= 1 && csi_enables !== '0) begin
      fail($sformatf("CSI bank enables %b after %0d edges of reset", csi_enables, top_reset_edges));
    end
  end

  // Check the gated clocks in the high phase too, where an unknown latch would show.
  always @(posedge clk) begin
    #(CLK_NS / 4.0);
    for (int c = 0; c < 4; c++) begin
      if (partition_armed[c] && $isunknown(clocks[c])) begin
        fail($sformatf("u_chain%0d gated clocks unknown in the high phase: %b", c, clocks[c]));
      end
    end
    if (top_armed && $isunknown(csi_clocks)) fail("CSI bank gated clocks unknown in the high phase");
  end

  // Count the edges that reach each partition's macros while the counter runs.
  bit counting = 1'b0;
  int table_edges [4];
  int other_edges [4];
  int csi_edges = 0;

  for (genvar c = 0; c < 4; c++) begin : g_count
    always @(posedge clocks[c][20]) if (counting) table_edges[c]++;
    for (genvar g = 0; g < 20; g++) begin : g_gate
      always @(posedge clocks[c][g]) if (counting) other_edges[c]++;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_csi_count
    always @(posedge csi_clocks[b]) if (counting) csi_edges++;
  end

  // Hold the core reset for a number of cycles, then release it.
  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Count the table's edges from the release until every partition is ready.
  task automatic fill(string name);
    int waited;
    for (int c = 0; c < 4; c++) begin
      table_edges[c] = 0;
      other_edges[c] = 0;
    end
    csi_edges = 0;
    counting = 1'b1;
    waited = 0;
    while (u_dut.stat_ready !== 4'hF && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    counting = 1'b0;
    $display("sram_gate_reset: %s: partitions ready %0d cycles after the release", name, waited);
    if (u_dut.stat_ready !== 4'hF) fail($sformatf("%s: partitions not ready within %0d cycles", name, READY_LIMIT));
    for (int c = 0; c < 4; c++) begin
      $display("sram_gate_reset: %s: u_chain%0d twiddle table took %0d edges, its other 20 gates %0d",
               name, c, table_edges[c], other_edges[c]);
      if (table_edges[c] != FILL_WORDS) fail($sformatf("%s: u_chain%0d table took %0d edges for %0d words", name, c, table_edges[c], FILL_WORDS));
      if (other_edges[c] != 0) fail($sformatf("%s: u_chain%0d idle macros took %0d edges", name, c, other_edges[c]));
    end
    $display("sram_gate_reset: %s: CSI banks took %0d edges", name, csi_edges);
    if (csi_edges != 0) fail($sformatf("%s: idle CSI banks took %0d edges", name, csi_edges));
  endtask

  logic [127:0] table_copy [4][256];

  task automatic copy_tables();
    for (int a = 0; a < 256; a++) begin
      table_copy[0][a] = u_dut.u_chain0.u_twiddle.u_table.u_macro.mem[a];
      table_copy[1][a] = u_dut.u_chain1.u_twiddle.u_table.u_macro.mem[a];
      table_copy[2][a] = u_dut.u_chain2.u_twiddle.u_table.u_macro.mem[a];
      table_copy[3][a] = u_dut.u_chain3.u_twiddle.u_table.u_macro.mem[a];
    end
  endtask

  task automatic compare_tables(string name);
    int differ;
    differ = 0;
    for (int a = 0; a < 256; a++) begin
      differ += (table_copy[0][a] !== u_dut.u_chain0.u_twiddle.u_table.u_macro.mem[a]) ? 1 : 0;
      differ += (table_copy[1][a] !== u_dut.u_chain1.u_twiddle.u_table.u_macro.mem[a]) ? 1 : 0;
      differ += (table_copy[2][a] !== u_dut.u_chain2.u_twiddle.u_table.u_macro.mem[a]) ? 1 : 0;
      differ += (table_copy[3][a] !== u_dut.u_chain3.u_twiddle.u_table.u_macro.mem[a]) ? 1 : 0;
    end
    $display("sram_gate_reset: %s: %0d of 1024 table words differ from the first fill", name, differ);
    if (differ != 0) fail($sformatf("%s: %0d table words differ from the first fill", name, differ));
  endtask

  initial begin
    int known;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    $display("sram_gate_reset: first core reset released at cycle %0d", cycle);
    fill("first fill");
    known = 0;
    for (int a = 0; a < 256; a++) known += $isunknown(u_dut.u_chain0.u_twiddle.u_table.u_macro.mem[a]) ? 0 : 1;
    $display("sram_gate_reset: first fill: %0d of 256 table words of u_chain0 known", known);
    if (known != 256) fail("first fill left unknown table words");
    copy_tables();

    // Reset in the middle of the next fill, while the table's gate is shut two cycles in three.
    core_reset(RESET_CYCLES);
    repeat (400) @(negedge clk);
    $display("sram_gate_reset: core reset at cycle %0d, in the middle of the fill", cycle);
    core_reset(RESET_CYCLES);
    fill("fill after a reset in the fill");
    compare_tables("fill after a reset in the fill");

    $display("sram_gate_reset: enables unknown in %0d partition samples before the reset reached them", unknown_before);
    $display("sram_gate_reset: %0d enables high at the first edge of a later reset, accesses issued the cycle before",
             edges_on_first_reset_edge);
    if (failures == 0) begin
      $display("SRAM GATE RESET PASS");
    end else begin
      $display("SRAM GATE RESET FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
