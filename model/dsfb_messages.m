-- SIZES AND OPTIONS
const
  TILE_COUNT: 3;
  SLOT_COUNT: 2;
  WRITER_SLOTS: 1;      -- slots that writers may pin
  READ_COUNT: 2;
  SB_DEPTH: 1;
  SEQ_MOD: 8;
  WINDOW: 4;            -- ready when d = 0 or d > WINDOW
  PENDING_MAX: 2;       -- registration stalls at this count
  WRITE_DEPTH: 2;       -- write buffer and retire queue
  BACKEND_DEPTH: 3;
  AGE_LIMIT: 1;         -- grants a bank requester lets pass before it is aged
  AGE_BOUND: 3;
  ERROR_BUDGET: 0;      -- port errors the environment may inject in one run
  FLUSH: 0;
  CROSS_TILE_GATES: 0;  -- a read may hold back a write of another tile
  REBASE: 1;            -- keep every version relative to its tile's committed one
  MISS_FREE: 1;         -- free slots a read miss needs
  FREE_TARGET: 1;       -- the replacement frees slots while fewer are free
  REG_FREE: 1;          -- free slots a registration needs, and its share between misses
  INPUT_BUFFER: 0;      -- a read waits in the texture input buffer before its lookup

-- RULE SWITCHES
-- Each is 1 in the shipped model. The fault runs set one to 0 and expect
-- the checker to find the failure that the rule prevents.
  HOLD_SLOTS: 1;
  REPLAY_ON_EVENTS: 1;
  APPLY_AT_ACCEPT: 1;
  FILL_AFTER_EVICT_READ: 1;
  FILL_AFTER_WRITEBACK: 1;
  EVICTION_AGES: 1;
  MISS_WITHOUT_ENTRY: 1;
  OVERFLOW_HOLD: 1;
  TURNS: 1;
  PAUSE: 1;
  BUFFER_GUARD: 1;
  MISS_HANDOVER: 1;

type
  Tile: scalarset(TILE_COUNT);
  Slot: scalarset(SLOT_COUNT);
  ReadId: scalarset(READ_COUNT);
  Entry: scalarset(SB_DEPTH);
  Seq: 0..SEQ_MOD - 1;
  Count: 0..PENDING_MAX;
  Holders: 0..READ_COUNT;
  Budget: 0..ERROR_BUDGET;
  Age: 0..AGE_BOUND;
  WriteIndex: 0..WRITE_DEPTH - 1;
  BackendIndex: 0..BACKEND_DEPTH - 1;
  FillIndex: 0..SLOT_COUNT - 1;
  MissIndex: 0..READ_COUNT - 1;
  Requester: enum { FillBeat, EvictRead, WriteLand };
  ReadState: enum { Idle, Buffered, Sleeping, Overflow, Woken, Ready };

  SlotRecord: record
    used: boolean;
    tile: Tile;
    committed: Seq;
    pending: Count;
    inflight: Count;
    dirty: boolean;
    filled: boolean;
    requested: boolean;     -- fill request sent to the L2
    victimOwed: boolean;    -- the victim quad is still in the bank
    victim: Tile;
    holders: Holders;
    flushMark: boolean;
    rowTile: Tile;          -- whose quad the bank row holds
    rowSeq: Seq;            -- last write that quad reflects
  end;

  ReadRecord: record
    state: ReadState;
    tile: Tile;
    version: Seq;
    holding: boolean;
    slot: Slot;
    entry: Entry;
    replay: boolean;
    legal: boolean;         -- registered, and not too far behind, when issued
    reached: boolean;       -- its version has retired
    owed: boolean;          -- slotless miss to be decided again before any replacement
    fillSeen: boolean;      -- ghost, a fill of its tile completed while it held no slot
  end;

  EntryRecord: record
    used: boolean;
    fill: boolean;          -- waits for the tile's fill, else for (tile, version)
    tile: Tile;
    version: Seq;
  end;

  WriteRecord: record
    slot: Slot;
    seq: Seq;
    empty: boolean;
  end;

  BackendRecord: record
    tile: Tile;
    seq: Seq;
    gated: boolean;         -- waits for a feedback read of its fragment
    gate: ReadId;
  end;

  FillRecord: record
    slot: Slot;
    tile: Tile;
    seq: Seq;
  end;

  EvictRecord: record
    full: boolean;
    tile: Tile;
    seq: Seq;
    flush: boolean;
  end;

  SkidRecord: record
    full: boolean;
    tile: Tile;
  end;

var
  table: array [Tile] of Seq;       -- version table, committed of absent tiles
  memory: array [Tile] of Seq;      -- L2 copy, undefined while known stale
  slots: array [Slot] of SlotRecord;
  reads: array [ReadId] of ReadRecord;
  board: array [Entry] of EntryRecord;
  writes: array [WriteIndex] of WriteRecord;
  writeCount: 0..WRITE_DEPTH;
  backend: array [BackendIndex] of BackendRecord;
  backendCount: 0..BACKEND_DEPTH;
  fills: array [FillIndex] of FillRecord;
  fillCount: 0..SLOT_COUNT;
  evictBuffer: EvictRecord;
  skid: SkidRecord;
  age: array [Requester] of Age;
  budget: Budget;
  orphanTaken: boolean;
  misses: array [MissIndex] of ReadId;  -- slotless misses in the order they began to wait
  missCount: 0..READ_COUNT;
  registrationsSince: 0..REG_FREE;      -- allocating registrations since the last read miss allocated
  passed: 0..REG_FREE;                  -- ghost, of those, the ones while a miss waited

-- VERSIONS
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

-- TILES AND SLOTS
function Resident(t: Tile): boolean;
begin
  return exists s: Slot do slots[s].used & slots[s].tile = t end;
end;

function CommittedOf(t: Tile): Seq;
begin
  for s: Slot do
    if slots[s].used & slots[s].tile = t then
      return slots[s].committed;
    endif;
  end;
  return table[t];
end;

function PendingOf(t: Tile): Count;
begin
  for s: Slot do
    if slots[s].used & slots[s].tile = t then
      return slots[s].pending;
    endif;
  end;
  return 0;
end;

function InflightOf(t: Tile): Count;
begin
  for s: Slot do
    if slots[s].used & slots[s].tile = t then
      return slots[s].inflight;
    endif;
  end;
  return 0;
end;

function PinnedCount(): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if slots[s].used & slots[s].pending > 0 then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- REPLACEMENT PAUSE
-- After a fill completes while slotless misses wait, nothing is replaced
-- until each of them has been decided again.
function PauseActive(): boolean;
begin
  return exists r: ReadId do reads[r].state = Overflow & reads[r].owed end;
end;

function NamedInBuffer(t: Tile): boolean;
begin
  return exists r: ReadId do reads[r].state = Buffered & reads[r].tile = t end;
end;

function Replaceable(s: Slot): boolean;
begin
  return slots[s].used
       & slots[s].pending = 0
       & (HOLD_SLOTS = 0 | slots[s].holders = 0)
       & slots[s].filled
       & !slots[s].victimOwed
       & (PAUSE = 0 | !PauseActive())
       & (BUFFER_GUARD = 0 | !NamedInBuffer(slots[s].tile));
end;

function FreeCount(): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: Slot do
    if !slots[s].used then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- Write-back copy of a tile: the bank row of a slot that still owes the
-- victim read, else the evict buffer, else the L2.
function CopyOf(t: Tile): Seq;
begin
  for s: Slot do
    if slots[s].victimOwed then
      if slots[s].victim = t then
        return slots[s].rowSeq;
      endif;
    endif;
  end;
  if evictBuffer.full then
    if evictBuffer.tile = t then
      return evictBuffer.seq;
    endif;
  endif;
  return memory[t];
end;

function WritebackBusy(t: Tile): boolean;
begin
  if evictBuffer.full then
    if evictBuffer.tile = t then
      return true;
    endif;
  endif;
  for s: Slot do
    if slots[s].victimOwed then
      if slots[s].victim = t then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function QueuedFor(s: Slot): 0..WRITE_DEPTH;
var count: 0..WRITE_DEPTH;
begin
  count := 0;
  for i: WriteIndex do
    if i < writeCount then
      if writes[i].slot = s then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function HoldersOf(s: Slot): Holders;
var count: Holders;
begin
  count := 0;
  for r: ReadId do
    if reads[r].state != Idle then
      if reads[r].holding then
        if reads[r].slot = s then
          count := count + 1;
        endif;
      endif;
    endif;
  end;
  return count;
end;

function FlushBusy(): boolean;
begin
  if evictBuffer.full then
    if evictBuffer.flush then
      return true;
    endif;
  endif;
  return exists s: Slot do slots[s].used & slots[s].flushMark end;
end;

-- BANK ARBITRATION
function Requests(kind: Requester): boolean;
begin
  switch kind
  case FillBeat:
    if fillCount = 0 then
      return false;
    endif;
    return FILL_AFTER_EVICT_READ = 0 | !slots[fills[0].slot].victimOwed;
  case EvictRead:
    if evictBuffer.full then
      return false;
    endif;
    return exists s: Slot do
             slots[s].victimOwed | (slots[s].used & slots[s].flushMark & slots[s].filled)
           end;
  case WriteLand:
    if writeCount = 0 then
      return false;
    endif;
    return !writes[0].empty & slots[writes[0].slot].filled;
  endswitch;
end;

function WriteBufferFull(): boolean;
begin
  return writeCount = WRITE_DEPTH;
end;

function Aged(kind: Requester): boolean;
begin
  if kind = EvictRead & EVICTION_AGES = 0 then
    return false;
  endif;
  return Requests(kind)
       & (age[kind] >= AGE_LIMIT | (kind = WriteLand & WriteBufferFull()));
end;

function AnyAged(): boolean;
begin
  return Aged(FillBeat) | Aged(EvictRead) | Aged(WriteLand);
end;

function Rank(kind: Requester): 0..2;
begin
  switch kind
  case FillBeat: return 0;
  case EvictRead: return 1;
  else return 2;
  endswitch;
end;

-- The oldest aged requester goes first, in fixed order among equals.
function Chosen(kind: Requester): boolean;
begin
  if !Aged(kind) then
    return false;
  endif;
  for other: Requester do
    if other != kind & Aged(other) then
      if age[other] > age[kind] then
        return false;
      endif;
      if age[other] = age[kind] & Rank(other) < Rank(kind) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function ReadsRequest(): boolean;
begin
  return exists r: ReadId do reads[r].state = Ready end;
end;

function MayTake(kind: Requester): boolean;
begin
  if !Requests(kind) then
    return false;
  endif;
  if AnyAged() then
    return Chosen(kind);
  endif;
  return !ReadsRequest();
end;

-- Called before the grant changes any state
procedure Grant(isRead: boolean; kind: Requester);
begin
  for other: Requester do
    if !isRead & other = kind then
      age[other] := 0;
    elsif Requests(other) then
      assert age[other] < AGE_BOUND "bank requester starved";
      age[other] := age[other] + 1;
    else
      age[other] := 0;
    endif;
  end;
end;

-- WAKE-UP AND REPLAY
procedure MarkOverflow();
begin
  for r: ReadId do
    if reads[r].state = Overflow then
      reads[r].replay := true;
    endif;
  end;
end;

procedure Wake(e: Entry);
var found: boolean;
begin
  found := false;
  for r: ReadId do
    if reads[r].state = Sleeping then
      if reads[r].entry = e then
        reads[r].state := Woken;
        undefine reads[r].entry;
        found := true;
      endif;
    endif;
  end;
  if !found then
    error "wake-up for an entry with no reads";
  endif;
  undefine board[e];
  board[e].used := false;
  MarkOverflow();
end;

function Waiting(r: ReadId): boolean;
begin
  return reads[r].state = Buffered | reads[r].state = Sleeping
       | reads[r].state = Overflow | reads[r].state = Woken;
end;

procedure RetireBroadcast(t: Tile; seq: Seq);
begin
  for r: ReadId do
    if Waiting(r) then
      if reads[r].tile = t & reads[r].version = seq then
        reads[r].reached := true;
      endif;
    endif;
  end;
  for e: Entry do
    if board[e].used then
      if !board[e].fill & board[e].tile = t & board[e].version = seq then
        Wake(e);
      endif;
    endif;
  end;
  if REPLAY_ON_EVENTS = 1 then
    MarkOverflow();
  endif;
end;

procedure FillBroadcast(t: Tile);
begin
  for r: ReadId do
    if reads[r].state != Idle then
      if reads[r].tile = t & !reads[r].holding then
        reads[r].fillSeen := true;
      endif;
    endif;
  end;
  for i: MissIndex do
    if i < missCount then
      reads[misses[i]].owed := true;
    endif;
  end;
  for e: Entry do
    if board[e].used then
      if board[e].fill & board[e].tile = t then
        Wake(e);
      endif;
    endif;
  end;
  if REPLAY_ON_EVENTS = 1 then
    MarkOverflow();
  endif;
end;

-- FILL REQUESTS
-- The L2 takes its copy when it accepts the request. A request waits for
-- any write-back of its own tile and goes out when the L2 takes that.
procedure RequestFill(s: Slot);
begin
  if FILL_AFTER_WRITEBACK = 1 & WritebackBusy(slots[s].tile) then
    return;
  endif;
  slots[s].requested := true;
  fills[fillCount].slot := s;
  fills[fillCount].tile := slots[s].tile;
  fills[fillCount].seq := memory[slots[s].tile];
  fillCount := fillCount + 1;
end;

-- ALLOCATION
-- REPLACEMENT
-- The version entry goes back to the table and a dirty tile owes its
-- eviction read. The free slot keeps the victim quad until that read.
procedure Free(s: Slot);
begin
  assert slots[s].pending = 0 "pinned slot replaced";
  assert HoldersOf(s) = 0 "slot replaced before its reads reached the bank";
  table[slots[s].tile] := slots[s].committed;
  if slots[s].dirty then
    slots[s].victimOwed := true;
    slots[s].victim := slots[s].tile;
  else
    undefine slots[s].victim;
    undefine slots[s].rowTile;
    undefine slots[s].rowSeq;
  endif;
  undefine slots[s].tile;
  undefine slots[s].committed;
  undefine slots[s].pending;
  undefine slots[s].inflight;
  undefine slots[s].dirty;
  undefine slots[s].filled;
  undefine slots[s].requested;
  undefine slots[s].holders;
  undefine slots[s].flushMark;
  slots[s].used := false;
  MarkOverflow();
end;

-- ALLOCATION
procedure Allocate(s: Slot; t: Tile);
begin
  assert !slots[s].used "allocated slot not free";
  for r: ReadId do
    if reads[r].state != Idle then
      if reads[r].tile = t & !reads[r].holding & reads[r].fillSeen then
        error "tile filled again while a read it could serve waits";
      endif;
    endif;
  end;
  slots[s].used := true;
  slots[s].tile := t;
  slots[s].committed := table[t];
  undefine table[t];
  slots[s].pending := 0;
  slots[s].inflight := 0;
  slots[s].dirty := false;
  slots[s].filled := false;
  slots[s].requested := false;
  slots[s].holders := 0;
  slots[s].flushMark := false;
  RequestFill(s);
end;

procedure Hold(r: ReadId; s: Slot);
begin
  if reads[r].holding then
    assert reads[r].slot = s "read holds another slot";
  else
    reads[r].holding := true;
    reads[r].slot := s;
    undefine reads[r].fillSeen;
    if HOLD_SLOTS = 1 then
      slots[s].holders := slots[s].holders + 1;
    endif;
  endif;
end;

procedure Release(r: ReadId);
var s: Slot;
begin
  if reads[r].holding then
    s := reads[r].slot;
    reads[r].holding := false;
    undefine reads[r].slot;
    if HOLD_SLOTS = 1 then
      slots[s].holders := slots[s].holders - 1;
    endif;
  endif;
end;

-- READ LOOKUP
-- A read that finds no entry goes to the overflow list and keeps its slot.
procedure Sleep(r: ReadId; fill: boolean; allocated: boolean);
begin
  for e: Entry do
    if board[e].used then
      if board[e].tile = reads[r].tile & board[e].fill = fill
         & (fill | board[e].version = reads[r].version) then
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
      if !fill then
        board[e].version := reads[r].version;
      endif;
      reads[r].state := Sleeping;
      reads[r].entry := e;
      return;
    endif;
  end;
  if OVERFLOW_HOLD = 0 & !allocated then
    reads[r].fillSeen := slots[reads[r].slot].filled;
    Release(r);
  endif;
  reads[r].state := Overflow;
  reads[r].replay := false;
end;

-- MISSES WAITING FOR A SLOT
function EntryFree(): boolean;
begin
  return exists e: Entry do !board[e].used end;
end;

function MissPosition(r: ReadId): 0..READ_COUNT;
begin
  for i: MissIndex do
    if i < missCount then
      if misses[i] = r then
        return i;
      endif;
    endif;
  end;
  return READ_COUNT;
end;

procedure LeaveMisses(r: ReadId);
var position: 0..READ_COUNT;
begin
  position := MissPosition(r);
  if position < READ_COUNT then
    for i: MissIndex do
      if i >= position & i + 1 < missCount then
        misses[i] := misses[i + 1];
      endif;
    end;
    missCount := missCount - 1;
    undefine misses[missCount];
    if missCount = 0 then
      passed := 0;
    endif;
  endif;
end;

procedure JoinMisses(r: ReadId);
begin
  if MissPosition(r) = READ_COUNT then
    misses[missCount] := r;
    missCount := missCount + 1;
  endif;
end;

-- A miss that stops waiting without allocating brings no slot or fill
-- event, so the misses behind it are replayed at once. A miss that joined
-- after the last replay would otherwise wait with a slot free.
procedure MarkMisses();
begin
  for i: MissIndex do
    if i < missCount then
      reads[misses[i]].replay := true;
    endif;
  end;
end;

-- A miss allocates only from the head of the list, or with no miss waiting
function MayAllocate(r: ReadId): boolean;
var position: 0..READ_COUNT;
begin
  position := MissPosition(r);
  return (MISS_WITHOUT_ENTRY = 1 | EntryFree())
       & FreeCount() >= MISS_FREE
       & (position = 0 | missCount = 0);
end;

-- Once a read is ready only its tile and slot matter
procedure MakeReady(r: ReadId);
begin
  if reads[r].legal then
    assert reads[r].reached "read ready before its version retired";
  endif;
  reads[r].state := Ready;
  undefine reads[r].version;
  undefine reads[r].legal;
  undefine reads[r].reached;
end;

-- A read that the interface says is never a port error: its version is
-- registered, or at most WINDOW - 1 behind the newest accepted write.
function NeverError(r: ReadId; s: Slot): boolean;
var d: Seq;
begin
  d := Distance(reads[r].version, slots[s].committed);
  return d <= slots[s].pending
       | (d > WINDOW & SEQ_MOD - d + slots[s].inflight < WINDOW);
end;

-- The victim is chosen by the calling rule. It only matters on a miss, and
-- the guard admits only replaceable victims when there is one.
-- Every lookup judges the window again, so retires between a wake-up and
-- its replay can move an old version into the error band.
procedure Lookup(r: ReadId; victim: Slot);
var d: Seq;
begin
  undefine reads[r].replay;
  reads[r].owed := false;
  for s: Slot do
    if slots[s].used & slots[s].tile = reads[r].tile then
      if MissPosition(r) < READ_COUNT then
        LeaveMisses(r);
        if MISS_HANDOVER = 1 then
          MarkMisses();
        endif;
      endif;
      Hold(r, s);
      if !slots[s].filled then
        Sleep(r, true, false);
      else
        d := Distance(reads[r].version, slots[s].committed);
        if d = 0 | d > WINDOW then
          MakeReady(r);
        elsif d <= slots[s].pending then
          Sleep(r, false, false);
        else
          if reads[r].legal then
            assert !NeverError(r, s) "read flagged inside the never-error window";
          endif;
          MakeReady(r);
        endif;
      endif;
      return;
    endif;
  end;

  assert !reads[r].holding "held slot lost its tile";
  if !slots[victim].used & MayAllocate(r) then
    LeaveMisses(r);
    registrationsSince := 0;
    passed := 0;
    Allocate(victim, reads[r].tile);
    Hold(r, victim);
    Sleep(r, true, true);
  else
    reads[r].state := Overflow;
    reads[r].replay := false;
    JoinMisses(r);
  endif;
end;

function LookupChoice(t: Tile; victim: Slot): boolean;
begin
  return !slots[victim].used | Resident(t) | FreeCount() = 0;
end;

-- WRITE CHECK
-- Only the error register sees the carried sequence, so clean traffic
-- must never be flagged.
procedure BackendWrite(t: Tile; carried: Seq; empty: boolean; registered: boolean; clean: boolean);
var expected: Seq;
begin
  for s: Slot do
    if slots[s].used & slots[s].tile = t then
      if slots[s].pending > slots[s].inflight then
        expected := (slots[s].committed + slots[s].inflight + 1) % SEQ_MOD;
        assert !clean | carried = expected "write from clean traffic flagged";
        slots[s].inflight := slots[s].inflight + 1;
        writes[writeCount].slot := s;
        writes[writeCount].seq := expected;
        writes[writeCount].empty := empty;
        writeCount := writeCount + 1;
        if !registered then
          orphanTaken := true;
        endif;
        return;
      endif;
    endif;
  end;
  if registered & !orphanTaken then
    error "registered write dropped";
  endif;
end;

-- REGISTRATION
function CanRegister(t: Tile; victim: Slot): boolean;
begin
  if TURNS = 1 & missCount > 0 & registrationsSince = REG_FREE then
    return false;
  endif;
  if Resident(t) then
    return PendingOf(t) < PENDING_MAX
         & (PendingOf(t) > 0 | PinnedCount() < WRITER_SLOTS);
  endif;
  return PinnedCount() < WRITER_SLOTS & !slots[victim].used & FreeCount() >= REG_FREE;
end;

procedure Register(t: Tile; victim: Slot);
begin
  if !Resident(t) then
    if missCount > 0 then
      assert passed < REG_FREE "waiting miss passed by more registrations than the reserve";
      passed := passed + 1;
    endif;
    if registrationsSince < REG_FREE then
      registrationsSince := registrationsSince + 1;
    endif;
    Allocate(victim, t);
  endif;
  for s: Slot do
    if slots[s].used & slots[s].tile = t then
      slots[s].pending := slots[s].pending + 1;
    endif;
  end;
end;

procedure PushBackend(t: Tile; seq: Seq);
begin
  backend[backendCount].tile := t;
  backend[backendCount].seq := seq;
  backend[backendCount].gated := false;
  backendCount := backendCount + 1;
end;

procedure PopBackend();
begin
  for i: BackendIndex do
    if i + 1 < backendCount then
      backend[i] := backend[i + 1];
    endif;
  end;
  backendCount := backendCount - 1;
  undefine backend[backendCount];
end;

-- A requester reads a registered version or one at most WINDOW - 1 behind
-- the newest accepted write. Any other offset is a port error.
function LegalOffset(t: Tile; d: Seq): boolean;
begin
  return d <= PendingOf(t)
       | (d > WINDOW & SEQ_MOD - d + InflightOf(t) < WINDOW);
end;

function MayStartRead(t: Tile; d: Seq): boolean;
begin
  return LegalOffset(t, d) | (d <= WINDOW & budget > 0);
end;

-- Writes that a read of offset d may wait for and that are still queued
-- at the backend
function Needed(t: Tile; d: Seq): 0..BACKEND_DEPTH;
begin
  if d <= PendingOf(t) & d > InflightOf(t) then
    return d - InflightOf(t);
  endif;
  return 0;
end;

function CountBefore(t: Tile; position: BackendIndex): 0..BACKEND_DEPTH;
var count: 0..BACKEND_DEPTH;
begin
  count := 0;
  for i: BackendIndex do
    if i < position & i < backendCount then
      if backend[i].tile = t then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

-- A read may hold back a queued write of its own fragment, which comes
-- after every write that the read may wait for. On its own tile only a read
-- that can wait holds back the next write, and reads of older versions hold
-- back nothing, to keep the runs short. BACKEND_DEPTH means none.
function MayGate(t: Tile; d: Seq; position: 0..BACKEND_DEPTH): boolean;
begin
  if position = BACKEND_DEPTH then
    return true;
  endif;
  if position >= backendCount then
    return false;
  endif;
  if d > PendingOf(t) | backend[position].gated then
    return false;
  endif;
  if backend[position].tile = t then
    return d > 0 & CountBefore(t, position) = Needed(t, d);
  endif;
  return CROSS_TILE_GATES = 1 & CountBefore(t, position) >= Needed(t, d);
end;

-- REBASE
-- The model only compares versions of one tile with each other, modulo
-- SEQ_MOD, so moving all of a tile's versions down by one after its retire
-- changes no outcome. Committed then stays 0 and equivalent states merge.
procedure Rebase(t: Tile);
begin
  for s: Slot do
    if slots[s].used then
      if slots[s].tile = t then
        slots[s].committed := Back(slots[s].committed);
        if slots[s].filled then
          slots[s].rowSeq := Back(slots[s].rowSeq);
        endif;
      endif;
    endif;
  end;
  for i: WriteIndex do
    if i < writeCount then
      if slots[writes[i].slot].tile = t then
        writes[i].seq := Back(writes[i].seq);
      endif;
    endif;
  end;
  for i: BackendIndex do
    if i < backendCount then
      if backend[i].tile = t then
        backend[i].seq := Back(backend[i].seq);
      endif;
    endif;
  end;
  for r: ReadId do
    if Waiting(r) then
      if reads[r].tile = t then
        reads[r].version := Back(reads[r].version);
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
  if evictBuffer.full then
    if evictBuffer.tile = t then
      evictBuffer.seq := Back(evictBuffer.seq);
    endif;
  endif;
end;

-- START
startstate
begin
  for t: Tile do
    table[t] := 0;
    memory[t] := 0;
  end;
  for s: Slot do
    undefine slots[s];
    slots[s].used := false;
    slots[s].victimOwed := false;
  end;
  for r: ReadId do
    undefine reads[r];
    reads[r].state := Idle;
  end;
  for e: Entry do
    undefine board[e];
    board[e].used := false;
  end;
  undefine writes;
  writeCount := 0;
  undefine backend;
  backendCount := 0;
  undefine fills;
  fillCount := 0;
  undefine evictBuffer;
  evictBuffer.full := false;
  undefine skid;
  skid.full := false;
  for kind: Requester do
    age[kind] := 0;
  end;
  budget := ERROR_BUDGET;
  orphanTaken := false;
  undefine misses;
  missCount := 0;
  registrationsSince := 0;
  passed := 0;
end;

-- RASTERIZER
ruleset t: Tile; victim: Slot; wrong: boolean do
  rule "registration"
    APPLY_AT_ACCEPT = 1
    & (!wrong | budget > 0)
    & backendCount < BACKEND_DEPTH
    & CanRegister(t, victim)
  ==>
  var right: Seq;
  begin
    right := (CommittedOf(t) + PendingOf(t) + 1) % SEQ_MOD;
    Register(t, victim);
    if wrong then
      budget := budget - 1;
      PushBackend(t, Next(right));
    else
      PushBackend(t, right);
    endif;
  end;
end;

-- Variant in which rast_ready does not wait for a slot
ruleset t: Tile do
  rule "registration into skid"
    APPLY_AT_ACCEPT = 0
    & !skid.full
    & backendCount < BACKEND_DEPTH
  ==>
  begin
    skid.full := true;
    skid.tile := t;
    PushBackend(t, (CommittedOf(t) + PendingOf(t) + 1) % SEQ_MOD);
  end;
end;

ruleset victim: Slot do
  rule "registration leaves skid"
    APPLY_AT_ACCEPT = 0
    & skid.full
    & CanRegister(skid.tile, victim)
  ==>
  begin
    Register(skid.tile, victim);
    undefine skid;
    skid.full := false;
  end;
end;

-- BACKEND
ruleset wrong: boolean; empty: boolean do
  rule "backend write"
    backendCount > 0
    & (!wrong | budget > 0)
    & !backend[0].gated
    & writeCount < WRITE_DEPTH
  ==>
  var clean: boolean;
  begin
    clean := budget = ERROR_BUDGET;
    if wrong then
      budget := budget - 1;
      BackendWrite(backend[0].tile, Next(backend[0].seq), empty, true, false);
    else
      BackendWrite(backend[0].tile, backend[0].seq, empty, true, clean);
    endif;
    PopBackend();
  end;
end;

ruleset t: Tile do
  rule "orphan write"
    budget > 0
    & writeCount < WRITE_DEPTH
  ==>
  begin
    budget := budget - 1;
    BackendWrite(t, Next(CommittedOf(t)), false, false, false);
  end;
end;

-- TEXTURE REQUESTS
ruleset r: ReadId; t: Tile; d: Seq; gate: 0..BACKEND_DEPTH; victim: Slot do
  rule "feedback read"
    reads[r].state = Idle
    & MayStartRead(t, d)
    & MayGate(t, d, gate)
    & LookupChoice(t, victim)
  ==>
  begin
    reads[r].tile := t;
    reads[r].version := (CommittedOf(t) + d) % SEQ_MOD;
    reads[r].holding := false;
    reads[r].legal := LegalOffset(t, d);
    reads[r].reached := d = 0 | d > WINDOW;
    reads[r].owed := false;
    reads[r].fillSeen := false;
    if !reads[r].legal then
      budget := budget - 1;
    endif;
    if gate < BACKEND_DEPTH then
      backend[gate].gated := true;
      backend[gate].gate := r;
    endif;
    if INPUT_BUFFER = 1 then
      reads[r].state := Buffered;
    else
      Lookup(r, victim);
    endif;
  end;
end;

ruleset r: ReadId; victim: Slot do
  rule "buffered read looked up"
    reads[r].state = Buffered
    & LookupChoice(reads[r].tile, victim)
  ==>
  begin
    Lookup(r, victim);
  end;
end;

ruleset r: ReadId; victim: Slot do
  rule "replay"
    (reads[r].state = Woken | (reads[r].state = Overflow & reads[r].replay))
    & LookupChoice(reads[r].tile, victim)
  ==>
  begin
    Lookup(r, victim);
  end;
end;

ruleset r: ReadId do
  rule "read takes bank"
    reads[r].state = Ready
    & !AnyAged()
  ==>
  var s: Slot;
  begin
    Grant(true, FillBeat);
    assert reads[r].holding "ready read holds no slot";
    s := reads[r].slot;
    if !slots[s].used | slots[s].tile != reads[r].tile | !slots[s].filled then
      error "read reached a slot that no longer holds its tile";
    endif;
    assert slots[s].rowTile = reads[r].tile & slots[s].rowSeq = slots[s].committed "read returned stale data";

    Release(r);
    for i: BackendIndex do
      if i < backendCount then
        if backend[i].gated then
          if backend[i].gate = r then
            backend[i].gated := false;
            undefine backend[i].gate;
          endif;
        endif;
      endif;
    end;
    undefine reads[r];
    reads[r].state := Idle;
  end;
end;

-- L2 FILLS
rule "fill beat"
  MayTake(FillBeat)
==>
var s: Slot;
var t: Tile;
begin
  Grant(false, FillBeat);
  s := fills[0].slot;
  t := fills[0].tile;
  if !slots[s].used | slots[s].tile != t | slots[s].filled | !slots[s].requested then
    error "fill beat for a slot that is not waiting for it";
  endif;
  assert fills[0].seq = slots[s].committed "fill brought a stale tile";
  slots[s].rowTile := t;
  slots[s].rowSeq := fills[0].seq;
  slots[s].filled := true;
  for i: FillIndex do
    if i + 1 < fillCount then
      fills[i] := fills[i + 1];
    endif;
  end;
  fillCount := fillCount - 1;
  undefine fills[fillCount];
  FillBroadcast(t);
end;

-- BACKGROUND REPLACEMENT
ruleset s: Slot do
  rule "replacement"
    Replaceable(s)
    & FreeCount() < FREE_TARGET
  ==>
  begin
    Free(s);
  end;
end;

-- EVICTION AND FLUSH
ruleset s: Slot do
  rule "eviction read"
    (slots[s].victimOwed | (slots[s].used & slots[s].flushMark & slots[s].filled))
    & MayTake(EvictRead)
  ==>
  begin
    Grant(false, EvictRead);
    evictBuffer.full := true;
    if slots[s].victimOwed then
      if slots[s].rowTile != slots[s].victim then
        error "victim quad overwritten before its eviction read";
      endif;
      evictBuffer.tile := slots[s].victim;
      evictBuffer.seq := slots[s].rowSeq;
      evictBuffer.flush := false;
      slots[s].victimOwed := false;
      undefine slots[s].victim;
      if !slots[s].used | !slots[s].filled then
        undefine slots[s].rowTile;
        undefine slots[s].rowSeq;
      endif;
    else
      evictBuffer.tile := slots[s].tile;
      evictBuffer.seq := slots[s].rowSeq;
      evictBuffer.flush := true;
      slots[s].dirty := false;
      slots[s].flushMark := false;
    endif;
  end;
end;

-- The L2 copy of a tile that went dirty again meanwhile is stale at once,
-- so it is left undefined. Any later read of it is an error.
rule "l2 takes eviction"
  evictBuffer.full
==>
var stale: boolean;
begin
  stale := false;
  for s: Slot do
    if slots[s].used & slots[s].tile = evictBuffer.tile then
      stale := slots[s].dirty;
    endif;
  end;
  if stale then
    undefine memory[evictBuffer.tile];
  else
    memory[evictBuffer.tile] := evictBuffer.seq;
  endif;
  undefine evictBuffer;
  evictBuffer.full := false;
  for s: Slot do
    if slots[s].used & !slots[s].requested then
      RequestFill(s);
    endif;
  end;
end;

rule "flush"
  FLUSH = 1
  & !FlushBusy()
  & exists s: Slot do slots[s].used & slots[s].dirty & slots[s].filled end
==>
begin
  for s: Slot do
    if slots[s].used then
      slots[s].flushMark := slots[s].dirty & slots[s].filled;
    endif;
  end;
end;

-- WRITE PATH
-- Writes land in queue order on one bank, so the oldest write retires in
-- the cycle its quad is written.
procedure Retire();
var s: Slot;
var seq: Seq;
begin
  s := writes[0].slot;
  seq := writes[0].seq;
  if !slots[s].used | slots[s].inflight = 0 | slots[s].pending = 0 | !slots[s].filled then
    error "retire for a slot with no write in flight";
  endif;
  assert seq = Next(slots[s].committed) "writes retired out of sequence";
  slots[s].rowSeq := seq;
  slots[s].committed := seq;
  slots[s].pending := slots[s].pending - 1;
  slots[s].inflight := slots[s].inflight - 1;
  slots[s].dirty := true;
  undefine memory[slots[s].tile];
  for i: WriteIndex do
    if i + 1 < writeCount then
      writes[i] := writes[i + 1];
    endif;
  end;
  writeCount := writeCount - 1;
  undefine writes[writeCount];
  RetireBroadcast(slots[s].tile, seq);
  if REBASE = 1 then
    Rebase(slots[s].tile);
  endif;
end;

rule "write lands"
  MayTake(WriteLand)
==>
begin
  Grant(false, WriteLand);
  Retire();
end;

-- An empty write changes no lane and takes no bank cycle
rule "empty write retires"
  writeCount > 0
  & writes[0].empty
  & slots[writes[0].slot].filled
==>
begin
  Retire();
end;

-- OWNERSHIP
invariant "pinned slots within the writer share"
  PinnedCount() <= WRITER_SLOTS;

invariant "held slots keep their tile"
  forall r: ReadId do
    (reads[r].state != Idle & reads[r].holding)
    -> (slots[reads[r].slot].used & slots[reads[r].slot].tile = reads[r].tile)
  end;

invariant "hold count matches holding reads"
  HOLD_SLOTS = 0
  | forall s: Slot do !slots[s].used | slots[s].holders = HoldersOf(s) end;

invariant "one slot a tile"
  forall s: Slot do forall u: Slot do
    (s != u & slots[s].used & slots[u].used) -> slots[s].tile != slots[u].tile
  end end;

-- DATA
invariant "filled row holds its tile"
  forall s: Slot do
    (slots[s].used & slots[s].filled)
    -> (slots[s].rowTile = slots[s].tile & slots[s].rowSeq = slots[s].committed)
  end;

invariant "absent tile written back"
  forall t: Tile do Resident(t) | CopyOf(t) = table[t] end;

invariant "fill source current"
  forall s: Slot do
    (slots[s].used & !slots[s].filled) -> CopyOf(slots[s].tile) = slots[s].committed
  end;

invariant "clean tile matches l2"
  forall s: Slot do
    (slots[s].used & slots[s].filled & !slots[s].dirty)
    -> CopyOf(slots[s].tile) = slots[s].committed
  end;

-- ORDER
invariant "inflight within pending"
  forall s: Slot do !slots[s].used | slots[s].inflight <= slots[s].pending end;

invariant "inflight counts queued writes"
  forall s: Slot do !slots[s].used | slots[s].inflight = QueuedFor(s) end;

-- SLOTS FOR MISSES
-- A tile is not filled again while a read that its last fill could serve
-- still waits. Allocate() checks this on the ghost fillSeen.
invariant "registration share between misses"
  passed <= registrationsSince;

invariant "waiting misses hold no slot"
  forall i: MissIndex do
    i < missCount -> (reads[misses[i]].state = Overflow & !reads[misses[i]].holding)
  end;

-- PROGRESS
ruleset r: ReadId do
  liveness "every read returns" reads[r].state = Idle;
end;

liveness "every write retires" writeCount = 0 & backendCount = 0;

liveness "pins drain" forall s: Slot do !slots[s].used | slots[s].pending = 0 end;

liveness "flush completes" !FlushBusy();

-- REVIEW CASES REACHED
-- A cover that needs a size or feature that this run lacks is met trivially.
cover "writer share pinned while a read misses onto the overflow list"
  TILE_COUNT < 3 | READ_COUNT < 2
  | PinnedCount() = WRITER_SLOTS
  & (exists s: Slot do slots[s].used & slots[s].holders > 0 end)
  & (exists r: ReadId do reads[r].state = Overflow & !reads[r].holding end);

cover "overflow read marked for replay while the entry is taken"
  READ_COUNT < 2
  | exists r: ReadId do
    reads[r].state = Overflow & reads[r].replay & (exists e: Entry do board[e].used end)
  end;

cover "read holding back its own fragment's write while it waits"
  PENDING_MAX < 2
  | exists i: BackendIndex do
    i < backendCount & backend[i].gated & Waiting(backend[i].gate)
  end;

cover "writes of two tiles queued together"
  WRITER_SLOTS < 2
  | exists i: WriteIndex do exists j: WriteIndex do
      i < writeCount & j < writeCount & writes[i].slot != writes[j].slot
    end end;

cover "write buffer full"
  WriteBufferFull();

cover "empty write waiting for its fill"
  writeCount > 0 & writes[0].empty & !slots[writes[0].slot].filled;

cover "eviction read aged ahead of a ready read"
  TILE_COUNT < 3 & FLUSH = 0
  | Aged(EvictRead) & ReadsRequest();

cover "fill beat waiting for the victim read"
  TILE_COUNT <= SLOT_COUNT
  | fillCount > 0 & slots[fills[0].slot].victimOwed;

cover "fill request waiting for its own write-back"
  exists s: Slot do slots[s].used & !slots[s].requested end;

cover "woken read in the error band"
  exists r: ReadId do
    reads[r].state = Woken
    & exists s: Slot do
        slots[s].used & slots[s].tile = reads[r].tile & slots[s].filled
        & Distance(reads[r].version, slots[s].committed) > slots[s].pending
        & Distance(reads[r].version, slots[s].committed) <= WINDOW
      end
  end;

cover "orphan write accepted in place of a registered one"
  ERROR_BUDGET = 0 | orphanTaken;

cover "out-of-window read waiting for its fill"
  ERROR_BUDGET = 0
  | exists r: ReadId do reads[r].state = Sleeping & !reads[r].legal end;

cover "flush read owed while a write is queued"
  FLUSH = 0 | (writeCount > 0 & exists s: Slot do slots[s].used & slots[s].flushMark end);

cover "registration held for the turn of a waiting miss"
  MISS_FREE < 2 | (missCount > 0 & registrationsSince = REG_FREE);

cover "fill completed while a slotless miss of its tile waits behind another miss"
  READ_COUNT < 2 | TILE_COUNT < 3
  | exists i: MissIndex do
      i > 0 & i < missCount & reads[misses[i]].owed & Resident(reads[misses[i]].tile)
    end;

cover "replacement held for a read in the input buffer"
  INPUT_BUFFER = 0
  | exists s: Slot do
      slots[s].used & slots[s].pending = 0 & slots[s].holders = 0 & slots[s].filled
      & !slots[s].victimOwed & NamedInBuffer(slots[s].tile)
    end;
