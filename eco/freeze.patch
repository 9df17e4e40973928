diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -66,6 +66,17 @@
   assign access_write = access && request_write;
   assign flush_start  = access_write && (request_address == ADDR_CONTROL) && request_data[0];
 
+  // FREEZE
+  logic freeze;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      freeze <= 1'b0;
+    end else if (access_write && (request_address == ADDR_CONTROL)) begin
+      freeze <= request_data[1];
+    end
+  end
+
   // ERROR RECORD
   logic [ERRORS-1:0]     error_bits;
   logic [ERRORS-1:0]     error_kept;
@@ -120,14 +131,16 @@
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic                  clear;
+    logic                  counted;
     logic                  gated_clk;
     logic [REG_DATA_W-1:0] count;
 
-    assign clear = access_write && (request_address == ADDR_COUNTERS + REG_ADDR_W'(i));
+    assign clear   = access_write && (request_address == ADDR_COUNTERS + REG_ADDR_W'(i));
+    assign counted = counter_event[i] && !freeze;
 
     clock_gate u_gate (
       .clk         (clk),
-      .enable      (counter_event[i] || clear || !reset_n),
+      .enable      (counted || clear || !reset_n),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
@@ -137,7 +150,7 @@
       if (!reset_n || clear) begin
         count <= '0;
       end else begin
-        count <= count + REG_DATA_W'(counter_event[i]);
+        count <= count + REG_DATA_W'(counted);
       end
     end
 
@@ -155,6 +168,7 @@
     case (request_address)
       ADDR_ID:         read_value = 32'hD5FB_0001;
       ADDR_CONFIG:     read_value = {8'd0, 8'(WRITER_SLOTS), 8'(SLOTS), 8'(SB_DEPTH)};
+      ADDR_CONTROL:    read_value = {30'd0, freeze, 1'b0};
       ADDR_STATUS:     read_value = {29'd0, idle_registered, flush_busy, init_done};
       ADDR_ERROR:      read_value = 32'(error_bits);
       ADDR_ERROR_INFO: read_value = {8'd0, info_index, info_seq, info_tile};
