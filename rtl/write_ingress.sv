// Backend write port: checks each write in the cycle after it is taken.
module write_ingress
  import dsfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   init_done,

  // PORT
  input  logic                   be_valid,
  output logic                   be_ready,
  input  logic [TILE_W-1:0]      be_tile,
  input  logic [QUAD_W-1:0]      be_quad,
  input  logic [SEQ_W-1:0]       be_seq,
  input  logic [LANES-1:0]       be_mask,
  input  logic [QUAD_DATA_W-1:0] be_data,

  // TAG STORE
  output logic                   lookup_valid,
  output logic [TILE_W-1:0]      lookup_tile,
  input  logic                   lookup_open,
  input  logic [SLOT_W-1:0]      lookup_slot,
  input  logic                   lookup_loaded,
  input  logic [SEQ_W-1:0]       lookup_committed,
  input  logic [PEND_W-1:0]      lookup_inflight,
  output logic [SLOT_W-1:0]      check_slot,
  input  logic                   check_loaded,
  input  logic                   check_filled,
  input  logic [SEQ_W-1:0]       check_committed,

  // WRITE PATH
  input  logic                   room_next,
  output logic                   push_valid,
  output logic [1:0]             push_bank,
  output logic [ROW_W-1:0]       push_row,
  output logic [LANES-1:0]       push_mask,
  output logic [SLOT_W-1:0]      push_slot,
  output logic [TILE_W-1:0]      push_tile,
  output logic [QUAD_DATA_W-1:0] push_data,

  // ERRORS AND EVENTS
  output logic                   seq_error,
  output logic [TILE_W-1:0]      seq_error_tile,
  output logic [SEQ_W-1:0]       seq_error_seq,
  output logic                   orphan_error,
  output logic [TILE_W-1:0]      orphan_error_tile,
  output logic [SEQ_W-1:0]       orphan_error_seq,
  output logic                   accepted,
  output logic                   busy
);

  localparam int DEFER_DEPTH = 4;

  // INPUT REGISTER
  logic                   w_valid;
  logic [TILE_W-1:0]      w_tile;
  logic [QUAD_W-1:0]      w_quad;
  logic [SEQ_W-1:0]       w_seq;
  logic [LANES-1:0]       w_mask;
  logic [QUAD_DATA_W-1:0] w_data;

  always_ff @(posedge clk) begin
    if (be_valid && be_ready) begin
      w_tile <= be_tile;
      w_quad <= be_quad;
      w_seq  <= be_seq;
      w_mask <= be_mask;
      w_data <= be_data;
    end
    if (!reset_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= be_valid && be_ready;
    end
  end

  assign lookup_valid = w_valid;
  assign lookup_tile  = w_tile;
  assign accepted     = w_valid;

  // CHECK
  logic accept;

  assign accept     = w_valid && lookup_open;
  assign push_valid = accept;
  assign push_bank  = {w_quad[0], w_quad[1]};
  assign push_row   = {lookup_slot, w_quad[3:2]};
  assign push_mask  = w_mask;
  assign push_slot  = lookup_slot;
  assign push_tile  = w_tile;
  assign push_data  = w_data;

  // DEFERRED SEQUENCE CHECK
  // A write to a slot whose version entry is still loading is accepted at once
  // and its sequence is checked when the entry arrives. No write of the slot
  // can retire before its fill, so committed is still the loaded value then.
  logic [SLOT_W-1:0] defer_slot     [DEFER_DEPTH];
  logic [SEQ_W-1:0]  defer_seq      [DEFER_DEPTH];
  logic [PEND_W-1:0] defer_inflight [DEFER_DEPTH];
  logic [TILE_W-1:0] defer_tile     [DEFER_DEPTH];
  logic [1:0]        defer_head;
  logic [1:0]        defer_tail;
  logic [2:0]        defer_count;
  logic              defer_push;
  logic              defer_pop;

  assign defer_push = accept && !lookup_loaded;
  assign check_slot = defer_slot[defer_head];
  assign defer_pop  = (defer_count != '0) && check_loaded;

  always_ff @(posedge clk) begin
    if (defer_push) begin
      defer_slot[defer_tail]     <= lookup_slot;
      defer_seq[defer_tail]      <= w_seq;
      defer_inflight[defer_tail] <= lookup_inflight;
      defer_tile[defer_tail]     <= w_tile;
    end
    if (!reset_n) begin
      defer_head  <= '0;
      defer_tail  <= '0;
      defer_count <= '0;
    end else begin
      defer_head  <= defer_head + 2'(defer_pop);
      defer_tail  <= defer_tail + 2'(defer_push);
      defer_count <= defer_count + 3'(defer_push) - 3'(defer_pop);
    end
  end

  // ERROR EVENTS
  // Both checks are compared a cycle after their inputs are taken, a deferred
  // one after its version entry arrives.
  logic              now_valid;
  logic [SEQ_W-1:0]  now_expected;
  logic [SEQ_W-1:0]  now_seq;
  logic [TILE_W-1:0] now_tile;
  logic              later_valid;
  logic [SEQ_W-1:0]  later_expected;
  logic [SEQ_W-1:0]  later_seq;
  logic [TILE_W-1:0] later_tile;
  logic              seq_error_now;
  logic              seq_error_later;

  always_ff @(posedge clk) begin
    now_expected   <= lookup_committed + SEQ_W'(lookup_inflight) + SEQ_W'(1);
    now_seq        <= w_seq;
    now_tile       <= w_tile;
    later_expected <= check_committed + SEQ_W'(defer_inflight[defer_head]) + SEQ_W'(1);
    later_seq      <= defer_seq[defer_head];
    later_tile     <= defer_tile[defer_head];
    if (!reset_n) begin
      now_valid   <= 1'b0;
      later_valid <= 1'b0;
    end else begin
      now_valid   <= accept && lookup_loaded;
      later_valid <= defer_pop;
    end
  end

  assign seq_error_now   = now_valid && (now_seq != now_expected);
  assign seq_error_later = later_valid && (later_seq != later_expected);

  always_ff @(posedge clk) begin
    if (seq_error_later) begin
      seq_error_tile <= later_tile;
      seq_error_seq  <= later_seq;
    end else begin
      seq_error_tile <= now_tile;
      seq_error_seq  <= now_seq;
    end
    orphan_error_tile <= w_tile;
    orphan_error_seq  <= w_seq;
    if (!reset_n) begin
      seq_error    <= 1'b0;
      orphan_error <= 1'b0;
    end else begin
      seq_error    <= seq_error_now || seq_error_later;
      orphan_error <= w_valid && !lookup_open;
    end
  end

  // READY
  // The write now in the input register and the one the port may hand over at
  // the next edge both need room, so the check is made against two.
  logic ready_next;

  assign ready_next = init_done && room_next
                      && ((defer_count + 3'(defer_push)) <= 3'(DEFER_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      be_ready <= 1'b0;
    end else begin
      be_ready <= ready_next;
    end
  end

  assign busy = w_valid || (defer_count != '0) || now_valid || later_valid;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(defer_pop && check_filled));
      assert (!(defer_push && (defer_count == 3'(DEFER_DEPTH))));
    end
  end

endmodule
