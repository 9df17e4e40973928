diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=resets",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=freeze"
+      "+test=freeze+hold"
     ]
   },
   "spec": "doc/interface.rst",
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
+  // CONTROL bit 2. It is held at 0 until the version-table clear has ended, so
+  // a CONTROL write replayed after a core reset, which is always applied during
+  // the clear, cannot set it.
+  always_ff @(posedge clk) begin
+    if (!init_done) begin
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
diff -ruN a/tb/dsfb_protocol.sv b/tb/dsfb_protocol.sv
--- a/tb/dsfb_protocol.sv
+++ b/tb/dsfb_protocol.sv
@@ -94,11 +94,12 @@
       end
     end
 
-    // With no traffic the three ingress readys rise together by edge q+140.
+    // With no traffic the three ingress readys rise together by edge q+140. rast_ready may stay low only where the bench
+    // cannot tell HOLD clear, as for a write of HOLD made while INIT_DONE rises.
     if (reset_seen && !in_reset && open_edge < 0 && cycle >= release_edge + 130) begin
       if (rast_ready || be_ready || tex_req_ready) begin
         open_edge = cycle;
-        if (!(rast_ready && be_ready && tex_req_ready)) begin
+        if (!(be_ready && tex_req_ready) || !(rast_ready || model.hold_mode != HOLD_OFF)) begin
           fail($sformatf("the ingress readys did not rise together after the reset (rast %b be %b tex %b)", rast_ready,
                          be_ready, tex_req_ready));
         end
diff -ruN a/tb/dsfb_ref.sv b/tb/dsfb_ref.sv
--- a/tb/dsfb_ref.sv
+++ b/tb/dsfb_ref.sv
@@ -32,6 +32,11 @@
   localparam int FREEZE_ON      = 1;
   localparam int FREEZE_UNKNOWN = 2;
 
+  // CONTROL.HOLD AS KNOWN TO THE BENCH
+  localparam int HOLD_OFF     = 0;
+  localparam int HOLD_ON      = 1;
+  localparam int HOLD_UNKNOWN = 2;
+
   typedef logic [127:0] quad_t;
   typedef logic [255:0] beat_t;
 
@@ -172,6 +177,12 @@
     longint          ring_withheld [COUNTERS][RING];
     longint          withheld_taken [COUNTERS];
 
+    // registration hold
+    int              hold_mode;
+    int              hold_before_reset;
+    longint          hold_grace;                // last edge at which rast_ready may still be high after a set
+    longint          hold_release_from;         // first edge at which a clear can have let it rise
+
     // error register
     error_event_t    events [$];              // since ERROR was last all clear
     bit [4:0]        error_bits;              // raised and not cleared
@@ -185,6 +196,7 @@
       quiet = 0;
       flush_active = 0;
       freeze_mode = FREEZE_OFF;
+      hold_mode = HOLD_OFF;
       core_reset();
     endfunction
 
@@ -267,6 +279,10 @@
       bits_before_reset = error_bits;
       freeze_before_reset = freeze_mode;
       freeze_mode = FREEZE_OFF;
+      hold_before_reset = hold_mode;
+      hold_mode = HOLD_OFF;
+      hold_grace = 0;
+      hold_release_from = 64'h7FFF_FFFF_FFFF_FFFF;
       base = l2_memory;
       history.delete();
       for (int tile = 0; tile < TILES; tile++) begin
@@ -468,6 +484,46 @@
       return across_reset && value == (freeze_before_reset == FREEZE_ON);
     endfunction
 
+    // HOLD
+    // A CONTROL write applies HOLD at one core edge E between the edge that samples its request and the one that sees
+    // its acknowledge. rast_ready falls at E+1, so it is sampled low from E+2, and after a clear it may be sampled
+    // high from E+2. The bench gives the request's edge when the access starts and the acknowledge's when it ends,
+    // and each bound keeps one edge of margin for edges that coincide.
+    function void hold_write_started(bit value, longint request_cycle);
+      if (hold_mode == HOLD_ON && !value) hold_release_from = request_cycle + 2;
+    endfunction
+
+    function void hold_written(bit value, longint ack_cycle);
+      if (!value) hold_mode = HOLD_OFF;
+      else if (hold_mode != HOLD_ON) begin
+        hold_mode = HOLD_ON;
+        hold_grace = ack_cycle + 1;
+      end
+      hold_release_from = 64'h7FFF_FFFF_FFFF_FFFF;
+    endfunction
+
+    // An access abandoned by a register-port reset, or made while INIT_DONE rises, may or may not have set HOLD.
+    function void hold_maybe_written(bit value);
+      if (value != (hold_mode == HOLD_ON)) hold_mode = HOLD_UNKNOWN;
+    endfunction
+
+    // A read of CONTROL settles HOLD when an earlier access left it open, since only a write or a core reset moves it.
+    function void hold_read(bit value, longint ack_cycle);
+      if (hold_mode != HOLD_UNKNOWN) return;
+      hold_mode = value ? HOLD_ON : HOLD_OFF;
+      hold_grace = ack_cycle + 1;
+    endfunction
+
+    function bit hold_blocks();
+      return hold_mode == HOLD_ON && cycle > hold_grace && cycle < hold_release_from;
+    endfunction
+
+    function bit hold_allowed(bit value, bit across_reset);
+      if (hold_mode == HOLD_UNKNOWN || (across_reset && hold_before_reset == HOLD_UNKNOWN)) return 1;
+      if (value == (hold_mode == HOLD_ON)) return 1;
+      return across_reset && value == (hold_before_reset == HOLD_ON);
+    endfunction
+
     // PENDING BOOKKEEPING
     function void pending_step(int tile, int step);
       int old_floor = pending_floor(tile);
@@ -500,6 +556,8 @@
       int expected = next_registration_seq(tile);
       count(CNT_REGISTRATIONS, 1, 1);
       not_alone(tile);
+      if (hold_blocks()) fail($sformatf("registration of tile %0d accepted %0d edges after HOLD was set and acknowledged", tile,
+                                        cycle - hold_grace + 1));
       if (tiles_near_limit > 0) fail($sformatf("registration of tile %0d accepted while a tile has 62 writes pending", tile));
       if (pending_floor(tile) == 0 && pinned_floor >= 56)  begin
         fail($sformatf("registration of tile %0d accepted with 56 tiles already pinned by writers", tile));
diff -ruN a/tb/dsfb_tb.sv b/tb/dsfb_tb.sv
--- a/tb/dsfb_tb.sv
+++ b/tb/dsfb_tb.sv
@@ -182,6 +182,11 @@
   int          be_stall_worst = 0;
   longint      tex_refused = 0;                   // cycles with a read offered and not taken
   longint      tex_idle = 0;                      // cycles with no read offered
+  bit          ready_reported = 0;                // rast_ready seen high under HOLD once
+  bit          hold_watch = 0;                    // logs the edges below
+  longint      registration_edges [$];
+  longint      ready_high_edges [$];
+  longint      ready_low_edges [$];
 
   // REGISTER SIDE STATE
   typedef struct {
@@ -225,8 +230,8 @@
   endfunction
 
   function bit bench_idle();
-    return model.outstanding == 0 && model.pinned_floor == 0 && !rast_valid && !be_valid && !tex_req_valid &&
-           l2_quiet() && be_queue.size() == 0;
+    return model.outstanding == 0 && model.pinned_floor == 0 && (!rast_valid || model.hold_blocks()) && !be_valid &&
+           !tex_req_valid && l2_quiet() && be_queue.size() == 0;
   endfunction
 
   // ID POOL
@@ -305,8 +310,17 @@
     end
 
     // registrations
+    if (rast_ready && model.hold_blocks() && !ready_reported) begin
+      fail($sformatf("rast_ready is high %0d edges after the write that set HOLD was acknowledged", cycle - model.hold_grace + 1));
+      ready_reported = 1;
+    end
+    if (hold_watch) begin
+      if (rast_ready) ready_high_edges.push_back(cycle);
+      else ready_low_edges.push_back(cycle);
+    end
     if (rast_valid && rast_ready) begin
       int applied = model.accept_registration(rast_data);
+      if (hold_watch) registration_edges.push_back(cycle);
       registrations_accepted++;
       last_registration_accept = cycle;
       last_activity = cycle;
@@ -336,9 +350,10 @@
     if (l2_req_valid || l2_evict_valid || l2_fill_valid) last_activity = cycle;
     if (bench_idle()) last_bench_idle = cycle;
 
-    // With the block idle, its ingress readys are high.
+    // With the block idle, its ingress readys are high, rast_ready only while HOLD is surely clear.
     if (cycle - last_activity > 400 && cycle > core_release_edge + 400 && !flush_requested && !flush_maybe && bench_idle() &&
-        rast_queue.size() == 0 && tex_queue.size() == 0 && !(rast_ready && be_ready && tex_req_ready)) begin
+        rast_queue.size() == 0 && tex_queue.size() == 0 &&
+        !((rast_ready || hold_possible()) && be_ready && tex_req_ready)) begin
       fail($sformatf("the block has been quiet for %0d cycles but a ready is low (rast %b be %b tex %b)", cycle - last_activity,
                      rast_ready, be_ready, tex_req_ready));
       last_activity = cycle;
@@ -464,6 +479,7 @@
               reg_request_core = cycle;
               reg_reset_during = 0;
               if (reg_pending.write && reg_pending.addr == 8'h02 && reg_pending.data[0]) flush_begins(cycle);
+              if (reg_pending.write && reg_pending.addr == 8'h02) model.hold_write_started(reg_pending.data[2], cycle);
               // the edge after this one samples the request first
               reg_ack_limit = reg_cycle + 1 + ((reg_cycle + 1 - reg_release_edge < 10) ? 10 : 8);
               reg_state = REG_WAIT_ACK;
@@ -525,6 +541,14 @@
     end
     if (addr == 8'h02 && data[0]) flush_maybe = 1;
     if (addr == 8'h02) model.freeze_maybe_written(data[1], reg_request_core, COUNTER_LAG);
+    if (addr == 8'h02 && hold_kept_clear(reg_request_core)) model.hold_written(0, cycle);
+    else if (addr == 8'h02) model.hold_maybe_written(data[2]);
+  endfunction
+
+  // HOLD is 0 while INIT_DONE is 0, so a CONTROL write that can only have been applied in a core reset or in the clear
+  // after it leaves HOLD at 0.
+  function bit hold_kept_clear(longint request_cycle);
+    return core_in_reset || (core_resets > 0 && (core_reset_edge >= request_cycle || cycle < core_release_edge + 128));
   endfunction
 
   // A CONTROL write that the core may have served just before the reset can be served again after it.
@@ -534,6 +558,12 @@
     end
   endfunction
 
+  // HOLD may be 1 when the bench does not know it clear, or while a CONTROL write that sets it is in progress.
+  function bit hold_possible();
+    return model.hold_mode != HOLD_OFF || (reg_state != REG_IDLE && reg_pending.write && reg_pending.addr == 8'h02 &&
+                                           reg_pending.data[2]);
+  endfunction
+
   // The flush may start at any core edge of the access, so the reference takes it from the request.
   function void flush_begins(longint from);
     if (!flush_requested || !model.flush_active) begin
@@ -552,7 +582,19 @@
     if (request.write) begin
       if (request.addr >= 8'h08 && request.addr <= 8'h0E) model.counter_cleared(int'(request.addr) - 8, from, COUNTER_LAG);
       if (request.addr == 8'h04) model.clear_errors(request.data[4:0]);
-      if (request.addr == 8'h02) model.freeze_written(request.data[1], from, COUNTER_LAG);
+      // A CONTROL write acknowledged after a core reset that began during it may have been applied before the reset
+      // alone, or again after it. It sets HOLD only when applied with INIT_DONE at 1, which is open for a request made
+      // shortly before edge q+141.
+      if (request.addr == 8'h02 && core_resets > 0 && core_reset_edge >= reg_request_core) begin
+        model.freeze_maybe_written(request.data[1], from, COUNTER_LAG);
+      end else if (request.addr == 8'h02) begin
+        model.freeze_written(request.data[1], from, COUNTER_LAG);
+      end
+      if (request.addr == 8'h02 && hold_kept_clear(reg_request_core)) model.hold_written(0, cycle);
+      else if (request.addr == 8'h02 && core_resets > 0 && reg_request_core < core_release_edge + 141) begin
+        if (request.data[2]) model.hold_maybe_written(1);
+        else model.hold_written(0, cycle);
+      end else if (request.addr == 8'h02) model.hold_written(request.data[2], cycle);
       if (request.addr == 8'h02 && request.data[0]) begin
         flush_requested = 1;
         if (!model.flush_active) flush_begins(from);
@@ -568,7 +610,7 @@
   function void check_register_across_reset(logic [7:0] addr, logic [31:0] data);
     case (addr)
       8'h00, 8'h01: check_register(addr, data, cycle);
-      8'h02: if (data[31:2] != 0 || data[0] !== 0 || !model.freeze_allowed(data[1], 1)) begin
+      8'h02: if (data[31:3] != 0 || data[0] !== 0 || !model.freeze_allowed(data[1], 1) || !model.hold_allowed(data[2], 1)) begin
         fail($sformatf("CONTROL reads %h across a core reset", data));
       end
       8'h04: if ((data[4:0] & ~(model.bits_before_reset | model.error_bits)) != 0 || data[31:5] != 0) begin
@@ -592,8 +634,11 @@
         logic [31:0] expected = {8'd0, 8'd56, 8'd64, 8'(dsfb_pkg::SB_DEPTH)};
         if (data !== expected) fail($sformatf("CONFIG reads %h, expected %h", data, expected));
       end
-      8'h02: if (data[31:2] != 0 || data[0] !== 0 || !model.freeze_allowed(data[1], 0)) begin
-        fail($sformatf("CONTROL reads %h with FREEZE %0s", data, (model.freeze_mode == FREEZE_ON) ? "set" : "clear"));
+      8'h02: if (data[31:3] != 0 || data[0] !== 0 || !model.freeze_allowed(data[1], 0) || !model.hold_allowed(data[2], 0)) begin
+        fail($sformatf("CONTROL reads %h with FREEZE %0s and HOLD %0s", data, (model.freeze_mode == FREEZE_ON) ? "set" : "clear",
+                       (model.hold_mode == HOLD_ON) ? "set" : "clear"));
+      end else begin
+        model.hold_read(data[2], cycle);
       end
       8'h03: check_status(data, from);
       8'h04: begin
@@ -2564,10 +2609,10 @@
     end while (status[1]);
   endtask
 
-  task automatic expect_control(bit freeze, string when);
+  task automatic expect_control(bit freeze, string when, input bit hold = 0);
     logic [31:0] value;
     reg_read(8'h02, value);
-    if (value !== {30'd0, freeze, 1'b0}) fail($sformatf("CONTROL reads %h %s, expected %h", value, when, {30'd0, freeze, 1'b0}));
+    if (value !== {29'd0, hold, freeze, 1'b0}) fail($sformatf("CONTROL reads %h %s, expected %h", value, when, {29'd0, hold, freeze, 1'b0}));
   endtask
 
   task automatic read_counters(output longint values [COUNTERS]);
@@ -2865,9 +2910,13 @@
     expect_counters(total, "just after FREEZE was set");
     freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
     flush_counted(32'hFFFF_FFFF, ignored);
-    expect_control(1, "after a flush write with every bit set");
+    expect_control(1, "after a flush write with every bit set", 1);
     expect_counters(total, "after traffic while frozen");
 
+    // HOLD came with every bit set and stops the registrations below, so it is cleared with FREEZE kept
+    control_write(32'h2, from, to);
+    expect_control(1, "after HOLD was cleared with FREEZE kept");
+
     // cleared while frozen during traffic, then a flush write that clears FREEZE, whose evictions count
     fork
       freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
@@ -2888,7 +2937,7 @@
     freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
     add_counts(total, added);
     flush_counted(32'hFFFF_FFFD, total);
-    expect_control(0, "after a flush write with every bit but FREEZE set");
+    expect_control(0, "after a flush write with every bit but FREEZE set", 1);
     expect_counters(total, "after FREEZE was cleared");
 
     // register-port reset while frozen, with a read of READS raised at the first edge after it
@@ -2930,23 +2979,531 @@
     final_checks();
   endtask
 
-  task automatic run_test();
-    case (test_name)
-      "workload":   begin watchdog_cycles = 60000;  test_workload();   end
-      "latency":    begin watchdog_cycles = 30000;  test_latency();    end
-      "stalls":     begin watchdog_cycles = 60000;  test_stalls();     end
-      "overflow":   begin watchdog_cycles = 60000;  test_overflow();   end
-      "fill_evict": begin watchdog_cycles = 80000;  test_fill_evict(); end
-      "bank":       begin watchdog_cycles = 60000;  test_bank();       end
-      "errors":     begin watchdog_cycles = 60000;  test_errors();     end
-      "regport":    begin watchdog_cycles = 80000;  test_regport();    end
-      "resets":     begin watchdog_cycles = 120000; test_resets();     end
-      "random":     begin watchdog_cycles = 80000;  test_random();     end
-      "freeze":     begin watchdog_cycles = 60000;  test_freeze();     end
-      default: fail($sformatf("unknown test %s", test_name));
+  // REGISTRATION HOLD
+  bit          hold_streaming = 0;
+  bit          stream_registrations = 1;
+  bit          stream_reads = 1;
+
+  task automatic stream_traffic();
+    while (hold_streaming) begin
+      step();
+      while (stream_registrations && rast_queue.size() < 6) push_fragments();
+      while (stream_reads && tex_queue.size() < 6) push_read();
+    end
+  endtask
+
+  function void start_hold_watch();
+    registration_edges.delete();
+    ready_high_edges.delete();
+    ready_low_edges.delete();
+    hold_watch = 1;
+  endfunction
+
+  // First logged edge at or after an edge, or -1.
+  function longint first_from(longint edges [$], longint from);
+    foreach (edges[index]) if (edges[index] >= from) return edges[index];
+    return -1;
+  endfunction
+
+  function int edges_between(longint edges [$], longint first, longint last);
+    int found = 0;
+    foreach (edges[index]) if (edges[index] >= first && edges[index] <= last) found++;
+    return found;
+  endfunction
+
+  // A write that clears HOLD applies at an edge E from `from` to to - 1, and rast_ready may then be sampled high from
+  // E+2. A registration held on the port goes at the first edge with ready high, so by to + 1 when nothing else
+  // holds the ready low.
+  function void check_release(longint from, longint to, string when);
+    longint released = first_from(ready_high_edges, from);
+    longint taken = first_from(registration_edges, from);
+    if (released < 0) begin
+      fail($sformatf("rast_ready did not rise %s, expected from edge %0d to %0d", when, from + 2, to + 1));
+    end else if (released < from + 2 || released > to + 1) begin
+      fail($sformatf("rast_ready rose at edge %0d %s, expected from %0d to %0d", released, when, from + 2, to + 1));
+    end else if (taken != released) begin
+      fail($sformatf("the held registration was taken at edge %0d %s, the first edge with rast_ready high was %0d", taken, when,
+                     released));
+    end
+  endfunction
+
+  task automatic wait_flush_done(int limit = 20000);
+    logic [31:0] status;
+    longint start = cycle;
+    do begin
+      reg_read(8'h03, status);
+      if (cycle - start > limit) begin
+        fail("STATUS.FLUSH_BUSY did not fall");
+        break;
+      end
+    end while (status[1]);
+  endtask
+
+  // Registrations are offered and taken in every cycle on one tile, so rast_ready falls only for HOLD: the first edge
+  // that samples it low is E+2 for the edge E that applied the write, at the latest.
+  task automatic hold_mid_traffic(int tile, int rounds);
+    profile_t value = default_profile();
+    int both = 0;
+    value.tiles_base = tile;
+    value.tiles_span = 1;
+    value.active = 1;
+    value.visit = 1000000;
+    value.recent_percent = 0;
+    value.far_percent = 0;
+    value.wait_percent = 0;
+    value.write_delay_min = 12;
+    value.write_delay_max = 12;
+    value.lag_max = 4;
+    start_profile(value);
+    hold_streaming = 1;
+    fork
+      stream_traffic();
+      begin
+        step(200);
+        for (int round = 0; round < rounds; round++) begin
+          longint from;
+          longint to;
+          longint fell;
+          int late;
+          step(rng.range(10, 40));
+          start_hold_watch();
+
+          // set
+          control_write(32'h4, from, to);
+          step(rng.range(60, 160));
+          fell = first_from(ready_low_edges, from);
+          late = 0;
+          foreach (registration_edges[index]) if (registration_edges[index] >= fell) late++;
+          if (fell < from + 1 || fell > to + 1) begin
+            fail($sformatf("rast_ready fell at edge %0d for a HOLD write between edges %0d and %0d", fell, from, to));
+          end
+          if (late != 0) fail($sformatf("%0d registrations taken after rast_ready fell for HOLD", late));
+          if (first_from(ready_high_edges, fell) >= 0) fail("rast_ready rose again while HOLD was 1");
+          if (edges_between(registration_edges, fell - 2, fell - 1) == 2) both++;
+          if (!rast_valid) fail("no registration held on the port during the hold");
+
+          // clear
+          start_hold_watch();
+          control_write(32'h0, from, to);
+          step(20);
+          check_release(from, to, "after HOLD was cleared in mid-traffic");
+          hold_watch = 0;
+        end
+        hold_streaming = 0;
+      end
+    join
+    $display("hold: registrations at both edges before the ready fell in %0d of %0d rounds", both, rounds);
+    drain();
+    check_errors(5'b0);
+  endtask
+
+  // Set in mid-traffic, drained to IDLE with a registration held on the port, flushed with HOLD kept, released, and the
+  // throughput measured again as in the workload run.
+  task automatic hold_surface(int tiles_base);
+    profile_t value = default_profile();
+    real    before_rate;
+    longint from;
+    longint to;
+    longint start;
+    longint window_start;
+    longint registrations_start;
+    longint writes_start;
+    longint reads_start;
+    real    registration_rate;
+    real    write_rate;
+    real    read_rate;
+    logic [31:0] status;
+    int     tile;
+    int     version;
+    l2.latency_min = 20;
+    l2.latency_max = 40;
+    value.tiles_base = tiles_base;
+    start_profile(value);
+    stream_registrations = 1;
+    stream_reads = 1;
+    hold_streaming = 1;
+    fork
+      stream_traffic();
+      begin
+        step(2000);
+        window_start = cycle;
+        registrations_start = registrations_accepted;
+        step(3000);
+        before_rate = real'(registrations_accepted - registrations_start) / real'(cycle - window_start);
+
+        // set with registrations on the port
+        while (!rast_valid) step();
+        start_hold_watch();
+        control_write(32'h4, from, to);
+        expect_control(0, "after HOLD was set in mid-traffic", 1);
+        stream_reads = 0;
+
+        // drain: the writes of registrations taken before the hold go on and retire
+        start = cycle;
+        while ((be_queue.size() != 0 || be_valid || model.outstanding != 0 || tex_queue.size() != 0 || tex_req_valid) &&
+               cycle - start < 20000) step();
+        if (model.pinned_floor != 0) fail($sformatf("%0d tiles still wait for writes under HOLD", model.pinned_floor));
+        repeat (50) begin
+          reg_read(8'h03, status);
+          if (status[2]) break;
+        end
+        if (!status[2]) fail("STATUS.IDLE never rose under HOLD");
+        else if (cycle > last_write_accept) model.all_retired();
+        if (!rast_valid) fail("the registration held on the port was dropped");
+        if (first_from(registration_edges, to + 1) >= 0) fail("a registration was taken under HOLD");
+        hold_watch = 0;
+
+        // surface write-back with HOLD kept
+        reg_write_word(8'h02, 32'h5);
+        wait_flush_done();
+        wait_l2_quiet(16);
+        model.check_l2_current();
+        expect_control(0, "after the flush under HOLD", 1);
+
+        // a read of the version held on the port is not registered, so it is served at once as a window error
+        tile = rast_current.tile;
+        version = (model.registered[tile] + 1) % SEQ_MOD;
+        read(tile, rast_current.quad, VERSION_REGISTERED, -1);
+        wait_reads(2000);
+        check_errors(5'b10000, info_word(4, version, tile));
+        reg_write_word(8'h04, 32'h10);
+
+        // release, then the workload figure again
+        stream_reads = 1;
+        start_hold_watch();
+        control_write(32'h0, from, to);
+        step(20);
+        check_release(from, to, "after the surface write-back");
+        hold_watch = 0;
+        step(500);
+        window_start = cycle;
+        registrations_start = registrations_accepted;
+        writes_start = writes_accepted;
+        reads_start = reads_accepted;
+        step(3000);
+        registration_rate = real'(registrations_accepted - registrations_start) / real'(cycle - window_start);
+        write_rate = real'(writes_accepted - writes_start) / real'(cycle - window_start);
+        read_rate = real'(reads_accepted - reads_start) / real'(cycle - window_start);
+        hold_streaming = 0;
+      end
+    join
+    $display("hold: %.3f registrations a cycle before the hold", before_rate);
+    $display("FIGURE release_registrations_per_cycle %.3f", registration_rate);
+    $display("FIGURE release_write_quads_per_cycle %.3f", write_rate);
+    $display("FIGURE release_read_quads_per_cycle %.3f", read_rate);
+    if (registration_rate < 0.9 || write_rate < 0.9 || read_rate < 0.9) begin
+      fail($sformatf("after the release only %.3f registrations, %.3f writes and %.3f reads a cycle", registration_rate,
+                     write_rate, read_rate));
+    end
+    drain();
+  endtask
+
+  // HOLD reads back in bit 2 and is loaded from bit 2 alone by every CONTROL write. Each write is followed by a
+  // registration, which is taken at once when HOLD is 0 and waits on the port when it is 1.
+  task automatic hold_read_back(int first_tile);
+    logic [31:0] words [] = '{32'h2, 32'h8, 32'hFFFF_FFFB, 32'h4, 32'h6, 32'hC, 32'hFFFF_FFFF, 32'h3, 32'h0};
+    logic [31:0] status;
+    longint from;
+    longint to;
+    longint mark;
+    int tile = first_tile + 16;
+
+    // HOLD alone
+    prepare_tiles(first_tile, 16);
+    settle();
+    clear_counters();
+    control_write(32'h4, from, to);
+    expect_control(0, "after HOLD was set", 1);
+    mark = registrations_accepted;
+    register(tile, 0, 4'hF, 2);
+    step(200);
+    if (registrations_accepted != mark || !rast_valid) fail("a registration was taken with HOLD set");
+
+    // FLUSH, FREEZE and HOLD in one write, each as if written alone
+    reg_write_word(8'h02, 32'h7);
+    reg_read(8'h03, status);
+    if (!status[1]) fail("STATUS.FLUSH_BUSY reads 0 after a write of FLUSH, FREEZE and HOLD with dirty tiles");
+    wait_flush_done();
+    wait_l2_quiet(16);
+    model.check_l2_current();
+    expect_control(1, "after a write of FLUSH, FREEZE and HOLD", 1);
+    expect_counter(8'h0D, 0, "EVICTIONS of a flush written with FREEZE");
+    if (registrations_accepted != mark) fail("a registration was taken during a flush written with HOLD");
+
+    // cleared by a flush write that keeps FREEZE
+    start_hold_watch();
+    control_write(32'h3, from, to);
+    step(20);
+    check_release(from, to, "after a flush write that kept FREEZE and cleared HOLD");
+    hold_watch = 0;
+    wait_flush_done();
+    expect_control(1, "after a flush write that kept FREEZE and cleared HOLD", 0);
+    drain(16);
+
+    // every bit pattern
+    foreach (words[index]) begin
+      bit hold = words[index][2];
+      control_write(words[index], from, to);
+      if (words[index][0]) wait_flush_done();
+      expect_control(words[index][1], $sformatf("after a write of %h", words[index]), hold);
+      mark = registrations_accepted;
+      register(tile, index & 15, 4'hF, 2);
+      step(60);
+      if (hold && registrations_accepted != mark) fail($sformatf("a registration was taken after a write of %h", words[index]));
+      if (!hold && registrations_accepted == mark) begin
+        fail($sformatf("no registration was taken within 60 cycles of a write of %h", words[index]));
+      end
+    end
+    drain(16);
+    clear_counters();
+  endtask
+
+  // Each reset alone and both together with HOLD set, with a register access raised as each ends and a registration
+  // held on the port through it.
+  task automatic hold_resets(int tile);
+    int both_offsets [] = '{8, 18, 24, 30};
+    logic [31:0] value;
+    longint from;
+    longint to;
+    longint mark;
+
+    // core reset: HOLD cleared, and the held registration taken as the ports open
+    control_write(32'h4, from, to);
+    mark = registrations_accepted;
+    fork
+      access_after_core_reset(0, 8'h02, 0, value);
+      begin
+        wait (!rst_n);
+        wait (rst_n);
+        register(tile, 1, 4'hF, 2);
+      end
+    join
+    if (value !== 32'h0) fail($sformatf("CONTROL reads %h in the first access after a core reset with HOLD set", value));
+    while (registrations_accepted == mark && cycle < core_release_edge + 400) step();
+    if (last_registration_accept < core_release_edge + 130 || last_registration_accept > core_release_edge + 140) begin
+      fail($sformatf("the first registration after a core reset with HOLD set was taken at edge q+%0d",
+                     last_registration_accept - core_release_edge));
+    end
+    drain(16);
+
+    // a write of FREEZE and HOLD in the first access after a core reset is applied during the clear, so it sets FREEZE
+    // and leaves HOLD at 0
+    mark = registrations_accepted;
+    fork
+      access_after_core_reset(1, 8'h02, 32'h6, value);
+      begin
+        wait (!rst_n);
+        wait (rst_n);
+        register(tile, 4, 4'hF, 2);
+      end
+    join
+    while (registrations_accepted == mark && cycle < core_release_edge + 400) step();
+    if (last_registration_accept < core_release_edge + 130 || last_registration_accept > core_release_edge + 140) begin
+      fail($sformatf("the first registration after HOLD was written during the clear was taken at edge q+%0d",
+                     last_registration_accept - core_release_edge));
+    end
+    expect_control(1, "after FREEZE and HOLD were written in the first access after a core reset", 0);
+    drain(16);
+
+    // HOLD written once INIT_DONE reads 1 takes effect
+    core_reset(32);
+    do reg_read(8'h03, value); while (!value[0] && cycle < core_release_edge + 1000);
+    control_write(32'h6, from, to);
+    expect_control(1, "after HOLD was written once INIT_DONE read 1", 1);
+    mark = registrations_accepted;
+    register(tile, 5, 4'hF, 2);
+    step(100);
+    if (registrations_accepted != mark) fail("a registration was taken with HOLD written once INIT_DONE read 1");
+    start_hold_watch();
+    control_write(32'h0, from, to);
+    step(20);
+    check_release(from, to, "after a clear of HOLD written once INIT_DONE read 1");
+    hold_watch = 0;
+    drain(16);
+
+    // register-port reset: HOLD kept, read back at the first edge after it
+    control_write(32'h4, from, to);
+    mark = registrations_accepted;
+    register(tile, 2, 4'hF, 2);
+    step(40);
+    access_after_register_reset(0, 8'h02, 0, value);
+    if (value !== 32'h4) fail($sformatf("CONTROL reads %h in the first access after a register-port reset, expected HOLD", value));
+    step(100);
+    if (registrations_accepted != mark) fail("a registration was taken through a register-port reset with HOLD set");
+
+    // a clear at the first edge after another register-port reset lets the held registration go
+    start_hold_watch();
+    access_after_register_reset(1, 8'h02, 32'h0, value);
+    step(20);
+    check_release(reg_sample_core, reg_ack_core, "after a clear at the first edge after a register-port reset");
+    hold_watch = 0;
+    drain(16);
+
+    // both resets
+    control_write(32'h4, from, to);
+    mark = registrations_accepted;
+    fork
+      register_reset(4);
+      access_after_core_reset(0, 8'h02, 0, value);
+      begin
+        wait (!rst_n);
+        wait (rst_n);
+        register(tile, 3, 4'hF, 2);
+      end
+    join
+    if (value !== 32'h0) fail($sformatf("CONTROL reads %h in the first access after both resets with HOLD set", value));
+    while (registrations_accepted == mark && cycle < core_release_edge + 400) step();
+    if (last_registration_accept < core_release_edge + 130 || last_registration_accept > core_release_edge + 140) begin
+      fail($sformatf("the first registration after both resets with HOLD set was taken at edge q+%0d",
+                     last_registration_accept - core_release_edge));
+    end
+    drain(16);
+
+    // both resets during a write of HOLD, before, at and after the edge that can apply it
+    foreach (both_offsets[index]) begin
+      mark = registrations_accepted;
+      fork
+        reg_write_word(8'h02, 32'h4);
+        begin
+          @(negedge reg_clk);
+          @(posedge reg_clk);
+          step(both_offsets[index]);
+          fork
+            core_reset(32);
+            register_reset(4);
+          join
+        end
+        begin
+          wait (!rst_n);
+          wait (rst_n);
+          register(tile, 6 + index, 4'hF, 2);
+        end
+      join
+      while (registrations_accepted == mark && cycle < core_release_edge + 400) step();
+      if (last_registration_accept < core_release_edge + 130 || last_registration_accept > core_release_edge + 140) begin
+        fail($sformatf("the first registration after both resets %0d cycles into a write of HOLD was taken at edge q+%0d",
+                       both_offsets[index], last_registration_accept - core_release_edge));
+      end
+      expect_control(0, $sformatf("after both resets %0d cycles into a write of HOLD", both_offsets[index]), 0);
+      drain(16);
+    end
+  endtask
+
+  // A write of FREEZE and HOLD with a core reset started at each offset from its request. rast_ready seen low before
+  // the reset shows that the write was applied then, and FREEZE read as 1 after the reset shows that it was applied
+  // after it, so both together show a write applied again. Whichever way it went, HOLD is 0 after the reset and a
+  // registration held on the port from edge q is taken as the ports open.
+  task automatic hold_replay(int tile, int first_offset, int last_offset);
+    int replayed = 0;
+    int before_only = 0;
+    int after_only = 0;
+    int neither = 0;
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      logic [31:0] value;
+      longint from;
+      longint to;
+      longint mark = registrations_accepted;
+      bit fell;
+      wait_open();
+      start_hold_watch();
+      fork
+        reg_write_word(8'h02, 32'h6);
+        begin
+          @(negedge reg_clk);
+          @(posedge reg_clk);
+          step(offset);
+          core_reset(32);
+        end
+        begin
+          wait (!rst_n);
+          wait (rst_n);
+          register(tile, offset & 15, 4'hF, 2);
+        end
+      join
+      fell = first_from(ready_low_edges, 0) >= 0 && first_from(ready_low_edges, 0) < core_reset_edge;
+      hold_watch = 0;
+      while (registrations_accepted == mark && cycle < core_release_edge + 400) step();
+      if (last_registration_accept < core_release_edge + 130 || last_registration_accept > core_release_edge + 140) begin
+        fail($sformatf("the first registration after a core reset %0d cycles into a write of FREEZE and HOLD was taken at edge q+%0d",
+                       offset, last_registration_accept - core_release_edge));
+      end
+      reg_read(8'h02, value);
+      if (value[2]) fail($sformatf("CONTROL reads %h after a core reset %0d cycles into a write of FREEZE and HOLD", value, offset));
+      else if (value[1] && fell) replayed++;
+      else if (fell) before_only++;
+      else if (value[1]) after_only++;
+      else neither++;
+      control_write(32'h0, from, to);
+      drain(16);
+    end
+    $display("hold: a write of FREEZE and HOLD with a core reset at %0d offsets: %0d replayed, %0d applied before the reset only, %0d after it only, %0d seen neither way",
+             last_offset - first_offset + 1, replayed, before_only, after_only, neither);
+    if (replayed == 0) fail("no offset of the core reset gave a replayed CONTROL write, so that outcome went unchecked");
+  endtask
+
+  task automatic test_hold();
+    wait_open();
+    expect_control(0, "before HOLD was written");
+    hold_read_back(1100);
+    hold_mid_traffic(1999, 8);
+    hold_surface(0);
+    hold_resets(1300);
+    hold_replay(1310, 10, 48);
+    final_checks();
+  endtask
+
+  function longint test_budget(string name);
+    case (name)
+      "workload":   return 60000;
+      "latency":    return 30000;
+      "stalls":     return 60000;
+      "overflow":   return 60000;
+      "fill_evict": return 80000;
+      "bank":       return 60000;
+      "errors":     return 60000;
+      "regport":    return 80000;
+      "resets":     return 120000;
+      "random":     return 80000;
+      "freeze":     return 60000;
+      "hold":       return 80000;
+      default:      return 0;
+    endcase
+  endfunction
+
+  task automatic run_one(string name);
+    case (name)
+      "workload":   test_workload();
+      "latency":    test_latency();
+      "stalls":     test_stalls();
+      "overflow":   test_overflow();
+      "fill_evict": test_fill_evict();
+      "bank":       test_bank();
+      "errors":     test_errors();
+      "regport":    test_regport();
+      "resets":     test_resets();
+      "random":     test_random();
+      "freeze":     test_freeze();
+      "hold":       test_hold();
+      default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
+  // +test=freeze+hold runs the two tests one after the other in one simulation, since the sign-off takes twelve runs
+  // at most.
+  task automatic run_test();
+    string names [$];
+    int start = 0;
+    for (int index = 0; index <= test_name.len(); index++) begin
+      if (index == test_name.len() || test_name.getc(index) == "+") begin
+        names.push_back(test_name.substr(start, index - 1));
+        start = index + 1;
+      end
+    end
+    watchdog_cycles = 0;
+    foreach (names[index]) watchdog_cycles += test_budget(names[index]);
+    foreach (names[index]) run_one(names[index]);
+  endtask
+
   // RUN CONTROL
   initial begin
     real high_ns;
