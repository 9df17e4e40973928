=================
Protocol models
=================

The ordering rules of the block decide when a feedback read may see the tile
cache, which slot it may use and who wakes it. Two Murphi models check them,
at the smallest sizes at which requests collide. The message model holds every table of the protocol and lets its
messages arrive in any order. The pipeline model follows the read pipeline of
the Design plan of the dsfb arbiter (Pipelines) cycle by cycle, with the tag
store's version entries, the scoreboard, the overflow list and the registered
retire and fill-completion broadcasts, and only the stall and bypasses that the
plan states.

Both models live in ``model/`` and are checked with Rumur (Debian package
``rumur``). ``make model`` generates the C of each configuration into
``build/model/``, compiles it with ``cc -O2 -mcx16``, runs it on 2 threads and
fails if a model reports an error, misses a cover, or runs past 300 s. ``make
model-faults`` removes one rule at a time and passes only if the checker then
stops with the failure that the rule prevents. Neither target installs
anything, and both stop at once when ``rumur`` is missing. They are not part
of CI.

Sizes
=====

Every size is cut to the smallest value at which the case it serves can still
happen. The window keeps its shape: half the sequence space is the ready band,
and the pending cap stays below the error band.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - item
     - design
     - model
   * - slots, of which writers may pin
     - 64, 56
     - 2, 1 (3, 2 in ``messages_two_writers``)
   * - tiles
     - 2,048
     - 3 (2 in the pipeline model)
   * - scoreboard entries
     - ``SB_DEPTH`` (32)
     - 1 (2 in ``pipeline_three_reads``)
   * - reads outstanding
     - 256
     - 2 (1 or 3 in some runs)
   * - sequence modulus, ready band
     - 1024, d = 0 or d >= 513
     - 8, d = 0 or d >= 5
   * - pending cap
     - 63
     - 2
   * - write buffer and retire queue
     - per bank and in order
     - one queue of 2 (3 with two writers)
   * - ageing of bank requesters
     - 4 cycles
     - 1 grant
   * - quads a tile, banks, beats a fill or eviction
     - 16, 4, 8
     - 1, 1, 1

Versions are stored relative to the committed version of their tile. After a
retire every version of that tile (the slot's entry, queued writes, reads,
scoreboard entries, broadcasts and the evict buffer) moves down by one, so
committed stays 0 and states that differ only by an offset merge. The models
compare versions of one tile only with each other and only modulo 8, so no
outcome changes. As a cross-check, two tiles and one read ran both ways
(``REBASE`` = 0 and 1). Both passed every property and cover, with 212,636
states against 3,589.

Message model
=============

``model/dsfb_messages.m`` holds, as tables: the version table, the L2 copy of
each tile, the slots (tag, committed, pending, inflight, dirty, fill state,
victim read owed, read-hold count, flush mark and a ghost of what the bank row
holds), the reads, the scoreboard, the write queue, the backend queue, the fill
queue, the evict buffer and the bank ages.

The environment sends registrations, backend writes, feedback reads, L2
answers and accepted evictions, and may write CONTROL.FLUSH. A read may hold
back a queued write of its own fragment until it returns, as a shader does,
which is what turns a lost wake-up into a deadlock. The held write always comes
after every write that the read may wait for. With ``CROSS_TILE_GATES`` the
fragment may write another tile than the one it reads, as a shader that
samples a neighbouring tile does. Requesters keep to the Interface of the
depth-stencil feedback arbiter (Texture read and return): a read names a
registered version, or one at most 511 (here 3) behind the newest accepted
write. Port errors are injected from a budget: a wrong
registration sequence, a wrong write sequence, a write with nothing registered
and a read beyond the registrations.

The design side registers, checks and queues writes, looks up reads, allocates
and replaces slots, requests fills, writes fill beats, reads out victims and
flush tiles, lands and retires writes, broadcasts retires and fill completions,
wakes entries and replays the overflow list. Fill beats, eviction reads, writes
and reads share one bank with the ageing rule. Every message is received by a
rule that checks that its receiver expects it: a fill beat for a slot that is
not waiting, a retire with nothing in flight, a wake-up of an entry with no
reads, or a read reaching a slot that lost its tile stops the run.

Properties:

* Ownership. A pinned slot is never replaced, at most the writer share is
  pinned, a slot is never replaced while a read holds it, a held slot keeps its
  tile, the hold count equals the reads that hold the slot, and a tile has one
  slot.
* Data. A filled row holds its own tile at its committed version, an absent
  tile's write-back copy equals its version-table entry, a fill brings the
  committed version, a clean tile's copy matches, a victim quad is intact when
  it is read out, and a stale L2 copy is never read (it is left undefined).
  A returned read has seen the retire of its version.
* Order. Retires go in queue order and move committed by exactly one, inflight
  equals the queued writes of the slot and never exceeds pending, a registered
  write is never dropped, and clean traffic never records BE_SEQ.
* Window. No read is flagged TEX_WINDOW while the interface says it is never
  an error.
* Bank. No requester is passed by more than two grants after it is aged.
* Progress, as Rumur's liveness: from every reachable state a state can be
  reached in which each read has returned, every write has retired, no slot is
  pinned and no flush is busy.

Covers prove that the review cases are reached, among them a read on the
overflow list for want of a slot while the writer share is pinned and the other
slot is held, an overflow read marked for replay while the entry is taken, a
read holding back its own fragment's write, an empty write waiting for its
fill, writes of two tiles queued together, a full write buffer, an eviction
read aged ahead of a ready read, a fill beat waiting for the victim read, a
fill request waiting for its tile's write-back, an orphan write accepted in
place of a registered one and a flush read owed while a write is queued.

Pipeline model
==============

``model/dsfb_pipeline.m`` runs one rule per clock cycle. The timing is that of
the plan. A read is accepted at edge 0 and looked up in cycle 1, when the tag
store shows every event up to cycle 0. In cycle 2 it is decided, with the
broadcast of the cycle-1 event folded in (a fill completion of its slot counts
as filled, a retire moves committed on by one), and a read that is not ready
is parked at edge 2 under its (tile, version) entry, its tile's fill entry, a
free entry or the overflow list. Entries compare the broadcasts of cycle 3 on.
A read whose bank is reserved for an aged requester waits in lookup and looks
up again. A decision that missed takes a slot allocated at the edge before, by
a registration or another read, instead of allocating. Woken reads and the
overflow list go back through lookup ahead of new reads.

Each cycle the environment may present a read and choose one write-side or
L2-side event (retire, registration, last fill beat, eviction of a tile no read
refers to) and the bank reservation. The checks are that no sleeping read is
already ready without its broadcast in the register, that no fill sleeper sits
on a filled tile, that no overflow read is ready without a replay on the way,
that no read joins an entry in the cycle the entry wakes, that a tile is never
allocated twice, that a served read has seen its version retire, and that every
read returns.

Results
=======

Run with ``make model`` on 2 threads, which takes about seven minutes with the
compiles. ``make model-faults`` takes about five.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - run
     - size
     - states
     - seconds
   * - ``messages``
     - 3 tiles, 2 slots (1 for writers), 2 reads, 1 entry
     - 959,545
     - 164
   * - ``messages_cross_tile``
     - as ``messages`` with 2 tiles, and reads that hold back writes of
       another tile
     - 194,748
     - 28
   * - ``messages_two_writers``
     - 3 tiles, 3 slots (2 for writers), 1 read, queue of 3
     - 465,050
     - 100
   * - ``messages_errors``
     - as ``messages`` with 1 read and 2 port errors
     - 146,984
     - 17
   * - ``messages_flush``
     - as ``messages`` with 1 read and flush
     - 178,627
     - 18
   * - ``pipeline``
     - 2 tiles, 2 reads, 1 entry
     - 24,996
     - 2
   * - ``pipeline_three_reads``
     - 2 tiles, 3 reads, 2 entries
     - 170,379
     - 20

Every run passes with the rules of the plan and the one change given under
Findings. The fault runs, each with one rule removed or set
back to the plan, stop as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - rule removed
     - stops with
     - trace
   * - miss allocates without an entry (new)
     - every read returns (liveness)
     - Tile 1 has versions 1 and 2 registered, and a read of version 2 takes
       the only entry. A read of absent tile 0 holds back its fragment's write
       of tile 1 version 2, finds no entry and overflows without a slot.
       Version 1 retires, and nothing else can happen.
   * - read-hold count (S3)
     - slot replaced before its reads reached the bank
     - A read misses tile 1 and allocates the spare slot. The fill lands and
       wakes it, and before its replay a registration of tile 2 takes the
       slot.
   * - overflow replay on retires (R3)
     - every read returns (liveness)
     - Tile 1 has versions 1 and 2 registered. A read of version 2 holds the
       only entry, a read of version 1 that holds back the write of version 2
       goes to the overflow list, version 1 retires, and nothing replays the
       list.
   * - registration in force at acceptance (R5)
     - registered write dropped
     - A registration is accepted into a skid buffer with no slot, and its
       write arrives next and finds nothing pending.
   * - fill beats after the victim read (R4)
     - victim quad overwritten before its eviction read
     - Dirty tile 1 is replaced by a registration of tile 2, whose fill beat
       takes the bank before the eviction read.
   * - fill request after the write-back (R4)
     - read of an undefined (stale) L2 copy
     - Dirty tile 1 is replaced and read again at once. Its fill is requested
       while its eviction is still owed, and the L2 answers with the old copy.
   * - ageing of eviction reads (S2)
     - bank requester starved
     - A victim read waits while reads of another tile take the bank in turn.
   * - fold of the retire broadcast
     - no sleeping read is already ready
     - A read of version 1 is looked up in cycle 1 and version 1 retires in
       cycle 1. The decision in cycle 2 parks it under a new entry, which
       compares broadcasts only from cycle 3.
   * - fold of the fill broadcast (R2)
     - no sleeping read is already ready
     - A read looks up a tile whose last fill beat lands in the same cycle and
       parks at edge 2 under a fill entry that no completion will match.
   * - allocation bypass
     - tile allocated twice
     - A registration allocates tile 1 at the edge of the read's lookup, and
       the decision a cycle later allocates it again.
   * - overflow replay on events (pipeline)
     - no overflow read is already ready
     - A read overflows behind the one entry and its tile's fill completes,
       with no replay.

The traces are in ``build/model/fault_*.log`` after ``make model-faults``.

Findings
========

A read miss must not wait for a scoreboard entry. The plan (Read miss) lets a
miss allocate only when an entry is free, and otherwise sends it to the
overflow list without a slot. Such a read needs an entry to make any progress,
while every entry can be held by reads that wait for writes queued at the
backend behind the write that the missing read's own fragment holds back. No
retire, fill or free entry then comes, and the block deadlocks with every
port idle. It needs a fragment that reads one tile and writes another, which
no assumption about the neighbours excludes, or a port error that unpins the
tile a read depends on. With the plan's rule the ``messages_cross_tile`` run
finds it in 5 steps, and a port-error run with two reads found the same cycle
after an orphan write had unpinned the tile.

This change to the plan (Read miss, and Slot reservation) follows, and the
models now check:

* A read miss allocates its slot and requests the fill whenever a slot can be
  allocated, whether or not a scoreboard entry is free.
* If no entry is free it joins the overflow list and keeps its hold on the slot
  it allocated. It is replayed on the fill completion, like every overflow
  read, and then finds its tile filled.
* Every other read that moves to the overflow list gives up its hold, as now.

With the change every run passes. A read miss then needs a slot but no entry,
and the slots that writers cannot pin are enough for misses to go on.

The models also confirm a rule of the plan and a band of the interface that
are easy to take for optimisations.

* The allocation bypass (Read miss) is required. Without it a read looked up
  in the cycle that a registration or another read allocates its tile
  allocates the tile a second time. The rule that a registration miss and a
  read miss of one tile at one edge share a slot is needed for the same
  reason.
* The window is judged again at every replay, and retires between a wake-up
  and its replay can move an old version into the error band. Such a read is
  then always more than 511 behind the newest accepted write, which is where
  the Interface of the depth-stencil feedback arbiter (Texture read and return)
  allows either outcome. The first requester model issued reads older than
  the interface allows and saw them flagged, so the bench checker must keep
  that band and the bench requester must keep to the limit.

Decisions
=========

* Entries are keyed as the plan keys them: a read that waits for a fill joins
  its tile's fill entry, and one that waits for a version joins the entry of
  (tile, version). A fill completion wakes fill entries, a retire wakes
  version entries.
* A read holds its slot from the lookup that finds or allocates it until it
  reads the bank, except on the overflow list as above.
* The victim is any replaceable slot, even while a free one exists. This covers
  background freeing and every replacement order.
* The L2 takes its copy of a tile when it accepts the fill request. A request
  for a tile whose eviction is still owed or queued waits, and goes out when
  the L2 takes that eviction.
* A write lands and retires in one step. The plan retires it in the next cycle,
  and the gap only lets a read see a landed but unretired write, which the
  interface allows.
* An empty write takes no bank cycle. It retires from the head of the queue
  once its slot is filled, and every retire marks the tile dirty.
* Aged bank requesters are served oldest first, in fixed order among equals.
  The plan takes turns. Both bound the wait of an aged requester to two more
  grants, which the model asserts.
* Replays of woken and overflow reads may happen in any order.
* Liveness is Rumur's: from every reachable state the goal can be reached. It
  needs no fairness and finds deadlocks and inescapable livelocks, but not a
  livelock that some order of events escapes. The livelock of S3 is therefore
  checked as the ownership property above.
* The carried sequence of a write reaches only the error register, so the
  model checks only that clean traffic never records BE_SEQ.
* In the pipeline model a fill completes at the earliest one cycle after its
  request, and at most one write-side or L2-side event happens in a cycle. A
  retire and a fill completion of one cycle belong to different tiles (one
  needs the tile filled, the other unfilled), so no read would fold both.

What the models leave out
=========================

* Banks, quads and beats: one bank, one quad a tile and one beat a transfer.
  Bank conflicts between reads, the issue queue of ready reads and the return
  path are left to the bench.
* The version-table load of a miss and the write check that waits for it. The
  entry is loaded at allocation.
* The free list, ``FREE_TARGET`` and the order of background replacement,
  which the free choice of victim covers.
* The depths of the fill, eviction and issue queues, and the back-pressure they
  give.
* The error register contents, ERROR_INFO, the counters, RAST_RESERVED, the
  register port, resets and the version-table clear.
* A second write of CONTROL.FLUSH that restarts the walk. A flush starts only
  when none is busy.
* ``tex_req_id`` reuse, list order inside an entry and the 256-entry ordering
  queue, which cannot fill.
* In the pipeline model: slot exhaustion, read holds, evictions of a tile that
  a read refers to, port errors, the replay decided from the slot's entry
  without a lookup, and the two-entry skid buffer (one request waits on the
  port). The message model covers the first three.
* Port errors and flush run with one read, reads of another tile with two
  tiles, and two writer tiles with one read. Two reads with port errors at two
  tiles took 1.5 million states and 209 s with one error and did not finish in
  300 s with two, so that run is not shipped.

Directed bench cases
====================

Every counterexample and decision above has a directed case in the testbench.
The bench may have at most twelve runs, so the cases are steps inside the
existing runs, and the table names the run (its ``+test`` argument) that holds
each one. All of them run in ``make sim``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 58

   * - case
     - from
     - run
     - stimulus and check
   * - ``miss_no_entry``
     - miss without an entry
     - ``+test=overflow``
     - After reset, ``SB_DEPTH`` + 1 registrations (two on tile 1, then
       twelve a tile on tiles 2 and 3 and seven on tile 4) and ``SB_DEPTH``
       reads of one quad: version 2 of tile 1 and every registered version
       of the other tiles, each in its own entry. Then a read of absent tile
       0 and the write of tile 1 version 1. Every later write is held until
       the read of tile 0 returns. Every read must return once, STALLS must
       read ``SB_DEPTH`` + 1 and OVERFLOWS 1. The read path before the fix
       fails here with all 33 reads out.
   * - ``fill_edge``
     - fill fold (R2)
     - ``+test=fill_evict``
     - A read accepted in each cycle from 6 before to 6 after the last fill
       beat, once with the fill started by a registration and once by a read
       miss. Every offset must occur and every read returns the filled data.
   * - ``retire_edge``
     - retire fold
     - ``+test=stalls``
     - Two reads of version 1 of a pinned tile accepted in each cycle from 4
       before to 12 after the acceptance of that write, which spans its
       retire. Every read returns version 1 or later. The offsets are counted
       from the acceptance because the retire is not seen at the ports.
   * - ``alloc_edge``
     - allocation bypass
     - ``+test=fill_evict``
     - A read of an absent tile accepted in each cycle from 2 before to 3
       after the registration that allocates it, and four pairs of read
       misses one cycle apart. FILLS must read exactly one a tile and every
       read returns. ``+test=stalls`` adds a read and a registration of one
       absent tile at one edge.
   * - ``overflow_retire``
     - R3
     - ``+test=overflow``
     - Reads of versions 3 and 2 of 17 tiles fill the scoreboard, and reads
       of version 1 go to the overflow list. Version 1 is written on every
       tile and each read of it must return within 600 cycles, before the
       writes of version 2 are sent. STALLS and OVERFLOWS are checked
       exactly.
   * - ``hold_slot``
     - S3
     - ``+test=overflow``
     - Writers pin 56 slots, where registration stops. Read
       misses go to 24 tiles, then in 12 rounds to more tiles than the free
       slots, all at once, so that replayed overflow reads want each slot as
       it fills. The reference fails a second fill of a tile before the read
       it was filled for has returned. A registration of a new tile cannot
       be accepted at the writer limit, so only read misses race the fill.
   * - ``reg_next_cycle``
     - R5
     - ``+test=stalls``
     - With 54 slots pinned, a registration of an absent tile pins a 55th,
       after which the block accepts no lone registration, and its write
       follows in the next cycle, which is checked. Eight tiles, half of
       them with empty writes. No error is
       recorded, a read of each version returns, and STATUS.IDLE rises at the
       end of the run.
   * - ``evict_held``
     - R4
     - ``+test=fill_evict``
     - Every slot dirty, then 80 new tiles with ``l2_evict_ready`` low for
       100 cycles after each first eviction beat and 20% of cycles after
       that, while fills return in 1 to 3 cycles. Every eviction beat is
       checked against the victim's writes.
   * - ``refill_writeback``
     - R4
     - ``+test=fill_evict``
     - In the same phase, the tile of each eviction is read as its first
       beat is offered. The L2 model fails a fill request for a tile before
       its eighth eviction beat, and the read returns the written data.
   * - ``bank_evict_stream``
     - S2
     - ``+test=bank``
     - Read hits on one bank in every cycle while fills, flush evictions and
       writes need that bank, for each bank. A fill or eviction must finish
       within 100 cycles and a backend write must wait at most 24.
   * - ``empty_mask``
     - S1
     - ``+test=fill_evict``
     - Four absent tiles registered with an empty write in the next cycle
       while fills take 300 cycles. A read of version 1 of each must return
       the quad as the L2 holds it.
   * - ``wrong_seq_twice``
     - S4
     - ``+test=errors``
     - Two registered writes of one tile carrying the same sequence back to
       back. BE_SEQ and ERROR_INFO are checked exactly, a read of the newest
       write returns with no TEX_WINDOW, and STATUS.IDLE rises at the next
       settle, so pending has drained.
   * - ``wrong_reg_write``
     - S5
     - ``+test=errors``
     - A registration 2 ahead, then its write carrying the sequence that was
       sent. RAST_SEQ, BE_SEQ and ERROR_INFO are checked exactly, and
       STATUS.IDLE rises at the next settle. The later steps cycle every slot
       through 80 new tiles, but the replacement of this tile is not checked
       on its own.
   * - ``orphan_in_place``
     - port errors
     - ``+test=errors``
     - A registered write is held and a read of its version waits. A write
       with the same sequence and nothing else registered is accepted in its
       place and the read returns. The held write is then sent and dropped
       with BE_ORPHAN, checked exactly, and pending drains.
   * - ``window_replay``
     - window
     - ``+test=errors``
     - A tile with more than 511 writes is evicted, 24 writes are
       registered and its fill takes 200 cycles. A read of the version 500
       (then 511) behind is accepted during the fill, and then the 24
       writes, which land after the fill. The requester's guard against
       writes past the window is lifted for this step. The checker accepts
       the data and TEX_WINDOW of either outcome. With seed 1 the read 500
       behind returns without TEX_WINDOW and the read 511 behind is flagged,
       so both outcomes occur.
   * - ``flush_writes``
     - flush
     - ``+test=regport``
     - Eight dirty tiles are flushed, and the tile of each eviction gets a
       registration and a write while its beats go out. No tile is filled
       again afterwards, and the final flush must leave the L2 with every
       write. ``+test=fill_evict`` and the random runs also flush under
       traffic.
