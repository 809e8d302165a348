--- a/rtl/top/ksme_regs.sv
+++ b/rtl/top/ksme_regs.sv
@@ -80,6 +80,59 @@
     end
   end
 
+  // Capture a counter's other byte when either byte is read, so that a pair of reads
+  // returns one 16-bit value. A capture serves one read of the other byte, and a read
+  // with no capture pending returns the live byte. The counter read is decoded as the
+  // access is taken, beside dec_*, so that its select reaches resp_rdata from registers
+  // of its own.
+  logic [15:0] counts [4];
+  logic        count_read;
+  logic [2:0]  count_addr;
+  logic [1:0]  count_index;
+  logic        count_high;
+  logic        count_served;
+  logic [7:0]  held_byte [4];
+  logic [3:0]  held_low;
+  logic [3:0]  held_high;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_read <= 1'b0;
+    end else begin
+      count_read <= acc_valid && !acc_write && acc_addr[15:3] == 13'h0004;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (acc_valid) begin
+      count_addr <= acc_addr[2:0];
+    end
+  end
+
+  assign counts[0]    = skip_count;
+  assign counts[1]    = no_ndp_count;
+  assign counts[2]    = missing_count;
+  assign counts[3]    = report_count;
+  assign count_index  = count_addr[2:1];
+  assign count_high   = count_addr[0];
+  assign count_served = count_high ? held_high[count_index] : held_low[count_index];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_low  <= '0;
+      held_high <= '0;
+    end else if (count_read) begin
+      held_low[count_index]  <= !count_served && count_high;
+      held_high[count_index] <= !count_served && !count_high;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (count_read && !count_served) begin
+      held_byte[count_index] <= count_high ? counts[count_index][7:0] : counts[count_index][15:8];
+    end
+  end
+
   assign sign_byte   = dec_addr[7:0];
   assign sign_wdata  = dec_wdata;
   assign entry_index = dec_addr[9:4];
@@ -147,6 +200,14 @@
       resp_error <= !(dec_local || dec_sign || dec_entry) ||
                     (dec_sign && dec_write && !sign_update) ||
                     (local_write && sign_update_refused);
+    end
+  end
+
+  // A counter read with a capture pending returns the capture.
+  always_ff @(posedge clk) begin
+    if (count_read && count_served) begin
+      resp_rdata <= held_byte[count_index];
+    end else if (dec_valid) begin
       resp_rdata <= dec_local && !dec_write ? local_rdata : 8'd0;
     end else if (sign_rvalid) begin
       resp_rdata <= sign_rdata;
