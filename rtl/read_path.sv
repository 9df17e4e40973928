// Texture read pipeline: lookup, ready decision, bank issue, parking and return.
module read_path
  import dsfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   init_done,

  // PORT
  input  logic                   tex_req_valid,
  output logic                   tex_req_ready,
  input  logic [TEX_ID_W-1:0]    tex_req_id,
  input  logic [TILE_W-1:0]      tex_req_tile,
  input  logic [QUAD_W-1:0]      tex_req_quad,
  input  logic [SEQ_W-1:0]       tex_req_version,
  output logic                   tex_rsp_valid,
  output logic [TEX_ID_W-1:0]    tex_rsp_id,
  output logic [QUAD_DATA_W-1:0] tex_rsp_data,

  // REPLAY
  input  logic                   replay_valid,
  input  logic [TEX_ID_W-1:0]    replay_id,
  input  logic [TILE_W-1:0]      replay_tile,
  input  logic [QUAD_W-1:0]      replay_quad,
  input  logic [SEQ_W-1:0]       replay_version,
  input  logic                   replay_held,
  input  logic [SLOT_W-1:0]      replay_slot,
  input  logic                   replay_from_overflow,
  output logic                   replay_take,
  output logic [SLOT_W-1:0]      probe_slot,
  input  logic                   probe_filled,
  input  logic [SEQ_W-1:0]       probe_committed,
  input  logic [PEND_W-1:0]      probe_pending,

  // TAG STORE
  output logic                   lookup_valid,
  output logic                   lookup_advance,
  output logic                   lookup_held,
  output logic [TILE_W-1:0]      lookup_tile,
  input  logic                   lookup_hit,
  input  logic [SLOT_W-1:0]      lookup_slot,
  input  logic                   lookup_filled,
  input  logic [SEQ_W-1:0]       lookup_committed,
  input  logic [PEND_W-1:0]      lookup_pending,
  output logic                   hold_add,
  output logic [SLOT_W-1:0]      hold_add_slot,
  output logic                   hold_release,
  output logic [SLOT_W-1:0]      hold_release_slot,
  output logic                   hold_drop,
  output logic [SLOT_W-1:0]      hold_drop_slot,
  output logic                   read_alloc,
  output logic [TILE_W-1:0]      read_alloc_tile,
  input  logic [SLOT_W-1:0]      read_alloc_slot,
  input  logic                   rast_alloc,
  input  logic [SLOT_W-1:0]      rast_alloc_slot,
  input  logic [TILE_W-1:0]      rast_alloc_tile,
  input  logic [6:0]             free_count,
  input  logic [FQ_W:0]          fill_queue_count,
  input  logic                   load_room,

  // BROADCASTS
  input  logic                   retire_valid,
  input  logic [SLOT_W-1:0]      retire_slot,
  input  logic                   fill_valid,
  input  logic [SLOT_W-1:0]      fill_slot,

  // SCOREBOARD
  output logic [TILE_W-1:0]      sb_tile,
  output logic [SEQ_W-1:0]       sb_version,
  output logic                   sb_fill,
  input  logic                   sb_match,
  input  logic [TEX_ID_W-1:0]    sb_match_tail,
  input  logic                   sb_free,
  output logic                   sb_new,
  output logic                   sb_join,
  output logic [TEX_ID_W-1:0]    sb_id,

  // ORDER QUEUE
  output logic                   park_valid,
  output logic [TEX_ID_W-1:0]    park_id,
  output logic [TILE_W-1:0]      park_tile,
  output logic [QUAD_W-1:0]      park_quad,
  output logic [SEQ_W-1:0]       park_version,
  output logic                   park_held,
  output logic [SLOT_W-1:0]      park_slot,
  output logic                   park_join,
  output logic [TEX_ID_W-1:0]    park_join_tail,
  output logic                   park_overflow,

  // BANKS
  input  logic [BANKS-1:0]       bank_reserved,
  output logic [BANKS-1:0]       bank_read,
  output logic [ROW_W-1:0]       bank_row,
  input  logic [QUAD_DATA_W-1:0] return_data,

  // EVENTS
  output logic                   read_event,
  output logic                   stall_event,
  output logic                   overflow_event,
  output logic                   window_error,
  output logic [TILE_W-1:0]      window_tile,
  output logic [SEQ_W-1:0]       window_version,
  output logic                   busy
);

  // The issue queue takes up to two reads a cycle, so new lookups stop two
  // entries before it is full.
  localparam int IQ_DEPTH = 16;
  localparam int IQ_W     = $clog2(IQ_DEPTH);

  // ============================================================
  // INPUT SKID
  // ============================================================
  logic [TEX_ID_W-1:0] skid_id      [2];
  logic [TILE_W-1:0]   skid_tile    [2];
  logic [QUAD_W-1:0]   skid_quad    [2];
  logic [SEQ_W-1:0]    skid_version [2];
  logic                skid_head;
  logic                skid_tail;
  logic [1:0]          skid_count;
  logic                skid_push;
  logic                skid_pop;

  assign skid_push  = tex_req_valid && tex_req_ready;
  assign read_event = skid_push;

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_id[skid_tail]      <= tex_req_id;
      skid_tile[skid_tail]    <= tex_req_tile;
      skid_quad[skid_tail]    <= tex_req_quad;
      skid_version[skid_tail] <= tex_req_version;
    end
    if (!reset_n) begin
      skid_head     <= 1'b0;
      skid_tail     <= 1'b0;
      skid_count    <= '0;
      tex_req_ready <= 1'b0;
    end else begin
      skid_head  <= skid_head ^ skid_pop;
      skid_tail  <= skid_tail ^ skid_push;
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      // A read may arrive at the next edge whenever the ready is high now.
      tex_req_ready <= init_done && ((skid_count - 2'(skid_pop) + 2'(tex_req_ready)) <= 2'd1);
    end
  end

  // ============================================================
  // REPLAY DECISION
  // ============================================================
  // A read that holds its slot is decided from the slot's entry, with no
  // lookup. A ready one goes straight to the issue stage, the others take the
  // lookup like new reads.
  logic                rd_valid;
  logic                rd_direct;
  logic                rd_window;
  logic [TEX_ID_W-1:0] rd_id;
  logic [TILE_W-1:0]   rd_tile;
  logic [QUAD_W-1:0]   rd_quad;
  logic [SEQ_W-1:0]    rd_version;
  logic                rd_held;
  logic [SLOT_W-1:0]   rd_slot;
  logic                rd_overflow;
  logic                rd_take;
  logic                rd_load;
  logic [SEQ_W-1:0]    probe_distance;
  logic                probe_waits;
  logic [IQ_W:0]       issue_count;
  logic                stall;

  assign probe_slot     = replay_slot;
  assign probe_distance = replay_version - probe_committed;
  assign probe_waits    = (probe_distance != '0) && (probe_distance <= SEQ_W'(probe_pending));
  assign rd_load        = replay_valid && (!rd_valid || rd_take);
  assign replay_take    = rd_load;

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_id       <= replay_id;
      rd_tile     <= replay_tile;
      rd_quad     <= replay_quad;
      rd_version  <= replay_version;
      rd_held     <= replay_held;
      rd_slot     <= replay_slot;
      rd_overflow <= replay_from_overflow;
      rd_direct   <= replay_held && probe_filled && !probe_waits;
      rd_window   <= (probe_distance != '0) && (probe_distance <= SEQ_W'(512)) && !probe_waits;
    end
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_take) begin
      rd_valid <= 1'b0;
    end
  end

  // ============================================================
  // LOOKUP (P1)
  // ============================================================
  // Replays take the lookup ahead of new reads. New lookups stop while the
  // issue queue is filling.
  logic                lookup_replay;
  logic                src_valid;
  logic [TEX_ID_W-1:0] src_id;
  logic [TILE_W-1:0]   src_tile;
  logic [QUAD_W-1:0]   src_quad;
  logic [SEQ_W-1:0]    src_version;
  logic                src_held;
  logic                src_overflow;
  logic                advance;
  logic                direct_take;

  always_comb begin
    if (lookup_replay) begin
      src_id       = rd_id;
      src_tile     = rd_tile;
      src_quad     = rd_quad;
      src_version  = rd_version;
      src_held     = rd_held;
      src_overflow = rd_overflow;
    end else begin
      src_id       = skid_id[skid_head];
      src_tile     = skid_tile[skid_head];
      src_quad     = skid_quad[skid_head];
      src_version  = skid_version[skid_head];
      src_held     = 1'b0;
      src_overflow = 1'b0;
    end
  end

  assign lookup_replay  = rd_valid && !rd_direct;
  assign direct_take    = rd_valid && rd_direct && (issue_count <= (IQ_W+1)'(IQ_DEPTH - 2));
  assign src_valid      = lookup_replay || (skid_count != '0);
  assign stall          = issue_count >= (IQ_W+1)'(IQ_DEPTH - 2);
  assign advance        = src_valid && !stall;
  assign rd_take        = (lookup_replay && !stall) || direct_take;
  assign skid_pop       = !lookup_replay && (skid_count != '0) && !stall;
  assign lookup_valid   = src_valid;
  assign lookup_advance = advance;
  assign lookup_held    = src_held;
  assign lookup_tile    = src_tile;

  // ============================================================
  // DECISION (P2)
  // ============================================================
  logic                p2_valid;
  logic [TEX_ID_W-1:0] p2_id;
  logic [TILE_W-1:0]   p2_tile;
  logic [QUAD_W-1:0]   p2_quad;
  logic [SEQ_W-1:0]    p2_version;
  logic                p2_replay;
  logic                p2_overflow;
  logic                p2_held;
  logic                p2_hit;
  logic [SLOT_W-1:0]   p2_slot;
  logic                p2_filled;
  logic [SEQ_W-1:0]    p2_committed;
  logic [PEND_W-1:0]   p2_pending;

  // Allocations made at the last edge, which the lookup could not see.
  logic                last_read_alloc;
  logic [TILE_W-1:0]   last_read_tile;
  logic [SLOT_W-1:0]   last_read_slot;
  logic                last_rast_alloc;
  logic [TILE_W-1:0]   last_rast_tile;
  logic [SLOT_W-1:0]   last_rast_slot;

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_id        <= src_id;
      p2_tile      <= src_tile;
      p2_quad      <= src_quad;
      p2_version   <= src_version;
      p2_replay    <= lookup_replay;
      p2_overflow  <= src_overflow;
      p2_held      <= src_held;
      p2_hit       <= lookup_hit;
      p2_slot      <= lookup_slot;
      p2_filled    <= lookup_filled;
      p2_committed <= lookup_committed;
      p2_pending   <= lookup_pending;
    end
    last_read_tile <= read_alloc_tile;
    last_read_slot <= read_alloc_slot;
    last_rast_tile <= rast_alloc_tile;
    last_rast_slot <= rast_alloc_slot;
    if (!reset_n) begin
      p2_valid        <= 1'b0;
      last_read_alloc <= 1'b0;
      last_rast_alloc <= 1'b0;
    end else begin
      p2_valid        <= advance;
      last_read_alloc <= read_alloc;
      last_rast_alloc <= rast_alloc;
    end
  end

  // HIT, INCLUDING A SLOT ALLOCATED AT THE LAST EDGE
  logic              fresh_read;
  logic              fresh_rast;
  logic              fresh;
  logic [SLOT_W-1:0] fresh_slot;
  logic              hit;
  logic [SLOT_W-1:0] slot;

  assign fresh_read = last_read_alloc && (last_read_tile == p2_tile);
  assign fresh_rast = last_rast_alloc && (last_rast_tile == p2_tile);
  assign fresh      = !p2_hit && (fresh_read || fresh_rast);
  assign fresh_slot = fresh_read ? last_read_slot : last_rast_slot;
  assign hit        = p2_hit || fresh;
  assign slot       = p2_hit ? p2_slot : fresh_slot;

  // READY WINDOW
  // The retire and fill broadcast of this cycle are not in the lookup. A fill
  // completion makes the tile filled, and a retire of the tile moves committed
  // on by one, which shifts the window by one.
  logic             retire_here;
  logic             filled;
  logic [SEQ_W-1:0] distance;
  logic             distance_le_pending;
  logic             ready;
  logic             wait_version;

  assign retire_here         = p2_hit && retire_valid && (retire_slot == p2_slot);
  assign filled              = p2_hit && (p2_filled || (fill_valid && (fill_slot == p2_slot)));
  assign distance            = p2_version - p2_committed;
  assign distance_le_pending = distance <= SEQ_W'(p2_pending);

  always_comb begin
    if (retire_here) begin
      ready        = (distance <= SEQ_W'(1)) || (distance >= SEQ_W'(514));
      wait_version = (distance >= SEQ_W'(2)) && distance_le_pending;
    end else begin
      ready        = (distance == '0) || (distance >= SEQ_W'(513));
      wait_version = (distance != '0) && distance_le_pending;
    end
  end

  // OUTCOME
  logic issue;
  logic wait_fill;
  logic waits;
  logic allocate;
  logic overflow;
  logic keep_hold;

  // A miss allocates even with every entry taken, and then waits on the
  // overflow list holding its slot. Making it wait for an entry can deadlock
  // when the entries wait on writes that its own fragment holds back.
  assign issue     = p2_valid && filled && !wait_version;
  assign wait_fill = p2_valid && hit && !filled;
  assign waits     = wait_fill || (p2_valid && filled && wait_version);
  assign allocate  = p2_valid && !hit
                     && (free_count >= 7'd4)
                     && (fill_queue_count <= (FQ_W+1)'(FQ_DEPTH - 4))
                     && load_room;
  assign overflow  = (p2_valid && !hit && !allocate) || ((waits || allocate) && !sb_match && !sb_free);
  assign keep_hold = allocate || (p2_overflow && p2_held);

  assign sb_tile    = p2_tile;
  assign sb_version = p2_version;
  assign sb_fill    = !hit || !filled;
  assign sb_join    = (waits || allocate) && sb_match;
  assign sb_new     = (waits || allocate) && !sb_match && sb_free;
  assign sb_id      = p2_id;

  assign read_alloc      = allocate;
  assign read_alloc_tile = p2_tile;

  assign park_valid     = waits || allocate || overflow;
  assign park_id        = p2_id;
  assign park_tile      = p2_tile;
  assign park_quad      = p2_quad;
  assign park_version   = p2_version;
  assign park_held      = !overflow || keep_hold;
  assign park_slot      = allocate ? read_alloc_slot : slot;
  assign park_join      = sb_join;
  assign park_join_tail = sb_match_tail;
  assign park_overflow  = overflow;

  assign stall_event    = park_valid && !p2_replay;
  assign overflow_event = overflow && !p2_overflow;

  // ============================================================
  // ISSUE
  // ============================================================
  // One read a cycle goes to the banks, which is also the rate of the return
  // path. The oldest read in the issue queue goes first. A read that cannot go
  // in its cycle, because another read goes or its bank is kept for an aged
  // requester, joins the queue.
  logic [TEX_ID_W-1:0] iq_id   [IQ_DEPTH];
  logic [SLOT_W-1:0]   iq_slot [IQ_DEPTH];
  logic [QUAD_W-1:0]   iq_quad [IQ_DEPTH];
  logic [IQ_W-1:0]     iq_head;
  logic [IQ_W-1:0]     iq_tail;

  logic [1:0]          head_bank;
  logic [1:0]          p2_bank;
  logic [1:0]          direct_bank;
  logic                head_go;
  logic                p2_go;
  logic                direct_go;
  logic                p2_push;
  logic                direct_push;
  logic [TEX_ID_W-1:0] issue_id;
  logic [SLOT_W-1:0]   issue_slot;
  logic [QUAD_W-1:0]   issue_quad;
  logic                issue_valid;

  assign head_bank   = {iq_quad[iq_head][0], iq_quad[iq_head][1]};
  assign p2_bank     = {p2_quad[0], p2_quad[1]};
  assign direct_bank = {rd_quad[0], rd_quad[1]};
  assign head_go     = (issue_count != '0) && !bank_reserved[head_bank];
  assign p2_go       = issue && !head_go && !bank_reserved[p2_bank];
  assign direct_go   = direct_take && !head_go && !p2_go && !bank_reserved[direct_bank];
  assign p2_push     = issue && !p2_go;
  assign direct_push = direct_take && !direct_go;
  assign issue_valid = head_go || p2_go || direct_go;

  always_comb begin
    if (head_go) begin
      issue_id   = iq_id[iq_head];
      issue_slot = iq_slot[iq_head];
      issue_quad = iq_quad[iq_head];
    end else if (p2_go) begin
      issue_id   = p2_id;
      issue_slot = p2_slot;
      issue_quad = p2_quad;
    end else begin
      issue_id   = rd_id;
      issue_slot = rd_slot;
      issue_quad = rd_quad;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_push) begin
      iq_id[iq_tail]   <= p2_id;
      iq_slot[iq_tail] <= p2_slot;
      iq_quad[iq_tail] <= p2_quad;
    end
    if (direct_push) begin
      iq_id[iq_tail + IQ_W'(p2_push)]   <= rd_id;
      iq_slot[iq_tail + IQ_W'(p2_push)] <= rd_slot;
      iq_quad[iq_tail + IQ_W'(p2_push)] <= rd_quad;
    end
    if (!reset_n) begin
      iq_head     <= '0;
      iq_tail     <= '0;
      issue_count <= '0;
    end else begin
      iq_head     <= iq_head + IQ_W'(head_go);
      iq_tail     <= iq_tail + IQ_W'(p2_push) + IQ_W'(direct_push);
      issue_count <= issue_count + (IQ_W+1)'(p2_push) + (IQ_W+1)'(direct_push) - (IQ_W+1)'(head_go);
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_read[k] = issue_valid && ({issue_quad[0], issue_quad[1]} == 2'(k));
    end
  end

  assign bank_row = {issue_slot, issue_quad[3:2]};

  // HOLDS
  // Every read that hit holds its slot from the lookup on. It lets go when it
  // reads the bank or moves to the overflow list. A miss parked on the overflow
  // list keeps the hold on the slot it allocated until it reads the bank. The
  // hold changes made here reach the tag store a cycle later, which is safe: a
  // slot just allocated cannot be replaced before its fill, and a late release
  // only keeps a slot a cycle longer.
  always_ff @(posedge clk) begin
    hold_add_slot     <= fresh_slot;
    hold_drop_slot    <= p2_slot;
    hold_release_slot <= issue_slot;
    if (!reset_n) begin
      hold_add     <= 1'b0;
      hold_drop    <= 1'b0;
      hold_release <= 1'b0;
    end else begin
      hold_add     <= fresh && wait_fill && !overflow;
      hold_drop    <= p2_valid && p2_hit && overflow && !keep_hold;
      hold_release <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    // A read decided in the lookup pipeline and one decided on replay can
    // both be window errors in one cycle, and the first is recorded.
    if (issue && !ready) begin
      window_tile    <= p2_tile;
      window_version <= p2_version;
    end else begin
      window_tile    <= rd_tile;
      window_version <= rd_version;
    end
    if (!reset_n) begin
      window_error <= 1'b0;
    end else begin
      window_error <= (issue && !ready) || (direct_take && rd_window);
    end
  end

  // ============================================================
  // RETURN
  // ============================================================
  // Data leaves the lane macros two cycles after the issue, passes the return
  // chain into the return register and then the output flops at the east edge.
  logic                return_1_valid;
  logic                return_2_valid;
  logic                return_3_valid;
  logic [TEX_ID_W-1:0] return_1_id;
  logic [TEX_ID_W-1:0] return_2_id;
  logic [TEX_ID_W-1:0] return_3_id;
  logic [QUAD_DATA_W-1:0] return_3_data;

  always_ff @(posedge clk) begin
    return_1_id   <= issue_id;
    return_2_id   <= return_1_id;
    return_3_id   <= return_2_id;
    return_3_data <= return_data;
    tex_rsp_id    <= return_3_valid ? return_3_id : '0;
    tex_rsp_data  <= return_3_valid ? return_3_data : '0;
    if (!reset_n) begin
      return_1_valid <= 1'b0;
      return_2_valid <= 1'b0;
      return_3_valid <= 1'b0;
      tex_rsp_valid  <= 1'b0;
    end else begin
      return_1_valid <= issue_valid;
      return_2_valid <= return_1_valid;
      return_3_valid <= return_2_valid;
      tex_rsp_valid  <= return_3_valid;
    end
  end

  // OUTSTANDING READS
  logic [TEX_ID_W:0] outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (TEX_ID_W+1)'(skid_push) - (TEX_ID_W+1)'(tex_rsp_valid);
    end
  end

  assign busy = outstanding != '0;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(p2_valid && p2_replay && !p2_overflow && !p2_hit));
      assert (issue_count + (IQ_W+1)'(p2_push) + (IQ_W+1)'(direct_push) - (IQ_W+1)'(head_go) <= (IQ_W+1)'(IQ_DEPTH));
    end
  end

endmodule
