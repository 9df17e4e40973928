// Tags, version entries, pins and read holds of the 64 resident tiles.
module tag_store
  import dsfb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // REGISTRATION LOOKUP
  input  logic                rast_valid,
  input  logic [TILE_W-1:0]   rast_tile,
  output logic                rast_hit,
  output logic [SLOT_W-1:0]   rast_slot,          // slot the registration lands in
  output logic                rast_loaded,
  output logic [SEQ_W-1:0]    rast_committed,
  output logic [PEND_W-1:0]   rast_pending,       // pending before this registration

  // WRITE LOOKUP
  input  logic                write_valid,
  input  logic [TILE_W-1:0]   write_tile,
  output logic                write_open,         // resident with pending > inflight
  output logic [SLOT_W-1:0]   write_slot,
  output logic                write_loaded,
  output logic [SEQ_W-1:0]    write_committed,
  output logic [PEND_W-1:0]   write_inflight,

  // READ LOOKUP
  input  logic                read_valid,         // a read is looked up
  input  logic                read_advance,       // and moves on to its decision
  input  logic                read_held,
  input  logic [TILE_W-1:0]   read_tile,
  output logic                read_hit,
  output logic [SLOT_W-1:0]   read_slot,
  output logic                read_filled,
  output logic [SEQ_W-1:0]    read_committed,
  output logic [PEND_W-1:0]   read_pending,

  // READ HOLDS AND ALLOCATION
  input  logic                hold_add,
  input  logic [SLOT_W-1:0]   hold_add_slot,
  input  logic                hold_release,
  input  logic [SLOT_W-1:0]   hold_release_slot,
  input  logic                hold_drop,
  input  logic [SLOT_W-1:0]   hold_drop_slot,
  input  logic                read_alloc,
  input  logic [TILE_W-1:0]   read_alloc_tile,
  output logic [SLOT_W-1:0]   read_alloc_slot,
  output logic                rast_alloc,
  output logic [SLOT_W-1:0]   rast_alloc_slot,
  output logic [6:0]          free_count,
  output logic [6:0]          free_count_next,

  // BACKGROUND REPLACEMENT
  input  logic                clean_evict_room,
  output logic                clean_fire,
  output logic [SLOT_W-1:0]   clean_slot,
  output logic [TILE_W-1:0]   clean_tile,
  output logic [SEQ_W-1:0]    clean_committed,
  output logic                clean_dirty,

  // RETIRE, FILL, LOAD AND EVICTION EVENTS
  input  logic                retire_fire,
  input  logic [SLOT_W-1:0]   retire_slot,
  output logic [SEQ_W-1:0]    retire_seq,
  input  logic                fill_done_fire,
  input  logic [SLOT_W-1:0]   fill_done_slot,
  input  logic                load_a_valid,
  input  logic [SLOT_W-1:0]   load_a_slot,
  input  logic [SEQ_W-1:0]    load_a_committed,
  input  logic                load_b_valid,
  input  logic [SLOT_W-1:0]   load_b_slot,
  input  logic [SEQ_W-1:0]    load_b_committed,
  input  logic                evict_start,
  input  logic [SLOT_W-1:0]   evict_start_slot,
  input  logic                evict_read_done,
  input  logic [SLOT_W-1:0]   evict_read_done_slot,

  // FLUSH WALK
  input  logic                flush_active,
  input  logic [SLOT_W-1:0]   flush_probe_slot,
  input  logic                flush_mark,
  output logic                flush_probe_dirty,  // evicting or not
  output logic [TILE_W-1:0]   flush_probe_tile,

  // DEFERRED WRITE CHECK
  input  logic [SLOT_W-1:0]   check_slot,
  output logic                check_loaded,
  output logic                check_filled,
  output logic [SEQ_W-1:0]    check_committed,

  // REPLAY PROBE
  input  logic [SLOT_W-1:0]   probe_slot,
  output logic                probe_filled,
  output logic [SEQ_W-1:0]    probe_committed,
  output logic [PEND_W-1:0]   probe_pending,

  // STATE VECTORS AND READY TERMS
  output logic [SLOTS-1:0]    filled_vector,
  output logic [SLOTS-1:0]    loaded_vector,
  output logic [SLOTS-1:0]    evicting_vector,
  output logic                rast_room_next,     // pins and pending leave room for two more registrations
  output logic                any_pending
);

  // SLOT STATE
  logic [SLOTS-1:0]  valid;
  logic [SLOTS-1:0]  loaded;
  logic [SLOTS-1:0]  filled;
  logic [SLOTS-1:0]  dirty;
  logic [SLOTS-1:0]  evicting;
  logic [TILE_W-1:0] tag       [SLOTS];
  logic [SEQ_W-1:0]  committed [SLOTS];
  logic [PEND_W-1:0] pending   [SLOTS];
  logic [PEND_W-1:0] inflight  [SLOTS];
  logic [HOLD_W-1:0] hold      [SLOTS];

  logic [SLOT_W:0]   pinned_count;

  // FREE POOL
  logic [SLOT_W-1:0] free_list [SLOTS];
  logic [SLOT_W-1:0] free_head;
  logic [SLOT_W-1:0] free_tail;

  // CLEANER CANDIDATE
  logic              candidate_valid;
  logic [SLOT_W-1:0] candidate_slot;
  logic [SLOT_W-1:0] clean_pointer;

  assign filled_vector   = filled;
  assign loaded_vector   = loaded;
  assign evicting_vector = evicting;

  // CAM LOOKUPS
  logic [SLOTS-1:0] rast_match;
  logic [SLOTS-1:0] write_match;
  logic [SLOTS-1:0] read_match;
  logic [SLOTS-1:0] open_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rast_match[s]  = valid[s] && (tag[s] == rast_tile);
      write_match[s] = valid[s] && (tag[s] == write_tile);
      read_match[s]  = valid[s] && (tag[s] == read_tile);
      open_slot[s]   = pending[s] > inflight[s];
    end
  end

  logic [SLOT_W-1:0] rast_hit_slot;
  logic [PEND_W-1:0] rast_hit_pending;
  logic [SLOT_W-1:0] write_hit_slot;

  always_comb begin
    rast_hit_slot    = '0;
    rast_hit_pending = '0;
    rast_loaded      = 1'b0;
    rast_committed   = '0;
    write_hit_slot   = '0;
    write_open       = 1'b0;
    write_loaded     = 1'b0;
    write_committed  = '0;
    write_inflight   = '0;
    read_slot        = '0;
    read_filled      = 1'b0;
    read_committed   = '0;
    read_pending     = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rast_hit_slot    = rast_hit_slot    | ({SLOT_W{rast_match[s]}} & SLOT_W'(s));
      rast_hit_pending = rast_hit_pending | ({PEND_W{rast_match[s]}} & pending[s]);
      rast_loaded      = rast_loaded      | (rast_match[s] & loaded[s]);
      rast_committed   = rast_committed   | ({SEQ_W{rast_match[s]}} & committed[s]);
      write_hit_slot   = write_hit_slot   | ({SLOT_W{write_match[s]}} & SLOT_W'(s));
      write_open       = write_open       | (write_match[s] & open_slot[s]);
      write_loaded     = write_loaded     | (write_match[s] & loaded[s]);
      write_committed  = write_committed  | ({SEQ_W{write_match[s]}} & committed[s]);
      write_inflight   = write_inflight   | ({PEND_W{write_match[s]}} & inflight[s]);
      read_slot        = read_slot        | ({SLOT_W{read_match[s]}} & SLOT_W'(s));
      read_filled      = read_filled      | (read_match[s] & filled[s]);
      read_committed   = read_committed   | ({SEQ_W{read_match[s]}} & committed[s]);
      read_pending     = read_pending     | ({PEND_W{read_match[s]}} & pending[s]);
    end
  end

  assign rast_hit    = |rast_match;
  assign read_hit    = |read_match;
  assign write_slot  = write_hit_slot;

  // ALLOCATION
  // A read miss takes the free-list head. A registration miss takes the next
  // free slot, or shares the read's slot when both name the same tile.
  logic              rast_merge;
  logic [SLOT_W-1:0] free_second;

  assign free_second     = free_list[free_head + SLOT_W'(1)];
  assign read_alloc_slot = free_list[free_head];
  assign rast_merge      = rast_valid && !rast_hit && read_alloc && (read_alloc_tile == rast_tile);
  assign rast_alloc      = rast_valid && !rast_hit && !rast_merge;
  assign rast_alloc_slot = read_alloc ? free_second : read_alloc_slot;

  always_comb begin
    rast_slot    = rast_hit_slot;
    rast_pending = rast_hit_pending;
    if (!rast_hit) begin
      rast_slot    = rast_merge ? read_alloc_slot : rast_alloc_slot;
      rast_pending = '0;
    end
  end

  // BACKGROUND REPLACEMENT
  logic [SLOTS-1:0] replaceable;
  logic [SLOTS-1:0] flush_exclude;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      replaceable[s] = valid[s] && loaded[s] && filled[s] && !evicting[s]
                       && (pending[s] == '0) && (hold[s] == '0);
      flush_exclude[s] = flush_active
                         && ((SLOT_W'(s) == flush_probe_slot) || (SLOT_W'(s) == flush_probe_slot + SLOT_W'(1)));
    end
  end

  // The candidate is picked from last cycle's state, so it is checked again
  // against this cycle's state and lookups before the slot is freed.
  logic [TILE_W-1:0] candidate_tag;
  logic              candidate_conflict;

  assign candidate_tag      = tag[candidate_slot];
  assign candidate_conflict = (rast_valid && (candidate_tag == rast_tile))
                              || (write_valid && (candidate_tag == write_tile))
                              || (read_valid && (candidate_tag == read_tile))
                              || (flush_active && (candidate_slot == flush_probe_slot));
  assign clean_slot      = candidate_slot;
  assign clean_tile      = candidate_tag;
  assign clean_committed = committed[candidate_slot];
  assign clean_dirty     = dirty[candidate_slot];
  assign clean_fire      = candidate_valid && replaceable[candidate_slot] && !candidate_conflict
                           && (free_count < 7'(FREE_TARGET)) && (!clean_dirty || clean_evict_room);

  // Clean tiles are taken first, since they need no write-back. Within each
  // kind the search starts after the last slot freed.
  logic [SLOTS-1:0]  candidate_vector;
  logic [SLOTS-1:0]  clean_vector;
  logic              next_candidate_valid;
  logic [SLOT_W-1:0] next_candidate_slot;
  logic [SLOT_W-1:0] clean_candidate_slot;
  logic [SLOT_W-1:0] any_candidate_slot;

  function automatic logic [SLOT_W-1:0] first_from(input logic [SLOTS-1:0] vector, input logic [SLOT_W-1:0] start);
    logic [SLOT_W-1:0] pick;
    pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (vector[s]) begin
        pick = SLOT_W'(s);
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (vector[s] && (SLOT_W'(s) >= start)) begin
        pick = SLOT_W'(s);
      end
    end
    return pick;
  endfunction

  always_comb begin
    candidate_vector     = replaceable & ~flush_exclude;
    clean_vector         = candidate_vector & ~dirty;
    clean_candidate_slot = first_from(clean_vector, clean_pointer);
    any_candidate_slot   = first_from(candidate_vector, clean_pointer);
    next_candidate_valid = |candidate_vector;
    next_candidate_slot  = (|clean_vector) ? clean_candidate_slot : any_candidate_slot;
  end

  // RETIRE SEQUENCE
  // Retires go in order, so a retire always commits the version after the
  // current one.
  assign retire_seq = committed[retire_slot] + SEQ_W'(1);

  // PROBES
  assign flush_probe_dirty = valid[flush_probe_slot] && dirty[flush_probe_slot] && filled[flush_probe_slot];
  assign flush_probe_tile  = tag[flush_probe_slot];
  assign check_loaded      = loaded[check_slot];
  assign check_filled      = filled[check_slot];
  assign check_committed   = committed[check_slot];
  assign probe_filled      = filled[probe_slot];
  assign probe_committed   = committed[probe_slot];
  assign probe_pending     = pending[probe_slot];

  // NEXT STATE OF THE COUNTS
  logic [SLOTS-1:0]  rast_here;
  logic [SLOTS-1:0]  write_here;
  logic [SLOTS-1:0]  retire_here;
  logic [SLOTS-1:0]  read_alloc_here;
  logic [SLOTS-1:0]  rast_alloc_here;
  logic [SLOTS-1:0]  clean_here;
  logic [SLOTS-1:0]  hold_up;
  logic [SLOTS-1:0]  hold_again;
  logic [SLOTS-1:0]  hold_down;
  logic [SLOTS-1:0]  hold_dropped;
  logic [PEND_W-1:0] pending_next [SLOTS];
  logic [SLOTS-1:0]  pending_high_next;
  logic [SLOTS-1:0]  pending_nonzero;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rast_here[s]       = rast_valid && (rast_match[s] || (rast_merge && (read_alloc_slot == SLOT_W'(s))));
      write_here[s]      = write_valid && write_match[s] && open_slot[s];
      retire_here[s]     = retire_fire && (retire_slot == SLOT_W'(s));
      read_alloc_here[s] = read_alloc && (read_alloc_slot == SLOT_W'(s));
      rast_alloc_here[s] = rast_alloc && (rast_alloc_slot == SLOT_W'(s));
      clean_here[s]      = clean_fire && (candidate_slot == SLOT_W'(s));
      hold_up[s]         = read_advance && !read_held && read_match[s];
      hold_again[s]      = hold_add && (hold_add_slot == SLOT_W'(s));
      hold_down[s]       = hold_release && (hold_release_slot == SLOT_W'(s));
      hold_dropped[s]    = hold_drop && (hold_drop_slot == SLOT_W'(s));
      if (read_alloc_here[s] || rast_alloc_here[s]) begin
        pending_next[s] = rast_here[s] || rast_alloc_here[s] ? PEND_W'(1) : '0;
      end else begin
        pending_next[s] = pending[s] + PEND_W'(rast_here[s]) - PEND_W'(retire_here[s]);
      end
      pending_high_next[s]    = valid[s] && ((pending[s] + PEND_W'(rast_valid && rast_match[s])) >= PEND_W'(61));
      pending_nonzero[s]      = pending[s] != '0;
    end
  end

  logic pin_up;
  logic pin_down;
  logic [SLOT_W:0] pinned_next;

  assign pin_up      = rast_valid && (!rast_hit || (rast_hit_pending == '0));
  assign pin_down    = retire_fire && (pending[retire_slot] == PEND_W'(1))
                       && !(rast_valid && rast_hit && (rast_hit_slot == retire_slot));
  assign pinned_next = pinned_count + (SLOT_W+1)'(pin_up) - (SLOT_W+1)'(pin_down);

  // The port ready is registered and the next registration is already on its
  // way, so the room asked for covers two more registrations. Retires are left
  // out to keep the term short, which only holds the ready low a cycle longer.
  assign rast_room_next = ((pinned_count + (SLOT_W+1)'(pin_up)) <= (SLOT_W+1)'(WRITER_SLOTS - 2))
                          && !(|pending_high_next);

  // FREE POOL COUNT
  logic [6:0] free_pops;

  assign free_pops       = 7'(read_alloc) + 7'(rast_alloc);
  assign free_count_next = free_count - free_pops + 7'(clean_fire);

  // STATE UPDATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      pending[s] <= pending_next[s];
      if (read_alloc_here[s] || rast_alloc_here[s]) begin
        tag[s]      <= read_alloc_here[s] ? read_alloc_tile : rast_tile;
        inflight[s] <= '0;
        hold[s]     <= HOLD_W'(read_alloc_here[s]);
      end else begin
        inflight[s] <= inflight[s] + PEND_W'(write_here[s]) - PEND_W'(retire_here[s]);
        hold[s]     <= hold[s] + HOLD_W'(hold_up[s]) + HOLD_W'(hold_again[s])
                       - HOLD_W'(hold_down[s]) - HOLD_W'(hold_dropped[s]);
      end
      if (retire_here[s]) begin
        committed[s] <= retire_seq;
      end else if (load_a_valid && (load_a_slot == SLOT_W'(s)) && !loaded[s]) begin
        committed[s] <= load_a_committed;
      end else if (load_b_valid && (load_b_slot == SLOT_W'(s)) && !loaded[s]) begin
        committed[s] <= load_b_committed;
      end
    end
    if (!reset_n) begin
      valid    <= '0;
      loaded   <= '0;
      filled   <= '0;
      dirty    <= '0;
      evicting <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        pending[s]  <= '0;
        inflight[s] <= '0;
        hold[s]     <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (read_alloc_here[s] || rast_alloc_here[s]) begin
          valid[s]  <= 1'b1;
          loaded[s] <= 1'b0;
          filled[s] <= 1'b0;
          dirty[s]  <= 1'b0;
        end else begin
          if (clean_here[s]) begin
            valid[s] <= 1'b0;
          end
          if ((load_a_valid && (load_a_slot == SLOT_W'(s))) || (load_b_valid && (load_b_slot == SLOT_W'(s)))) begin
            loaded[s] <= 1'b1;
          end
          if (fill_done_fire && (fill_done_slot == SLOT_W'(s))) begin
            filled[s] <= 1'b1;
          end
          if (retire_here[s]) begin
            dirty[s] <= 1'b1;
          end else if (evict_start && (evict_start_slot == SLOT_W'(s))) begin
            dirty[s] <= 1'b0;
          end
        end
        if ((clean_here[s] && dirty[s]) || (flush_mark && (flush_probe_slot == SLOT_W'(s)))) begin
          evicting[s] <= 1'b1;
        end else if (evict_read_done && (evict_read_done_slot == SLOT_W'(s))) begin
          evicting[s] <= 1'b0;
        end
      end
    end
  end

  // FREE LIST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        free_list[s] <= SLOT_W'(s);
      end
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= 7'(SLOTS);
    end else begin
      if (clean_fire) begin
        free_list[free_tail] <= candidate_slot;
        free_tail <= free_tail + SLOT_W'(1);
      end
      free_head  <= free_head + SLOT_W'(free_pops);
      free_count <= free_count_next;
    end
  end

  // CANDIDATE, PINS AND READY TERMS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_slot  <= '0;
      clean_pointer   <= '0;
      pinned_count    <= '0;
      any_pending     <= 1'b0;
    end else begin
      candidate_valid <= next_candidate_valid;
      candidate_slot  <= next_candidate_slot;
      if (clean_fire) begin
        clean_pointer <= candidate_slot + SLOT_W'(1);
      end
      pinned_count <= pinned_next;
      any_pending  <= |pending_nonzero;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(rast_valid && rast_hit && (rast_hit_pending == '1)));
      assert (!(retire_fire && (pending[retire_slot] == '0)));
      assert (!(retire_fire && !filled[retire_slot]));
      assert (!(hold_release && (hold[hold_release_slot] == '0)));
      assert (!(hold_drop && (hold[hold_drop_slot] == '0)));
      assert (free_count >= free_pops);
      assert (pinned_count <= (SLOT_W+1)'(WRITER_SLOTS));
    end
  end

endmodule
