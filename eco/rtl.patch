--- a/rtl/top/ksme_regs.sv
+++ b/rtl/top/ksme_regs.sv
@@ -179,6 +179,43 @@
     end
   end
 
+  // Capture a counter's other byte when either byte is read, so that a pair of reads
+  // returns one 16-bit value. A capture serves one read of the other byte, and a read
+  // with no capture pending returns the live byte.
+  logic [15:0] counts [4];
+  logic        count_read;
+  logic [1:0]  count_index;
+  logic        count_high;
+  logic        count_served;
+  logic [7:0]  held_byte [4];
+  logic [3:0]  held_low;
+  logic [3:0]  held_high;
+
+  assign counts[0]    = skip_count;
+  assign counts[1]    = no_ndp_count;
+  assign counts[2]    = missing_count;
+  assign counts[3]    = report_count;
+  assign count_read   = dec_valid && dec_local && !dec_write && dec_addr[5:3] == 3'b100;
+  assign count_index  = dec_addr[2:1];
+  assign count_high   = dec_addr[0];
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
   // read-back of the local registers
   always_comb begin
     case (dec_addr[5:0])
@@ -191,14 +228,14 @@
       6'h18:   local_rdata = frame[7:0];
       6'h19:   local_rdata = frame[15:8];
       6'h1A:   local_rdata = {6'd0, frame[17:16]};
-      6'h20:   local_rdata = skip_count[7:0];
-      6'h21:   local_rdata = skip_count[15:8];
-      6'h22:   local_rdata = no_ndp_count[7:0];
-      6'h23:   local_rdata = no_ndp_count[15:8];
-      6'h24:   local_rdata = missing_count[7:0];
-      6'h25:   local_rdata = missing_count[15:8];
-      6'h26:   local_rdata = report_count[7:0];
-      6'h27:   local_rdata = report_count[15:8];
+      6'h20:   local_rdata = held_low[0] ? held_byte[0] : skip_count[7:0];
+      6'h21:   local_rdata = held_high[0] ? held_byte[0] : skip_count[15:8];
+      6'h22:   local_rdata = held_low[1] ? held_byte[1] : no_ndp_count[7:0];
+      6'h23:   local_rdata = held_high[1] ? held_byte[1] : no_ndp_count[15:8];
+      6'h24:   local_rdata = held_low[2] ? held_byte[2] : missing_count[7:0];
+      6'h25:   local_rdata = held_high[2] ? held_byte[2] : missing_count[15:8];
+      6'h26:   local_rdata = held_low[3] ? held_byte[3] : report_count[7:0];
+      6'h27:   local_rdata = held_high[3] ? held_byte[3] : report_count[15:8];
       default: local_rdata = 8'd0;
     endcase
   end
