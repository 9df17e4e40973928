// Depth-stencil feedback arbiter of one screen slice.
module dsfb
  import dsfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out,

  input  logic                   rast_valid,
  output logic                   rast_ready,
  input  logic [31:0]            rast_data,

  input  logic                   be_valid,
  output logic                   be_ready,
  input  logic [TILE_W-1:0]      be_tile,
  input  logic [QUAD_W-1:0]      be_quad,
  input  logic [SEQ_W-1:0]       be_seq,
  input  logic [LANES-1:0]       be_mask,
  input  logic [QUAD_DATA_W-1:0] be_data,

  input  logic                   tex_req_valid,
  output logic                   tex_req_ready,
  input  logic [TEX_ID_W-1:0]    tex_req_id,
  input  logic [TILE_W-1:0]      tex_req_tile,
  input  logic [QUAD_W-1:0]      tex_req_quad,
  input  logic [SEQ_W-1:0]       tex_req_version,
  output logic                   tex_rsp_valid,
  output logic [TEX_ID_W-1:0]    tex_rsp_id,
  output logic [QUAD_DATA_W-1:0] tex_rsp_data,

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

  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [REG_DATA_W-1:0]  reg_wdata,
  output logic [REG_DATA_W-1:0]  reg_rdata
);

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ============================================================
  // RESETS
  // ============================================================
  logic core_reset_n;
  logic reg_reset_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .port_reset_n (rst_n),
    .reset_n      (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk          (reg_clk),
    .port_reset_n (reg_rst_n),
    .reset_n      (reg_reset_n)
  );

  // ============================================================
  // NETS
  // ============================================================
  logic                   init_done;

  // registration
  logic                   rast_lookup_valid;
  logic [TILE_W-1:0]      rast_lookup_tile;
  logic                   rast_hit;
  logic [SLOT_W-1:0]      rast_slot;
  logic                   rast_loaded;
  logic [SEQ_W-1:0]       rast_committed;
  logic [PEND_W-1:0]      rast_pending;
  logic                   rast_load_valid;
  logic [SLOT_W-1:0]      rast_load_slot;
  logic [SEQ_W-1:0]       rast_load_committed;
  logic                   rast_room_next;
  logic [SEQ_W-1:0]       table_committed;
  logic                   rast_reserved_error;
  logic                   rast_seq_error;
  logic [TILE_W-1:0]      rast_error_tile;
  logic [SEQ_W-1:0]       rast_error_seq;
  logic                   registration_event;
  logic                   rast_busy;

  // write
  logic                   write_lookup_valid;
  logic [TILE_W-1:0]      write_lookup_tile;
  logic                   write_open;
  logic [SLOT_W-1:0]      write_slot;
  logic                   write_loaded;
  logic [SEQ_W-1:0]       write_committed;
  logic [PEND_W-1:0]      write_inflight;
  logic [SLOT_W-1:0]      check_slot;
  logic                   check_loaded;
  logic                   check_filled;
  logic [SEQ_W-1:0]       check_committed;
  logic                   write_room_next;
  logic                   push_valid;
  logic [1:0]             push_bank;
  logic [ROW_W-1:0]       push_row;
  logic [LANES-1:0]       push_mask;
  logic [SLOT_W-1:0]      push_slot;
  logic [TILE_W-1:0]      push_tile;
  logic [QUAD_DATA_W-1:0] push_data;
  logic                   be_seq_error;
  logic [TILE_W-1:0]      be_seq_error_tile;
  logic [SEQ_W-1:0]       be_seq_error_seq;
  logic                   be_orphan_error;
  logic [TILE_W-1:0]      be_orphan_error_tile;
  logic [SEQ_W-1:0]       be_orphan_error_seq;
  logic                   write_event;
  logic                   write_ingress_busy;
  logic                   write_path_busy;

  // read lookup and holds
  logic                   read_lookup_valid;
  logic                   read_lookup_advance;
  logic                   read_lookup_held;
  logic [TILE_W-1:0]      read_lookup_tile;
  logic                   read_hit;
  logic [SLOT_W-1:0]      read_slot;
  logic                   read_filled;
  logic [SEQ_W-1:0]       read_committed;
  logic [PEND_W-1:0]      read_pending;
  logic                   hold_add;
  logic [SLOT_W-1:0]      hold_add_slot;
  logic                   hold_release;
  logic [SLOT_W-1:0]      hold_release_slot;
  logic                   hold_drop;
  logic [SLOT_W-1:0]      hold_drop_slot;

  // allocation and replacement
  logic                   read_alloc;
  logic [TILE_W-1:0]      read_alloc_tile;
  logic [SLOT_W-1:0]      read_alloc_slot;
  logic                   rast_alloc;
  logic [SLOT_W-1:0]      rast_alloc_slot;
  logic [6:0]             free_count;
  logic [6:0]             free_count_next;
  logic [FQ_W:0]          fill_queue_count;
  logic [FQ_W:0]          fill_queue_count_next;
  logic                   clean_evict_room;
  logic                   clean_fire;
  logic [SLOT_W-1:0]      clean_slot;
  logic [TILE_W-1:0]      clean_tile;
  logic [SEQ_W-1:0]       clean_committed;
  logic                   clean_dirty;
  logic                   load_room;
  logic                   load_aged;
  logic                   load_issued;
  logic                   load_valid;
  logic [SLOT_W-1:0]      load_slot;
  logic [SEQ_W-1:0]       load_committed;
  logic                   load_busy;

  // retire and fill events
  logic                   retire_fire;
  logic [SLOT_W-1:0]      retire_slot;
  logic [SEQ_W-1:0]       retire_seq;
  logic                   retire_broadcast_valid;
  logic [SLOT_W-1:0]      retire_broadcast_slot;
  logic [TILE_W-1:0]      retire_broadcast_tile;
  logic [SEQ_W-1:0]       retire_broadcast_seq;
  logic                   fill_done_fire;
  logic [SLOT_W-1:0]      fill_done_slot;
  logic                   fill_broadcast_valid;
  logic [SLOT_W-1:0]      fill_broadcast_slot;
  logic [TILE_W-1:0]      fill_broadcast_tile;
  logic                   evict_start;
  logic [SLOT_W-1:0]      evict_start_slot;
  logic                   evict_read_done;
  logic [SLOT_W-1:0]      evict_read_done_slot;

  // flush
  logic                   flush_start;
  logic                   flush_active;
  logic [SLOT_W-1:0]      flush_probe_slot;
  logic                   flush_mark;
  logic                   flush_probe_dirty;
  logic [TILE_W-1:0]      flush_probe_tile;
  logic                   flush_busy;

  // slot state
  logic [SLOTS-1:0]       filled_vector;
  logic [SLOTS-1:0]       loaded_vector;
  logic [SLOTS-1:0]       evicting_vector;
  logic                   any_pending;

  // banks
  logic [BANKS-1:0]                  bank_read;
  logic [ROW_W-1:0]                  bank_read_row;
  logic [BANKS-1:0]                  bank_reserved;
  logic [BANKS-1:0]                  fill_request;
  logic [ROW_W-1:0]                  fill_row;
  logic [L2_DATA_W-1:0]              fill_beat;
  logic [BANKS-1:0]                  fill_grant;
  logic [BANKS-1:0]                  evict_request;
  logic [ROW_W-1:0]                  evict_row;
  logic [BANKS-1:0]                  evict_grant;
  logic [BANKS-1:0]                  write_request;
  logic [BANKS-1:0]                  write_full;
  logic [BANKS-1:0][ROW_W-1:0]       write_row;
  logic [BANKS-1:0][LANES-1:0]       write_mask;
  logic [BANKS-1:0][QUAD_DATA_W-1:0] write_data;
  logic [BANKS-1:0]                  write_grant;
  logic [BANKS-1:0][QUAD_DATA_W-1:0] bank_write_quad;
  logic [BANKS-1:0][QUAD_DATA_W-1:0] bank_fill_data;
  logic [BANKS-1:0][QUAD_DATA_W-1:0] bank_read_data;
  logic [BANKS-1:0]                  bank_read_return;
  logic [BANKS-1:0]                  bank_evict_return;
  logic [QUAD_DATA_W-1:0]            return_data;
  logic                              evict_low_valid;
  logic                              evict_low_odd;
  logic [QUAD_DATA_W-1:0]            evict_low_data;
  logic                              evict_high_valid;
  logic                              evict_high_odd;
  logic [QUAD_DATA_W-1:0]            evict_high_data;

  // scoreboard and ordering queue
  logic [TILE_W-1:0]      sb_tile;
  logic [SEQ_W-1:0]       sb_version;
  logic                   sb_fill;
  logic                   sb_match;
  logic [TEX_ID_W-1:0]    sb_match_tail;
  logic                   sb_free;
  logic                   sb_new;
  logic                   sb_join;
  logic [TEX_ID_W-1:0]    sb_id;
  logic                   woken_valid;
  logic [TEX_ID_W-1:0]    woken_head;
  logic [TEX_ID_W-1:0]    woken_tail;
  logic                   woken_take;
  logic                   park_valid;
  logic [TEX_ID_W-1:0]    park_id;
  logic [TILE_W-1:0]      park_tile;
  logic [QUAD_W-1:0]      park_quad;
  logic [SEQ_W-1:0]       park_version;
  logic                   park_held;
  logic [SLOT_W-1:0]      park_slot;
  logic                   park_join;
  logic [TEX_ID_W-1:0]    park_join_tail;
  logic                   park_overflow;
  logic                   replay_valid;
  logic [TEX_ID_W-1:0]    replay_id;
  logic [TILE_W-1:0]      replay_tile;
  logic [QUAD_W-1:0]      replay_quad;
  logic [SEQ_W-1:0]       replay_version;
  logic                   replay_held;
  logic [SLOT_W-1:0]      replay_slot;
  logic [SLOT_W-1:0]      probe_slot;
  logic                   probe_filled;
  logic [SEQ_W-1:0]       probe_committed;
  logic [PEND_W-1:0]      probe_pending;
  logic                   replay_from_overflow;
  logic                   replay_take;
  logic                   overflow_trigger;

  // events and errors
  logic                   read_event;
  logic                   stall_event;
  logic                   overflow_event;
  logic                   window_error;
  logic [TILE_W-1:0]      window_tile;
  logic [SEQ_W-1:0]       window_version;
  logic                   fill_event;
  logic                   eviction_event;
  logic                   read_busy;
  logic                   fill_evict_busy;

  // register crossing
  logic                   request_level;
  logic                   request_write;
  logic [REG_ADDR_W-1:0]  request_address;
  logic [REG_DATA_W-1:0]  request_data;
  logic                   ack_level;
  logic [REG_DATA_W-1:0]  read_hold;

  // ============================================================
  // WEST: REGISTRATION AND BACKEND WRITE
  // ============================================================
  rast_ingress u_rast (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .init_done        (init_done),
    .rast_valid       (rast_valid),
    .rast_ready       (rast_ready),
    .rast_data        (rast_data),
    .lookup_valid     (rast_lookup_valid),
    .lookup_tile      (rast_lookup_tile),
    .lookup_slot      (rast_slot),
    .lookup_hit       (rast_hit),
    .lookup_loaded    (rast_loaded),
    .lookup_committed (rast_committed),
    .lookup_pending   (rast_pending),
    .load_valid       (rast_load_valid),
    .load_slot        (rast_load_slot),
    .load_committed   (rast_load_committed),
    .room_next        (rast_room_next),
    .free_count_next  (free_count_next),
    .fill_queue_count_next (fill_queue_count_next),
    .version_load_aged(load_aged),
    .table_committed  (table_committed),
    .reserved_error   (rast_reserved_error),
    .seq_error        (rast_seq_error),
    .error_tile       (rast_error_tile),
    .error_seq        (rast_error_seq),
    .accepted         (registration_event),
    .busy             (rast_busy)
  );

  write_ingress u_write (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .init_done         (init_done),
    .be_valid          (be_valid),
    .be_ready          (be_ready),
    .be_tile           (be_tile),
    .be_quad           (be_quad),
    .be_seq            (be_seq),
    .be_mask           (be_mask),
    .be_data           (be_data),
    .lookup_valid      (write_lookup_valid),
    .lookup_tile       (write_lookup_tile),
    .lookup_open       (write_open),
    .lookup_slot       (write_slot),
    .lookup_loaded     (write_loaded),
    .lookup_committed  (write_committed),
    .lookup_inflight   (write_inflight),
    .check_slot        (check_slot),
    .check_loaded      (check_loaded),
    .check_filled      (check_filled),
    .check_committed   (check_committed),
    .room_next         (write_room_next),
    .push_valid        (push_valid),
    .push_bank         (push_bank),
    .push_row          (push_row),
    .push_mask         (push_mask),
    .push_slot         (push_slot),
    .push_tile         (push_tile),
    .push_data         (push_data),
    .seq_error         (be_seq_error),
    .seq_error_tile    (be_seq_error_tile),
    .seq_error_seq     (be_seq_error_seq),
    .orphan_error      (be_orphan_error),
    .orphan_error_tile (be_orphan_error_tile),
    .orphan_error_seq  (be_orphan_error_seq),
    .accepted          (write_event),
    .busy              (write_ingress_busy)
  );

  // ============================================================
  // SOUTH: VERSION TABLE AND TAG STORE
  // ============================================================
  version_table u_version (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .init_done           (init_done),
    .rast_valid          (rast_lookup_valid),
    .rast_tile           (rast_lookup_tile),
    .rast_committed      (table_committed),
    .load_push           (read_alloc),
    .load_tile           (read_alloc_tile),
    .load_slot           (read_alloc_slot),
    .load_room           (load_room),
    .load_aged           (load_aged),
    .load_issued         (load_issued),
    .loaded_valid        (load_valid),
    .loaded_slot         (load_slot),
    .loaded_committed    (load_committed),
    .load_busy           (load_busy),
    .writeback_valid     (clean_fire),
    .writeback_tile      (clean_tile),
    .writeback_committed (clean_committed)
  );

  tag_store u_tags (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .rast_valid           (rast_lookup_valid),
    .rast_tile            (rast_lookup_tile),
    .rast_hit             (rast_hit),
    .rast_slot            (rast_slot),
    .rast_loaded          (rast_loaded),
    .rast_committed       (rast_committed),
    .rast_pending         (rast_pending),
    .write_valid          (write_lookup_valid),
    .write_tile           (write_lookup_tile),
    .write_open           (write_open),
    .write_slot           (write_slot),
    .write_loaded         (write_loaded),
    .write_committed      (write_committed),
    .write_inflight       (write_inflight),
    .read_valid           (read_lookup_valid),
    .read_advance         (read_lookup_advance),
    .read_held            (read_lookup_held),
    .read_tile            (read_lookup_tile),
    .read_hit             (read_hit),
    .read_slot            (read_slot),
    .read_filled          (read_filled),
    .read_committed       (read_committed),
    .read_pending         (read_pending),
    .hold_add             (hold_add),
    .hold_add_slot        (hold_add_slot),
    .hold_release         (hold_release),
    .hold_release_slot    (hold_release_slot),
    .hold_drop            (hold_drop),
    .hold_drop_slot       (hold_drop_slot),
    .read_alloc           (read_alloc),
    .read_alloc_tile      (read_alloc_tile),
    .read_alloc_slot      (read_alloc_slot),
    .rast_alloc           (rast_alloc),
    .rast_alloc_slot      (rast_alloc_slot),
    .free_count           (free_count),
    .free_count_next      (free_count_next),
    .clean_evict_room     (clean_evict_room),
    .clean_fire           (clean_fire),
    .clean_slot           (clean_slot),
    .clean_tile           (clean_tile),
    .clean_committed      (clean_committed),
    .clean_dirty          (clean_dirty),
    .retire_fire          (retire_fire),
    .retire_slot          (retire_slot),
    .retire_seq           (retire_seq),
    .fill_done_fire       (fill_done_fire),
    .fill_done_slot       (fill_done_slot),
    .load_a_valid         (rast_load_valid),
    .load_a_slot          (rast_load_slot),
    .load_a_committed     (rast_load_committed),
    .load_b_valid         (load_valid),
    .load_b_slot          (load_slot),
    .load_b_committed     (load_committed),
    .evict_start          (evict_start),
    .evict_start_slot     (evict_start_slot),
    .evict_read_done      (evict_read_done),
    .evict_read_done_slot (evict_read_done_slot),
    .flush_active         (flush_active),
    .flush_probe_slot     (flush_probe_slot),
    .flush_mark           (flush_mark),
    .flush_probe_dirty    (flush_probe_dirty),
    .flush_probe_tile     (flush_probe_tile),
    .check_slot           (check_slot),
    .check_loaded         (check_loaded),
    .check_filled         (check_filled),
    .check_committed      (check_committed),
    .probe_slot           (probe_slot),
    .probe_filled         (probe_filled),
    .probe_committed      (probe_committed),
    .probe_pending        (probe_pending),
    .filled_vector        (filled_vector),
    .loaded_vector        (loaded_vector),
    .evicting_vector      (evicting_vector),
    .rast_room_next       (rast_room_next),
    .any_pending          (any_pending)
  );

  // ============================================================
  // NORTH: L2 FILL AND EVICTION
  // ============================================================
  fill_evict u_fill (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .alloc_a_valid        (read_alloc),
    .alloc_a_slot         (read_alloc_slot),
    .alloc_a_tile         (read_alloc_tile),
    .alloc_b_valid        (rast_alloc),
    .alloc_b_slot         (rast_alloc_slot),
    .alloc_b_tile         (rast_lookup_tile),
    .fill_queue_count     (fill_queue_count),
    .fill_queue_count_next(fill_queue_count_next),
    .clean_fire           (clean_fire),
    .clean_slot           (clean_slot),
    .clean_tile           (clean_tile),
    .clean_dirty          (clean_dirty),
    .clean_evict_room     (clean_evict_room),
    .flush_start          (flush_start),
    .flush_active         (flush_active),
    .flush_probe_slot     (flush_probe_slot),
    .flush_mark           (flush_mark),
    .flush_probe_dirty    (flush_probe_dirty),
    .flush_probe_tile     (flush_probe_tile),
    .flush_busy           (flush_busy),
    .loaded_vector        (loaded_vector),
    .evicting_vector      (evicting_vector),
    .fill_done_fire       (fill_done_fire),
    .fill_done_slot       (fill_done_slot),
    .fill_broadcast_valid (fill_broadcast_valid),
    .fill_broadcast_slot  (fill_broadcast_slot),
    .fill_broadcast_tile  (fill_broadcast_tile),
    .evict_start          (evict_start),
    .evict_start_slot     (evict_start_slot),
    .evict_read_done      (evict_read_done),
    .evict_read_done_slot (evict_read_done_slot),
    .l2_req_valid         (l2_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_tile          (l2_req_tile),
    .l2_fill_valid        (l2_fill_valid),
    .l2_fill_ready        (l2_fill_ready),
    .l2_fill_data         (l2_fill_data),
    .l2_evict_valid       (l2_evict_valid),
    .l2_evict_ready       (l2_evict_ready),
    .l2_evict_tile        (l2_evict_tile),
    .l2_evict_data        (l2_evict_data),
    .fill_request         (fill_request),
    .fill_row             (fill_row),
    .fill_beat            (fill_beat),
    .fill_grant           (fill_grant),
    .evict_request        (evict_request),
    .evict_row            (evict_row),
    .evict_grant          (evict_grant),
    .evict_low_valid      (evict_low_valid),
    .evict_low_odd        (evict_low_odd),
    .evict_low_data       (evict_low_data),
    .evict_high_valid     (evict_high_valid),
    .evict_high_odd       (evict_high_odd),
    .evict_high_data      (evict_high_data),
    .fill_request_event   (fill_event),
    .eviction_event       (eviction_event),
    .busy                 (fill_evict_busy)
  );

  // ============================================================
  // CENTRE: WRITE BUFFERS, BANKS AND CROSSBAR
  // ============================================================
  write_path u_write_path (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_bank       (push_bank),
    .push_row        (push_row),
    .push_mask       (push_mask),
    .push_slot       (push_slot),
    .push_tile       (push_tile),
    .push_data       (bank_write_quad),
    .room_next       (write_room_next),
    .filled_vector   (filled_vector),
    .bank_request    (write_request),
    .bank_full       (write_full),
    .bank_row        (write_row),
    .bank_mask       (write_mask),
    .bank_data       (write_data),
    .bank_grant      (write_grant),
    .retire_fire     (retire_fire),
    .retire_slot     (retire_slot),
    .retire_seq      (retire_seq),
    .broadcast_valid (retire_broadcast_valid),
    .broadcast_slot  (retire_broadcast_slot),
    .broadcast_tile  (retire_broadcast_tile),
    .broadcast_seq   (retire_broadcast_seq),
    .busy            (write_path_busy)
  );

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    cache_bank u_bank (
      .clk           (clk),
      .reset_n       (core_reset_n),
      .read_request  (bank_read[k]),
      .read_row      (bank_read_row),
      .fill_request  (fill_request[k]),
      .fill_row      (fill_row),
      .fill_data     (bank_fill_data[k]),
      .fill_grant    (fill_grant[k]),
      .evict_request (evict_request[k]),
      .evict_row     (evict_row),
      .evict_grant   (evict_grant[k]),
      .write_request (write_request[k]),
      .write_full    (write_full[k]),
      .write_row     (write_row[k]),
      .write_mask    (write_mask[k]),
      .write_data    (write_data[k]),
      .write_grant   (write_grant[k]),
      .reserved      (bank_reserved[k]),
      .read_data     (bank_read_data[k]),
      .read_return   (bank_read_return[k]),
      .evict_return  (bank_evict_return[k])
    );
  end

  quad_xbar u_xbar (
    .write_quad        (push_data),
    .bank_write_quad   (bank_write_quad),
    .bank_read_data    (bank_read_data),
    .bank_read_return  (bank_read_return),
    .return_data       (return_data),
    .fill_beat         (fill_beat),
    .bank_fill_data    (bank_fill_data),
    .bank_evict_return (bank_evict_return),
    .evict_low_valid   (evict_low_valid),
    .evict_low_odd     (evict_low_odd),
    .evict_low_data    (evict_low_data),
    .evict_high_valid  (evict_high_valid),
    .evict_high_odd    (evict_high_odd),
    .evict_high_data   (evict_high_data)
  );

  // ============================================================
  // EAST: TEXTURE READS, SCOREBOARD AND ORDERING QUEUE
  // ============================================================
  read_path u_read (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .init_done            (init_done),
    .tex_req_valid        (tex_req_valid),
    .tex_req_ready        (tex_req_ready),
    .tex_req_id           (tex_req_id),
    .tex_req_tile         (tex_req_tile),
    .tex_req_quad         (tex_req_quad),
    .tex_req_version      (tex_req_version),
    .tex_rsp_valid        (tex_rsp_valid),
    .tex_rsp_id           (tex_rsp_id),
    .tex_rsp_data         (tex_rsp_data),
    .replay_valid         (replay_valid),
    .replay_id            (replay_id),
    .replay_tile          (replay_tile),
    .replay_quad          (replay_quad),
    .replay_version       (replay_version),
    .replay_held          (replay_held),
    .replay_slot          (replay_slot),
    .replay_from_overflow (replay_from_overflow),
    .replay_take          (replay_take),
    .probe_slot           (probe_slot),
    .probe_filled         (probe_filled),
    .probe_committed      (probe_committed),
    .probe_pending        (probe_pending),
    .lookup_valid         (read_lookup_valid),
    .lookup_advance       (read_lookup_advance),
    .lookup_held          (read_lookup_held),
    .lookup_tile          (read_lookup_tile),
    .lookup_hit           (read_hit),
    .lookup_slot          (read_slot),
    .lookup_filled        (read_filled),
    .lookup_committed     (read_committed),
    .lookup_pending       (read_pending),
    .hold_add             (hold_add),
    .hold_add_slot        (hold_add_slot),
    .hold_release         (hold_release),
    .hold_release_slot    (hold_release_slot),
    .hold_drop            (hold_drop),
    .hold_drop_slot       (hold_drop_slot),
    .read_alloc           (read_alloc),
    .read_alloc_tile      (read_alloc_tile),
    .read_alloc_slot      (read_alloc_slot),
    .rast_alloc           (rast_alloc),
    .rast_alloc_slot      (rast_alloc_slot),
    .rast_alloc_tile      (rast_lookup_tile),
    .free_count           (free_count),
    .fill_queue_count     (fill_queue_count),
    .load_room            (load_room),
    .retire_valid         (retire_broadcast_valid),
    .retire_slot          (retire_broadcast_slot),
    .fill_valid           (fill_broadcast_valid),
    .fill_slot            (fill_broadcast_slot),
    .sb_tile              (sb_tile),
    .sb_version           (sb_version),
    .sb_fill              (sb_fill),
    .sb_match             (sb_match),
    .sb_match_tail        (sb_match_tail),
    .sb_free              (sb_free),
    .sb_new               (sb_new),
    .sb_join              (sb_join),
    .sb_id                (sb_id),
    .park_valid           (park_valid),
    .park_id              (park_id),
    .park_tile            (park_tile),
    .park_quad            (park_quad),
    .park_version         (park_version),
    .park_held            (park_held),
    .park_slot            (park_slot),
    .park_join            (park_join),
    .park_join_tail       (park_join_tail),
    .park_overflow        (park_overflow),
    .bank_reserved        (bank_reserved),
    .bank_read            (bank_read),
    .bank_row             (bank_read_row),
    .return_data          (return_data),
    .read_event           (read_event),
    .stall_event          (stall_event),
    .overflow_event       (overflow_event),
    .window_error         (window_error),
    .window_tile          (window_tile),
    .window_version       (window_version),
    .busy                 (read_busy)
  );

  wake_scoreboard u_board (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .retire_valid   (retire_broadcast_valid),
    .retire_tile    (retire_broadcast_tile),
    .retire_seq     (retire_broadcast_seq),
    .fill_valid     (fill_broadcast_valid),
    .fill_tile      (fill_broadcast_tile),
    .lookup_tile    (sb_tile),
    .lookup_version (sb_version),
    .lookup_fill    (sb_fill),
    .match_valid    (sb_match),
    .match_tail     (sb_match_tail),
    .free_valid     (sb_free),
    .insert_new     (sb_new),
    .insert_join    (sb_join),
    .insert_id      (sb_id),
    .woken_valid    (woken_valid),
    .woken_head     (woken_head),
    .woken_tail     (woken_tail),
    .woken_take     (woken_take)
  );

  // The overflow list is replayed after anything that can end its reads'
  // wait: a retire, a fill completion, a freed slot or scoreboard entry, and a
  // version-table load that makes room for the next read allocation.
  assign overflow_trigger = retire_fire || fill_done_fire || clean_fire || woken_take || load_issued;

  order_queue u_queue (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .park_valid           (park_valid),
    .park_id              (park_id),
    .park_tile            (park_tile),
    .park_quad            (park_quad),
    .park_version         (park_version),
    .park_held            (park_held),
    .park_slot            (park_slot),
    .park_join            (park_join),
    .park_join_tail       (park_join_tail),
    .park_overflow        (park_overflow),
    .woken_valid          (woken_valid),
    .woken_head           (woken_head),
    .woken_tail           (woken_tail),
    .woken_take           (woken_take),
    .trigger              (overflow_trigger),
    .replay_valid         (replay_valid),
    .replay_id            (replay_id),
    .replay_tile          (replay_tile),
    .replay_quad          (replay_quad),
    .replay_version       (replay_version),
    .replay_held          (replay_held),
    .replay_slot          (replay_slot),
    .replay_from_overflow (replay_from_overflow),
    .replay_take          (replay_take)
  );

  // ============================================================
  // SOUTH: REGISTERS AND REGISTER PORT
  // ============================================================
  logic idle;

  assign idle = init_done && !read_busy && !any_pending && !rast_busy && !write_ingress_busy
                && !write_path_busy && !fill_evict_busy && !load_busy;

  csr u_csr (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .ack_level          (ack_level),
    .read_hold          (read_hold),
    .flush_start        (flush_start),
    .init_done          (init_done),
    .flush_busy         (flush_busy),
    .idle               (idle),
    .error_event        ({window_error, be_orphan_error, be_seq_error, rast_seq_error, rast_reserved_error}),
    .error_tile         ({window_tile, be_orphan_error_tile, be_seq_error_tile, rast_error_tile, rast_error_tile}),
    .error_seq          ({window_version, be_orphan_error_seq, be_seq_error_seq, rast_error_seq, rast_error_seq}),
    .read_event         (read_event),
    .write_event        (write_event),
    .registration_event (registration_event),
    .stall_event        (stall_event),
    .fill_event         (fill_event),
    .eviction_event     (eviction_event),
    .overflow_event     (overflow_event)
  );

  reg_port u_reg (
    .reg_clk         (reg_clk),
    .reset_n         (reg_reset_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_level       (ack_level),
    .read_hold       (read_hold)
  );

endmodule
