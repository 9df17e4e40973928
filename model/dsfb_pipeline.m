-- SIZES
const
  TILE_COUNT: 2;
  READ_COUNT: 2;
  SB_DEPTH: 1;
  SEQ_MOD: 8;
  WINDOW: 4;            -- ready when d = 0 or d > WINDOW
  PENDING_MAX: 2;

-- BYPASSES
-- Each is 1 in the shipped model. The fault runs set one to 0 and expect
-- the checker to find the lost wake-up or double allocation it prevents.
  FOLD_RETIRE: 1;       -- decision folds in the retire broadcast of its cycle
  FOLD_FILL: 1;         -- and the fill-completion broadcast
  ALLOCATION_BYPASS: 1; -- decision takes a slot allocated at the edge before
  REPLAY_ON_EVENTS: 1;

type
  Tile: scalarset(TILE_COUNT);
  ReadId: scalarset(READ_COUNT);
  Entry: scalarset(SB_DEPTH);
  Seq: 0..SEQ_MOD - 1;
  Count: 0..PENDING_MAX;
  QueueIndex: 0..READ_COUNT - 1;
  Pick: 0..PENDING_MAX + 1;   -- offset from committed, the last one means one behind
  Event: enum { Quiet, Retire, Registration, FillDone, Eviction };
  ReadState: enum { Idle, Port, Lookup, Decide, Sleeping, Overflow, Replay };

  TagRecord: record
    resident: boolean;
    filled: boolean;
    requested: boolean;     -- fill request out since an earlier edge
    committed: Seq;
    pending: Count;
  end;

  ReadRecord: record
    state: ReadState;
    tile: Tile;
    version: Seq;
    reached: boolean;       -- its version has retired
    hit: boolean;           -- lookup result registered for the decision
    filled: boolean;
    committed: Seq;
    pending: Count;
    entry: Entry;
  end;

  EntryRecord: record
    used: boolean;
    fill: boolean;          -- waits for the tile's fill, else for (tile, version)
    tile: Tile;
    version: Seq;
  end;

  RetireRecord: record
    valid: boolean;
    tile: Tile;
    seq: Seq;
  end;

  FillRecord: record
    valid: boolean;
    tile: Tile;
  end;

var
  tags: array [Tile] of TagRecord;
  reads: array [ReadId] of ReadRecord;
  board: array [Entry] of EntryRecord;
  replay: array [QueueIndex] of ReadId;
  replayCount: 0..READ_COUNT;
  retired: RetireRecord;                -- retire broadcast, valid the cycle after
  completed: FillRecord;                -- fill-completion broadcast
  allocated: array [Tile] of boolean;   -- slots allocated at the last edge
  reserved: boolean;                    -- an aged requester holds the bank this cycle

-- HELPERS
function Distance(later: Seq; earlier: Seq): Seq;
begin
  return (later + SEQ_MOD - earlier) % SEQ_MOD;
end;

function Next(value: Seq): Seq;
begin
  return (value + 1) % SEQ_MOD;
end;

function Back(value: Seq): Seq;
begin
  return (value + SEQ_MOD - 1) % SEQ_MOD;
end;

function StageBusy(stage: ReadState): boolean;
begin
  return exists r: ReadId do reads[r].state = stage end;
end;

function ReadyNow(r: ReadId): boolean;
var d: Seq;
begin
  if !tags[reads[r].tile].resident | !tags[reads[r].tile].filled then
    return false;
  endif;
  d := Distance(reads[r].version, tags[reads[r].tile].committed);
  return d = 0 | d > WINDOW;
end;

function EntryWakes(e: Entry): boolean;
begin
  if !board[e].used then
    return false;
  endif;
  if board[e].fill then
    return completed.valid & completed.tile = board[e].tile;
  endif;
  return retired.valid & retired.tile = board[e].tile & retired.seq = board[e].version;
end;

function Referenced(t: Tile): boolean;
begin
  return exists r: ReadId do reads[r].state != Idle & reads[r].tile = t end;
end;

-- A decision allocates when its snapshot missed and no slot of the tile was
-- allocated at the edge before.
function Allocates(r: ReadId): boolean;
begin
  return reads[r].state = Decide
       & !reads[r].hit
       & !(ALLOCATION_BYPASS = 1 & allocated[reads[r].tile])
       & exists e: Entry do !board[e].used end;
end;

procedure PushReplay(r: ReadId);
begin
  reads[r].state := Replay;
  undefine reads[r].entry;
  replay[replayCount] := r;
  replayCount := replayCount + 1;
end;

procedure ClearLookup(r: ReadId);
begin
  undefine reads[r].hit;
  undefine reads[r].filled;
  undefine reads[r].committed;
  undefine reads[r].pending;
end;

-- Joins the matching entry or opens a free one, else the overflow list.
-- An entry that wakes in this cycle has already handed its list over.
procedure Park(r: ReadId; fill: boolean; woken: array [Entry] of boolean);
begin
  ClearLookup(r);
  for e: Entry do
    if board[e].used then
      if board[e].tile = reads[r].tile & board[e].fill = fill
         & (fill | board[e].version = reads[r].version) then
        if woken[e] then
          error "read appended to an entry as it woke";
        endif;
        reads[r].state := Sleeping;
        reads[r].entry := e;
        return;
      endif;
    endif;
  end;
  for e: Entry do
    if !board[e].used then
      board[e].used := true;
      board[e].fill := fill;
      board[e].tile := reads[r].tile;
      if fill then
        undefine board[e].version;
      else
        board[e].version := reads[r].version;
      endif;
      reads[r].state := Sleeping;
      reads[r].entry := e;
      return;
    endif;
  end;
  reads[r].state := Overflow;
end;

-- Same argument as in the message model: only differences of one tile's
-- versions matter, so they are kept relative to its committed version.
procedure Rebase(t: Tile);
begin
  tags[t].committed := Back(tags[t].committed);
  for r: ReadId do
    if reads[r].state != Idle then
      if reads[r].tile = t then
        reads[r].version := Back(reads[r].version);
        if reads[r].state = Decide then
          if reads[r].hit then
            reads[r].committed := Back(reads[r].committed);
          endif;
        endif;
      endif;
    endif;
  end;
  for e: Entry do
    if board[e].used then
      if board[e].tile = t & !board[e].fill then
        board[e].version := Back(board[e].version);
      endif;
    endif;
  end;
  if retired.valid then
    if retired.tile = t then
      retired.seq := Back(retired.seq);
    endif;
  endif;
end;

-- START
startstate
begin
  for t: Tile do
    tags[t].resident := false;
    tags[t].filled := false;
    tags[t].requested := false;
    tags[t].committed := 0;
    tags[t].pending := 0;
    allocated[t] := false;
  end;
  for r: ReadId do
    undefine reads[r];
    reads[r].state := Idle;
  end;
  for e: Entry do
    undefine board[e];
    board[e].used := false;
  end;
  undefine replay;
  replayCount := 0;
  undefine retired;
  retired.valid := false;
  undefine completed;
  completed.valid := false;
  reserved := false;
end;

-- TEXTURE PORT
-- The request waits in the skid buffer until the lookup takes it.
ruleset r: ReadId; t: Tile; pick: Pick do
  rule "texture request"
    reads[r].state = Idle
    & !StageBusy(Port)
    & (pick = PENDING_MAX + 1 | pick <= tags[t].pending)
  ==>
  begin
    reads[r].state := Port;
    reads[r].tile := t;
    if pick = PENDING_MAX + 1 then
      reads[r].version := Back(tags[t].committed);
    else
      reads[r].version := (tags[t].committed + pick) % SEQ_MOD;
    endif;
    reads[r].reached := pick = 0 | pick = PENDING_MAX + 1;
  end;
end;

-- ONE CLOCK CYCLE
-- Inputs: at most one write-side or L2-side event on eventTile, and whether
-- an aged requester reserves the bank of the read in lookup for the next
-- cycle, which it may do one cycle at a time.
ruleset event: Event; eventTile: Tile; reserve: boolean do
rule "cycle"
  (event != Retire
   | (tags[eventTile].resident & tags[eventTile].filled & tags[eventTile].pending > 0))
  & (event != Registration
     | (tags[eventTile].resident & tags[eventTile].pending < PENDING_MAX)
     | !tags[eventTile].resident)
  & (event != FillDone
     | (tags[eventTile].resident & !tags[eventTile].filled & tags[eventTile].requested))
  & (event != Eviction
     | (tags[eventTile].resident & tags[eventTile].filled
        & tags[eventTile].pending = 0 & !Referenced(eventTile)))
  & (!reserve | !reserved)
==>
var woken: array [Entry] of boolean;
var freed: boolean;
var d: Seq;
var fresh: array [Tile] of boolean;
var deciding: array [ReadId] of boolean;
var head: ReadId;
var lookupFree: boolean;
begin
  for t: Tile do
    fresh[t] := false;
  end;
  for r: ReadId do
    deciding[r] := reads[r].state = Decide;
  end;

  -- SCOREBOARD COMPARE
  -- Entries compare the broadcasts registered at the last edge.
  freed := false;
  for e: Entry do
    woken[e] := EntryWakes(e);
    freed := freed | woken[e];
  end;

  -- DECISION (CYCLE 2)
  -- The lookup saw the tag store of the cycle before. The event of that
  -- cycle arrives now as a broadcast and is folded into the snapshot.
  for r: ReadId do
    if deciding[r] then
      if FOLD_FILL = 1 & completed.valid then
        if completed.tile = reads[r].tile & reads[r].hit then
          reads[r].filled := true;
        endif;
      endif;
      if FOLD_RETIRE = 1 & retired.valid then
        if retired.tile = reads[r].tile & reads[r].hit then
          reads[r].committed := Next(reads[r].committed);
          reads[r].pending := reads[r].pending - 1;
        endif;
      endif;
      if !reads[r].hit & ALLOCATION_BYPASS = 1 & allocated[reads[r].tile] then
        reads[r].hit := true;
        reads[r].filled := false;
      endif;

      if !reads[r].hit then
        if Allocates(r) then
          if tags[reads[r].tile].resident then
            error "tile allocated twice";
          endif;
          tags[reads[r].tile].resident := true;
          tags[reads[r].tile].filled := false;
          tags[reads[r].tile].requested := false;
          tags[reads[r].tile].pending := 0;
          fresh[reads[r].tile] := true;
          Park(r, true, woken);
        else
          ClearLookup(r);
          reads[r].state := Overflow;
        endif;
      elsif !reads[r].filled then
        Park(r, true, woken);
      else
        d := Distance(reads[r].version, reads[r].committed);
        if d = 0 | d > WINDOW | d > reads[r].pending then
          assert reads[r].reached "read served before its version retired";
          undefine reads[r];
          reads[r].state := Idle;
        else
          Park(r, false, woken);
        endif;
      endif;
    endif;
  end;

  -- WAKE-UP AND OVERFLOW REPLAY
  for e: Entry do
    if woken[e] then
      for r: ReadId do
        if reads[r].state = Sleeping then
          if reads[r].entry = e then
            PushReplay(r);
          endif;
        endif;
      end;
      undefine board[e];
      board[e].used := false;
    endif;
  end;
  if freed | (REPLAY_ON_EVENTS = 1 & (retired.valid | completed.valid)) then
    for r: ReadId do
      if reads[r].state = Overflow then
        PushReplay(r);
      endif;
    end;
  endif;

  -- LOOKUP (CYCLE 1)
  -- Reads the tag store as it stood at the start of the cycle. A read whose
  -- bank is reserved for the next cycle waits and looks up again.
  for r: ReadId do
    if reads[r].state = Lookup & !reserve then
      reads[r].hit := tags[reads[r].tile].resident;
      if reads[r].hit then
        reads[r].filled := tags[reads[r].tile].filled;
        reads[r].committed := tags[reads[r].tile].committed;
        reads[r].pending := tags[reads[r].tile].pending;
      endif;
      reads[r].state := Decide;
    endif;
  end;

  -- INTO LOOKUP
  -- Replays go ahead of new reads.
  lookupFree := !StageBusy(Lookup);
  if lookupFree & replayCount > 0 then
    head := replay[0];
    for i: QueueIndex do
      if i + 1 < replayCount then
        replay[i] := replay[i + 1];
      endif;
    end;
    replayCount := replayCount - 1;
    undefine replay[replayCount];
    reads[head].state := Lookup;
  elsif lookupFree then
    for r: ReadId do
      if reads[r].state = Port then
        reads[r].state := Lookup;
      endif;
    end;
  endif;

  -- REGISTRATION
  -- A miss takes a free slot, or the slot that a read miss of the same tile
  -- allocated above at this edge.
  if event = Registration then
    if !tags[eventTile].resident then
      tags[eventTile].resident := true;
      tags[eventTile].filled := false;
      tags[eventTile].requested := false;
      tags[eventTile].pending := 0;
      fresh[eventTile] := true;
    endif;
    tags[eventTile].pending := tags[eventTile].pending + 1;
  endif;

  -- FILL REQUESTS
  for t: Tile do
    allocated[t] := fresh[t];
    if tags[t].resident & !tags[t].filled then
      tags[t].requested := true;
    endif;
  end;

  -- L2 SIDE
  undefine completed;
  completed.valid := false;
  if event = FillDone then
    tags[eventTile].filled := true;
    completed.valid := true;
    completed.tile := eventTile;
  elsif event = Eviction then
    tags[eventTile].resident := false;
    tags[eventTile].filled := false;
    tags[eventTile].requested := false;
  endif;

  -- WRITE SIDE
  undefine retired;
  retired.valid := false;
  if event = Retire then
    tags[eventTile].committed := Next(tags[eventTile].committed);
    tags[eventTile].pending := tags[eventTile].pending - 1;
    retired.valid := true;
    retired.tile := eventTile;
    retired.seq := tags[eventTile].committed;
    for r: ReadId do
      if reads[r].state != Idle then
        if reads[r].tile = eventTile & reads[r].version = retired.seq then
          reads[r].reached := true;
        endif;
      endif;
    end;
    Rebase(eventTile);
  endif;

  reserved := reserve;
end;
end;

-- LOST WAKE-UP
-- A sleeping read whose condition already holds must have its broadcast
-- registered for this cycle, or nothing will ever wake it.
invariant "no sleeping read is already ready"
  forall r: ReadId do
    reads[r].state = Sleeping
    -> (!ReadyNow(r) | EntryWakes(reads[r].entry))
  end;

invariant "no fill sleeper on a filled tile"
  forall r: ReadId do
    (reads[r].state = Sleeping & board[reads[r].entry].fill & tags[reads[r].tile].filled)
    -> EntryWakes(reads[r].entry)
  end;

invariant "no overflow read is already ready"
  forall r: ReadId do
    reads[r].state = Overflow
    -> (!ReadyNow(r) | retired.valid | completed.valid
        | exists e: Entry do EntryWakes(e) end)
  end;

invariant "entries hold reads"
  forall e: Entry do
    board[e].used -> exists r: ReadId do reads[r].state = Sleeping & reads[r].entry = e end
  end;

-- PROGRESS
ruleset r: ReadId do
  liveness "every read returns" reads[r].state = Idle;
end;

-- CASES REACHED
cover "fill folded into a decision"
  completed.valid
  & exists r: ReadId do
      reads[r].state = Decide & reads[r].hit & !reads[r].filled & completed.tile = reads[r].tile
    end;

cover "retire folded into a decision"
  retired.valid
  & exists r: ReadId do
      reads[r].state = Decide & reads[r].hit & reads[r].filled & retired.tile = reads[r].tile
    end;

cover "read decided on a tile allocated at the edge before"
  exists r: ReadId do
    reads[r].state = Decide & !reads[r].hit & allocated[reads[r].tile]
  end;

cover "read on the overflow list"
  exists r: ReadId do reads[r].state = Overflow end;

cover "lookup held for a reserved bank"
  reserved & StageBusy(Lookup);
