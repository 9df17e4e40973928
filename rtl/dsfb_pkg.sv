// Sizes and field layouts shared by the arbiter's units.
package dsfb_pkg;

  // SIZING
  localparam int SB_DEPTH = 32;           // wake-up scoreboard entries, 32 to 64 allowed
  localparam int SB_W     = $clog2(SB_DEPTH);

  // TILES AND SLOTS
  localparam int TILE_W    = 11;          // 2,048 tiles in one slice
  localparam int QUAD_W    = 4;           // 16 quads of 2x2 pixels in an 8x8 tile
  localparam int SEQ_W     = 10;          // versions and sequence numbers wrap at 1,024
  localparam int PEND_W    = 6;           // pending-writer count, registration stalls at 63
  localparam int SLOTS     = 64;          // resident tiles in the tile cache
  localparam int SLOT_W    = 6;
  localparam int WRITER_SLOTS = 56;       // slots that writers may pin, the rest serve read misses
  localparam int HOLD_W    = 9;           // reads holding one slot, up to every outstanding read

  // DATA
  localparam int SAMPLE_W  = 32;          // D24S8
  localparam int QUAD_DATA_W = 128;
  localparam int L2_DATA_W = 256;
  localparam int BANKS     = 4;
  localparam int LANES     = 4;
  localparam int ROW_W     = 8;           // bank row = {slot, quad[3:2]}

  // QUEUES
  localparam int WB_DEPTH  = 6;           // write buffer entries per bank
  localparam int RQ_DEPTH  = 32;          // retire queue, accepted writes not yet retired
  localparam int RQ_W      = $clog2(RQ_DEPTH);
  localparam int FQ_DEPTH  = 32;          // allocations waiting for their fill
  localparam int FQ_W      = $clog2(FQ_DEPTH);
  localparam int EQ_DEPTH  = 4;           // evictions queued behind the active one
  localparam int FREE_TARGET = 6;         // free slots the background replacement keeps ready

  // TEXTURE READS
  localparam int TEX_ID_W  = 8;           // at most 256 reads outstanding

  // REGISTER PORT
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 32;

  // VERSION ENTRY
  typedef struct packed {
    logic [PEND_W-1:0] pending;
    logic [SEQ_W-1:0]  committed;
  } version_entry_t;

  // ERROR BITS
  localparam int ERRORS    = 5;           // RAST_RESERVED, RAST_SEQ, BE_SEQ, BE_ORPHAN, TEX_WINDOW

endpackage
