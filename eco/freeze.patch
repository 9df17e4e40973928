diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=regport",
       "+test=resets",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=freeze"
     ]
   },
   "spec": "doc/interface.rst",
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
diff -ruN a/tb/dsfb_ref.sv b/tb/dsfb_ref.sv
--- a/tb/dsfb_ref.sv
+++ b/tb/dsfb_ref.sv
@@ -27,6 +27,11 @@
   localparam int CNT_EVICTIONS     = 5;
   localparam int CNT_OVERFLOWS     = 6;
 
+  // CONTROL.FREEZE AS KNOWN TO THE BENCH
+  localparam int FREEZE_OFF     = 0;
+  localparam int FREEZE_ON      = 1;
+  localparam int FREEZE_UNKNOWN = 2;
+
   typedef logic [127:0] quad_t;
   typedef logic [255:0] beat_t;
 
@@ -160,6 +165,13 @@
     longint          before_reset [COUNTERS];   // counts at the last core reset
     bit [4:0]        bits_before_reset;
 
+    // counter freeze
+    int              freeze_mode;
+    int              freeze_before_reset;
+    longint          count_withheld [COUNTERS]; // possible counts kept out of count_high while frozen
+    longint          ring_withheld [COUNTERS][RING];
+    longint          withheld_taken [COUNTERS];
+
     // error register
     error_event_t    events [$];              // since ERROR was last all clear
     bit [4:0]        error_bits;              // raised and not cleared
@@ -172,6 +184,7 @@
       failures = 0;
       quiet = 0;
       flush_active = 0;
+      freeze_mode = FREEZE_OFF;
       core_reset();
     endfunction
 
@@ -252,6 +265,8 @@
     function void core_reset();
       for (int index = 0; index < COUNTERS; index++) before_reset[index] = count_high[index] - clear_low[index];
       bits_before_reset = error_bits;
+      freeze_before_reset = freeze_mode;
+      freeze_mode = FREEZE_OFF;
       base = l2_memory;
       history.delete();
       for (int tile = 0; tile < TILES; tile++) begin
@@ -277,9 +292,12 @@
         count_high[index] = 0;
         clear_low[index] = 0;
         clear_high[index] = 0;
+        count_withheld[index] = 0;
+        withheld_taken[index] = 0;
         for (int slot = 0; slot < RING; slot++) begin
           ring_low[index][slot] = 0;
           ring_high[index][slot] = 0;
+          ring_withheld[index][slot] = 0;
         end
       end
       events.delete();
@@ -293,6 +311,7 @@
       for (int index = 0; index < COUNTERS; index++) begin
         ring_low[index][int'(now % RING)] = count_low[index];
         ring_high[index][int'(now % RING)] = count_high[index];
+        ring_withheld[index][int'(now % RING)] = count_withheld[index];
       end
     endfunction
 
@@ -378,9 +397,13 @@
     endfunction
 
     // COUNTERS
+    // A read's first wait or overflow join can come long after its acceptance, once counting has resumed, so
+    // STALLS and OVERFLOWS keep their high counts while frozen.
     function void count(int index, int low_step, int high_step);
-      count_low[index] += low_step;
-      count_high[index] += high_step;
+      bit late = index == CNT_STALLS || index == CNT_OVERFLOWS;
+      if (freeze_mode == FREEZE_OFF) count_low[index] += low_step;
+      if (freeze_mode != FREEZE_ON || late) count_high[index] += high_step;
+      else count_withheld[index] += high_step;
     endfunction
 
     function longint lagged_low(int index, longint at);
@@ -408,6 +431,43 @@
       clear_high[index] = count_high[index];
     endfunction
 
+    // FREEZE
+    // A CONTROL write changes FREEZE at one core edge of its access, and an event counts up to lag cycles after its
+    // own edge, so every event from lag cycles before the request up to now may or may not have counted.
+    function void freeze_written(bit value, longint request_cycle, int lag);
+      int mode = value ? FREEZE_ON : FREEZE_OFF;
+      if (mode != freeze_mode) freeze_uncertain(request_cycle - lag, mode);
+    endfunction
+
+    function void freeze_maybe_written(bit value, longint request_cycle, int lag);
+      int mode = value ? FREEZE_ON : FREEZE_OFF;
+      if (mode != freeze_mode) freeze_uncertain(request_cycle - lag, FREEZE_UNKNOWN);
+    endfunction
+
+    function void freeze_uncertain(longint from, int mode);
+      longint first;
+      if (from < 0) from = 0;
+      first = (cycle - from >= RING - 1) ? cycle - RING + 2 : from + 1;
+      for (int index = 0; index < COUNTERS; index++) begin
+        longint low_then = lagged_low(index, from);
+        longint withheld_then = (cycle - from >= RING - 1) ? 0 : ring_withheld[index][int'(from % RING)];
+        for (longint at = first; at <= cycle; at++) begin
+          if (ring_low[index][int'(at % RING)] > low_then) ring_low[index][int'(at % RING)] = low_then;
+        end
+        if (count_low[index] > low_then) count_low[index] = low_then;
+        if (withheld_then < withheld_taken[index]) withheld_then = withheld_taken[index];
+        if (count_withheld[index] > withheld_then) count_high[index] += count_withheld[index] - withheld_then;
+        withheld_taken[index] = count_withheld[index];
+      end
+      freeze_mode = mode;
+    endfunction
+
+    function bit freeze_allowed(bit value, bit across_reset);
+      if (freeze_mode == FREEZE_UNKNOWN || (across_reset && freeze_before_reset == FREEZE_UNKNOWN)) return 1;
+      if (value == (freeze_mode == FREEZE_ON)) return 1;
+      return across_reset && value == (freeze_before_reset == FREEZE_ON);
+    endfunction
+
     // PENDING BOOKKEEPING
     function void pending_step(int tile, int step);
       int old_floor = pending_floor(tile);
diff -ruN a/tb/dsfb_tb.sv b/tb/dsfb_tb.sv
--- a/tb/dsfb_tb.sv
+++ b/tb/dsfb_tb.sv
@@ -253,6 +253,7 @@
   // The neighbours share rst_n, so every transfer from edge p of a core reset is void on both sides.
   function void void_core();
     model.core_reset();
+    freeze_after_core_reset();
     be_queue.delete();
     reset_ids();
     flush_requested = 0;
@@ -523,6 +524,14 @@
       end
     end
     if (addr == 8'h02 && data[0]) flush_maybe = 1;
+    if (addr == 8'h02) model.freeze_maybe_written(data[1], reg_request_core, COUNTER_LAG);
+  endfunction
+
+  // A CONTROL write that the core may have served just before the reset can be served again after it.
+  function void freeze_after_core_reset();
+    if (reg_state != REG_IDLE && reg_pending.write && reg_pending.addr == 8'h02 && reg_pending.data[1]) begin
+      model.freeze_mode = FREEZE_UNKNOWN;
+    end
   endfunction
 
   // The flush may start at any core edge of the access, so the reference takes it from the request.
@@ -543,6 +552,7 @@
     if (request.write) begin
       if (request.addr >= 8'h08 && request.addr <= 8'h0E) model.counter_cleared(int'(request.addr) - 8, from, COUNTER_LAG);
       if (request.addr == 8'h04) model.clear_errors(request.data[4:0]);
+      if (request.addr == 8'h02) model.freeze_written(request.data[1], from, COUNTER_LAG);
       if (request.addr == 8'h02 && request.data[0]) begin
         flush_requested = 1;
         if (!model.flush_active) flush_begins(from);
@@ -557,7 +567,10 @@
   // A core reset during the access lets it take effect just before the reset or after it.
   function void check_register_across_reset(logic [7:0] addr, logic [31:0] data);
     case (addr)
-      8'h00, 8'h01, 8'h02: check_register(addr, data, cycle);
+      8'h00, 8'h01: check_register(addr, data, cycle);
+      8'h02: if (data[31:2] != 0 || data[0] !== 0 || !model.freeze_allowed(data[1], 1)) begin
+        fail($sformatf("CONTROL reads %h across a core reset", data));
+      end
       8'h04: if ((data[4:0] & ~(model.bits_before_reset | model.error_bits)) != 0 || data[31:5] != 0) begin
         fail($sformatf("ERROR reads %b across a core reset", data[4:0]));
       end
@@ -579,7 +592,9 @@
         logic [31:0] expected = {8'd0, 8'd56, 8'd64, 8'(dsfb_pkg::SB_DEPTH)};
         if (data !== expected) fail($sformatf("CONFIG reads %h, expected %h", data, expected));
       end
-      8'h02: if (data !== 0) fail($sformatf("CONTROL reads %h", data));
+      8'h02: if (data[31:2] != 0 || data[0] !== 0 || !model.freeze_allowed(data[1], 0)) begin
+        fail($sformatf("CONTROL reads %h with FREEZE %0s", data, (model.freeze_mode == FREEZE_ON) ? "set" : "clear"));
+      end
       8'h03: check_status(data, from);
       8'h04: begin
         bit [4:0] must;
@@ -2404,6 +2419,516 @@
     final_checks();
   endtask
 
+  // COUNTER FREEZE
+  // The event edges of each counter are logged for the bounds around a FREEZE write. A port event has one edge. A
+  // read that surely waits has its first wait, and its join of the overflow list, between acceptance and return.
+  typedef struct {
+    int     index;
+    longint first;
+    longint last;
+  } span_t;
+
+  localparam longint NOT_RETURNED = 64'd1 << 60;
+
+  bit          freeze_logging = 0;
+  bit          overflow_expected = 0;       // the scoreboard is full, so every waiting read joins the overflow list
+  bit          waiting_tiles [int];         // tiles whose reads surely wait
+  span_t       event_spans [$];
+  int          stall_span [IDS];
+  int          overflow_span [IDS];
+  int          evict_beats_seen = 0;
+  logic        reg_req_seen = 0;
+  logic        reg_ack_seen = 0;
+  longint      reg_sample_core = 0;         // core cycle at the reg_clk edge that first samples reg_req high
+  longint      reg_ack_core = 0;            // and at the one at which reg_ack is first high
+
+  function int log_event(int index, bit waits = 0);
+    span_t span;
+    span.index = index;
+    span.first = cycle;
+    span.last = waits ? NOT_RETURNED : cycle;
+    event_spans.push_back(span);
+    return event_spans.size() - 1;
+  endfunction
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      evict_beats_seen = 0;
+    end else begin
+      if (l2_evict_valid && l2_evict_ready) begin
+        evict_beats_seen = (evict_beats_seen + 1) % 8;
+        if (freeze_logging && evict_beats_seen == 0) void'(log_event(CNT_EVICTIONS));
+      end
+      if (freeze_logging) begin
+        if (tex_rsp_valid) begin
+          if (stall_span[tex_rsp_id] >= 0) event_spans[stall_span[tex_rsp_id]].last = cycle;
+          if (overflow_span[tex_rsp_id] >= 0) event_spans[overflow_span[tex_rsp_id]].last = cycle;
+          stall_span[tex_rsp_id] = -1;
+          overflow_span[tex_rsp_id] = -1;
+        end
+        if (tex_req_valid && tex_req_ready) begin
+          void'(log_event(CNT_READS));
+          if (waiting_tiles.exists(int'(tex_req_tile))) begin
+            stall_span[tex_req_id] = log_event(CNT_STALLS, 1);
+            if (overflow_expected) overflow_span[tex_req_id] = log_event(CNT_OVERFLOWS, 1);
+          end
+        end
+        if (be_valid && be_ready) void'(log_event(CNT_WRITES));
+        if (rast_valid && rast_ready) void'(log_event(CNT_REGISTRATIONS));
+        if (l2_req_valid && l2_req_ready) void'(log_event(CNT_FILLS));
+      end
+    end
+  end
+
+  always @(posedge reg_clk) begin
+    if (reg_req && !reg_req_seen) reg_sample_core = cycle;
+    if (reg_ack && !reg_ack_seen) reg_ack_core = cycle;
+    reg_req_seen = reg_req;
+    reg_ack_seen = reg_ack;
+  end
+
+  function void start_event_log();
+    event_spans.delete();
+    foreach (stall_span[id]) begin
+      stall_span[id] = -1;
+      overflow_span[id] = -1;
+    end
+    freeze_logging = 1;
+  endfunction
+
+  // An access changes FREEZE at one core edge from `from` to `to`, and an event is counted by COUNTER_LAG edges after
+  // its own. Before a set, events that surely counted and events that may have counted.
+  function void counted_before(int index, longint from, longint to, output longint must, output longint may);
+    must = 0;
+    may = 0;
+    foreach (event_spans[i]) begin
+      if (event_spans[i].index != index) continue;
+      if (event_spans[i].last + COUNTER_LAG <= from) must++;
+      if (event_spans[i].first <= to) may++;
+    end
+  endfunction
+
+  // After a clear, events that surely count and events that may count.
+  function void counted_after(int index, longint from, longint to, output longint must, output longint may);
+    must = 0;
+    may = 0;
+    foreach (event_spans[i]) begin
+      if (event_spans[i].index != index) continue;
+      if (event_spans[i].first > to) must++;
+      if (event_spans[i].last + COUNTER_LAG > from) may++;
+    end
+  endfunction
+
+  // Events that start from COUNTER_LAG edges before an access up to its last edge.
+  function int events_at(int index, longint from, longint to);
+    int found = 0;
+    foreach (event_spans[i]) begin
+      if (event_spans[i].index == index && event_spans[i].first > from - COUNTER_LAG && event_spans[i].first <= to) found++;
+    end
+    return found;
+  endfunction
+
+  function string counter_name(int index);
+    string names [COUNTERS] = '{"READS", "WRITES", "REGISTRATIONS", "STALLS", "FILLS", "EVICTIONS", "OVERFLOWS"};
+    return names[index];
+  endfunction
+
+  // A read that goes ahead of the queued ones.
+  function void urgent_read(int tile, int quad, int mode, int arg);
+    read_t item;
+    item.tile = tile;
+    item.quad = quad;
+    item.mode = mode;
+    item.arg = arg;
+    item.not_before = 0;
+    tex_queue.push_front(item);
+  endfunction
+
+  task automatic control_write(logic [31:0] data, output longint from, output longint to);
+    reg_write_word(8'h02, data);
+    from = reg_sample_core;
+    to = reg_ack_core;
+  endtask
+
+  task automatic control_flush(logic [31:0] data, int limit = 20000);
+    logic [31:0] status;
+    longint start = cycle;
+    reg_write_word(8'h02, data);
+    do begin
+      reg_read(8'h03, status);
+      if (cycle - start > limit) begin
+        fail("STATUS.FLUSH_BUSY did not fall");
+        break;
+      end
+    end while (status[1]);
+  endtask
+
+  task automatic expect_control(bit freeze, string when);
+    logic [31:0] value;
+    reg_read(8'h02, value);
+    if (value !== {30'd0, freeze, 1'b0}) fail($sformatf("CONTROL reads %h %s, expected %h", value, when, {30'd0, freeze, 1'b0}));
+  endtask
+
+  task automatic read_counters(output longint values [COUNTERS]);
+    for (int index = 0; index < COUNTERS; index++) begin
+      logic [31:0] value;
+      reg_read(8'(8 + index), value);
+      values[index] = longint'(value);
+    end
+  endtask
+
+  task automatic expect_counters(longint expected [COUNTERS], string when);
+    for (int index = 0; index < COUNTERS; index++) begin
+      expect_counter(8'(8 + index), expected[index], $sformatf("%s %s", counter_name(index), when));
+    end
+  endtask
+
+  function void port_counts(output longint values [COUNTERS]);
+    values = '{reads_accepted, writes_accepted, registrations_accepted, 0, l2.requests, l2.evictions_done, 0};
+  endfunction
+
+  // Each tile gets three registrations with their writes held back and then reads of the three versions, newest
+  // first, so that the scoreboard fills and the rest join the overflow list, as in the overflow run. Then come the
+  // writes and read misses of new tiles. Every read waits once.
+  task automatic freeze_traffic(int first, int tiles, int depth, int misses, inout int fresh_tile,
+                                output longint added [COUNTERS]);
+    longint marks [COUNTERS];
+    longint ends [COUNTERS];
+    int base [$];
+    port_counts(marks);
+    for (int tile = first; tile < first + tiles; tile++) begin
+      base.push_back(model.registered[tile]);
+      for (int index = 0; index < 3; index++) register_only(tile, index);
+    end
+    wait_registrations();
+    wait_l2_quiet(32);
+    for (int ahead = 3; ahead >= 1; ahead--) begin
+      for (int tile = first; tile < first + tiles; tile++) read(tile, 3 + ahead, VERSION_ABSOLUTE, base[tile - first] + ahead);
+    end
+    step(400);
+    if (model.outstanding != 3 * tiles) fail($sformatf("%0d of %0d reads of unwritten versions returned early",
+                                                       3 * tiles - model.outstanding, 3 * tiles));
+    for (int tile = first; tile < first + tiles; tile++) begin
+      for (int index = 0; index < 3; index++) send_write(tile, index);
+    end
+    wait_reads();
+    drain();
+    for (int index = 0; index < misses; index++) read(fresh_tile++, index & 15, VERSION_WRITTEN, 0);
+    wait_reads();
+    drain();
+    port_counts(ends);
+    foreach (added[index]) added[index] = ends[index] - marks[index];
+    added[CNT_STALLS] = 3 * tiles + misses;
+    added[CNT_OVERFLOWS] = 3 * tiles - depth;
+  endtask
+
+  // A write on each tile of a group, then reads of the committed versions and a few read misses, which alone wait.
+  task automatic light_traffic(int first, int tiles, int misses, inout int fresh_tile, output longint added [COUNTERS]);
+    longint marks [COUNTERS];
+    longint ends [COUNTERS];
+    port_counts(marks);
+    for (int tile = first; tile < first + tiles; tile++) register(tile, tile & 15, 4'hF, 2);
+    settle();
+    for (int index = 0; index < 24; index++) read(first + index % tiles, index & 15, VERSION_WRITTEN, 0);
+    for (int index = 0; index < misses; index++) read(fresh_tile++, index & 15, VERSION_WRITTEN, 0);
+    wait_reads();
+    drain();
+    port_counts(ends);
+    foreach (added[index]) added[index] = ends[index] - marks[index];
+    added[CNT_STALLS] = misses;
+    added[CNT_OVERFLOWS] = 0;
+  endtask
+
+  // The requester raises the access at the first reg_clk edge after rst_n rises.
+  task automatic access_after_core_reset(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] result);
+    fork
+      core_reset(32);
+      begin
+        wait (!rst_n);
+        wait (rst_n);
+        reg_pending.write = write;
+        reg_pending.addr = addr;
+        reg_pending.data = data;
+        reg_pending.check = 1;
+        reg_done = 0;
+        reg_start = 1;
+        while (!reg_done) @(negedge reg_clk);
+      end
+    join
+    result = reg_result;
+  endtask
+
+  // The request is set up during the reset, so the requester raises it at the first edge sampling reg_rst_n high.
+  task automatic access_after_register_reset(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] result);
+    fork
+      register_reset(4);
+      begin
+        wait (!reg_rst_n);
+        reg_pending.write = write;
+        reg_pending.addr = addr;
+        reg_pending.data = data;
+        reg_pending.check = 1;
+        reg_done = 0;
+        reg_start = 1;
+        wait (reg_rst_n);
+        @(negedge reg_clk);
+        if (reg_req !== 1) fail("the access after the register-port reset was not raised at the first edge");
+        while (!reg_done) @(negedge reg_clk);
+      end
+    join
+    result = reg_result;
+  endtask
+
+  // Traffic at every edge around a set and a clear of FREEZE: hits on four tiles, registrations and writes on eight
+  // others, flush evictions let go by the L2 as the access starts, read misses, and reads of versions held back on
+  // two pinned tiles. The scoreboard stays full, so the misses and the held reads join the overflow list.
+  task automatic freeze_windows(int first, int depth);
+    int hit_first = first;
+    int write_first = first + 4;
+    int pinned = first + 12;
+    int miss_tile = first + 16;
+    int held = 40;
+    int next_version [2] = '{depth + 1, 1};
+    int waits_left = 4;
+    int misses_left = 4;
+    bit streaming = 1;
+    longint set_from;
+    longint set_to;
+    longint clear_from;
+    longint clear_to;
+    longint from;
+    longint to;
+    longint frozen [COUNTERS];
+    longint again [COUNTERS];
+    longint final_count [COUNTERS];
+
+    // setup
+    prepare_tiles(hit_first, 12);
+    settle();
+    for (int index = 0; index < held; index++) begin
+      register_only(pinned, index & 15);
+      register_only(pinned + 1, index & 15);
+    end
+    wait_registrations();
+    wait_l2_quiet(32);
+    for (int version = 1; version <= depth; version++) read(pinned, version & 15, VERSION_ABSOLUTE, version);
+    step(300);
+    if (model.outstanding != depth) fail($sformatf("%0d reads wait on the pinned tile, expected %0d", model.outstanding, depth));
+    wait_l2_quiet(32);
+    clear_counters();
+    waiting_tiles.delete();
+    waiting_tiles[pinned] = 1;
+    waiting_tiles[pinned + 1] = 1;
+    overflow_expected = 1;
+    start_event_log();
+
+    fork
+      // traffic
+      begin
+        int tick = 0;
+        while (streaming) begin
+          step();
+          tick++;
+          while (rast_queue.size() < 4) register(write_first + rng.range(0, 7), rng.range(0, 15), random_mask(), rng.range(2, 8));
+          if (tick % 4 == 0 && waits_left > 0) begin
+            int which = (next_version[0] <= held) ? 0 : 1;
+            urgent_read(pinned + which, next_version[which] & 15, VERSION_ABSOLUTE, next_version[which]);
+            next_version[which]++;
+            waits_left--;
+          end
+          if (tick % 4 == 2 && misses_left > 0) begin
+            waiting_tiles[miss_tile] = 1;
+            urgent_read(miss_tile++, tick & 15, VERSION_WRITTEN, 0);
+            misses_left--;
+          end
+          while (tex_queue.size() < 4) read(hit_first + rng.range(0, 3), rng.range(0, 15), VERSION_WRITTEN, rng.range(0, 8));
+        end
+      end
+
+      // register accesses
+      begin
+        step(300);
+        control_write(32'h0, from, to);
+        step(150);
+
+        // set, with evictions held until the access starts
+        l2.evict_hold = 1;
+        control_write(32'h1, from, to);
+        misses_left = 8;
+        waits_left = 8;
+        l2.evict_hold = 0;
+        control_write(32'h2, set_from, set_to);
+        read_counters(frozen);
+        foreach (frozen[index]) begin
+          longint must;
+          longint may;
+          counted_before(index, set_from, set_to, must, may);
+          $display("freeze: set at core edges %0d to %0d, %s %0d, %0d to %0d allowed, %0d events at the access", set_from,
+                   set_to, counter_name(index), frozen[index], must, may, events_at(index, set_from, set_to));
+          if (frozen[index] < must || frozen[index] > may) begin
+            fail($sformatf("%s reads %0d once FREEZE is set, expected %0d to %0d", counter_name(index), frozen[index], must, may));
+          end
+        end
+
+        // frozen, through a write that keeps FREEZE
+        step(100);
+        control_write(32'h2, from, to);
+        read_counters(again);
+        foreach (again[index]) begin
+          if (again[index] != frozen[index]) fail($sformatf("%s moved from %0d to %0d while frozen", counter_name(index),
+                                                            frozen[index], again[index]));
+        end
+
+        // clear, after a flush that keeps FREEZE
+        l2.evict_hold = 1;
+        control_write(32'h3, from, to);
+        misses_left = 8;
+        waits_left = 8;
+        l2.evict_hold = 0;
+        control_write(32'h0, clear_from, clear_to);
+        step(300);
+        streaming = 0;
+      end
+    join
+    while (rast_valid || tex_req_valid) step();
+    $display("freeze: %0d cycles with a read refused during the traffic", tex_refused);
+
+    // the held writes, then every count since the clear
+    for (int index = 0; index < held; index++) begin
+      send_write(pinned, index & 15);
+      send_write(pinned + 1, index & 15);
+    end
+    wait_reads();
+    drain();
+    overflow_expected = 0;
+    freeze_logging = 0;
+    read_counters(final_count);
+    foreach (final_count[index]) begin
+      longint must;
+      longint may;
+      counted_after(index, clear_from, clear_to, must, may);
+      $display("freeze: clear at core edges %0d to %0d, %s %0d, %0d to %0d allowed, %0d events at the access", clear_from,
+               clear_to, counter_name(index), final_count[index], frozen[index] + must, frozen[index] + may,
+               events_at(index, clear_from, clear_to));
+      if (final_count[index] < frozen[index] + must || final_count[index] > frozen[index] + may) begin
+        fail($sformatf("%s reads %0d after FREEZE was cleared, expected %0d to %0d", counter_name(index), final_count[index],
+                       frozen[index] + must, frozen[index] + may));
+      end
+      if (events_at(index, set_from, set_to) == 0 || events_at(index, clear_from, clear_to) == 0) begin
+        fail($sformatf("no %s event fell at the access that set or cleared FREEZE", counter_name(index)));
+      end
+    end
+  endtask
+
+  task automatic flush_counted(logic [31:0] data, inout longint total [COUNTERS]);
+    longint start = l2.evictions_done;
+    control_flush(data);
+    drain();
+    total[CNT_EVICTIONS] += l2.evictions_done - start;
+  endtask
+
+  function void add_counts(inout longint total [COUNTERS], input longint added [COUNTERS]);
+    foreach (total[index]) total[index] += added[index];
+  endfunction
+
+  task automatic test_freeze();
+    logic [31:0] config_word;
+    logic [31:0] value;
+    longint from;
+    longint to;
+    longint added [COUNTERS];
+    longint total [COUNTERS];
+    longint ignored [COUNTERS];
+    int depth;
+    int tiles;
+    int fresh_tile = 180;
+    wait_open();
+    reg_read(8'h01, config_word);
+    depth = int'(config_word[7:0]);
+    tiles = (depth + 2) / 2;
+    foreach (total[index]) total[index] = 0;
+    expect_control(0, "after the first reset");
+
+    // counting, with a flush write that leaves FREEZE clear
+    clear_counters();
+    freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
+    add_counts(total, added);
+    flush_counted(32'h1, total);
+    if (total[CNT_EVICTIONS] < tiles) fail($sformatf("only %0d evictions after writes to %0d tiles", total[CNT_EVICTIONS], tiles));
+    expect_counters(total, "with FREEZE clear");
+    expect_control(0, "after a flush write with bit 1 clear");
+
+    // frozen, through traffic and a flush written with every bit set
+    control_write(32'h2, from, to);
+    expect_control(1, "after FREEZE was set");
+    expect_counters(total, "just after FREEZE was set");
+    freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
+    flush_counted(32'hFFFF_FFFF, ignored);
+    expect_control(1, "after a flush write with every bit set");
+    expect_counters(total, "after traffic while frozen");
+
+    // cleared while frozen during traffic, then a flush write that clears FREEZE, whose evictions count
+    fork
+      freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
+      begin
+        step(60);
+        clear_counters();
+        foreach (total[index]) total[index] = 0;
+        expect_counters(total, "cleared while frozen");
+      end
+    join
+    expect_counters(total, "cleared while frozen, after more traffic");
+    flush_counted(32'h1, total);
+    if (total[CNT_EVICTIONS] < tiles) fail($sformatf("only %0d evictions after writes to %0d tiles", total[CNT_EVICTIONS], tiles));
+    expect_control(0, "after a flush write that cleared FREEZE");
+    expect_counters(total, "after a flush write that cleared FREEZE");
+
+    // counting again
+    freeze_traffic(100, tiles, depth, 4, fresh_tile, added);
+    add_counts(total, added);
+    flush_counted(32'hFFFF_FFFD, total);
+    expect_control(0, "after a flush write with every bit but FREEZE set");
+    expect_counters(total, "after FREEZE was cleared");
+
+    // register-port reset while frozen, with a read of READS raised at the first edge after it
+    control_write(32'h2, from, to);
+    access_after_register_reset(0, 8'h08, 0, value);
+    if (longint'(value) != total[CNT_READS]) begin
+      fail($sformatf("READS reads %0d in the first access after a register-port reset, expected %0d", value, total[CNT_READS]));
+    end
+    expect_control(1, "after a register-port reset");
+    light_traffic(100, 8, 2, fresh_tile, added);
+    expect_counters(total, "after a register-port reset and traffic while frozen");
+
+    // core reset while frozen, with a read of CONTROL raised in its first cycle
+    access_after_core_reset(0, 8'h02, 0, value);
+    if (value !== 32'h0) fail($sformatf("CONTROL reads %h in the first access after a core reset", value));
+    wait_open();
+    foreach (total[index]) total[index] = 0;
+    expect_counters(total, "after a core reset");
+
+    // set and clear in mid-traffic
+    freeze_windows(300, depth);
+
+    // core reset with a write of FREEZE in its first cycle, so that nothing after the reset counts
+    access_after_core_reset(1, 8'h02, 32'h2, value);
+    wait_open();
+    expect_control(1, "after a write in the first cycle after a core reset");
+    fresh_tile = 400;
+    light_traffic(380, 8, 3, fresh_tile, added);
+    flush_counted(32'h3, ignored);
+    expect_counters(total, "frozen from the first cycle after a core reset");
+
+    // register-port reset with a write that clears FREEZE at the first edge after it
+    access_after_register_reset(1, 8'h02, 32'h0, value);
+    expect_control(0, "after a write at the first edge after a register-port reset");
+    light_traffic(380, 8, 3, fresh_tile, added);
+    add_counts(total, added);
+    flush_counted(32'h1, total);
+    expect_counters(total, "after FREEZE was cleared at the first edge after a register-port reset");
+    final_checks();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":   begin watchdog_cycles = 60000;  test_workload();   end
@@ -2416,6 +2941,7 @@
       "regport":    begin watchdog_cycles = 80000;  test_regport();    end
       "resets":     begin watchdog_cycles = 120000; test_resets();     end
       "random":     begin watchdog_cycles = 80000;  test_random();     end
+      "freeze":     begin watchdog_cycles = 60000;  test_freeze();     end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
