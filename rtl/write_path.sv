// Per-bank write buffers, the in-order retire queue and the retire broadcast.
module write_path
  import dsfb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // ACCEPTED WRITES
  input  logic                                 push_valid,
  input  logic [1:0]                           push_bank,
  input  logic [ROW_W-1:0]                     push_row,
  input  logic [LANES-1:0]                     push_mask,
  input  logic [SLOT_W-1:0]                    push_slot,
  input  logic [TILE_W-1:0]                    push_tile,
  input  logic [BANKS-1:0][QUAD_DATA_W-1:0]    push_data,       // write quad as it passes each bank
  output logic                                 room_next,

  // BANKS
  input  logic [SLOTS-1:0]                     filled_vector,
  output logic [BANKS-1:0]                     bank_request,
  output logic [BANKS-1:0]                     bank_full,
  output logic [BANKS-1:0][ROW_W-1:0]          bank_row,
  output logic [BANKS-1:0][LANES-1:0]          bank_mask,
  output logic [BANKS-1:0][QUAD_DATA_W-1:0]    bank_data,
  input  logic [BANKS-1:0]                     bank_grant,

  // RETIRE
  output logic                                 retire_fire,
  output logic [SLOT_W-1:0]                    retire_slot,
  input  logic [SEQ_W-1:0]                     retire_seq,
  output logic                                 broadcast_valid,
  output logic [SLOT_W-1:0]                    broadcast_slot,
  output logic [TILE_W-1:0]                    broadcast_tile,
  output logic [SEQ_W-1:0]                     broadcast_seq,

  output logic                                 busy
);

  localparam int WB_W = $clog2(WB_DEPTH);

  // RETIRE QUEUE
  logic [SLOT_W-1:0] retire_queue_slot [RQ_DEPTH];
  logic [TILE_W-1:0] retire_queue_tile [RQ_DEPTH];
  logic [RQ_DEPTH-1:0] landed;
  logic [RQ_W-1:0]   rq_head;
  logic [RQ_W-1:0]   rq_tail;
  logic [RQ_W:0]     rq_count;
  logic [RQ_W-1:0]   landed_index [BANKS];

  // A write with no sample to change skips the banks but still retires only
  // after its tile's fill, when committed has been loaded.
  assign retire_fire = (rq_count != '0) && landed[rq_head] && filled_vector[retire_queue_slot[rq_head]];
  assign retire_slot = retire_queue_slot[rq_head];

  always_ff @(posedge clk) begin
    if (push_valid) begin
      retire_queue_slot[rq_tail] <= push_slot;
      retire_queue_tile[rq_tail] <= push_tile;
    end
    for (int i = 0; i < RQ_DEPTH; i++) begin
      if (push_valid && (rq_tail == RQ_W'(i))) begin
        landed[i] <= push_mask == '0;
      end
      for (int k = 0; k < BANKS; k++) begin
        if (bank_grant[k] && (landed_index[k] == RQ_W'(i))) begin
          landed[i] <= 1'b1;
        end
      end
    end
    if (!reset_n) begin
      rq_head  <= '0;
      rq_tail  <= '0;
      rq_count <= '0;
    end else begin
      rq_head  <= rq_head + RQ_W'(retire_fire);
      rq_tail  <= rq_tail + RQ_W'(push_valid);
      rq_count <= rq_count + (RQ_W+1)'(push_valid) - (RQ_W+1)'(retire_fire);
    end
  end

  // RETIRE BROADCAST
  always_ff @(posedge clk) begin
    broadcast_slot <= retire_slot;
    broadcast_tile <= retire_queue_tile[rq_head];
    broadcast_seq  <= retire_seq;
    if (!reset_n) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= retire_fire;
    end
  end

  // WRITE BUFFERS
  logic [BANKS-1:0] room;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [WB_W-1:0]        head;
    logic [WB_W-1:0]        tail;
    logic [WB_W:0]          count;
    logic                   push_here;
    // The entry arrays are padded to a power of two so that every head value
    // selects a defined entry.
    logic [2**WB_W-1:0][ROW_W-1:0]       entry_row;
    logic [2**WB_W-1:0][LANES-1:0]       entry_mask;
    logic [2**WB_W-1:0][SLOT_W-1:0]      entry_slot;
    logic [2**WB_W-1:0][RQ_W-1:0]        entry_index;
    logic [2**WB_W-1:0][QUAD_DATA_W-1:0] entry_data;

    assign push_here = push_valid && (push_bank == 2'(k)) && (push_mask != '0);

    // ENTRY STORAGE
    for (genvar e = 0; e < WB_DEPTH; e++) begin : g_entry
      logic                   gated_clk;
      logic [ROW_W-1:0]       row;
      logic [LANES-1:0]       mask;
      logic [SLOT_W-1:0]      slot;
      logic [RQ_W-1:0]        index;
      logic [QUAD_DATA_W-1:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push_here && (tail == WB_W'(e))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        row   <= push_row;
        mask  <= push_mask;
        slot  <= push_slot;
        index <= rq_tail;
        data  <= push_data[k];
      end

      assign entry_row[e]   = row;
      assign entry_mask[e]  = mask;
      assign entry_slot[e]  = slot;
      assign entry_index[e] = index;
      assign entry_data[e]  = data;
    end

    for (genvar e = WB_DEPTH; e < 2**WB_W; e++) begin : g_pad
      assign entry_row[e]   = '0;
      assign entry_mask[e]  = '0;
      assign entry_slot[e]  = '0;
      assign entry_index[e] = '0;
      assign entry_data[e]  = '0;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head        <= '0;
        tail        <= '0;
        count <= '0;
      end else begin
        if (bank_grant[k]) begin
          head <= (head == WB_W'(WB_DEPTH - 1)) ? '0 : head + WB_W'(1);
        end
        if (push_here) begin
          tail <= (tail == WB_W'(WB_DEPTH - 1)) ? '0 : tail + WB_W'(1);
        end
        count <= count + (WB_W+1)'(push_here) - (WB_W+1)'(bank_grant[k]);
      end
    end

    // A write waits in its buffer until the fill of its slot is complete.
    assign bank_request[k] = (count != '0) && filled_vector[entry_slot[head]];
    assign bank_full[k]    = count == (WB_W+1)'(WB_DEPTH);
    assign bank_row[k]     = entry_row[head];
    assign bank_mask[k]    = entry_mask[head];
    assign bank_data[k]    = entry_data[head];
    assign landed_index[k] = entry_index[head];
    assign room[k]         = (count + (WB_W+1)'(push_here)) <= (WB_W+1)'(WB_DEPTH - 2);
  end

  // READY TERM
  // Room is kept for the write now checked and the one that may arrive at
  // the next edge. This cycle's grants and retire are left out to keep the
  // term short.
  assign room_next = (&room) && ((rq_count + (RQ_W+1)'(push_valid)) <= (RQ_W+1)'(RQ_DEPTH - 2));

  always_comb begin
    busy = rq_count != '0;
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push_valid && (rq_count == (RQ_W+1)'(RQ_DEPTH))));
      for (int k = 0; k < BANKS; k++) begin
        assert (!(bank_grant[k] && !bank_request[k]));
      end
    end
  end

endmodule
