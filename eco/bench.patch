--- a/tb/ksme_ref_pkg.sv
+++ b/tb/ksme_ref_pkg.sv
@@ -782,4 +782,65 @@
     endfunction
   endclass
 
+  // Byte reads of the four counters, SKIP_COUNT to REPORT_COUNT. A read of either byte
+  // captures the other byte at the same edge, and the next read of that byte returns the
+  // capture, once. A read with no capture waiting returns the live byte. The bench knows
+  // a counter's value at a read's edge only to lie between its copies before and after
+  // the access, so a byte is checked against every value in that span.
+  class ksme_counter_reads;
+    bit waiting [4][2];
+    bit capture_by_high [4];
+    bit [7:0] capture_read [4];
+    longint capture_least [4];
+    longint capture_most [4];
+
+    function new();
+      reset();
+    endfunction
+
+    // Core reset: every waiting capture is dropped
+    function void reset();
+      for (int c = 0; c < 4; c++) begin
+        waiting[c][0] = 1'b0;
+        waiting[c][1] = 1'b0;
+      end
+    endfunction
+
+    function bit captured(int counter, bit high);
+      return waiting[counter][high];
+    endfunction
+
+    static function bit [7:0] byte_of(longint value, bit high);
+      bit [15:0] word;
+      word = 16'(value);
+      return high ? word[15:8] : word[7:0];
+    endfunction
+
+    // Take a read of one byte that returned value while the counter lay between least
+    // and most, and return whether the rule allows that byte
+    function bit read(int counter, bit high, bit [7:0] value, longint least, longint most);
+      bit allowed;
+      allowed = 1'b0;
+      if (waiting[counter][high]) begin
+        for (longint v = capture_least[counter]; v <= capture_most[counter]; v++) begin
+          if (byte_of(v, capture_by_high[counter]) == capture_read[counter]
+              && byte_of(v, high) == value) allowed = 1'b1;
+        end
+        waiting[counter][0] = 1'b0;
+        waiting[counter][1] = 1'b0;
+      end else begin
+        for (longint v = least; v <= most; v++) begin
+          if (byte_of(v, high) == value) allowed = 1'b1;
+        end
+        waiting[counter][!high] = 1'b1;
+        waiting[counter][high] = 1'b0;
+        capture_by_high[counter] = high;
+        capture_read[counter] = value;
+        capture_least[counter] = least;
+        capture_most[counter] = most;
+      end
+      return allowed;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/ksme_tb_mac.svh
+++ b/tb/ksme_tb_mac.svh
@@ -21,6 +21,7 @@
   int no_ndp_count;
   int missing_count;
   int report_count;
+  ksme_counter_reads counter_reads;
 
   // Descriptor window
   bit window_open;
@@ -94,6 +95,7 @@
   task automatic mac_init();
     schedule = new();
     slots = new();
+    counter_reads = new();
     reset_register_copies();
     desc_ready_mode = 0;
     desc_ready_at = -1;
@@ -136,6 +138,7 @@
     no_ndp_count = 0;
     missing_count = 0;
     report_count = 0;
+    counter_reads.reset();
     window_open = 1'b0;
     window_opened = 0;
     window_closes = 0;
@@ -198,13 +201,63 @@
     end
   endtask
 
+  // Read counters byte by byte
+
+  function automatic int counter_copy(int counter);
+    case (counter)
+      0: return skip_count;
+      1: return no_ndp_count;
+      2: return missing_count;
+      default: return report_count;
+    endcase
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      0: return "SKIP_COUNT";
+      1: return "NO_NDP_COUNT";
+      2: return "MISSING_COUNT";
+      default: return "REPORT_COUNT";
+    endcase
+  endfunction
+
+  // Read one byte and check it against the model, with the counter between its copies
+  // before and after the access. A read in a core reset only completes with the error bit.
+  task automatic read_counter_byte(int counter, bit high, output int value);
+    longint least;
+    longint most;
+    bit in_reset;
+    bit from_capture;
+    in_reset = core_in_reset;
+    from_capture = counter_reads.captured(counter, high);
+    least = counter_copy(counter);
+    read_register(ADDR_SKIP_COUNT + 2 * counter + high, value);
+    most = counter_copy(counter);
+    if (in_reset) return;
+    if (!counter_reads.read(counter, high, 8'(value), least, most)) begin
+      if (from_capture) begin
+        fail($sformatf("%s %s byte reads %02h, not the byte captured at the read of the other byte",
+                       counter_name(counter), high ? "high" : "low", 8'(value)));
+      end else begin
+        fail($sformatf("%s %s byte reads %02h while the counter is %04h to %04h", counter_name(counter),
+                       high ? "high" : "low", 8'(value), 16'(least), 16'(most)));
+      end
+    end
+  endtask
+
+  task automatic read_counter_pair(int counter, bit high_first, output int value);
+    int first;
+    int second;
+    read_counter_byte(counter, high_first, first);
+    read_counter_byte(counter, !high_first, second);
+    value = high_first ? (first << 8) | second : (second << 8) | first;
+  endtask
+
   task automatic expect_counter(int address, int expected, string what);
-    int low;
-    int high;
-    read_register(address, low);
-    read_register(address + 1, high);
-    if (((high << 8) | low) !== (expected & 'hFFFF)) begin
-      fail($sformatf("%s is %0d, expected %0d", what, (high << 8) | low, expected & 'hFFFF));
+    int value;
+    read_counter_pair((address - ADDR_SKIP_COUNT) / 2, 1'b0, value);
+    if (value !== (expected & 'hFFFF)) begin
+      fail($sformatf("%s is %0d, expected %0d", what, value, expected & 'hFFFF));
     end else begin
       $display("bench: %s %0d", what, expected);
     end
--- a/tb/ksme_tb_tests.svh
+++ b/tb/ksme_tb_tests.svh
@@ -787,6 +787,209 @@
     check_counters("after the configuration change");
   endtask
 
+  // Counter reads
+
+  localparam int SKIP_COUNTER = 0;
+  localparam int NO_NDP_COUNTER = 1;
+  localparam int MISSING_COUNTER = 2;
+  localparam int REPORT_COUNTER = 3;
+  localparam bit LOW_BYTE = 1'b0;
+  localparam bit HIGH_BYTE = 1'b1;
+
+  int one_tone_ndps = 0;
+
+  // Queue NDPs of one tone of LTF 0 on every chain and a break at the next tone. With no
+  // window open each is skipped and declares its enabled chains missing.
+  function automatic ndp_record queue_one_tone_ndps(ksme_ndp_plan plan, int count);
+    ndp_record rec;
+    longint base;
+    base = (last_ndp_end > cycle) ? last_ndp_end + 40 : cycle + 40;
+    for (int n = 0; n < count; n++) begin
+      rec = launch(plan, base, $sformatf("one-tone NDP %0d", one_tone_ndps), SKIP);
+      one_tone_ndps++;
+      base = rec.end_cycle + 40;
+    end
+    return rec;
+  endfunction
+
+  task automatic run_one_tone_ndps(ksme_ndp_plan plan, int count);
+    ndp_record rec;
+    rec = queue_one_tone_ndps(plan, count);
+    wait_until(rec.end_cycle + 20);
+  endtask
+
+  // Start the schedule, let every enabled entry's window run out and stop it again
+  task automatic schedule_round(int windows);
+    int target;
+    longint give_up;
+    target = no_ndp_count + windows;
+    start_schedule();
+    give_up = cycle + 1000 + 100 * windows;
+    while ((no_ndp_count < target || window_open || reports.size() > 0 || report_active) && cycle < give_up) begin
+      @(posedge clk);
+    end
+    if (no_ndp_count != target) begin
+      fail($sformatf("%0d windows ran out in a round, expected %0d", no_ndp_count - target + windows, windows));
+    end
+    write_register(ADDR_CTRL, 0);
+  endtask
+
+  task automatic expect_copy(int counter, int expected);
+    if (counter_copy(counter) != expected) begin
+      bench_error($sformatf("%s is %0d before its reads, planned %0d", counter_name(counter),
+                            counter_copy(counter), expected));
+    end
+  endtask
+
+  // Read the first byte of a pair, which no earlier read may have left a capture for
+  task automatic read_first_byte(int counter, bit high, output int value);
+    if (counter_reads.captured(counter, high)) begin
+      bench_error($sformatf("a capture waits for the first read of a %s pair", counter_name(counter)));
+    end
+    read_counter_byte(counter, high, value);
+  endtask
+
+  task automatic show_pair(int counter, string how, int low, int high);
+    $display("bench: %s read %s: %04h", counter_name(counter), how, (high << 8) | low);
+  endtask
+
+  // Read every counter byte by byte across its carries, in traffic and around a core reset
+  task automatic test_counters();
+    ksme_ndp_plan plan;
+    ndp_record rec;
+    int value;
+    int low [4];
+    int high [4];
+    bring_up(1'b1);
+    plan = short_plan(1);
+
+    // Read SKIP_COUNT and MISSING_COUNT low byte first across their carries. A one-tone NDP
+    // adds 1 to SKIP_COUNT and 4 to MISSING_COUNT.
+    run_one_tone_ndps(plan, 255);
+    expect_copy(SKIP_COUNTER, 'h00FF);
+    expect_copy(MISSING_COUNTER, 'h03FC);
+    read_first_byte(SKIP_COUNTER, LOW_BYTE, low[SKIP_COUNTER]);
+    read_first_byte(MISSING_COUNTER, LOW_BYTE, low[MISSING_COUNTER]);
+    run_one_tone_ndps(plan, 1);
+
+    // Access other registers between the reads: STATUS, a write to the high byte, which
+    // captures nothing, and a sign-table byte whose address ends as the counter's does
+    read_register(ADDR_STATUS, value);
+    write_register(ADDR_SKIP_COUNT + 1, 'h5A);
+    expect_register(ADDR_SIGN + 'h21, 'h55, "SIGN[33]");
+    read_counter_byte(SKIP_COUNTER, HIGH_BYTE, high[SKIP_COUNTER]);
+    read_counter_byte(MISSING_COUNTER, HIGH_BYTE, high[MISSING_COUNTER]);
+    show_pair(SKIP_COUNTER, "low byte first across the carry to 0100", low[SKIP_COUNTER], high[SKIP_COUNTER]);
+    show_pair(MISSING_COUNTER, "low byte first across the carry to 0400", low[MISSING_COUNTER], high[MISSING_COUNTER]);
+
+    // Poll MISSING_COUNT's high byte alone across the carry to 0500, then SKIP_COUNT's low
+    // byte alone. The last poll's capture serves the next read of SKIP_COUNT's high byte.
+    run_one_tone_ndps(plan, 56);
+    rec = queue_one_tone_ndps(plan, 16);
+    while (cycle < rec.end_cycle + 20) begin
+      read_counter_byte(MISSING_COUNTER, HIGH_BYTE, value);
+      $display("bench: MISSING_COUNT high byte polled alone: %02h", value);
+    end
+    rec = queue_one_tone_ndps(plan, 8);
+    while (cycle < rec.end_cycle + 20) begin
+      read_counter_byte(SKIP_COUNTER, LOW_BYTE, value);
+      $display("bench: SKIP_COUNT low byte polled alone: %02h", value);
+    end
+    read_counter_byte(SKIP_COUNTER, HIGH_BYTE, value);
+    $display("bench: SKIP_COUNT high byte after the polls: %02h", value);
+
+    // Read both high byte first across the next carries
+    run_one_tone_ndps(plan, 511 - skip_count);
+    expect_copy(SKIP_COUNTER, 'h01FF);
+    expect_copy(MISSING_COUNTER, 'h07FC);
+    read_first_byte(SKIP_COUNTER, HIGH_BYTE, high[SKIP_COUNTER]);
+    read_first_byte(MISSING_COUNTER, HIGH_BYTE, high[MISSING_COUNTER]);
+    run_one_tone_ndps(plan, 1);
+    read_counter_byte(MISSING_COUNTER, LOW_BYTE, low[MISSING_COUNTER]);
+    read_counter_byte(SKIP_COUNTER, LOW_BYTE, low[SKIP_COUNTER]);
+    show_pair(SKIP_COUNTER, "high byte first across the carry to 0200", low[SKIP_COUNTER], high[SKIP_COUNTER]);
+    show_pair(MISSING_COUNTER, "high byte first across the carry to 0800", low[MISSING_COUNTER], high[MISSING_COUNTER]);
+    run_one_tone_ndps(plan, 3);
+
+    // Give eight entries windows of 16 cycles. A round of the schedule adds 8 to
+    // NO_NDP_COUNT and REPORT_COUNT.
+    for (int e = 0; e < 8; e++) program_entry(e, 1, 1, 16, random_payload());
+    repeat (31) schedule_round(8);
+    expect_copy(NO_NDP_COUNTER, 'h00F8);
+    expect_copy(REPORT_COUNTER, 'h00F8);
+
+    // Read both low byte first across the carry, with pairs of the other counters between
+    read_first_byte(NO_NDP_COUNTER, LOW_BYTE, low[NO_NDP_COUNTER]);
+    read_first_byte(REPORT_COUNTER, LOW_BYTE, low[REPORT_COUNTER]);
+    read_counter_pair(SKIP_COUNTER, 1'b0, value);
+    read_counter_pair(MISSING_COUNTER, 1'b1, value);
+    schedule_round(8);
+    read_counter_byte(REPORT_COUNTER, HIGH_BYTE, high[REPORT_COUNTER]);
+    read_counter_byte(NO_NDP_COUNTER, HIGH_BYTE, high[NO_NDP_COUNTER]);
+    show_pair(NO_NDP_COUNTER, "low byte first across the carry to 0100", low[NO_NDP_COUNTER], high[NO_NDP_COUNTER]);
+    show_pair(REPORT_COUNTER, "low byte first across the carry to 0100", low[REPORT_COUNTER], high[REPORT_COUNTER]);
+
+    // Read both high byte first across the next carry
+    repeat (31) schedule_round(8);
+    expect_copy(NO_NDP_COUNTER, 'h01F8);
+    read_first_byte(NO_NDP_COUNTER, HIGH_BYTE, high[NO_NDP_COUNTER]);
+    read_first_byte(REPORT_COUNTER, HIGH_BYTE, high[REPORT_COUNTER]);
+    read_counter_pair(MISSING_COUNTER, 1'b0, value);
+    schedule_round(8);
+    read_counter_byte(REPORT_COUNTER, LOW_BYTE, low[REPORT_COUNTER]);
+    read_counter_byte(NO_NDP_COUNTER, LOW_BYTE, low[NO_NDP_COUNTER]);
+    show_pair(NO_NDP_COUNTER, "high byte first across the carry to 0200", low[NO_NDP_COUNTER], high[NO_NDP_COUNTER]);
+    show_pair(REPORT_COUNTER, "high byte first across the carry to 0200", low[REPORT_COUNTER], high[REPORT_COUNTER]);
+
+    // Read interleaved pairs while windows run out every frame of 512 cycles and the MAC
+    // takes report beats at random
+    write_wide(ADDR_FRAME, 7, 3);
+    rpt_ready_mode = 1;
+    start_schedule();
+    for (int n = 0; n < 12; n++) begin
+      int first;
+      int second;
+      bit first_high;
+      bit second_high;
+      first = (n % 2 == 0) ? NO_NDP_COUNTER : REPORT_COUNTER;
+      second = (n % 2 == 0) ? REPORT_COUNTER : NO_NDP_COUNTER;
+      first_high = n[1];
+      second_high = n[2];
+      read_first_byte(first, first_high, value);
+      read_first_byte(second, second_high, value);
+      read_counter_byte(first, !first_high, value);
+      read_counter_byte(second, !second_high, value);
+    end
+    $display("bench: 12 interleaved pairs read while %0d windows ran out", no_ndp_count - 'h200);
+
+    // Stop the schedule after a frame's last window, long before the next frame's
+    while (no_ndp_count % 8 != 0 || window_open || reports.size() > 0 || report_active) @(posedge clk);
+    write_register(ADDR_CTRL, 0);
+    rpt_ready_mode = 0;
+
+    // Leave captures waiting across a core reset, and read two bytes in the reset
+    read_first_byte(NO_NDP_COUNTER, LOW_BYTE, low[NO_NDP_COUNTER]);
+    read_first_byte(SKIP_COUNTER, HIGH_BYTE, high[SKIP_COUNTER]);
+    core_reset_begin();
+    read_counter_byte(MISSING_COUNTER, HIGH_BYTE, value);
+    read_counter_byte(REPORT_COUNTER, LOW_BYTE, value);
+    expect_register(ADDR_RING_STATUS, 1, "RING_STATUS in a core reset");
+    core_reset_end();
+
+    // Read the other bytes in the first accesses after the reset: each pair mixes the old
+    // byte with the reset value
+    read_counter_byte(NO_NDP_COUNTER, HIGH_BYTE, high[NO_NDP_COUNTER]);
+    read_counter_byte(SKIP_COUNTER, LOW_BYTE, low[SKIP_COUNTER]);
+    show_pair(NO_NDP_COUNTER, "low byte first across a core reset", low[NO_NDP_COUNTER], high[NO_NDP_COUNTER]);
+    show_pair(SKIP_COUNTER, "high byte first across a core reset", low[SKIP_COUNTER], high[SKIP_COUNTER]);
+
+    // Check that the reads in the reset captured nothing
+    run_one_tone_ndps(plan, 3);
+    read_counter_byte(MISSING_COUNTER, LOW_BYTE, value);
+    read_counter_byte(REPORT_COUNTER, HIGH_BYTE, value);
+    check_counters("after the core reset");
+  endtask
+
   `include "ksme_tb_tests_reception.svh"
   `include "ksme_tb_tests_slots.svh"
 
@@ -809,6 +1012,7 @@
       "late_start": begin watchdog_cycles = 60000; test_late_start(); end
       "held_last": begin watchdog_cycles = 120000; test_held_last(); end
       "window_edge": begin watchdog_cycles = 30000; test_window_edge(); end
+      "counters": begin watchdog_cycles = 150000; test_counters(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -4,7 +4,7 @@
 
 BENCH_DIR := $(abspath $(BUILD))/bench
 BENCH_TESTS := workload scale peaks stop flat drop backpressure core_reset ring_reset fill gap config \
-	paced truncated late_start held_last window_edge
+	paced truncated late_start held_last window_edge counters
 BENCH_SEED ?= 1
 PERIOD_NS ?= 0.7407
 VERILATOR ?= verilator
