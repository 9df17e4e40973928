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
and the pending cap stays below the error band. The slot thresholds keep the
order of the design, so the free target is at least what a read miss needs, and
the slots that writers cannot pin are at least that many. With two slots a read
miss can only need one free slot, so the reserve for registrations is shown by
``messages_turns`` alone.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - item
     - design
     - model
   * - slots, of which writers may pin
     - 64, 56
     - 2, 1 (3, 2 in ``messages_two_writers``, 3, 1 in ``messages_turns``)
   * - tiles
     - 2,048
     - 3 (2 or 4 in some runs, 2 in the pipeline model)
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
     - one queue of 2 (1 in ``fault_miss_handover``)
   * - ageing of bank requesters
     - 4 cycles
     - 1 grant
   * - free slots a read miss needs, free slots a registration needs
     - 4, 3
     - 1, 1 (2, 1 in ``messages_turns``)
   * - registrations that allocate between two read misses while a miss waits
     - 3
     - 1
   * - free target of the background replacement
     - 6
     - 1 (2 in ``messages_turns``)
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
slots, frees them in the background, requests fills, writes fill beats, reads
out victims and flush tiles, lands and retires writes, broadcasts retires and fill completions,
wakes entries and replays the overflow list. Fill beats, eviction reads, writes
and reads share one bank with the ageing rule. Every message is received by a
rule that checks that its receiver expects it: a fill beat for a slot that is
not waiting, a retire with nothing in flight, a wake-up of an entry with no
reads, or a read reaching a slot that lost its tile stops the run.

The slot rules are those of release 1.5.1.

* Every read holds its slot from the lookup that finds or allocates it until
  it reads the bank, also on the overflow list.
* A read miss allocates only when ``MISS_FREE`` slots are free and no earlier
  miss waits for a slot. Otherwise it joins the list of waiting misses without
  a slot, and allocation goes to the head of that list.
* A registration that allocates needs ``REG_FREE`` free slots. While a miss
  waits, at most ``REG_FREE`` registrations allocate after the last read miss
  that allocated, and then no registration is accepted until a read miss
  allocates. This stands for ``rast_ready`` held low with three registrations
  already let in.
* A slot is freed only while fewer than ``FREE_TARGET`` are free, and only if
  it is replaceable. After a fill completes while misses wait without a slot,
  nothing is replaced until each of those misses has been decided again.
* With ``INPUT_BUFFER`` a read waits between acceptance and lookup, and a tile
  that such a read names is not replaced.

Properties:

* Ownership. A pinned slot is never replaced, at most the writer share is
  pinned, a slot is never replaced while a read holds it, a held slot keeps its
  tile, the hold count equals the reads that hold the slot, and a tile has one
  slot.
* Refill. A tile is not allocated again while a read that was accepted before
  its last fill completed, and could have been served from it, still waits.
  A read without a slot carries a ghost bit that every fill completion of its
  tile sets. A held slot cannot be replaced, so a read that holds one needs no
  bit.
* Turns. While a miss waits without a slot, at most ``REG_FREE`` registrations
  allocate between two read-miss allocations (a ghost count), and waiting
  misses hold no slot.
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
place of a registered one and a flush read owed while a write is queued. The
new runs add a registration held for the turn of a waiting miss, a fill
completed while a slotless miss of its tile waits behind another waiting miss,
and a replacement held for a read in the input buffer.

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

The pipeline model has no slot limit, so it holds none of the slot rules of
release 1.5.1. Its evictions already spare every tile that a read names,
including a read still on the port.

Results
=======

Run on 2 threads each, ``make -j4 model model-faults`` takes five and a half
minutes with the compiles. The longest single run is ``fault_replay`` at 171 s,
and ``messages`` takes 160 s.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - run
     - size
     - states
     - seconds
   * - ``messages``
     - 3 tiles, 2 slots (1 for writers), 2 reads, 1 entry
     - 1,123,610
     - 160
   * - ``messages_cross_tile``
     - as ``messages`` with 2 tiles, and reads that hold back writes of
       another tile
     - 238,290
     - 26
   * - ``messages_two_writers``
     - 3 tiles, 3 slots (2 for writers), 1 read, write queue of 2, backend
       queue of 3
     - 635,365
     - 97
   * - ``messages_errors``
     - as ``messages`` with 1 read and 2 port errors
     - 547,372
     - 50
   * - ``messages_flush``
     - as ``messages`` with 1 read and flush
     - 1,113,160
     - 89
   * - ``messages_turns``
     - 4 tiles, 3 slots (1 for writers), 1 read, a miss needs 2 free slots
       and a registration 1, free target 2
     - 145,771
     - 24
   * - ``messages_buffer``
     - as ``messages`` with 2 tiles and the input buffer
     - 713,403
     - 78
   * - ``pipeline``
     - 2 tiles, 2 reads, 1 entry
     - 24,996
     - 1
   * - ``pipeline_three_reads``
     - 2 tiles, 3 reads, 2 entries
     - 170,379
     - 15

The write queue of ``messages_two_writers`` is 2 and its backend queue 3, to
keep the run under 300 s.

Every run passes with the rules of the plan and the changes given under
Findings. The fault runs, each with one rule removed or set
back to the plan, stop as follows. The five new ones took 80 s
(``fault_miss_handover``), 13 s (``fault_pause``), 3 s (``fault_turns``) and
under 1 s each (``fault_overflow_hold``, ``fault_buffer``).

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
       wakes it, and before its replay the slot is freed.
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

   * - hold on the overflow list (1.5.1)
     - tile filled again while a read it could serve waits
     - Read B hits tile 0 while its fill is open, finds the entry taken by a
       read of tile 1 and lets go of its hold on the overflow list. Both fills
       complete, the write of tile 0 retires and slot 0 is freed, and a
       registration of tile 0 allocates it again while B waits.
   * - replacement pause (1.5.1)
     - tile filled again while a read it could serve waits
     - Read B misses tile 2 with no slot free and waits. A registration of
       tile 2 takes the next freed slot and its fill completes. Once the
       write retires the slot is freed again before B is replayed, and B
       allocates tile 2 a second time.
   * - turns of registrations and misses (1.5.1)
     - waiting miss passed by more registrations than the reserve
     - With three slots a read of tile 0 finds one slot free and waits. A
       registration of tile 0 and then one of tile 1 allocate, the second
       one after the turn had passed to the miss.
   * - replacement guard for the input buffer (1.5.1)
     - tile filled again while a read it could serve waits
     - A read of tile 1 waits in the input buffer while tile 1 is filled and
       its write retires. Tile 1 is freed, and the read's lookup allocates
       it again.
   * - replay of the misses behind one that stops waiting (1.5.1)
     - every read returns (liveness)
     - The trace under Findings.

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
* Every other read that moved to the overflow list gave up its hold. Release
  1.5.1 keeps that hold too (below).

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

Slot rules of release 1.5.1
---------------------------

With the rules of release 1.5.1 as the plan states them, the ``messages`` run
stops with the liveness property "every read returns". The trace, with two
slots, three tiles and one entry:

#. A registration of tile 1 allocates slot 1. Read A misses tile 0, allocates
   slot 0 and sleeps under the fill entry. Read B hits tile 1, finds no entry
   and goes to the overflow list holding slot 1.
#. Both fills complete, A returns, and the write of tile 1 retires. A
   registration of tile 0 pins slot 0.
#. A is sent again, for tile 2. No slot is free, so A waits without a slot.
   The write of tile 0 retires, which marks the overflow list for replay, and
   slot 0 is freed.
#. A registration of tile 2 allocates slot 0 before A is replayed. This is
   the registration's turn, so ``rast_ready`` stays low while a miss waits.
#. B is replayed and returns, slot 1 is freed, the fill of tile 2 completes
   and its write retires.
#. B is sent again, for tile 1. Slot 1 is free, but A waits ahead of it, so B
   joins the overflow list behind A without a slot.
#. A is replayed from the earlier mark, finds tile 2 resident, takes its hold
   and returns.

B is now the only waiting miss and a slot is free, but nothing replays the
list. Every write has retired, no fill is open, no slot or entry frees, and
``rast_ready`` is low until a read miss allocates. B waits for ever.

The rule that fails is the queueing of new misses behind waiting ones (Read
miss) together with the replay events of the overflow list. A miss that stops
waiting by finding its tile resident allocates nothing, so no fill completion
follows, and the misses behind it are not replayed. The turns rule then keeps
out the registrations whose retires would otherwise replay the list. It needs
B to join the list after the event that marked A and before A's replay. The
design can do this when the ordering queue serves a woken list first and B
takes the lookup meanwhile.

The design therefore replays the overflow list when a waiting miss hits or
allocates (Design plan, Overflow list), which the model switch
``MISS_HANDOVER`` holds: when a waiting miss leaves the list without
allocating, the misses behind it are replayed. With it every run passes. The
fault run ``fault_miss_handover`` keeps the counterexample.

The other rules of release 1.5.1 hold. The hold on the overflow list, the
replacement pause and the guard for reads in the input buffer each prevent a
second fill of a tile while a read that its fill could serve still waits, and
the turns bound the registrations that pass a waiting miss.

The model lets a waiting miss allocate only from the head of its list of
slotless misses, kept in the order in which they began to wait. The RTL of
releases 1.5.1 and 1.6 did not keep that order on the overflow list, which
the model does not represent as a linked list, and releases 1.5.2 and 1.6.1
do (Design plan, Overflow list). The order itself rests on the testbench.

Decisions
=========

* Entries are keyed as the plan keys them: a read that waits for a fill joins
  its tile's fill entry, and one that waits for a version joins the entry of
  (tile, version). A fill completion wakes fill entries, a retire wakes
  version entries.
* A read holds its slot from the lookup that finds or allocates it until it
  reads the bank, also on the overflow list.
* Slots are freed by a rule of their own, at any time while fewer than
  ``FREE_TARGET`` are free, and in any order among replaceable slots. A freed
  dirty slot keeps the victim quad until its eviction read, and allocation
  takes any free slot.
* The pause is held as a bit on each waiting miss, set at a fill completion
  and cleared when the miss is decided again. The design counts the misses
  instead, and the count matches because the list is replayed in order.
* A waiting miss keeps its place in the list of misses when it fails again.
  Only the head may allocate, and a new miss allocates only when no miss
  waits.
* A read in the input buffer is a read state of its own, in runs with
  ``INPUT_BUFFER``. Elsewhere the lookup follows the acceptance at once.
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
* Replays of woken and overflow reads may happen in any order. This includes
  the turns of the ordering queue between a woken list and the overflow list.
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
* The order of the free list and of the candidate scan (clean tiles first,
  going round), which the free choice of the slot to free covers. The slots
  under the flush walk are not skipped.
* The limit of 28 open fills, the version-table load queue and the drop of
  ``rast_ready`` after a load has waited 3 cycles. A read miss allocates
  whenever enough slots are free.
* The two registrations that ``rast_ready`` lets in after it falls. They are
  folded into the ``REG_FREE`` share between misses.
* The depths of the fill, eviction and issue queues, and the back-pressure they
  give.
* The error register contents, ERROR_INFO, the counters, RAST_RESERVED, the
  register port, resets and the version-table clear.
* A second write of CONTROL.FLUSH that restarts the walk. A flush starts only
  when none is busy.
* ``tex_req_id`` reuse, list order inside an entry and the 256-entry ordering
  queue, which cannot fill.
* Fairness. Rumur's liveness cannot show that a miss gets its slot while
  registrations go on for ever, so the ghost count bounds the registrations
  that pass it instead.
* Runs with three reads and three tiles, in which a miss can wait behind two
  others, grew past 2.4 million states in 150 s and are not shipped. A fill
  completing while a slotless miss of its tile waits behind another miss is
  reached in ``messages``, with two reads.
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
