// Ordering queue: parked reads, their wait lists, the overflow list and replay.
module order_queue
  import dsfb_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // PARKING
  input  logic                park_valid,         // a read joins a list
  input  logic [TEX_ID_W-1:0] park_id,
  input  logic [TILE_W-1:0]   park_tile,
  input  logic [QUAD_W-1:0]   park_quad,
  input  logic [SEQ_W-1:0]    park_version,
  input  logic                park_held,
  input  logic [SLOT_W-1:0]   park_slot,
  input  logic                park_join,          // behind the tail of a scoreboard entry
  input  logic [TEX_ID_W-1:0] park_join_tail,
  input  logic                park_overflow,      // on the overflow list

  // SCOREBOARD
  input  logic                woken_valid,
  input  logic [TEX_ID_W-1:0] woken_head,
  input  logic [TEX_ID_W-1:0] woken_tail,
  output logic                woken_take,

  // OVERFLOW REPLAY TRIGGERS
  input  logic                trigger,

  // REPLAY
  output logic                replay_valid,
  output logic [TEX_ID_W-1:0] replay_id,
  output logic [TILE_W-1:0]   replay_tile,
  output logic [QUAD_W-1:0]   replay_quad,
  output logic [SEQ_W-1:0]    replay_version,
  output logic                replay_held,
  output logic [SLOT_W-1:0]   replay_slot,
  output logic                replay_from_overflow,
  input  logic                replay_take
);

  // Records and links sit in separate macros, so a read's record and the link
  // to it from the old tail are written in the same cycle. Each 64-bit word
  // holds two 32-bit halves, picked by the low bit of the read tag.
  localparam int RECORD_W = TILE_W + QUAD_W + SEQ_W + 1 + SLOT_W;

  // WRITE REGISTERS
  logic        record_write;
  logic [6:0]  record_word;
  logic        record_half;
  logic [31:0] record_data;
  logic        link_write;
  logic [6:0]  link_word;
  logic        link_half;
  logic [7:0]  link_data;

  // OVERFLOW LIST
  logic                overflow_nonempty;
  logic [TEX_ID_W-1:0] overflow_head;
  logic [TEX_ID_W-1:0] overflow_tail;
  logic                overflow_flag;
  logic                overflow_appended;         // the last tail's record and link are still being written
  logic                detach;

  logic                link_from_overflow;

  assign link_from_overflow = park_overflow && overflow_nonempty && !detach;

  always_ff @(posedge clk) begin
    record_word <= park_id[7:1];
    record_half <= park_id[0];
    record_data <= 32'({park_slot, park_held, park_version, park_quad, park_tile});
    link_word   <= park_join ? park_join_tail[7:1] : overflow_tail[7:1];
    link_half   <= park_join ? park_join_tail[0] : overflow_tail[0];
    link_data   <= park_id;
    if (!reset_n) begin
      record_write <= 1'b0;
      link_write   <= 1'b0;
    end else begin
      record_write <= park_valid;
      link_write   <= park_valid && (park_join || link_from_overflow);
    end
  end

  // MACROS
  logic [63:0] record_read;
  logic [63:0] link_read;
  logic        read_enable;
  logic [7:0]  read_id;

  rf_128x64 u_records (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_id[7:1]),
    .read_data     (record_read),
    .write_enable  (record_write),
    .write_address (record_word),
    .write_data    ({2{record_data}}),
    .write_mask    (record_half ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff})
  );

  rf_128x64 u_links (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_id[7:1]),
    .read_data     (link_read),
    .write_enable  (link_write),
    .write_address (link_word),
    .write_data    ({24'h0, link_data, 24'h0, link_data}),
    .write_mask    (link_half ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff})
  );

  // WALK
  // A list is walked one read a cycle, starting with its head in the cycle
  // it is taken. The next tag comes from the link just read, and the record
  // waits on the macro outputs while the decision stage is busy.
  logic                walk_pending;              // more reads to read after the last one
  logic [TEX_ID_W-1:0] walk_tail;
  logic                walk_overflow;
  logic                out_valid;                 // an unconsumed record on the macro outputs
  logic [TEX_ID_W-1:0] out_id;
  logic                out_overflow;
  logic [TEX_ID_W-1:0] out_link;
  logic [31:0]         out_record;
  logic                replay_load;
  logic                out_free;
  logic                walk_begin;
  logic [TEX_ID_W-1:0] begin_head;
  logic [TEX_ID_W-1:0] begin_tail;

  assign out_link    = out_id[0] ? link_read[39:32] : link_read[7:0];
  assign out_record  = out_id[0] ? record_read[63:32] : record_read[31:0];
  assign replay_load = out_valid && (!replay_valid || replay_take);
  assign out_free    = !out_valid || replay_load;
  assign woken_take  = !walk_pending && out_free && woken_valid;
  assign detach      = !walk_pending && out_free && !woken_valid && overflow_flag && overflow_nonempty
                       && !overflow_appended;
  assign walk_begin  = woken_take || detach;
  assign begin_head  = woken_take ? woken_head : overflow_head;
  assign begin_tail  = woken_take ? woken_tail : overflow_tail;
  assign read_enable = walk_begin || (walk_pending && out_free);
  assign read_id     = walk_begin ? begin_head : out_link;

  always_ff @(posedge clk) begin
    if (walk_begin) begin
      walk_tail     <= begin_tail;
      walk_overflow <= detach;
    end
    if (read_enable) begin
      out_id       <= read_id;
      out_overflow <= walk_begin ? detach : walk_overflow;
    end
    if (replay_load) begin
      replay_id            <= out_id;
      replay_tile          <= out_record[TILE_W-1:0];
      replay_quad          <= out_record[TILE_W+QUAD_W-1:TILE_W];
      replay_version       <= out_record[TILE_W+QUAD_W+SEQ_W-1:TILE_W+QUAD_W];
      replay_held          <= out_record[TILE_W+QUAD_W+SEQ_W];
      replay_slot          <= out_record[RECORD_W-1:RECORD_W-SLOT_W];
      replay_from_overflow <= out_overflow;
    end
    if (!reset_n) begin
      walk_pending <= 1'b0;
      out_valid    <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (walk_begin) begin
        walk_pending <= begin_head != begin_tail;
      end else if (read_enable && (read_id == walk_tail)) begin
        walk_pending <= 1'b0;
      end
      if (read_enable) begin
        out_valid <= 1'b1;
      end else if (replay_load) begin
        out_valid <= 1'b0;
      end
      if (replay_load) begin
        replay_valid <= 1'b1;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  // OVERFLOW LIST UPDATE
  // The list is taken whole for a replay. A read parked in the same cycle
  // starts the next list, and a trigger in that cycle keeps the flag set. The
  // list is not taken in the cycle after a read joins it, because the walk
  // would read the macros at the edge that writes its record.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_appended <= 1'b0;
      overflow_nonempty <= 1'b0;
      overflow_head     <= '0;
      overflow_tail     <= '0;
      overflow_flag     <= 1'b0;
    end else begin
      overflow_flag     <= trigger || (overflow_flag && !detach);
      overflow_appended <= park_valid && park_overflow;
      if (park_valid && park_overflow) begin
        overflow_tail <= park_id;
        if (!overflow_nonempty || detach) begin
          overflow_head     <= park_id;
          overflow_nonempty <= 1'b1;
        end
      end else if (detach) begin
        overflow_nonempty <= 1'b0;
      end
    end
  end

endmodule
