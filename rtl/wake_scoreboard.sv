// Wake-up scoreboard: one entry per awaited (tile, version) or tile fill.
module wake_scoreboard
  import dsfb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // BROADCASTS
  input  logic                retire_valid,
  input  logic [TILE_W-1:0]   retire_tile,
  input  logic [SEQ_W-1:0]    retire_seq,
  input  logic                fill_valid,
  input  logic [TILE_W-1:0]   fill_tile,

  // LOOKUP
  input  logic [TILE_W-1:0]   lookup_tile,
  input  logic [SEQ_W-1:0]    lookup_version,
  input  logic                lookup_fill,        // waits for the tile's fill
  output logic                match_valid,
  output logic [TEX_ID_W-1:0] match_tail,
  output logic                free_valid,

  // INSERTION
  input  logic                insert_new,
  input  logic                insert_join,
  input  logic [TEX_ID_W-1:0] insert_id,

  // WAKE-UP
  output logic                woken_valid,
  output logic [TEX_ID_W-1:0] woken_head,
  output logic [TEX_ID_W-1:0] woken_tail,
  input  logic                woken_take
);

  logic [SB_DEPTH-1:0] waiting;
  logic [SB_DEPTH-1:0] woken;
  logic [SB_DEPTH-1:0]                entry_fill;
  logic [SB_DEPTH-1:0][TILE_W-1:0]     entry_tile;
  logic [SB_DEPTH-1:0][SEQ_W-1:0]      entry_version;
  logic [2**SB_W-1:0][TEX_ID_W-1:0]   entry_head;      // padded to a power of two
  logic [2**SB_W-1:0][TEX_ID_W-1:0]   entry_tail;

  // COMPARES
  // Every entry compares both broadcasts and the lookup in each cycle.
  logic [SB_DEPTH-1:0] wake;
  logic [SB_DEPTH-1:0] match;
  logic [SB_DEPTH-1:0] free;

  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      wake[e]  = waiting[e]
                 && ((entry_fill[e] && fill_valid && (entry_tile[e] == fill_tile))
                     || (!entry_fill[e] && retire_valid && (entry_tile[e] == retire_tile)
                         && (entry_version[e] == retire_seq)));
      match[e] = waiting[e] && (entry_fill[e] == lookup_fill) && (entry_tile[e] == lookup_tile)
                 && (lookup_fill || (entry_version[e] == lookup_version));
      free[e]  = !waiting[e] && !woken[e];
    end
  end

  for (genvar e = SB_DEPTH; e < 2**SB_W; e++) begin : g_pad
    assign entry_head[e] = '0;
    assign entry_tail[e] = '0;
  end

  // PICKS
  // Woken entries are taken in turn from the one after the last taken, so an
  // entry cannot be passed over for ever while others keep waking. The pick
  // is registered and stays valid until taken, since only a take clears a
  // woken entry. An entry woken in this cycle is picked from the next.
  logic [SB_W-1:0]     match_index;
  logic [SB_W-1:0]     free_index;
  logic                pick_valid;
  logic [SB_W-1:0]     woken_index;
  logic [SB_DEPTH-1:0] woken_left;
  logic [SB_DEPTH-1:0] woken_upper;
  logic                next_pick_valid;
  logic [SB_W-1:0]     next_pick;

  always_comb begin
    match_valid = |match;
    match_index = '0;
    match_tail  = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      match_index = match_index | ({SB_W{match[e]}} & SB_W'(e));
      match_tail  = match_tail  | ({TEX_ID_W{match[e]}} & entry_tail[e]);
    end
    free_valid  = |free;
    free_index  = '0;
    for (int e = SB_DEPTH - 1; e >= 0; e--) begin
      if (free[e]) begin
        free_index = SB_W'(e);
      end
    end
  end

  // The next pick leaves out the current one, as if it were taken now, so the
  // take itself only enables the register.
  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      woken_left[e]  = woken[e] && !(pick_valid && (woken_index == SB_W'(e)));
      woken_upper[e] = woken_left[e] && (SB_W'(e) > woken_index);
    end
    next_pick_valid = |woken_left;
    next_pick       = '0;
    for (int e = SB_DEPTH - 1; e >= 0; e--) begin
      if (woken_left[e]) begin
        next_pick = SB_W'(e);
      end
    end
    for (int e = SB_DEPTH - 1; e >= 0; e--) begin
      if (woken_upper[e]) begin
        next_pick = SB_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid  <= 1'b0;
      woken_index <= '0;
    end else if (woken_take || !pick_valid) begin
      pick_valid  <= next_pick_valid;
      woken_index <= next_pick;
    end
  end

  assign woken_valid = pick_valid;

  assign woken_head = entry_head[woken_index];
  assign woken_tail = entry_tail[woken_index];

  // ENTRY FIELDS
  for (genvar e = 0; e < SB_DEPTH; e++) begin : g_entry
    logic                new_here;
    logic                join_here;
    logic                gated_clk;
    logic                fill;
    logic [TILE_W-1:0]   tile;
    logic [SEQ_W-1:0]    version;
    logic [TEX_ID_W-1:0] head;
    logic [TEX_ID_W-1:0] tail;

    assign new_here  = insert_new && (free_index == SB_W'(e));
    assign join_here = insert_join && (match_index == SB_W'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (new_here || join_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (new_here) begin
        fill    <= lookup_fill;
        tile    <= lookup_tile;
        version <= lookup_version;
        head    <= insert_id;
      end
      tail <= insert_id;
    end

    assign entry_fill[e]    = fill;
    assign entry_tile[e]    = tile;
    assign entry_version[e] = version;
    assign entry_head[e]    = head;
    assign entry_tail[e]    = tail;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        waiting[e] <= 1'b0;
        woken[e]   <= 1'b0;
      end else begin
        waiting[e] <= (waiting[e] && !wake[e]) || new_here;
        woken[e]   <= (woken[e] || wake[e]) && !(woken_take && (woken_index == SB_W'(e)));
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(insert_new && !free_valid));
      assert (!(insert_join && !match_valid));
      assert (!(insert_join && |(match & wake)));
      assert ((match & (match - 1)) == '0);
    end
  end

endmodule
