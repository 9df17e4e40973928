// Registration port: applies each registration in the cycle after it is taken.
module rast_ingress
  import dsfb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                init_done,

  // PORT
  input  logic                rast_valid,
  output logic                rast_ready,
  input  logic [31:0]         rast_data,

  // TAG STORE
  output logic                lookup_valid,
  output logic [TILE_W-1:0]   lookup_tile,
  input  logic [SLOT_W-1:0]   lookup_slot,
  input  logic                lookup_hit,
  input  logic                lookup_loaded,
  input  logic [SEQ_W-1:0]    lookup_committed,
  input  logic [PEND_W-1:0]   lookup_pending,
  output logic                load_valid,
  output logic [SLOT_W-1:0]   load_slot,
  output logic [SEQ_W-1:0]    load_committed,

  // READY TERMS
  input  logic                room_next,          // pins and pending
  input  logic [6:0]          free_count_next,
  input  logic [FQ_W:0]       fill_queue_count_next,
  input  logic                version_load_aged,

  // VERSION TABLE
  input  logic [SEQ_W-1:0]    table_committed,    // entry of the tile looked up two cycles ago

  // ERRORS AND EVENTS
  output logic                reserved_error,
  output logic                seq_error,
  output logic [TILE_W-1:0]   error_tile,
  output logic [SEQ_W-1:0]    error_seq,
  output logic                accepted,
  output logic                busy
);

  // INPUT REGISTER
  logic              r0_valid;
  logic [31:0]       r0_data;

  always_ff @(posedge clk) begin
    if (rast_valid && rast_ready) begin
      r0_data <= rast_data;
    end
    if (!reset_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= rast_valid && rast_ready;
    end
  end

  assign lookup_valid = r0_valid;
  assign lookup_tile  = r0_data[TILE_W-1:0];
  assign accepted     = r0_valid;

  // READY
  // Every registration taken is applied in its first cycle, so the ready for
  // the next edge must already leave room for the one now on the port. A free
  // slot and fill queue room are kept for both, and for a read miss between
  // them, which may allocate only while four slots are free.
  logic ready_next;

  assign ready_next = init_done && room_next
                      && (free_count_next >= 7'd3)
                      && (fill_queue_count_next <= (FQ_W+1)'(FQ_DEPTH - 4))
                      && !version_load_aged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rast_ready <= 1'b0;
    end else begin
      rast_ready <= ready_next;
    end
  end

  // CHECK PIPELINE
  // The version-table read issued for the registration's tile returns two
  // cycles later. It gives committed for a slot that is still loading.
  logic              r1_valid;
  logic              r2_valid;
  logic [TILE_W-1:0] r1_tile;
  logic [TILE_W-1:0] r2_tile;
  logic [SEQ_W-1:0]  r1_seq;
  logic [SEQ_W-1:0]  r2_seq;
  logic              r1_reserved;
  logic              r2_reserved;
  logic [SLOT_W-1:0] r1_slot;
  logic [SLOT_W-1:0] r2_slot;
  logic              r1_loaded;
  logic              r2_loaded;
  logic [SEQ_W-1:0]  r1_base;                     // committed + pending + 1 when loaded, else pending + 1
  logic [SEQ_W-1:0]  r2_base;

  always_ff @(posedge clk) begin
    r1_tile     <= r0_data[TILE_W-1:0];
    r1_seq      <= r0_data[TILE_W+SEQ_W-1:TILE_W];
    r1_reserved <= r0_data[31:TILE_W+SEQ_W] != '0;
    r1_slot     <= lookup_slot;
    r1_loaded   <= lookup_hit && lookup_loaded;
    if (lookup_hit && lookup_loaded) begin
      r1_base <= lookup_committed + SEQ_W'(lookup_pending) + SEQ_W'(1);
    end else begin
      r1_base <= SEQ_W'(lookup_pending) + SEQ_W'(1);
    end
    r2_tile     <= r1_tile;
    r2_seq      <= r1_seq;
    r2_reserved <= r1_reserved;
    r2_slot     <= r1_slot;
    r2_loaded   <= r1_loaded;
    r2_base     <= r1_base;
    if (!reset_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
    end
  end

  logic [SEQ_W-1:0] expected_seq;

  assign expected_seq   = r2_loaded ? r2_base : r2_base + table_committed;
  assign load_valid     = r2_valid && !r2_loaded;
  assign load_slot      = r2_slot;
  assign load_committed = table_committed;
  assign reserved_error = r2_valid && r2_reserved;
  assign seq_error      = r2_valid && (r2_seq != expected_seq);
  assign error_tile     = r2_tile;
  assign error_seq      = r2_seq;
  assign busy           = r0_valid || r1_valid || r2_valid;

endmodule
