diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -16,6 +16,7 @@
 
   // CONTROL AND STATUS
   output logic                          flush_start,
+  output logic                          registration_hold,
   input  logic                          init_done,
   input  logic                          flush_busy,
   input  logic                          idle,
@@ -77,6 +78,18 @@
     end
   end
 
+  // REGISTRATION HOLD
+  // CONTROL bit 2: while it is 1 no registration is accepted. Every write of
+  // CONTROL loads it, a core reset clears it and the register-port reset does
+  // not reach it.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      registration_hold <= 1'b0;
+    end else if (access_write && (request_address == ADDR_CONTROL)) begin
+      registration_hold <= request_data[2];
+    end
+  end
+
   // ERROR RECORD
   logic [ERRORS-1:0]     error_bits;
   logic [ERRORS-1:0]     error_kept;
@@ -168,7 +181,7 @@
     case (request_address)
       ADDR_ID:         read_value = 32'hD5FB_0001;
       ADDR_CONFIG:     read_value = {8'd0, 8'(WRITER_SLOTS), 8'(SLOTS), 8'(SB_DEPTH)};
-      ADDR_CONTROL:    read_value = {30'd0, freeze, 1'b0};
+      ADDR_CONTROL:    read_value = {29'd0, registration_hold, freeze, 1'b0};
       ADDR_STATUS:     read_value = {29'd0, idle_registered, flush_busy, init_done};
       ADDR_ERROR:      read_value = 32'(error_bits);
       ADDR_ERROR_INFO: read_value = {8'd0, info_index, info_seq, info_tile};
diff -ruN a/rtl/dsfb.sv b/rtl/dsfb.sv
--- a/rtl/dsfb.sv
+++ b/rtl/dsfb.sv
@@ -188,6 +188,7 @@
 
   // flush
   logic                   flush_start;
+  logic                   registration_hold;
   logic                   flush_active;
   logic [SLOT_W-1:0]      flush_probe_slot;
   logic                   flush_mark;
@@ -297,6 +298,7 @@
     .clk              (clk),
     .reset_n          (core_reset_n),
     .init_done        (init_done),
+    .hold             (registration_hold),
     .rast_valid       (rast_valid),
     .rast_ready       (rast_ready),
     .rast_data        (rast_data),
@@ -776,6 +778,7 @@
     .ack_level          (ack_level),
     .read_hold          (read_hold),
     .flush_start        (flush_start),
+    .registration_hold  (registration_hold),
     .init_done          (init_done),
     .flush_busy         (flush_busy),
     .idle               (idle),
diff -ruN a/rtl/rast_ingress.sv b/rtl/rast_ingress.sv
--- a/rtl/rast_ingress.sv
+++ b/rtl/rast_ingress.sv
@@ -5,6 +5,7 @@
   input  logic                clk,
   input  logic                reset_n,
   input  logic                init_done,
+  input  logic                hold,               // CONTROL.HOLD
 
   // PORT
   input  logic                rast_valid,
@@ -64,10 +65,11 @@
   // Every registration taken is applied in its first cycle, so the ready for
   // the next edge must already leave room for the one now on the port. A free
   // slot and fill queue room are kept for both, and for a read miss between
-  // them, which may allocate only while four slots are free.
+  // them, which may allocate only while four slots are free. CONTROL.HOLD is
+  // one more term, so the ready falls one edge after the hold is written.
   logic ready_next;
 
-  assign ready_next = init_done && room_next
+  assign ready_next = init_done && !hold && room_next
                       && (free_count_next >= 7'd3)
                       && (fill_queue_count_next <= (FQ_W+1)'(FQ_DEPTH - 4))
                       && !version_load_aged;
