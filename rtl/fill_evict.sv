// L2 fill requests, fill beats, evictions and the flush walk.
module fill_evict
  import dsfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   init_done,

  // ALLOCATIONS
  input  logic                   alloc_a_valid,
  input  logic [SLOT_W-1:0]      alloc_a_slot,
  input  logic [TILE_W-1:0]      alloc_a_tile,
  input  logic                   alloc_b_valid,
  input  logic [SLOT_W-1:0]      alloc_b_slot,
  input  logic [TILE_W-1:0]      alloc_b_tile,
  output logic [FQ_W:0]          fill_queue_count,
  output logic [FQ_W:0]          fill_queue_count_next,

  // REPLACEMENTS
  input  logic                   clean_fire,
  input  logic [SLOT_W-1:0]      clean_slot,
  input  logic [TILE_W-1:0]      clean_tile,
  input  logic                   clean_dirty,
  output logic                   clean_evict_room,

  // FLUSH
  input  logic                   flush_start,
  output logic                   flush_active,
  output logic [SLOT_W-1:0]      flush_probe_slot,
  output logic                   flush_mark,
  input  logic                   flush_probe_dirty,
  input  logic [TILE_W-1:0]      flush_probe_tile,
  output logic                   flush_busy,

  // TAG STORE
  input  logic [SLOTS-1:0]       loaded_vector,
  input  logic [SLOTS-1:0]       evicting_vector,
  output logic                   fill_done_fire,
  output logic [SLOT_W-1:0]      fill_done_slot,
  output logic                   fill_broadcast_valid,
  output logic [SLOT_W-1:0]      fill_broadcast_slot,
  output logic [TILE_W-1:0]      fill_broadcast_tile,
  output logic                   evict_start,
  output logic [SLOT_W-1:0]      evict_start_slot,
  output logic                   evict_read_done,
  output logic [SLOT_W-1:0]      evict_read_done_slot,

  // L2 PORTS
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [TILE_W-1:0]      l2_req_tile,
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [L2_DATA_W-1:0]   l2_fill_data,
  output logic                   l2_evict_valid,
  input  logic                   l2_evict_ready,
  output logic [TILE_W-1:0]      l2_evict_tile,
  output logic [L2_DATA_W-1:0]   l2_evict_data,

  // BANKS
  output logic [BANKS-1:0]       fill_request,
  output logic [ROW_W-1:0]       fill_row,
  output logic [L2_DATA_W-1:0]   fill_beat,
  input  logic [BANKS-1:0]       fill_grant,
  output logic [BANKS-1:0]       evict_request,
  output logic [ROW_W-1:0]       evict_row,
  input  logic [BANKS-1:0]       evict_grant,
  input  logic                   evict_low_valid,
  input  logic                   evict_low_odd,
  input  logic [QUAD_DATA_W-1:0] evict_low_data,
  input  logic                   evict_high_valid,
  input  logic                   evict_high_odd,
  input  logic [QUAD_DATA_W-1:0] evict_high_data,

  // EVENTS
  output logic                   fill_request_event,
  output logic                   eviction_event,
  output logic                   busy
);

  localparam int FB_DEPTH = 3;
  localparam int EQ_W     = $clog2(EQ_DEPTH);

  // ============================================================
  // FILL QUEUE
  // ============================================================
  logic [SLOT_W-1:0] fq_slot [FQ_DEPTH];
  logic [TILE_W-1:0] fq_tile [FQ_DEPTH];
  logic [FQ_W-1:0]   fq_head;                       // oldest fill not complete
  logic [FQ_W-1:0]   fq_request;                    // next fill to request
  logic [FQ_W-1:0]   fq_receive;                    // fill the next beat belongs to
  logic [FQ_W-1:0]   fq_tail;
  logic [FQ_W:0]     unrequested;
  logic [2:0]        receive_beat;
  logic              fill_complete;                 // the last beat of the oldest fill has gone to the banks

  always_ff @(posedge clk) begin
    if (alloc_a_valid) begin
      fq_slot[fq_tail] <= alloc_a_slot;
      fq_tile[fq_tail] <= alloc_a_tile;
    end
    if (alloc_b_valid) begin
      fq_slot[fq_tail + FQ_W'(alloc_a_valid)] <= alloc_b_slot;
      fq_tile[fq_tail + FQ_W'(alloc_a_valid)] <= alloc_b_tile;
    end
  end


  assign fill_queue_count_next = fill_queue_count + (FQ_W+1)'(alloc_a_valid) + (FQ_W+1)'(alloc_b_valid)
                                 - (FQ_W+1)'(fill_complete);

  // ============================================================
  // EVICTION QUEUE
  // ============================================================
  logic [SLOT_W-1:0] eq_slot [EQ_DEPTH];
  logic [TILE_W-1:0] eq_tile [EQ_DEPTH];
  logic [EQ_W-1:0]   eq_head;
  logic [EQ_W-1:0]   eq_tail;
  logic [EQ_W:0]     eq_count;
  logic              eq_push;
  logic [SLOT_W-1:0] eq_push_slot;
  logic [TILE_W-1:0] eq_push_tile;
  logic              eq_pop;

  logic              active_valid;
  logic [SLOT_W-1:0] active_slot;
  logic [TILE_W-1:0] active_tile;
  logic              active_done;
  logic              probe_evicting;

  // The flush walk has the queue first, a replacement waits for room.
  assign probe_evicting   = evicting_vector[flush_probe_slot];
  assign flush_mark       = flush_active && flush_probe_dirty && !probe_evicting && (eq_count != (EQ_W+1)'(EQ_DEPTH));
  assign clean_evict_room = (eq_count != (EQ_W+1)'(EQ_DEPTH)) && !flush_mark;
  assign eq_push          = flush_mark || (clean_fire && clean_dirty);
  assign eq_push_slot     = flush_mark ? flush_probe_slot : clean_slot;
  assign eq_push_tile     = flush_mark ? flush_probe_tile : clean_tile;
  assign eq_pop           = (eq_count != '0) && (!active_valid || active_done);

  always_ff @(posedge clk) begin
    if (eq_push) begin
      eq_slot[eq_tail] <= eq_push_slot;
      eq_tile[eq_tail] <= eq_push_tile;
    end
    if (!reset_n) begin
      eq_head  <= '0;
      eq_tail  <= '0;
      eq_count <= '0;
    end else begin
      eq_head  <= eq_head + EQ_W'(eq_pop);
      eq_tail  <= eq_tail + EQ_W'(eq_push);
      eq_count <= eq_count + (EQ_W+1)'(eq_push) - (EQ_W+1)'(eq_pop);
    end
  end

  assign evict_start      = eq_pop;
  assign evict_start_slot = eq_slot[eq_head];

  // ============================================================
  // FILL REQUESTS
  // ============================================================
  // A tile is not requested while an eviction of it is queued or running, so
  // the L2 has the evicted data before it answers.
  logic [TILE_W-1:0] request_tile;
  logic              request_conflict;
  logic              request_pending;

  assign request_tile    = fq_tile[fq_request];
  assign request_pending = unrequested != '0;

  always_comb begin
    request_conflict = active_valid && (active_tile == request_tile);
    for (int e = 0; e < EQ_DEPTH; e++) begin
      if ((EQ_W+1)'(e) < eq_count) begin
        request_conflict = request_conflict || (eq_tile[eq_head + EQ_W'(e)] == request_tile);
      end
    end
  end

  assign fill_request_event = l2_req_valid && l2_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unrequested <= '0;
    end else begin
      unrequested <= unrequested + (FQ_W+1)'(alloc_a_valid) + (FQ_W+1)'(alloc_b_valid)
                     - (FQ_W+1)'(fill_request_event);
    end
    if (!reset_n) begin
      l2_req_valid <= 1'b0;
      l2_req_tile  <= '0;
      fq_request   <= '0;
    end else if (l2_req_valid) begin
      if (l2_req_ready) begin
        l2_req_valid <= 1'b0;
        l2_req_tile  <= '0;
        fq_request   <= fq_request + FQ_W'(1);
      end
    end else if (request_pending && !request_conflict) begin
      l2_req_valid <= 1'b1;
      l2_req_tile  <= request_tile;
    end
  end

  // ============================================================
  // FILL BEATS
  // ============================================================
  // The entry arrays are padded to four so that every head value selects a
  // defined entry.
  logic [3:0][L2_DATA_W-1:0] fb_data;
  logic [3:0][SLOT_W-1:0]    fb_slot;
  logic [3:0][2:0]           fb_beat;
  logic [1:0]           fb_head;
  logic [1:0]           fb_tail;
  logic [1:0]           fb_count;
  logic                 fb_push;
  logic                 fb_pop;
  logic                 low_done;
  logic                 high_done;

  assign fb_push = l2_fill_valid && l2_fill_ready;

  for (genvar e = 0; e < FB_DEPTH; e++) begin : g_fill_entry
    logic                 gated_clk;
    logic [L2_DATA_W-1:0] data;
    logic [SLOT_W-1:0]    slot;
    logic [2:0]           beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fb_push && (fb_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= l2_fill_data;
      slot <= fq_slot[fq_receive];
      beat <= receive_beat;
    end

    assign fb_data[e] = data;
    assign fb_slot[e] = slot;
    assign fb_beat[e] = beat;
  end

  assign fb_data[3] = '0;
  assign fb_slot[3] = '0;
  assign fb_beat[3] = '0;

  // HEAD BEAT TO ITS TWO BANKS
  // Beats wait while the victim of their slot is still being read out, and
  // until the slot's version entry has arrived.
  logic [SLOT_W-1:0] head_slot;
  logic [2:0]        head_beat;
  logic              head_ready;
  logic [1:0]        low_bank;
  logic [1:0]        high_bank;
  logic              low_grant;
  logic              high_grant;

  assign head_slot  = fb_slot[fb_head];
  assign head_beat  = fb_beat[fb_head];
  assign head_ready = (fb_count != '0) && loaded_vector[head_slot] && !evicting_vector[head_slot];
  assign low_bank   = {1'b0, head_beat[0]};
  assign high_bank  = {1'b1, head_beat[0]};
  assign fill_row   = {head_slot, head_beat[2:1]};
  assign fill_beat  = fb_data[fb_head];
  assign low_grant  = fill_grant[low_bank];
  assign high_grant = fill_grant[high_bank];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      fill_request[k] = head_ready && (((low_bank == 2'(k)) && !low_done) || ((high_bank == 2'(k)) && !high_done));
    end
  end

  assign fb_pop = head_ready && (low_done || low_grant) && (high_done || high_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fb_head       <= '0;
      fb_tail       <= '0;
      fb_count      <= '0;
      low_done      <= 1'b0;
      high_done     <= 1'b0;
      receive_beat  <= '0;
      fq_receive    <= '0;
      fill_complete <= 1'b0;
      l2_fill_ready <= 1'b0;
    end else begin
      if (fb_push) begin
        fb_tail      <= (fb_tail == 2'(FB_DEPTH - 1)) ? '0 : fb_tail + 2'd1;
        receive_beat <= receive_beat + 3'd1;
        if (receive_beat == 3'd7) begin
          fq_receive <= fq_receive + FQ_W'(1);
        end
      end
      if (fb_pop) begin
        fb_head   <= (fb_head == 2'(FB_DEPTH - 1)) ? '0 : fb_head + 2'd1;
        low_done  <= 1'b0;
        high_done <= 1'b0;
      end else begin
        low_done  <= low_done || (head_ready && low_grant);
        high_done <= high_done || (head_ready && high_grant);
      end
      fb_count      <= fb_count + 2'(fb_push) - 2'(fb_pop);
      fill_complete <= fb_pop && (head_beat == 3'd7);
      // The beat on the port now and the one after it must both find room.
      l2_fill_ready <= init_done && (fb_count <= 2'd1);
    end
  end

  // FILL COMPLETION
  assign fill_done_fire = fill_complete;
  assign fill_done_slot = fq_slot[fq_head];

  always_ff @(posedge clk) begin
    fill_broadcast_slot <= fq_slot[fq_head];
    fill_broadcast_tile <= fq_tile[fq_head];
    if (!reset_n) begin
      fq_head              <= '0;
      fq_tail              <= '0;
      fill_queue_count     <= '0;
      fill_broadcast_valid <= 1'b0;
    end else begin
      fq_head              <= fq_head + FQ_W'(fill_complete);
      fq_tail              <= fq_tail + FQ_W'(alloc_a_valid) + FQ_W'(alloc_b_valid);
      fill_queue_count     <= fill_queue_count_next;
      fill_broadcast_valid <= fill_complete;
    end
  end

  // ============================================================
  // EVICTION READS
  // ============================================================
  // Beat b reads quad 2b from bank b[0] and quad 2b+1 from bank 2+b[0]. The
  // halves come back two cycles after their grants into one of two assembly
  // beats, picked by b[0].
  logic [3:0]             issue_beat;               // 8 when every quad has been read
  logic                   issuing;
  logic                   issue_low_done;
  logic                   issue_high_done;
  logic [2:0]             out_beat;
  logic [1:0]             claimed;
  logic [1:0]             asm_low_valid;
  logic [1:0]             asm_high_valid;
  logic [1:0][QUAD_DATA_W-1:0] asm_low;
  logic [1:0][QUAD_DATA_W-1:0] asm_high;
  logic [1:0]             evict_low_bank;
  logic [1:0]             evict_high_bank;
  logic                   evict_low_grant;
  logic                   evict_high_grant;
  logic                   requesting;
  logic                   issue_end;
  logic                   out_load;
  logic                   out_take;

  assign evict_low_bank   = {1'b0, issue_beat[0]};
  assign evict_high_bank  = {1'b1, issue_beat[0]};
  assign evict_row        = {active_slot, issue_beat[2:1]};
  assign evict_low_grant  = evict_grant[evict_low_bank];
  assign evict_high_grant = evict_grant[evict_high_bank];
  assign requesting       = active_valid && !issue_beat[3] && (issuing || !claimed[issue_beat[0]]);
  assign issue_end        = requesting && (issue_low_done || evict_low_grant) && (issue_high_done || evict_high_grant);

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      evict_request[k] = requesting && (((evict_low_bank == 2'(k)) && !issue_low_done)
                                        || ((evict_high_bank == 2'(k)) && !issue_high_done));
    end
  end

  assign evict_read_done      = issue_end && (issue_beat[2:0] == 3'd7);
  assign evict_read_done_slot = active_slot;

  // ASSEMBLY BEATS
  for (genvar e = 0; e < 2; e++) begin : g_assembly
    logic                   low_clk;
    logic                   high_clk;
    logic [QUAD_DATA_W-1:0] low;
    logic [QUAD_DATA_W-1:0] high;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (evict_low_valid && (evict_low_odd == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (evict_high_valid && (evict_high_odd == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= evict_low_data;
    end

    always_ff @(posedge high_clk) begin
      high <= evict_high_data;
    end

    assign asm_low[e]  = low;
    assign asm_high[e] = high;
  end

  // OUTPUT BEAT
  logic out_last;

  assign out_take = l2_evict_valid && l2_evict_ready;
  assign out_load = active_valid && asm_low_valid[out_beat[0]] && asm_high_valid[out_beat[0]]
                    && (!l2_evict_valid || l2_evict_ready);
  assign active_done    = out_take && out_last;
  assign eviction_event = active_done;

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || out_take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The output data is zero while no beat is offered.
  always_ff @(posedge out_clk) begin
    if (out_load && reset_n) begin
      l2_evict_data <= {asm_high[out_beat[0]], asm_low[out_beat[0]]};
    end else begin
      l2_evict_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_pop) begin
      active_slot <= eq_slot[eq_head];
      active_tile <= eq_tile[eq_head];
    end
    if (!reset_n) begin
      active_valid    <= 1'b0;
      issue_beat      <= '0;
      issuing         <= 1'b0;
      issue_low_done  <= 1'b0;
      issue_high_done <= 1'b0;
      out_beat        <= '0;
      claimed         <= '0;
      asm_low_valid   <= '0;
      asm_high_valid  <= '0;
      l2_evict_valid  <= 1'b0;
      l2_evict_tile   <= '0;
      out_last        <= 1'b0;
    end else begin
      if (eq_pop) begin
        active_valid <= 1'b1;
        issue_beat   <= '0;
        out_beat     <= '0;
      end else if (active_done) begin
        active_valid <= 1'b0;
      end

      if (requesting && !issuing) begin
        issuing <= 1'b1;
        claimed[issue_beat[0]] <= 1'b1;
      end
      if (issue_end) begin
        issuing         <= 1'b0;
        issue_low_done  <= 1'b0;
        issue_high_done <= 1'b0;
        issue_beat      <= issue_beat + 4'd1;
      end else begin
        issue_low_done  <= issue_low_done || evict_low_grant;
        issue_high_done <= issue_high_done || evict_high_grant;
      end

      if (evict_low_valid) begin
        asm_low_valid[evict_low_odd] <= 1'b1;
      end
      if (evict_high_valid) begin
        asm_high_valid[evict_high_odd] <= 1'b1;
      end
      if (out_load) begin
        claimed[out_beat[0]]        <= 1'b0;
        asm_low_valid[out_beat[0]]  <= 1'b0;
        asm_high_valid[out_beat[0]] <= 1'b0;
        out_beat                    <= out_beat + 3'd1;
        l2_evict_valid              <= 1'b1;
        l2_evict_tile               <= active_tile;
        out_last                    <= out_beat == 3'd7;
      end else if (out_take) begin
        l2_evict_valid <= 1'b0;
        l2_evict_tile  <= '0;
        out_last       <= 1'b0;
      end
    end
  end

  // ============================================================
  // FLUSH WALK
  // ============================================================
  // The walk queues an eviction for every dirty filled tile. FLUSH_BUSY then
  // waits for exactly the evictions queued or running when the walk ended,
  // which come first out of the queue.
  logic [EQ_W+1:0] flush_remaining;
  logic            flush_step;
  logic            probe_reading;
  logic            walk_end;
  logic [EQ_W+1:0] evictions_after;

  // A dirty slot that the active eviction is still reading was written after
  // the read-out began, so the walk waits for the read-out and queues the slot
  // again. A dirty slot whose eviction is only queued is passed, because that
  // eviction reads every quad later.
  assign probe_reading   = active_valid && !issue_beat[3] && (active_slot == flush_probe_slot);
  assign flush_step      = flush_active && (flush_mark || !flush_probe_dirty || (probe_evicting && !probe_reading));
  assign walk_end        = flush_step && (flush_probe_slot == SLOT_W'(SLOTS - 1));
  assign evictions_after = (EQ_W+2)'(eq_count) + (EQ_W+2)'(eq_push) - (EQ_W+2)'(eq_pop)
                           + (EQ_W+2)'((active_valid && !active_done) || eq_pop);
  assign flush_busy      = flush_active || (flush_remaining != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_active     <= 1'b0;
      flush_probe_slot <= '0;
      flush_remaining  <= '0;
    end else begin
      if (flush_start) begin
        flush_active     <= 1'b1;
        flush_probe_slot <= '0;
      end else if (flush_step) begin
        flush_probe_slot <= flush_probe_slot + SLOT_W'(1);
        if (walk_end) begin
          flush_active <= 1'b0;
        end
      end
      if (walk_end && !flush_start) begin
        flush_remaining <= evictions_after;
      end else if (active_done && (flush_remaining != '0)) begin
        flush_remaining <= flush_remaining - (EQ_W+2)'(1);
      end
    end
  end

  assign busy = (fill_queue_count != '0) || l2_req_valid || (fb_count != '0)
                || (eq_count != '0) || active_valid || l2_evict_valid;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(eq_push && (eq_count == (EQ_W+1)'(EQ_DEPTH))));
      assert (!(fb_push && (fb_count == 2'(FB_DEPTH))));
      assert ((FQ_W+1)'(fill_queue_count) + (FQ_W+1)'(alloc_a_valid) + (FQ_W+1)'(alloc_b_valid) <= (FQ_W+1)'(FQ_DEPTH));
    end
  end

endmodule
