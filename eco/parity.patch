diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -5,7 +5,7 @@
     "rtl/clock_gate.sv",
     "rtl/sync_cell.sv",
     "rtl/reset_sync.sv",
-    "rtl/sram_256x32.sv",
+    "rtl/sram_256x34.sv",
     "rtl/rf_128x64.sv",
     "rtl/rast_ingress.sv",
     "rtl/write_ingress.sv",
@@ -76,7 +76,7 @@
   "spec": "doc/interface.rst",
   "model": "tb/dsfb_ref.sv",
   "macros": [
-    "fakeram7_256x32",
+    "fakeram7_256x34",
     "fakeregfile_128x64"
   ],
   "platform": "asap7",
diff -ruN a/rtl/cache_bank.sv b/rtl/cache_bank.sv
--- a/rtl/cache_bank.sv
+++ b/rtl/cache_bank.sv
@@ -26,7 +26,12 @@
   // DATA OUT
   output logic [QUAD_DATA_W-1:0] read_data,
   output logic                   read_return,
-  output logic                   evict_return
+  output logic                   evict_return,
+
+  // PARITY CHECK
+  output logic [LANES-1:0][1:0]  parity_syndrome,  // groups in error in each lane's word
+  output logic                   parity_eviction,  // the words were read out for an eviction
+  output logic [ROW_W-1:0]       parity_row
 );
 
   localparam int FILL  = 0;
@@ -157,15 +162,56 @@
   end
 
   // LANE MACROS
+  // Group 0 (the even sample bits and P0) is stored with odd parity and group
+  // 1 (the odd bits and P1) with even parity, so that a word read out as all
+  // zeros or all ones is found as well.
+  localparam logic [SAMPLE_W-1:0] EVEN_BITS = {(SAMPLE_W/2){2'b01}};
+  localparam logic [SAMPLE_W-1:0] ODD_BITS  = {(SAMPLE_W/2){2'b10}};
+
+  logic [LANES-1:0][1:0] word_groups;
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
-    sram_256x32 u_lane (
+    logic [SAMPLE_W-1:0] sample;
+    logic [WORD_W-1:0]   write_word;
+    logic [WORD_W-1:0]   read_word;
+
+    assign sample     = lane_data[SAMPLE_W*lane +: SAMPLE_W];
+    assign write_word = {^(sample & ODD_BITS), ~^(sample & EVEN_BITS), sample};
+
+    sram_256x34 u_lane (
       .clk          (clk),
       .chip_enable  (chip_enable[lane]),
       .write_enable (write_enable),
       .address      (address),
-      .write_data   (lane_data[SAMPLE_W*lane +: SAMPLE_W]),
-      .read_data    (read_data[SAMPLE_W*lane +: SAMPLE_W])
+      .write_data   (write_word),
+      .read_data    (read_word)
     );
+
+    assign read_data[SAMPLE_W*lane +: SAMPLE_W] = read_word[SAMPLE_W-1:0];
+    assign word_groups[lane] = {^{read_word[33], read_word[SAMPLE_W-1:0] & ODD_BITS},
+                                ~^{read_word[32], read_word[SAMPLE_W-1:0] & EVEN_BITS}};
+  end
+
+  // PARITY CHECK
+  // The RAM output holds its last read through writes and idle cycles, and is
+  // unknown before the first read, so only the cycle of a read-out counts.
+  // The row is copied at the RAM edge, where the address may already take the
+  // next grant's row.
+  logic [ROW_W-1:0] row_copy;
+
+  always_ff @(posedge clk) begin
+    if (read_pending || evict_pending) begin
+      row_copy <= address;
+    end
+    if (read_return || evict_return) begin
+      parity_row      <= row_copy;
+      parity_eviction <= evict_return;
+    end
+    if (!reset_n) begin
+      parity_syndrome <= '0;
+    end else begin
+      parity_syndrome <= word_groups & {(2*LANES){read_return || evict_return}};
+    end
   end
 
   // INVARIANTS
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -2,49 +2,59 @@
 module csr
   import dsfb_pkg::*;
 (
-  input  logic                          clk,
-  input  logic                          reset_n,
-  input  logic                          scan_en,
+  input  logic                                clk,
+  input  logic                                reset_n,
+  input  logic                                scan_en,
 
   // REGISTER CROSSING
-  input  logic                          request_level,
-  input  logic                          request_write,
-  input  logic [REG_ADDR_W-1:0]         request_address,
-  input  logic [REG_DATA_W-1:0]         request_data,
-  output logic                          ack_level,
-  output logic [REG_DATA_W-1:0]         read_hold,
+  input  logic                                request_level,
+  input  logic                                request_write,
+  input  logic [REG_ADDR_W-1:0]               request_address,
+  input  logic [REG_DATA_W-1:0]               request_data,
+  output logic                                ack_level,
+  output logic [REG_DATA_W-1:0]               read_hold,
 
   // CONTROL AND STATUS
-  output logic                          flush_start,
-  output logic                          registration_hold,
-  input  logic                          init_done,
-  input  logic                          flush_busy,
-  input  logic                          idle,
+  output logic                                flush_start,
+  output logic                                registration_hold,
+  input  logic                                init_done,
+  input  logic                                flush_busy,
+  input  logic                                idle,
 
   // ERRORS
-  input  logic [ERRORS-1:0]             error_event,
-  input  logic [ERRORS-1:0][TILE_W-1:0] error_tile,
-  input  logic [ERRORS-1:0][SEQ_W-1:0]  error_seq,
+  input  logic [PORT_ERRORS-1:0]              error_event,
+  input  logic [PORT_ERRORS-1:0][TILE_W-1:0]  error_tile,
+  input  logic [PORT_ERRORS-1:0][SEQ_W-1:0]   error_seq,
+
+  // TILE-CACHE PARITY
+  input  logic [BANKS-1:0][LANES-1:0][1:0]    parity_syndrome,
+  input  logic [BANKS-1:0]                    parity_eviction,
+  input  logic [BANKS-1:0][ROW_W-1:0]         parity_row,
+  input  logic [TILE_W-1:0]                   read_tile,      // of the read whose words are checked
+  input  logic [TILE_W-1:0]                   evict_tile,     // of the eviction being read out
 
   // COUNTER EVENTS
-  input  logic                          read_event,
-  input  logic                          write_event,
-  input  logic                          registration_event,
-  input  logic                          stall_event,
-  input  logic                          fill_event,
-  input  logic                          eviction_event,
-  input  logic                          overflow_event
+  input  logic                                read_event,
+  input  logic                                write_event,
+  input  logic                                registration_event,
+  input  logic                                stall_event,
+  input  logic                                fill_event,
+  input  logic                                eviction_event,
+  input  logic                                overflow_event
 );
 
-  localparam int COUNTERS = 7;
-
-  localparam logic [REG_ADDR_W-1:0] ADDR_ID         = 8'h00;
-  localparam logic [REG_ADDR_W-1:0] ADDR_CONFIG     = 8'h01;
-  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL    = 8'h02;
-  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS     = 8'h03;
-  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR      = 8'h04;
-  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_INFO = 8'h05;
-  localparam logic [REG_ADDR_W-1:0] ADDR_COUNTERS   = 8'h08;
+  localparam int COUNTERS       = 8;      // READS to PARITY_ERRORS
+  localparam int EVENT_COUNTERS = 7;      // one event a cycle, READS to OVERFLOWS
+  localparam int CACHE_PARITY   = 5;
+
+  localparam logic [REG_ADDR_W-1:0] ADDR_ID            = 8'h00;
+  localparam logic [REG_ADDR_W-1:0] ADDR_CONFIG        = 8'h01;
+  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL       = 8'h02;
+  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS        = 8'h03;
+  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR         = 8'h04;
+  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_INFO    = 8'h05;
+  localparam logic [REG_ADDR_W-1:0] ADDR_COUNTERS      = 8'h08;
+  localparam logic [REG_ADDR_W-1:0] ADDR_PARITY_ERRORS = 8'h0F;
 
   // REQUEST CROSSING
   // Address and data are held by the register port while the request is up,
@@ -90,13 +100,58 @@
     end
   end
 
+  // TILE-CACHE WORDS IN ERROR
+  // Up to four words a bank are checked in a cycle. ERROR_INFO takes the word
+  // of the lowest bank and, in it, of the lowest lane.
+  logic [BANKS-1:0][LANES-1:0] word_error;
+  logic [1:0]                  first_bank;
+  logic [1:0]                  first_lane;
+  logic [4:0]                  words_found;
+  logic                        parity_event;
+  logic [TILE_W-1:0]           parity_tile;
+  logic [SEQ_W-1:0]            parity_seq;
+  logic [4:0]                  parity_detail;        // {eviction, group 1, group 0, bank}
+
+  always_comb begin
+    words_found = '0;
+    first_bank  = '0;
+    for (int bank = BANKS - 1; bank >= 0; bank--) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        word_error[bank][lane] = |parity_syndrome[bank][lane];
+        words_found = words_found + 5'(word_error[bank][lane]);
+      end
+      if (word_error[bank] != '0) begin
+        first_bank = 2'(bank);
+      end
+    end
+    first_lane = '0;
+    for (int lane = LANES - 1; lane >= 0; lane--) begin
+      if (word_error[first_bank][lane]) begin
+        first_lane = 2'(lane);
+      end
+    end
+  end
+
+  assign parity_event  = word_error != '0;
+  assign parity_tile   = parity_eviction[first_bank] ? evict_tile : read_tile;
+  assign parity_seq    = {first_lane, parity_row[first_bank]};
+  assign parity_detail = {parity_eviction[first_bank], parity_syndrome[first_bank][first_lane], first_bank};
+
   // ERROR RECORD
-  logic [ERRORS-1:0]     error_bits;
-  logic [ERRORS-1:0]     error_kept;
-  logic [TILE_W-1:0]     info_tile;
-  logic [SEQ_W-1:0]      info_seq;
-  logic [2:0]            info_index;
-  logic [2:0]            first_index;
+  logic [ERRORS-1:0]             record_event;
+  logic [ERRORS-1:0][TILE_W-1:0] record_tile;
+  logic [ERRORS-1:0][SEQ_W-1:0]  record_seq;
+  logic [ERRORS-1:0]             error_bits;
+  logic [ERRORS-1:0]             error_kept;
+  logic [TILE_W-1:0]             info_tile;
+  logic [SEQ_W-1:0]              info_seq;
+  logic [2:0]                    info_index;
+  logic [4:0]                    info_detail;
+  logic [2:0]                    first_index;
+
+  assign record_event = {parity_event, error_event};
+  assign record_tile  = {parity_tile, error_tile};
+  assign record_seq   = {parity_seq, error_seq};
 
   always_comb begin
     error_kept = error_bits;
@@ -105,7 +160,7 @@
     end
     first_index = '0;
     for (int i = ERRORS - 1; i >= 0; i--) begin
-      if (error_event[i]) begin
+      if (record_event[i]) begin
         first_index = 3'(i);
       end
     end
@@ -113,23 +168,25 @@
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      error_bits <= '0;
-      info_tile  <= '0;
-      info_seq   <= '0;
-      info_index <= '0;
+      error_bits  <= '0;
+      info_tile   <= '0;
+      info_seq    <= '0;
+      info_index  <= '0;
+      info_detail <= '0;
     end else begin
-      error_bits <= error_kept | error_event;
-      if ((error_kept == '0) && (error_event != '0)) begin
-        info_tile  <= error_tile[first_index];
-        info_seq   <= error_seq[first_index];
-        info_index <= first_index;
+      error_bits <= error_kept | record_event;
+      if ((error_kept == '0) && (record_event != '0)) begin
+        info_tile   <= record_tile[first_index];
+        info_seq    <= record_seq[first_index];
+        info_index  <= first_index;
+        info_detail <= (first_index == 3'(CACHE_PARITY)) ? parity_detail : '0;
       end
     end
   end
 
   // COUNTERS
-  logic [COUNTERS-1:0]        counter_event;
-  logic [7:0][REG_DATA_W-1:0] counter;               // padded to the eight counter addresses
+  logic [EVENT_COUNTERS-1:0]           counter_event;
+  logic [COUNTERS-1:0][REG_DATA_W-1:0] counter;
 
   // Events are registered first, because some start at a port handshake and the
   // 32-bit increment would not fit behind the port budget.
@@ -142,7 +199,7 @@
     end
   end
 
-  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
+  for (genvar i = 0; i < EVENT_COUNTERS; i++) begin : g_counter
     logic                  clear;
     logic                  counted;
     logic                  gated_clk;
@@ -170,7 +227,41 @@
     assign counter[i] = count;
   end
 
-  assign counter[7] = '0;
+  // PARITY ERRORS
+  // Up to 16 words are found at one edge. Their number is registered first and
+  // added at the next edge, with FREEZE only in the clock-gate enable, so that
+  // the 32-bit add starts at a flop.
+  logic [4:0]            words_counted;
+  logic                  parity_clear;
+  logic                  parity_clk;
+  logic [REG_DATA_W-1:0] parity_count;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      words_counted <= '0;
+    end else begin
+      words_counted <= words_found;
+    end
+  end
+
+  assign parity_clear = access_write && (request_address == ADDR_PARITY_ERRORS);
+
+  clock_gate u_parity_gate (
+    .clk         (clk),
+    .enable      (((words_counted != '0) && !freeze) || parity_clear || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (parity_clk)
+  );
+
+  always_ff @(posedge parity_clk) begin
+    if (!reset_n || parity_clear) begin
+      parity_count <= '0;
+    end else begin
+      parity_count <= parity_count + REG_DATA_W'(words_counted);
+    end
+  end
+
+  assign counter[COUNTERS-1] = parity_count;
 
   // READ MUX
   logic                  idle_registered;
@@ -180,11 +271,11 @@
     read_value = '0;
     case (request_address)
       ADDR_ID:         read_value = 32'hD5FB_0001;
-      ADDR_CONFIG:     read_value = {8'd0, 8'(WRITER_SLOTS), 8'(SLOTS), 8'(SB_DEPTH)};
+      ADDR_CONFIG:     read_value = {7'd0, 1'b1, 8'(WRITER_SLOTS), 8'(SLOTS), 8'(SB_DEPTH)};  // PARITY at 24
       ADDR_CONTROL:    read_value = {29'd0, registration_hold, freeze, 1'b0};
       ADDR_STATUS:     read_value = {29'd0, idle_registered, flush_busy, init_done};
       ADDR_ERROR:      read_value = 32'(error_bits);
-      ADDR_ERROR_INFO: read_value = {8'd0, info_index, info_seq, info_tile};
+      ADDR_ERROR_INFO: read_value = {3'd0, info_detail, info_index, info_seq, info_tile};
       default: begin
         if ((request_address >= ADDR_COUNTERS) && (request_address < ADDR_COUNTERS + REG_ADDR_W'(COUNTERS))) begin
           read_value = counter[3'(request_address - ADDR_COUNTERS)];
diff -ruN a/rtl/dsfb.sv b/rtl/dsfb.sv
--- a/rtl/dsfb.sv
+++ b/rtl/dsfb.sv
@@ -232,6 +232,13 @@
   logic                              evict_high_odd;
   logic [QUAD_DATA_W-1:0]            evict_high_data;
 
+  // parity
+  logic [BANKS-1:0][LANES-1:0][1:0]  parity_syndrome;
+  logic [BANKS-1:0]                  parity_eviction;
+  logic [BANKS-1:0][ROW_W-1:0]       parity_row;
+  logic [TILE_W-1:0]                 return_tile;
+  logic [TILE_W-1:0]                 evict_tile;
+
   // scoreboard and ordering queue
   logic [TILE_W-1:0]      sb_tile;
   logic [SEQ_W-1:0]       sb_version;
@@ -532,6 +539,7 @@
     .evict_high_valid     (evict_high_valid),
     .evict_high_odd       (evict_high_odd),
     .evict_high_data      (evict_high_data),
+    .evict_tile           (evict_tile),
     .fill_request_event   (fill_event),
     .eviction_event       (eviction_event),
     .busy                 (fill_evict_busy)
@@ -571,27 +579,30 @@
 
   for (genvar k = 0; k < BANKS; k++) begin : g_bank
     cache_bank u_bank (
-      .clk           (clk),
-      .reset_n       (core_reset_n),
-      .read_request  (bank_read[k]),
-      .read_row      (bank_read_row),
-      .fill_request  (fill_request[k]),
-      .fill_row      (fill_row),
-      .fill_data     (bank_fill_data[k]),
-      .fill_grant    (fill_grant[k]),
-      .evict_request (evict_request[k]),
-      .evict_row     (evict_row),
-      .evict_grant   (evict_grant[k]),
-      .write_request (write_request[k]),
-      .write_full    (write_full[k]),
-      .write_row     (write_row[k]),
-      .write_mask    (write_mask[k]),
-      .write_data    (write_data[k]),
-      .write_grant   (write_grant[k]),
-      .reserved      (bank_reserved[k]),
-      .read_data     (bank_read_data[k]),
-      .read_return   (bank_read_return[k]),
-      .evict_return  (bank_evict_return[k])
+      .clk             (clk),
+      .reset_n         (core_reset_n),
+      .read_request    (bank_read[k]),
+      .read_row        (bank_read_row),
+      .fill_request    (fill_request[k]),
+      .fill_row        (fill_row),
+      .fill_data       (bank_fill_data[k]),
+      .fill_grant      (fill_grant[k]),
+      .evict_request   (evict_request[k]),
+      .evict_row       (evict_row),
+      .evict_grant     (evict_grant[k]),
+      .write_request   (write_request[k]),
+      .write_full      (write_full[k]),
+      .write_row       (write_row[k]),
+      .write_mask      (write_mask[k]),
+      .write_data      (write_data[k]),
+      .write_grant     (write_grant[k]),
+      .reserved        (bank_reserved[k]),
+      .read_data       (bank_read_data[k]),
+      .read_return     (bank_read_return[k]),
+      .evict_return    (bank_evict_return[k]),
+      .parity_syndrome (parity_syndrome[k]),
+      .parity_eviction (parity_eviction[k]),
+      .parity_row      (parity_row[k])
     );
   end
 
@@ -692,6 +703,7 @@
     .bank_read            (bank_read),
     .bank_row             (bank_read_row),
     .return_data          (return_data),
+    .return_tile          (return_tile),
     .read_event           (read_event),
     .stall_event          (stall_event),
     .overflow_event       (overflow_event),
@@ -785,6 +797,11 @@
     .error_event        ({window_error, be_orphan_error, be_seq_error, rast_seq_error, rast_reserved_error}),
     .error_tile         ({window_tile, be_orphan_error_tile, be_seq_error_tile, rast_error_tile, rast_error_tile}),
     .error_seq          ({window_version, be_orphan_error_seq, be_seq_error_seq, rast_error_seq, rast_error_seq}),
+    .parity_syndrome    (parity_syndrome),
+    .parity_eviction    (parity_eviction),
+    .parity_row         (parity_row),
+    .read_tile          (return_tile),
+    .evict_tile         (evict_tile),
     .read_event         (read_event),
     .write_event        (write_event),
     .registration_event (registration_event),
diff -ruN a/rtl/dsfb_pkg.sv b/rtl/dsfb_pkg.sv
--- a/rtl/dsfb_pkg.sv
+++ b/rtl/dsfb_pkg.sv
@@ -22,6 +22,7 @@
   localparam int BANKS     = 4;
   localparam int LANES     = 4;
   localparam int ROW_W     = 8;           // bank row = {slot, quad[3:2]}
+  localparam int WORD_W    = 34;          // stored sample, {P1, P0, sample}
 
   // QUEUES
   localparam int WB_DEPTH  = 6;           // write buffer entries per bank
@@ -46,6 +47,7 @@
   } version_entry_t;
 
   // ERROR BITS
-  localparam int ERRORS    = 5;           // RAST_RESERVED, RAST_SEQ, BE_SEQ, BE_ORPHAN, TEX_WINDOW
+  localparam int PORT_ERRORS = 5;         // RAST_RESERVED, RAST_SEQ, BE_SEQ, BE_ORPHAN, TEX_WINDOW
+  localparam int ERRORS      = 6;         // and CACHE_PARITY, a tile-cache word in error
 
 endpackage
diff -ruN a/rtl/fill_evict.sv b/rtl/fill_evict.sv
--- a/rtl/fill_evict.sv
+++ b/rtl/fill_evict.sv
@@ -72,6 +72,7 @@
   input  logic                   evict_high_valid,
   input  logic                   evict_high_odd,
   input  logic [QUAD_DATA_W-1:0] evict_high_data,
+  output logic [TILE_W-1:0]      evict_tile,        // of the eviction being read out
 
   // EVENTS
   output logic                   fill_request_event,
@@ -375,6 +376,10 @@
   assign evict_read_done      = issue_end && (issue_beat[2:0] == 3'd7);
   assign evict_read_done_slot = active_slot;
 
+  // The next eviction is loaded only when the last beat is taken, after every
+  // read-out of this one has been checked.
+  assign evict_tile = active_tile;
+
   // ASSEMBLY BEATS
   for (genvar e = 0; e < 2; e++) begin : g_assembly
     logic                   low_clk;
diff -ruN a/rtl/read_path.sv b/rtl/read_path.sv
--- a/rtl/read_path.sv
+++ b/rtl/read_path.sv
@@ -92,6 +92,7 @@
   output logic [BANKS-1:0]       bank_read,
   output logic [ROW_W-1:0]       bank_row,
   input  logic [QUAD_DATA_W-1:0] return_data,
+  output logic [TILE_W-1:0]      return_tile,     // of the read in the return register
 
   // EVENTS
   output logic                   read_event,
@@ -392,6 +393,7 @@
   logic [TEX_ID_W-1:0] iq_id   [IQ_DEPTH];
   logic [SLOT_W-1:0]   iq_slot [IQ_DEPTH];
   logic [QUAD_W-1:0]   iq_quad [IQ_DEPTH];
+  logic [TILE_W-1:0]   iq_tile [IQ_DEPTH];
   logic [IQ_W-1:0]     iq_head;
   logic [IQ_W-1:0]     iq_tail;
 
@@ -406,6 +408,7 @@
   logic [TEX_ID_W-1:0] issue_id;
   logic [SLOT_W-1:0]   issue_slot;
   logic [QUAD_W-1:0]   issue_quad;
+  logic [TILE_W-1:0]   issue_tile;
   logic                issue_valid;
 
   assign head_bank   = {iq_quad[iq_head][0], iq_quad[iq_head][1]};
@@ -423,14 +426,17 @@
       issue_id   = iq_id[iq_head];
       issue_slot = iq_slot[iq_head];
       issue_quad = iq_quad[iq_head];
+      issue_tile = iq_tile[iq_head];
     end else if (p2_go) begin
       issue_id   = p2_id;
       issue_slot = p2_slot;
       issue_quad = p2_quad;
+      issue_tile = p2_tile;
     end else begin
       issue_id   = rd_id;
       issue_slot = rd_slot;
       issue_quad = rd_quad;
+      issue_tile = rd_tile;
     end
   end
 
@@ -439,11 +445,13 @@
       iq_id[iq_tail]   <= p2_id;
       iq_slot[iq_tail] <= p2_slot;
       iq_quad[iq_tail] <= p2_quad;
+      iq_tile[iq_tail] <= p2_tile;
     end
     if (direct_push) begin
       iq_id[iq_tail + IQ_W'(p2_push)]   <= rd_id;
       iq_slot[iq_tail + IQ_W'(p2_push)] <= rd_slot;
       iq_quad[iq_tail + IQ_W'(p2_push)] <= rd_quad;
+      iq_tile[iq_tail + IQ_W'(p2_push)] <= rd_tile;
     end
     if (!reset_n) begin
       iq_head     <= '0;
@@ -508,6 +516,8 @@
   // ============================================================
   // Data leaves the lane macros two cycles after the issue, passes the return
   // chain into the return register and then the output flops at the east edge.
+  // The read's tile goes along for the parity record, which is made while the
+  // data is in the return register.
   logic                return_1_valid;
   logic                return_2_valid;
   logic                return_3_valid;
@@ -515,11 +525,17 @@
   logic [TEX_ID_W-1:0] return_2_id;
   logic [TEX_ID_W-1:0] return_3_id;
   logic [QUAD_DATA_W-1:0] return_3_data;
+  logic [TILE_W-1:0]   return_1_tile;
+  logic [TILE_W-1:0]   return_2_tile;
+  logic [TILE_W-1:0]   return_3_tile;
 
   always_ff @(posedge clk) begin
     return_1_id   <= issue_id;
     return_2_id   <= return_1_id;
     return_3_id   <= return_2_id;
+    return_1_tile <= issue_tile;
+    return_2_tile <= return_1_tile;
+    return_3_tile <= return_2_tile;
     return_3_data <= return_data;
     tex_rsp_id    <= return_3_valid ? return_3_id : '0;
     tex_rsp_data  <= return_3_valid ? return_3_data : '0;
@@ -536,6 +552,8 @@
     end
   end
 
+  assign return_tile = return_3_tile;
+
   // OUTSTANDING READS
   logic [TEX_ID_W:0] outstanding;
 
diff -ruN a/rtl/sram_256x34.sv b/rtl/sram_256x34.sv
--- a/rtl/sram_256x34.sv
+++ b/rtl/sram_256x34.sv
@@ -0,0 +1,20 @@
+// One 256x34 single-port tile-cache macro, each word a sample with its two parity bits.
+module sram_256x34 (
+  input  logic        clk,
+  input  logic        chip_enable,
+  input  logic        write_enable,
+  input  logic [7:0]  address,
+  input  logic [33:0] write_data,
+  output logic [33:0] read_data
+);
+
+  fakeram7_256x34 u_macro (
+    .clk     (clk),
+    .ce_in   (chip_enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
