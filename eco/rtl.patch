--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -563,6 +563,32 @@
     end
   end
 
+  // PASS CYCLE HOLDING REGISTER
+  // A served read of PASS_CYCLES_LO takes bits 31 to 16 of the counter into the holding register
+  // on the same edge as its own read data, so that a read of PASS_CYCLES_HI after it returns the
+  // upper half of the same sample. A refused LO read and a HI read leave it as it is. It is cleared
+  // with the counter by the datapath reset.
+  logic [15:0] pass_cycles_hold;
+  logic        hold_load;
+  logic        hold_clk;
+
+  assign hold_load = executing && cur_read && take && (cur_addr == ADDR_PASS_CYCLES_LO);
+
+  clock_gate u_pass_cycles_hold_gate (
+    .clk     (clk),
+    .enable  (hold_load || !dp_rst_n),
+    .scan_en (scan_en),
+    .gclk    (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge dp_rst_n) begin
+    if (!dp_rst_n) begin
+      pass_cycles_hold <= '0;
+    end else begin
+      pass_cycles_hold <= pass_cycles[31:16];
+    end
+  end
+
   // READ MULTIPLEXER
   logic [15:0] read_value;
 
@@ -597,7 +623,7 @@
         ADDR_CRC_FAILS:      read_value = crc_fails;
         ADDR_OVERRUNS:       read_value = overruns;
         ADDR_PASS_CYCLES_LO: read_value = pass_cycles[15:0];
-        ADDR_PASS_CYCLES_HI: read_value = pass_cycles[31:16];
+        ADDR_PASS_CYCLES_HI: read_value = pass_cycles_hold;
         ADDR_PASS_SYMBOLS:   read_value = pass_symbols;
         ADDR_PRIOR_LATENCY:  read_value = {8'd0, prior_latency_max};
         ADDR_PASS_COUNT:     read_value = pass_count;
