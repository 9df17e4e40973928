=================================
Design plan of the dsfb arbiter
=================================

The depth-stencil feedback arbiter sits between the rasterizer, the render
backend, the texture units and the L2 of one screen slice. Shaders may sample
the depth-stencil surface that the backend is still writing, and the block makes
each such read wait until the writes it depends on have landed. The slice has
2,048 tiles of 8x8 pixels, the chip has 16 slices, and one copy of the block
serves one slice. It is laid out flat on ASAP7 with a seven-layer stack (M1 to
M7) at 900 MHz, with about 50,000 cells and 22 SRAM macros.

What is seen at the ports and registers is in the Interface of the
depth-stencil feedback arbiter. These notes give how the block is built, why it
is built that way, and the sizes and margins derived for it.

What the block does
===================

The rasterizer registers every future quad write before the shader runs. For
each tile the block keeps a 10-bit committed version and a 6-bit pending count. A
registration adds one to pending. The backend later writes the quad, and once
its samples are in the tile cache the write retires, which moves committed on
by one and takes one from pending.

A texture read names a tile, a quad and a version V. If committed has reached V
(within a window of 512), the read is served from the tile cache at once. If V
is registered but not committed, the read sleeps in the ordering queue under a
wake-up scoreboard entry for (tile, V), and the retire that commits V wakes it.
A read of a tile that is not resident allocates a slot, requests the fill from
the L2 and sleeps until the fill completes.

The tile cache holds 64 tiles in four banks of four 256x32 lanes. Writers may
pin at most 56 slots. A read miss that finds no slot waits on the overflow
list, and while one waits, registrations and read misses take turns for the
slots that the replacement frees, so every miss gets a slot after a bounded
number of allocations and no cycle of waits can form through the cache. Dirty
tiles are written back to the L2 when replaced or flushed.

The figures that drive the design are one read and one write per cycle at peak,
at least 0.9 of each sustained on the workload, a hit returned within 7 cycles,
and a retire seen by every scoreboard entry in the cycle after it.

Units
=====

One module a file, with SRAMs, clock gates and synchronizers behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``rast_ingress``
     - registration skid buffer, field checks, ``rast_ready``
   * - ``write_ingress``
     - backend write skid buffer
   * - ``tag_store``
     - 64 slots with tags, version entries, inflight counts, pins, read-hold
       counts, dirty and fill state, three CAM lookups a cycle (read, write,
       registration), the free list and background replacement
   * - ``version_table``
     - four 128x64 macros with every tile's entry, read on allocation, written
       on replacement, cleared after reset
   * - ``fill_evict``
     - fill requests, fill beat and eviction sequencing, flush walk
   * - ``write_path``
     - a write buffer per bank, the in-order retire queue, the retire
       broadcast
   * - ``cache_bank`` (x4)
     - four lane macros, bank arbitration with ageing, lane enables from the
       coverage mask
   * - ``quad_xbar``
     - write quad and read return chained bank to bank, fill and eviction
       halves to bank pairs
   * - ``read_path``
     - texture ingress, lookup, ready decision, bank issue, return
   * - ``order_queue``
     - read records and list links in one 128x64 macro each, per-wait lists,
       overflow list, replay
   * - ``wake_scoreboard``
     - ``SB_DEPTH`` entries of (tile, version, head, tail), matched on every
       retire and fill completion
   * - ``csr``
     - registers, errors and counters in the core domain
   * - ``reg_port``
     - four-phase front end in the ``reg_clk`` domain and the crossing
   * - wrappers
     - ``sram_256x32``, ``rf_128x64``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``

The entries of the 64 resident tiles live in the tag store's flops, and every
registration, write check, retire, lookup and replay uses them there. The
version-table macros see one read when a tile is allocated and one write when
it is replaced. Keeping them in flops was the fix for the single read port of
the macro, which limited one-tile traffic to 0.33 to 0.5 quads a cycle.

Pipelines
=========

Cycle n is the period that ends at edge n, and edge 0 is the accepting edge of
the port transfer. The cycle numbers are those of the RTL.

Read hit
--------

#. Edge 0. The read enters a two-entry skid buffer in ``read_path``.
   ``tex_req_ready`` is registered and stays high while the buffer has room for
   the read on the port and one more.
#. Cycle 1 (lookup). The oldest read, or a replay, which goes first, is looked
   up in the tag CAM, which returns its slot, fill state, committed version and
   pending count.
#. Cycle 2 (decision). d = V - committed is compared with pending and with 512,
   and a ready read is issued to its bank. Row {slot, quad[3:2]} and the lane
   enables are registered in ``cache_bank`` at edge 2.
#. Cycle 3. The four lane macros of the bank are clocked at edge 3.
#. Cycle 4. Lane data (218 ps at the typical view) runs along the return chain
   toward the east side and into the return register at edge 4.
#. Cycle 5. The return register feeds the output flops at the east edge at edge
   5, and ``tex_rsp_valid`` is high in cycle 6.

The latency is 6 against the cap of 7. Nothing in the hit path depends on the
ordering queue or the scoreboard.

One read a cycle goes to the banks, which is also the rate of the return path.
A ready read whose bank is kept for an aged requester in its cycle, or which
finds an older read waiting, joins an issue queue of 16 entries, and the oldest
queued read goes first. A decided read and a replay that skips the lookup can
both join in one cycle, so new lookups stop while the queue holds 14 or more.
``tex_req_ready`` then drops through the skid buffer rather than a read being
lost.

Read stall and replay
---------------------

A read that is not ready in cycle 2 is parked at edge 2. The ordering queue
writes its record at the address of its tag, and the link from the old tail of
its list in the same cycle. The scoreboard either joins it to the entry that
matches its (tile, version), or to the entry that waits for its tile's fill, or
opens a free entry.

The retire and fill-completion broadcasts are registered, so an event of cycle
t is seen by the scoreboard entries in cycle t+1. The lookup of cycle 1 sees
every event up to cycle 0 in the tag store. The event of cycle 1 reaches the
read as a broadcast in cycle 2, and the decision folds it in: a fill completion
of the slot counts as filled, and a retire of the slot moves committed on by
one. The event of cycle 2 is broadcast in cycle 3 and compared by the entry
that the read opened or joined at edge 2. The bypass therefore has to cover one
broadcast, and no event can fall between the lookup and the insertion.

A matching entry sets its woken flag. The ordering queue takes one woken entry
at a time and reads its list one record a cycle (each link read gives the next
tag). A replayed read that holds its slot is decided from the slot's entry
without a lookup. If it is ready it goes straight to the issue stage, and
otherwise it takes the lookup like a new read, ahead of new reads, with the
bypass of the lookup path.

Read miss
---------

A read that finds no slot in cycle 2 allocates one from the free list when at
least 4 slots are free (the rest are kept for registrations), at most 28 fills
are queued, the version-table load queue (2 entries) has room and no earlier
miss waits for a slot. A free
scoreboard entry is not needed. The slot takes the tile, the read's hold, and a
fill request. The read sleeps under the fill entry of its tile, or joins the
overflow list if no entry is free. An overflowed miss keeps its hold on the slot,
and the overflow replay at the fill completion finds the tile filled. A read of
a tile that a registration or another read allocated at edge 1, which its
lookup could not see, takes that slot and its hold instead. If allocation is not possible,
the read joins the overflow list without a slot.

Registrations would otherwise take every slot that the replacement frees, so
the free count would stay under 4 and a miss would wait as long as the
rasterizer sends new tiles. While a miss waits without a slot, registrations
and read misses therefore take turns. Once a registration has allocated,
``rast_ready`` is held low until a read miss has allocated, so at most the
three registrations already let in allocate between two read misses. A new
miss that finds misses waiting joins the overflow list behind them, and slots
go to waiting misses in the order in which they began to wait. The list holds
them in that order (Overflow list), and once a slotless miss of a walk goes
back to the list, the slotless misses after it in the same walk go back too,
whatever the free count, the fill count and the load queue then allow.

A miss must not wait for an entry. Every entry can be taken by reads of
versions whose writes queue at the backend behind a write that the miss's own
fragment holds back (a fragment can read one tile and write another). No
retire, fill or free entry would then come, and the block would hang.

The version-table load of a read miss waits behind registration reads for the
table port. A load that has waited 3 cycles drops ``rast_ready`` until it is
issued.

Registration
------------

#. Edge 0. The registration enters the ``rast_ingress`` input register.
#. Cycle 1. The tag CAM looks up its tile. On a hit pending rises by one at
   edge 1, and a tile that goes from 0 to 1 is pinned. On a miss the next free
   slot takes the tile with pending 1, or the slot that a read miss of the
   same tile allocates in the same cycle, and the version-table read of the
   tile is issued.
#. Cycle 2. The table word is registered at edge 2.
#. Cycle 3. The sequence check uses committed + pending + 1, with committed
   from the table for a miss, and the committed version is written into the
   slot at edge 3. The errors are registered at edge 3.

A write accepted at edge 1 looks up its tile in cycle 2, so it finds the
registration in force. ``rast_ready`` is registered and the registration of the
next edge may already be on the port, so the ready leaves room for two more.
It needs, after this cycle, at most 54 writer pins, no tile at pending 61 or
above, at least 3 free slots and at most 28 fills queued, and no waiting read
miss whose turn it is (Read miss). Retires of the cycle
are left out of the pins and pending to keep the term short, which only holds
the ready low a cycle longer. Pending therefore peaks at 62, one below the
limit of the 6-bit count.

Write and retire
----------------

#. Edge 0. The write enters the ``write_ingress`` input register.
#. Cycle 1. The tag CAM looks up its tile. The write is accepted when pending >
   inflight. It then raises inflight at edge 1 and enters the write buffer of
   its bank (``WB_DEPTH``, 6 entries) and the retire queue (``RQ_DEPTH``, 32).
   Its sequence is checked against committed + inflight + 1. If the slot's
   version entry is still loading, the check waits in a queue of 4 until the
   entry arrives, which is safe because no write of that slot can retire before
   its fill. A dropped write goes no further, and BE_ORPHAN is registered at
   edge 2.
#. Cycle 2 onwards. The head of the write buffer asks for its bank once its
   slot is filled. At the grant the row, data and lane enables (``be_mask``)
   are registered, the macros write at the next edge, and the retire queue
   entry is marked landed.
#. The head of the retire queue retires in the cycle after it has landed. The
   retire sets committed, lowers pending and inflight and marks the tile dirty
   at the end of that cycle, and the broadcast is registered at the same edge.

``be_ready`` is registered and keeps room for the write in cycle 1 and the one
on the port. It needs, after this cycle, at most 4 writes in every bank
buffer, at most 30 in the retire queue and at most 2 deferred checks. This
cycle's grants and retire are left out to keep the term short.

A write with ``be_mask`` = 0 is marked landed as it enters the retire queue and
takes no bank cycle. Like every write it retires only once its tile's fill is
complete, because before that the slot may not yet hold the committed version
that the retire moves on. The fastest write is granted in cycle
2 and retires in cycle 3. A read that sees that retire can reach the bank in
cycle 3 at the earliest, after the macro write at edge 3.

Replacement
-----------

Slots are freed in the background. Each cycle the tag store picks a candidate
among the replaceable slots (not pinned, no read holding it, loaded, filled, not
evicting), clean tiles first, going round from the slot after the last one
freed. The candidate's tag is registered with it and compared with the tiles of
the reads in the input skid buffer, whose lookups a replay can hold off for
many cycles. A candidate kept for such a read is left out of the next pick,
so that the search moves on to other slots. The slot under the flush walk and the next one are skipped. While fewer
than ``FREE_TARGET`` (6) slots are free, the candidate is checked again against
the lookups of this cycle and then freed. Its tag is invalidated, its version
entry is written back to the version table, a dirty tile is queued for eviction,
and the slot goes to the tail of the free list. Allocation is then a pop of the
free list and never waits for a victim. A slot can therefore be freed some
cycles after the allocation that took the pool below 6, and from any tile that
has become replaceable by then.

Fill
----

Every allocation queues a fill (``FQ_DEPTH``, 32 entries). The fill queue is
one list from allocation to completion, and the L2 returns the beats in request
order, so requests go in allocation order. ``l2_req_valid`` drops for a cycle
after each accepted request, so requests come at most every other cycle, well
above the rate of one tile each eight beats.

A tile is not requested while an eviction of it is queued or running, so the L2
has the evicted data before it answers. Such a request also holds back every
request allocated after it. This costs fill bandwidth only when a dirty tile is
allocated again soon after its replacement, and it cannot deadlock. The
eviction it waits for needs nothing from the fill side: its bank reads take the
bank as aged requesters, the L2 takes eviction beats without waiting for fill
requests or beats, and the evictions ahead of it in the queue end the same way.

Beat b writes quad 2b to bank {0, b[0]} and quad 2b+1 to bank {1, b[0]}, both
at row {slot, b[2:1]}. The L2 data pins are split the same way along the north
edge, so no L2 wire crosses the middle of the array.

A beat waits in a buffer of three until its slot's version entry has arrived
and the slot's previous tile has been read out, and each half takes its bank as
an aged requester can. ``l2_fill_ready`` is registered and is high while the
buffer holds at most one beat, which leaves room for the beat on the port and
the next. After the eighth beat the slot is marked filled and the completion
is broadcast.

Eviction
--------

Evictions wait in a queue of ``EQ_DEPTH`` behind the active one. Beat b reads
quad 2b from bank b[0] and quad 2b+1 from bank 2 + b[0]. The halves come back
two cycles after their grants into one of two assembly registers, and each
assembled beat goes to the output register on the north edge. The slot's
evicting flag, which holds the fill of its next tile, clears when the eighth
pair has been read. EVICTIONS counts the eighth beat at the port.

Flush
-----

A write of 1 to CONTROL.FLUSH starts a walk over the 64 slots, one a cycle. A
slot that is dirty, filled and not being evicted is queued for eviction and
stays resident, and the walk waits on it while the eviction queue is full. The
dirty bit is cleared when the eviction starts, so a retire during the read-out
sets it again. At the end of the walk FLUSH_BUSY waits for exactly the
evictions queued or running then, which leave the queue first. A new write of
1 restarts the walk at slot 0.

The walk meets a dirty slot that is being evicted only after such a restart.
If the slot's eviction is still queued, the walk passes it, because that
eviction reads every quad later. If the active eviction is reading the slot,
the dirty bit means a write retired after the read-out began, and the quad it
wrote may already have been read. The walk then waits until the read-out ends
and queues the slot again. Passing it would let FLUSH_BUSY fall with that write
missing from the L2.

Only retired writes make a tile dirty. A write accepted before the FLUSH write
that retires after the walk has passed its slot is not written back by that
flush, which the specification allows.

Version-table clear
-------------------

While ``init_done`` is low, a 7-bit counter writes zero to one word of all four
macros a cycle with the mask all ones. It starts at the first edge out of reset
(q+2) and sets ``init_done`` at edge q+129. The readies, which are registered,
rise at edge q+130.

Ordering rules
==============

Versions and sequences
----------------------

* A registration with sequence S must find S = committed + pending + 1 (mod
  1024). A wrong sequence is recorded and applied as if right.
* The backend sends one write per registration, in registration order across
  tiles and sequence order within a tile. A quad whose samples were all
  discarded is sent with ``be_mask`` = 0.
* A write is checked against committed + inflight + 1, where inflight counts the
  accepted, unretired writes of the tile including the one accepted in the
  previous cycle. It is accepted when pending > inflight and applied as the
  expected sequence, with BE_SEQ recorded if its own sequence differs. It is
  dropped when pending = inflight.
* Retires go in acceptance order and each moves committed on by one.

The inflight count is what makes the write check safe. Without it, a duplicate
sequence could pass while an earlier write was still unretired, and correct
back-to-back writes would be dropped.

Ready window
------------

With d = (V - committed) mod 1024, a read is ready at d = 0 or d >= 513, waits
at 1 <= d <= pending, and is served as a TEX_WINDOW error at pending < d <= 512.
A ready read returns the quad as it stands in the bank when it is read, which
holds every write up to V and may hold later ones.

Stalls and wake-ups
-------------------

* A waiting read sleeps under a scoreboard entry for (tile, V). Reads of the
  same (tile, V) share the entry through a list in the ordering queue.
* A read waiting for a fill sleeps under an entry for its tile that matches the
  fill completion.
* Every entry compares the registered retire and fill-completion broadcasts in
  the cycle after the event.
* The read pipeline compares its tile and version with every broadcast between
  its lookup and its insertion.

The ordering queue holds a record and a link for each of the 256 tags, indexed
by ``tex_req_id``, so it never fills. Records (32 bits) sit two to a word in
one register file and links (8 bits in a 32-bit half) two to a word in the
other.

Overflow list
-------------

A read that finds no free scoreboard entry, or no slot to allocate, joins the
overflow list. The list is replayed on every retire and every fill completion,
and whenever a slot or a scoreboard entry frees, with the same bypass. When a
woken list and the overflow list both wait, the ordering queue takes whole
lists in turn, so a stream of wake-ups cannot hold off the overflow replay,
and a woken list waits for at most one walk of the overflow list. A waiting
miss that hits or allocates also replays the list. A miss queued behind it
while its list was walked would otherwise wait for a later event, and while
``rast_ready`` is held for its turn none may come (Protocol models). The
replay on retires is needed because reads for version 1 may overflow while the
scoreboard is full of reads for version 2, and then no entry would ever free.

While misses wait for a slot, the list must keep them in the order in which
they began to wait, so two rules hold:

* New reads stay in the input buffer from the moment the list is due for a
  replay until its last read has left for the lookup. A new miss decided
  during the walk would otherwise join the next list ahead of the walk's
  misses that go back to it.
* The list is not taken while a new read or a read of the last overflow walk
  is still to be decided. Such a read would be the first of the next list,
  ahead of the older reads taken with this one.

The first read of each overflow walk carries a mark, which ends the block of
the walk before (Read miss).

Slot reservation
----------------

* A slot with pending > 0 is pinned by writers and is never replaced. At most
  56 slots may be pinned by writers.
* Each slot has a count of the reads that hold it. Every read that finds the
  slot at its lookup adds one, and so does a read miss that allocates it. The
  read takes one away only when it reads the bank, also after a time on the
  overflow list. A slot with a count above zero is not replaced.
* Replays of a read that holds its slot add no second hold and do not
  allocate again.
* A read miss without a slot holds nothing. After a fill completes while such
  misses wait, no slot is replaced until as many slotless misses as waited at
  the completion have been decided again, each taking its hold if its tile is
  now resident. The overflow list is replayed in order, and a slotless miss
  decided again goes to its tail, so those decisions are of the misses that
  waited. Reads that hold slots are not counted.
* A slot is replaceable when it is not pinned, holds no read, has its version
  entry and its fill, and is not being evicted.

A read on the overflow list must keep its hold, because its tile can be freed
under it before the replay reaches it: by the replacement once the reads that
hold it have read the bank, or once the last retire unpins it. The tile would
then be filled a second time while the read waits.

The read-hold count prevents a livelock in which a replayed overflow read takes
a slot that was just filled for another read, before that read's replay.

Bank sharing
------------

Reads have the bank first, then fill beats, eviction reads and write-buffer
writes. A full write buffer, or a fill beat, eviction read or write that has
waited 4 cycles, takes the bank ahead of reads for one cycle, and aged
requesters take turns. A read stream on one bank therefore slows the backend and
the L2 but cannot stop them.

Fills, evictions and flush
--------------------------

* Fill beats of a slot are written only after the eviction of the slot's
  previous tile has read every quad.
* A write to a slot whose fill is incomplete waits and lands after the fill.
* A fill of a tile is requested only after any eviction of that tile has sent
  its last beat.
* Clean tiles are freed without a write-back.
* A flush writes back the tiles dirty at each FLUSH write and leaves them
  resident.

Protocol models
---------------

The Protocol models check these rules at the smallest sizes at which requests
collide. What they decided, and what the specification must therefore keep:

* The allocation bypass of Read miss is a rule, not an optimisation. A read
  decided in the cycle after a registration or another read allocated its tile
  must take that slot, and a registration miss and a read miss of one tile at
  one edge must share a slot. Otherwise the tile is allocated twice.
* A read that waits for a fill sleeps under its tile's fill entry, and one that
  waits for a version under the entry of (tile, version). A fill completion
  wakes only fill entries and a retire only version entries.
* A read holds its slot from the lookup that finds or allocates it until it
  reads the bank, also on the overflow list, where releases 1.0 to 1.5 let go
  of it. A miss
  allocates whether or not a scoreboard entry is free, and one that finds none
  joins the overflow list keeping the hold on the slot it allocated. A miss
  that waited for an entry could deadlock behind its own fragment's write.
* The window is judged again at every replay. Retires between a wake-up and its
  replay can move a version into the error band, but only for a read more than
  511 behind the newest accepted write. The interface must keep that band open
  to either outcome and keep the requester's limit of 511.
* A fill of a tile is requested only after the L2 has taken the last beat of
  its eviction, and the L2 answers from the copy it holds at the request.
* Replays of woken and overflow reads may come in any order, and a read may see
  a write that has landed and not yet retired. The interface promises neither
  order.
* An aged bank requester waits for at most two further grants.
* With the slot rules of release 1.5.1, a read on the overflow list keeps its
  hold, the replacement pause and the guard for reads in the input buffer keep
  a tile from being filled again while a read that its fill could serve waits,
  and the turns let at most the registration reserve pass a waiting miss. A
  waiting miss that hits or allocates must replay the overflow list, or a miss
  queued behind it during the walk can wait for ever. The models give slots
  from the head of the list of waiting misses, the order that releases 1.5.2
  and 1.6.1 keep and releases 1.5.1 and 1.6 did not.

The models leave out a second FLUSH write during a flush, which is when the
walk must wait on a tile that its eviction is still reading (Flush), so that
case rests on the testbench.

Resets
======

Both domains reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset port goes through a ``reset_sync`` of two
``sync_cell`` stages in its own domain. If edge p is the first edge that
samples the port low, the domain's flops are reset at edges p+2 onwards, and if
edge q is the first that samples it high, the domain runs from edge q+2.

A clock gate in front of flops that have a reset takes the reset into its
enable, so those flops see the reset edges. Gated flops that hold only data
(scoreboard fields, write-buffer entries, fill and eviction beats) have no
reset and are qualified by valid bits that do.

Core reset alone
----------------

The core resets every control flop at one edge. The macros keep their
contents, which is harmless: no tile is resident, the ordering queue records are
reached only through the scoreboard and overflow list, which are reset, and
the version table is cleared in the 128 cycles after the reset. The
neighbours' interface logic shares ``rst_n``, so transfers in progress are
dropped on both sides.

The register crossing is the only state that the core reset shares with the
other domain. The core side is a two-flop synchronizer on the request and an
acknowledge flop, with the read data in a hold register. Neither the
synchronizer nor the hold register is reset. The hold register is loaded on
every access, and it must not be loaded while the core is in reset, so a core
reset cannot change it under the ``reg_clk`` side.

If the core raises its acknowledge for an access just before the reset, the
acknowledge may be cut to a pulse of a few core cycles. The ``reg_clk`` side may
or may not catch it. If it misses it, the request is still up and the core
serves it again after the reset. If it catches it, it loads the read data two
``reg_clk`` edges after the first synchronizer stage saw the pulse, which is at
most 20 ns after the pulse ended. The request synchronizer keeps sampling
during the reset, so the core serves the request again at its first edge out of
reset. With a reset of N core cycles the hold register can therefore change N x
1.111 ns after the pulse ended at the earliest. N = 19 gives 21.1 ns. The
minimum is set to 32 cycles (35.6 ns), which leaves margin for the synchronizer and
for the phase of ``reg_clk``.

Register-port reset alone
-------------------------

The front end drops its request and ``reg_ack`` at the first reset edge. The
core sees the request low within three core cycles and drops its acknowledge,
and the drop needs two ``reg_clk`` edges to come back through the synchronizer.
The front end must not take a new request before that, or it would take the
old acknowledge for the new access. With the reset held for N ``reg_clk``
edges, this needs N >= 3. The minimum is set to 4 cycles (40 ns).

Both resets
-----------

Each domain behaves as alone. The crossing starts from request and acknowledge
both low once both resets have been held for their minimum, whatever the state
before. The testbench drives the resets at these lengths, alone and together,
from random states and in each cycle of a register access.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 1.111 ns, ``reg_clk`` 10 ns
     - ``scan_en`` = 0, port budgets of the limits
   * - ``shift``
     - both 10 ns
     - ``scan_en`` = 1, every clock gate open, ``reg_*`` at 4.5 ns and other
       ports at 50%

Every flop is a scan flop. There are 16 chains, ``scan_in[i]`` to
``scan_out[i]``. Chain 15 holds the ``reg_clk`` domain (the ``reg_port`` front
end and its reset synchronizer), and chains 0 to 14 the core, balanced within
10%. With about 10,000 core flops that is about 700 flops a chain and 7 us of
shift at 10 ns. Flops are swapped after the floorplan and stitched by location
after global placement. The RTL ties ``scan_out`` low and leaves ``scan_in``
unread. The macros are not on any chain.

Clock gates (``ICGx1`` behind ``clock_gate``) sit on the write buffers, the L2
buffers, the scoreboard entries and the counters. Their test enable is
``scan_en``.

Shift leaves any state in the flops. The RTL's invariant checks therefore stop
when ``scan_en`` rises and start again only after a core reset taken with
``scan_en`` low.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 16 40

   * - use
     - macro
     - count
     - size (um)
     - arrangement
   * - version table
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - macro tile[1:0], word tile[10:4], entry tile[3:2] at bits
       [16e+15:16e]
   * - tile cache
     - ``fakeram7_256x32``
     - 16
     - 8.36 x 42.0
     - bank {quad[0], quad[1]}, row {slot, quad[3:2]}, lane = sample
   * - ordering queue
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - records in one macro and links in the other, 32 bits a read, indexed by
       ``tex_req_id`` (word id[7:1], half id[0])

The register files read and write the same word in one cycle with the old word
returned. A freed tile's entry is written one edge after it is freed, and the
tile can be allocated again at that edge, so the version table forwards the
written entry to that read. The ordering queue keeps records and links in
separate macros, so a read's record and the link to it from the old tail of its
list are written in the same cycle.

The kit has a typical view only for these macros and no usable model. The
project has its own behavioural models, and timing uses the typical view with twice the
derate (10%). Figures that rest on these views are estimates. The macro pins lie
on M4 along one side edge, and the macros obstruct M1 to M4.

Clocks and the clock tree
=========================

``clk`` and ``reg_clk`` are asynchronous. The only crossing is the register
handshake, with the request, address, write flag and data held stable in the
``reg_clk`` domain while the core synchronizes the request, and the
acknowledge and read data coming back the same way. Each crossing path is
bounded to one core period with ``set_max_delay -ignore_clock_latency``.

``clk`` enters at the middle of the south edge. A trunk runs north to the core
centre and an H-tree splits it to the four quadrants, with leaf buffers over
the standard-cell regions and the channels. The 28 macro clock pins of 25 fF
(one on each RAM, ``rclk`` and ``wclk`` on each register file) hang on leaf
buffers of their own and are balanced with the flops. The aim is 300 ps of
insertion at SS against the 350 ps cap. With no M8 or M9, the trunk runs on M7
and M6 in the south band and between straps, and the H-tree branches avoid the
tile cache so that they do not take M6 tracks over the banks.

``reg_clk`` serves about 150 flops in the south band and gets a small tree of
its own.

Floorplan
=========

The core is a 1.5:1 rectangle of about 213 x 142 um. The figure comes from the
plan's cell estimate and is replaced by the frozen netlist's at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - region
     - contents
     - pins
   * - west strip, about 44 um
     - registration and write ingress, write tag lookup
     - ``rast_``, ``be_`` on the west edge
   * - centre, about 125 x 90 um
     - tile cache, banks 0 to 3 from west to east, each 2x2 macros with the
       pairs facing a 10 um channel that holds the bank logic
     -
   * - north band
     - L2 request, fill and eviction buffers
     - ``l2_`` on the north edge, low halves west of the middle and high
       halves east
   * - south band
     - version table as two facing pairs at the centre, tag store, ``csr``,
       ``reg_port``
     - ``reg_``, ``scan_``, ``clk``, ``reg_clk``, resets on the south edge
   * - east strip, about 44 um
     - texture ingress and return, scoreboard, ordering queue as one facing
       pair
     - ``tex_`` on the east edge

Macro pins face channels of at least 8 um, which hold the hold buffers that
the 50 ps macro hold time needs. Over the macros only M5 to M7 are free, so
east-west data crosses them on M6 alone. The write quad and the read return are
therefore chained from bank to bank, so that each bank boundary carries one
128-bit bus each way. Macros and pins are placed by query from this data flow,
never by typed coordinates for each instance.

Power grid
----------

The grid uses M1 rails and M6 and M7 straps only.

* M1 rails follow the rows, at the 0.27 um row pitch.
* M7 straps run north-south over the whole core, a VDD and a VSS strap of
  0.544 um in every period, at a pitch of at most 7.72 um.
* M6 straps run east-west over the standard-cell regions only, and never over
  the tile cache, where M6 is the only east-west signal layer.
* Rails reach the straps through via stacks. Macro M4 power pins join the M7
  straps through single-cut via stacks with minimum pads on M5 and M6, which
  keep most M6 tracks over the banks free.
* The block's supply pins are its M7 straps, and static IR analysis feeds them
  there.

Sizes and margins
=================

Outline
-------

The macros take 16 x (8.36 x 42.0) + 6 x (8.36 x 33.6) = 5,618 + 1,685 = 7,303
um2. The plan estimates 7,800 um2 of standard cells, scan flops included. At
50% starting utilization, counting cells and macros over the core, the core is
(7,800 + 7,303) / 0.5 = 30,206 um2. At 1.5:1 its height is sqrt(30,206 / 1.5) =
141.9 um and its width 212.9 um.

The centre region holds four banks of 2x2 macros. A bank is 2 x 8.36 + 10 =
26.7 um wide and 2 x 42.0 = 84 um tall, so four banks with their gaps fit 125 x
90 um. The two strips of 44 um make up the width (44 + 125 + 44 = 213 um). The
remaining 52 um of height is split between the south band, which needs 33.6 um
of register file plus channels (about 36 um), and the north band (about 16 um),
which holds about 600 flops of L2 buffers.

Outline at RTL freeze
---------------------

The outline was fixed at RTL freeze (commit cc5413a) from the frozen netlist as
it enters placement, with every flop counted at the size of its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - standard cells entering placement
     - 58,293 cells, 9,771 um2
   * - macros
     - 7,303 um2
   * - core area at 50%
     - (9,771 + 7,303) / 0.5 = 34,148 um2
   * - core height at 1.5:1
     - sqrt(34,148 / 1.5) = 150.9 um, 151.2 um on the 2.16 um row grid
   * - core width
     - 1.5 x 151.2 = 226.8 um, on the 0.432 um site grid
   * - core
     - 226.8 x 151.2 um, 34,292 um2, 49.8% starting utilization
   * - die (2.16 um margin)
     - 231.12 x 155.52 um, 35,944 um2

The netlist is 25% larger in area than the plan's estimate, partly from the
deeper write buffers, retire and fill queues and the read issue queue that the
throughput needed, so the outline is 6.5% wider and taller than the plan's.
The strips, bands and channels keep the plan's arrangement (Floorplan).

Port budgets
------------

The port delays count from the mean clock arrival at the registers, so the tree
insertion cancels and what is left inside is the period less the outside
budget, the setup uncertainty of 33 ps and about 35 ps of register setup or
clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside
     - left inside
   * - ``rast_``, ``be_``
     - 445 ps
     - 1,111 - 445 - 33 - 35 = 598 ps
   * - ``l2_``
     - 555 ps
     - 488 ps
   * - ``tex_``
     - 610 ps
     - 433 ps
   * - ``reg_``
     - 4.5 ns
     - about 5.4 ns of 10 ns

Every input and output is registered next to its pin, so these margins pay only
for the pin wire, the buffering and the skew of the port register from the
mean arrival. The texture return is the tightest, which is why its output flops
sit on the east edge and the read pipeline has a spare stage before them.

Cycle-2 read timing
-------------------

Cycle 2 holds the longest read logic. From the lookup register it forms the
10-bit difference d, compares it with pending (6 bits) and with 512, combines
this with the fill state into ready, and makes the bank grant among the read and
three aged requesters. That is about 17 gate levels, about 600 ps at the 35 ps a
level assumed for LVT at SS. The budget is 1,111 - 33 - 35 = 1,043 ps, so
there is about 440 ps for wire and OCV. The tag CAM is kept in cycle 1 for this
reason.

Scoreboard area
---------------

An entry holds the tile (11 bits), the version (10), the list head and tail (8
each) and about two state bits, some 40 flops. Each entry compares two
registered broadcasts (21 bits each) in the same cycle, about 60 cells, and
needs about 40 cells of load muxing. With the free-entry and match encoders this
is about 8,000 cells at 48 entries, about 5,300 at 32 and 10,700 at 64. It is
the part of the design whose size moves most with ``SB_DEPTH``, and it sits in
the east strip beside the ordering queue.

The plan put the depth at 48. The first full synthesis gave 54,438 cells there
and 50,403 at 32, and the RTL grew with the queues that the workload rate
needed, so ``SB_DEPTH`` is set to 32, the allowed depth nearest 50,000 cells
(run 01 of the run table).

M7 strap share
--------------

M7 runs north-south at a 0.064 um track pitch, and a wire needs 0.072 um of
spacing to a wide strap. A 0.544 um strap therefore blocks every track whose
centre lies within 0.272 + 0.072 + 0.016 = 0.36 um of its own, which is 11 or 12
tracks. Every macro must have a whole VDD and a whole VSS strap across it
wherever it is placed, which needs a pitch of at most 8.36 - 0.544 - 2 x 0.048 =
7.72 um. On the M7 grid the pitch is 7.68 um (120 tracks), so two straps take at most
24 tracks of 120, 20% against the 25% limit.

The M6 straps are 0.160 um wide, a VDD and VSS pair every 42 rows (11.34 um)
over the standard-cell regions, each right over a rail of its own net. The
tile cache and its pin channels have none, so that the signals crossing the
banks keep M6. On the routed database of run 17 the straps take 18.3% of the
M7 tracks and 4.0% of the M6 tracks (``make check-strap-share``).

IR drop
-------

The limit is 3% of 0.63 V, 18.9 mV a rail. The macros count 2 mW each for the
16 RAMs and 3 mW each for the 6 register files, 50 mW in all, added to the
cells' power from the workload activity. With every M7 strap fed as a supply
pin, the drop from the strap through the via stacks and rails to the farthest
cell was recomputed at about 7 mV. The sign-off measures it at SS on the routed
database, with the workload's power: 14.1 mV (2.24%) on VDD and 12.7 mV
(2.02%) on VSS in run 17. The worst pins are cells in the north band, and the
macros' worst is 1.90% at the register files. The drop with the feeds that the
chip can give is in the Integration notes (Supplies).

Clock insertion
---------------

From the south edge to the centre is 71 um, and the H-tree adds two levels to
the quadrant centres and a leaf level below. With about 10,000 flops and 28
macro pins on about 300 leaf buffers, six to eight buffer stages are expected, and
about 300 ps at SS, against the 350 ps cap.

On the routed database of run 17 the insertion delay at SS with OCV is 273.2 ps
at the worst of 13,918 sinks, with 31.7 ps of skew, and 247.7 to 272.0 ps at
the 28 macro clock pins (``make check-clock-insertion``).

Spare cells
===========

Release 1.3 lays out release 1.1's netlist anew with groups of spare cells,
so that a later change of a register or of control logic can be made in
metal alone. The base layers of that layout are then kept by the change, and
no cell is added, moved or removed. The spares are placed and fixed by a
stage of their own (``flow/spares.tcl``) between the scan swap and global
placement, with the settings in ``flow/settings_spare.tcl``. The figures
below come from ``make spare-plan`` on release 1.1 (run 27).

Mix of a group
--------------

A change on this block goes into the control logic of ``csr``, ``reg_port``,
``fill_evict`` and the wake scoreboard. The fan-in cones of their 3,963
registers hold 14,872 gates in the synthesized netlist of release 1.1, about
3.8 gates a register:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - spare kind
     - share of the gates
     - functions counted under it
   * - AND-OR (AO22)
     - 34.8%
     - AO32, AO221, AO21, AO332, AO331, AO33, AO22, AOI
   * - inverter
     - 24.7%
     - INV
   * - OR-AND (OA22)
     - 16.7%
     - OA332, OAI22, OA211, OA21, OA222, OA22, OA331, OA33
   * - NOR2
     - 11.7%
     - OR2 to OR5, NOR2
   * - NAND2
     - 10.6%
     - AND2 to AND5, NAND2
   * - XOR2
     - 1.1%
     - XOR2, XNOR2, FA, MAJ
   * - buffer
     - 0.5%
     - BUF

ECO 1, the one change made on this block so far, took one register and 20
gates: 8 OR2, 4 inverters, 3 AND4, 3 AND2, one NOR2 and one AO22.

A group is sized for a change of up to two registers. Each register takes
its next-state logic (3.8 gates) and one gate for its reset, so a group holds
about ten gates split by the shares above, with at least one of every kind:

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 44

   * - kind
     - cell
     - count
     - why
   * - scan flop
     - SDFHx1_ASAP7_75t_L
     - 2
     - a change of up to two registers, as ECO 1's one
   * - AND-OR
     - AO22x1_ASAP7_75t_L
     - 3
     - the largest share; with a tied input it also makes AND2 or OR2
   * - inverter
     - INVx1_ASAP7_75t_L
     - 3
     - a quarter of the gates; ECO 1 used four
   * - NOR2
     - NOR2x1_ASAP7_75t_L
     - 3
     - OR terms of the share, and the reset gate of each spare flop
   * - OR-AND
     - OA22x2_ASAP7_75t_L
     - 2
     - a sixth of the gates; the kit has no OA22x1
   * - NAND2
     - NAND2x1_ASAP7_75t_L
     - 2
     - AND terms of the share
   * - XOR2
     - XOR2x1_ASAP7_75t_L
     - 1
     - compares and counter bits, which no other kind makes in one gate
   * - buffer
     - BUFx2_ASAP7_75t_L
     - 1
     - a long wire of a change, or a hold fix
   * - tie cells
     - TIELOx1, TIEHIx1
     - 1 each
     - the group's inputs sit on TIELO; TIEHI waits for a change that needs
       a constant one

A group is 19 cells, 15 gates, 2.32 um2 in two rows. An ECO of ECO 1's size
takes two neighbouring groups, since an AO22 or OA22 with tied inputs makes
the AND2 and OR2 terms.

Reach and spacing
-----------------

A spare can stand only so far from the logic it joins. A metal change that
puts a spare into a path adds the wire from the path to the spare and back,
2d for a spare at distance d, plus the spare's own delay. The budget is the
setup slack that the control logic keeps at SS on release 1.1: 17 of the
3,963 D pins of the four units have less than 100 ps (the top bits of the
event counters, whose ripple is the block's longest path, and one scoreboard
register), and 99% have more than 121.5 ps. A change may therefore cost 100
ps at SS, and no wire may break the kit's 320 ps slew limit.

``scripts/spare_reach.tcl`` times a test netlist at SS with the constraints'
derates: a register drives an AO32x1 (the most used gate of two or more
inputs in the cones), d um of wire, the spare, d um back and a register,
against the same path without the spare. Wires are estimated from placement
with the flow's resistance and capacitance.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - kind
     - reach at 100 ps
     - cost at 25 um (run 27)
   * - AO22, XOR2
     - 25 um
     - 88.7 and 93.1 ps
   * - NAND2, NOR2
     - 30 um
     - 79.1 and 76.0 ps
   * - inverter, OA22, buffer
     - 35 um
     - 71.2 to 75.5 ps

Slew stays under 80 ps at 25 um and under 102 ps at 35 um, so the budget
binds, not the slew limit.
The least reach, 25 um Manhattan from a cell's centre to a spare's centre,
is the distance that every standard cell keeps to a spare of every kind.

The groups stand on a staggered grid of 22 um reach from each group's centre,
which leaves 3 um for the spread of the cells within a group. Rows are 22 um
apart and points 44 um apart along a row, shifted by 22 um on every other
row. A point over a macro, its 1.08 um halo or a placement blockage moves to
the nearest rows that hold a group, all found by query on the database. The
row sites are then sampled every 1.08 um, and the one furthest from every
group gets a group of its own until none lies beyond 22 um. Groups stand in
two rows, so that they fit the rows of the 10 um pin channels between the
macro columns.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value (run 27)
   * - groups
     - 69: 39 on the grid, 30 added for cover
   * - spare cells
     - 1,311, of which 138 scan flops
   * - area
     - 160.0 um2
   * - share of the standard cells, routed layout
     - 1.77% by count, 1.39% by area
   * - worst distance from a standard cell to a spare of a kind
     - 24.1 um (inverter), against 25 um

Spare flops
-----------

The spare flops are clocked from ``clk`` and take ``scan_en`` when they are
made, so the clock tree is built with them as sinks, and the scan stitching
puts them into the chains by place like every other flop. A metal change
that uses one touches neither the tree nor the chains, and the flop stays
testable. Its D input sits on the group's TIELO. SDFH has no reset, as every
flop of the block: a spare flop gets its reset from the group's NOR2 in front
of D, one input on the core's synchronized reset and one on the inverted next
state, the way synthesis builds the block's own synchronous resets.

Ties and protection
-------------------

Every input of a spare gate, and every spare flop's D, is on the TIELO of its
own group. No spare output drives anything but a scan chain: the gates'
outputs are open, and a flop's output reaches the next scan input, through a
hold buffer where repair put one. Every spare is named ``spare_gNN_KIND_K``
and every tie net ``spare_gNN_lo``. The spare stage marks the gates, the tie
cells and the tie nets do-not-touch and fixes every spare. The clock tree
stage marks the flops once the tree stands, because the tree builder moves
them to their quadrant's tap. Repair, resizing, buffering, hold repair and
fill then leave every spare where it is.

``make check-spares-placed`` (on the placed base, in CI) and ``make
check-spares-final`` (on the routed layout, in ``make signoff``) hold the
layout to this plan: the group count and mix, each spare fixed and marked,
inputs on the group's TIELO, outputs open or on a chain, each flop on ``clk``
and in a chain, and the reach from every standard cell to each kind.
``make check-spares-cases`` shows the check rejecting eleven bad inputs.

Sign-off of the spares
----------------------

- Equivalence and rtl compare the routed netlist with release 1.1's netlist
  and RTL register by register. The spare flops have no partner, and their
  outputs reach only scan inputs, which the functional mode holds off
  (``scan_en`` at 0), so they change no compared output.
- The structure check finds no unread input, undriven net or constant output
  among the spares: their inputs are driven by tie cells, and an open output
  is no output of the block.
- Power counts the spares' leakage. Their inputs never switch, and the spare
  flops load the clock tree with 138 clock pins.
- The scan shift simulation flushes every chain with the spare flops in it,
  and the X check after reset runs on the routed netlist, where each spare
  flop loads 0 at the first clock.

ECO 2: registration hold
========================

Release 1.4 adds CONTROL.HOLD (Interface, Registers, Registration hold) to
release 1.1's function and makes the change in metal alone on release 1.3's
routed database, from the spare cells placed there. No cell is added, moved,
removed or resized, the fill stays, and only the nets whose pins change are
routed again.

Function
--------

The RTL change is a second patch (``eco/hold.patch``), applied after ECO 1's:

- ``csr`` gets one register, ``registration_hold``, loaded from write data
  bit 2 by every write of CONTROL, in the same decode as FREEZE, and held at
  0 while INIT_DONE is 0. It reads back in bit 2 of CONTROL.
- ``rast_ingress`` takes it as one more term of ``ready_next``, so
  ``rast_ready`` is low from the edge after the write is applied. The ready
  stays registered and keeps its room for two registrations. ``rast_ready``
  is the only register that holds the port's ready: the input register takes
  ``rast_valid`` and ``rast_ready`` at the port.

A CONTROL write replayed over a core reset (Interface, Resets) is always
applied during the version-table clear, because ``reg_ack`` rises within
eight ``reg_clk`` edges of q+2 (about 74 core cycles) and INIT_DONE rises at
q+130 or later. Holding HOLD at 0 until INIT_DONE rises therefore keeps a
replay from setting it, at no cost in gates: the register's reset gate reads
INIT_DONE instead of the core reset. HOLD falls one edge after INIT_DONE does,
at p+3, which the ports cannot show, since ``rast_ready`` is low and the
register port is held through the reset. FREEZE keeps its replay, as
released.

Gates from the spares
---------------------

Release 1.3's netlist already decodes a CONTROL write for FREEZE, so the
change reuses nets that exist there, found in the database from named
registers. SDFH has only QN, so the new register keeps HOLD inverted on its
output (``hold_n``).

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - function
     - spare
     - inputs
   * - register
     - scan flop
     - D from the reset gate, ``hold_n`` on QN; clock, scan enable and chain
       as placed
   * - write strobe
     - inverter
     - the net that is low for a CONTROL write (an input of FREEZE's
       next-state gate that holds the write register)
   * - next state
     - AO22
     - ``hold_n`` while no write, write data bit 2 inverted (the data
       register's QN) on a write: the next state, inverted
   * - reset gate
     - NOR2
     - the inverted next state and INIT_DONE inverted, from the net of that
       polarity nearest the read-back register
   * - read-back select
     - NOR2
     - ``hold_n`` and the net that is high when the address is not CONTROL
       (the other input of the write strobe's OR, the full decode that
       FREEZE's read-back uses)
   * - read-back
     - AO22
     - read value bit 2 as synthesized, ORed with the select (each pair of
       the AO22 on one net, so no constant is needed), ahead of the
       read-back register's load gate, so ``reg_rdata`` keeps its zero while
       ``reg_ack`` is low
   * - ready gate
     - AO22
     - ``ready_next`` of ``rast_ready``'s register and ``hold_n``, an AND with
       the other pair on TIELO, into that register's D

The register and the CONTROL gates come from the group nearest the read-back
registers (about 16 um away), and the ready gate from the group nearest
``rast_ready``'s register (about 7 um). ``hold_n`` runs between the two, about
80 um, on a path with most of a cycle to spare. The edit takes the
do-not-touch mark off the spares that it uses and off their tie nets, rewires
them, and marks them again.

Timing
------

The ready gate goes into the D input of ``rast_ready``'s register, which
keeps 68.7 ps of setup slack at SS on release 1.3 (the flow's extracted
figure). That is less than the 100 ps that Spare cells, Reach and spacing
allows a spare, so the pass criterion is the slack of every changed path at
SS and FF on the routed wires, at 0 or better, as the sign-off times it. The
cost of each path against release 1.3 is reported beside it and compared
with the plan's 100 ps, as the first measure of that figure on routed wires.
A buffer cannot recover setup. Were the ready path to miss, the hold term
would move to an early input of the ready's D cone, or to a nearer spare.

Stages and checks
-----------------

- ``flow/eco2_edit.tcl`` reads release 1.3's routed database, finds the nets
  above by structure from named registers and stops if one is not where the
  netlist of release 1.3 has it, rewires the spares, takes the wires off every
  net whose pins changed, and routes them again globally and in detail,
  incrementally.
- ``flow/eco2_final.tcl`` checks that every cell of release 1.3, filler
  included, stands with its master, place and orientation, extracts, times
  both corners and writes the database, DEF and netlist. It lists the nets
  routed again, the spare that took each function with its group and its
  distance from the logic that it joined, and the new paths' slack and cost.
- The sign-off runs every check on the change with its own configuration and
  the locked limits. Its equivalence check compares the routed netlist with
  the patched RTL as synthesized, register by register, which is what shows
  that the nets found are the right ones. Its crossings, timing in ``func``
  and ``shift``, drc and lvs run as on every release. The frozen check keeps
  placement, base layers, clock tree, ports, pins, pin order and outline
  against release 1.3, with cells added, removed, moved and resized at most 0.
- The bench runs of the patched copy test the hold (``+test=freeze+hold``), with
  mutants of the new logic, and the X check after reset and the scan shift
  run on the ECO's netlist. The spare check runs on its layout with the used
  spares listed, and the views are written and checked as release 1.3's, with
  the LEF compared.
- The protocol models are not extended. HOLD only withholds registrations,
  which the message model already allows the rasterizer to do, and adds no
  ordering or replay rule of the memory protocol.

Compact derivative
==================

Release 1.5 lays release 1.4's function out anew in the chip's cost-down
slot: a die of 1.5:1 of at most 80% of the die of releases 1.0 to 1.4, 28,755
um2 against 35,944 um2, at 900 MHz. The netlist is the patched copy's with
both patches (``eco/freeze.patch`` and ``eco/hold.patch``), synthesized as for
ECO 2's reference, with full scan, clock gating and the same constraints. The
flow runs in ``build/compact`` with ``flow/settings_compact.tcl`` read after
the release's settings, and everything that differs is a setting or is
derived by query, so releases 1.0 to 1.4 rebuild byte for byte.

The requirements' outline target of 50% starting utilization cannot hold in
the slot. At 50% the core alone would need (9,844 + 128 + 7,303) / 0.5 =
34,550 um2, 120% of the slot. The derivative's outline is therefore set by
the slot, at the utilization below, and its sign-off holds it to the die's
28,755 um2. Every other target of release 1.4 stands.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - standard cells entering placement
     - 9,844 um2, with 13,959 flops at their scan twins' size
   * - spare cells
     - 127.5 um2 (Spares on the smaller die)
   * - macros
     - 7,303 um2
   * - slot at 1.5:1
     - sqrt(28,755 x 1.5) = 207.7 um by 138.4 um
   * - die height
     - 138.24 um, so the core is 133.92 um (62 steps of the 2.16 um macro
       grid, 496 rows) inside the 2.16 um margin
   * - die width
     - 1.5 x 138.24 = 207.36 um, so the core is 203.04 um (470 steps of the
       0.432 um site and track grid)
   * - die and core
     - 28,665 um2 (79.7% of 35,944 um2), core 27,191 um2 at 1.516:1
   * - starting utilization
     - (9,844 + 7,303) / 27,191 = 63.1%, 63.5% with the spares

The slot's ratio is the die's, so the die is exactly 1.5:1 and the core
follows from the equal margins. A core of exactly 1.5:1 as well would need
margins of 3.0 and 3.5 um on the west and east edges, which moves every pin
of those edges away from its logic for no gain. One grid step less in height
(131.76 um) gives a core of 197.64 x 131.76 um and wastes 5.8% of the slot,
and one step more breaks it.

The macros, their halos and the keep-outs leave 17,002 um2 of rows. By
region, from the derivative's floorplan and its detailed placement (run 32),
against release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 17 17

   * - region
     - size (um)
     - rows (um2)
     - cells, 1.5
     - cells, 1.3
   * - west strip
     - 41.6 x 133.9
     - 5,481
     - 71%
     - 42%
   * - east strip, ordering queue
     - 41.6 x 133.9
     - 4,383
     - 69%
     - 38%
   * - south band, version table
     - 119.8 x 45.4
     - 3,874
     - 57%
     - 46%
   * - bank channels
     - 4 x 10.84 x 85.2
     - 2,963
     - 40%
     - 51%
   * - north band
     - 119.8 x 3.4
     - 300
     - 83%
     - 59%
   * - all
     -
     - 17,002
     - 62%
     - 43%

The tree, the repairs and the hold cells then add about 6% of area. The
kit's cells routed clean at release 1.3's global placement density of 0.55.
The derivative's placer reads a minimum feasible density of 0.62, so it
places at 0.65 and caps the density where macro wires need the tracks
(Floorplan of the derivative). The north band holds only the L2 port
registers, at 83% of its few rows, and their hold cells and buffers go to the
tops of the bank channels below it.

Floorplan of the derivative
---------------------------

The data flow is release 1.0's, so the arrangement is kept: registration and
write ingress in the west strip, texture ingress and return, the scoreboard
and the ordering queue in the east strip, the four banks in the centre, the
version table, tag store, ``csr`` and ``reg_port`` in the south band and the
L2 port registers in the north band. The bank span (119.8 um) is set by the
macros and channels and does not shrink, so the 24 um of width come out of
the two strips (53.5 to 41.6 um each) and the 17 um of height out of the
bands.

The bank array is 85.2 um high (two RAMs on the 43.2 um step), and its
bottom is the core's top less ``NORTH_BAND`` and the array, snapped down to
the 2.16 um macro grid. At release 1.0's 6 um setting the north band is 7.7
um on either core and the south band 41.0 um on the derivative's, which
leaves 5.3 um of rows between a 33.6 um version table and the banks.

The first placements overflowed M6 over the middle of the version table and
over the lower lanes of the middle banks (run 32, with the picture of the
overflowing cells). That is the die's centre line, which every east-west net
between the halves must cross, and on the derivative it crossed macros over
most of its height: the version table's two middle macros, a strip of 5.3
um, and the banks. The version table's read data also crosses between its
two pin channels there. Three changes open it:

- **Version table apart.** The two facing pairs of the version table stand
  8 half strap pitches (30.7 um) further apart than in release 1.4
  (``VERSION_PAIR_STEPS``), still centred under the clock pin and on the
  strap grid. The centre line then crosses 45 um of rows in the south band,
  and the read data crosses a row corridor instead of two macros.
- **Taller south band.** ``NORTH_BAND`` is 2.5 um, which snaps the banks two
  grid steps higher, so the south band is 45.4 um high with 9.6 um of rows
  over the version table, and the north band 3.4 um.
- **Caps.** Global placement caps the cell density at 55% in every pin
  channel between facing macros and at 50% in the strip between the version
  table and the banks, so that macro pins and the crossing wires keep their
  tracks. The caps guide global placement only.

The ordering queue sits in the north-east corner as before, 10.8 um east of
bank 3. That is less than ``MIN_TAPPED_ROW`` (14 um), under which tapcell
leaves row pieces beside macros without a tap, so the gap is kept out with
its rows, as the gaps between the backs of the bank columns are. Moving the
pair west would only leave the same gap at the core's east edge.

Over the banks only M5 to M7 are free, and M6 has 1,331 tracks over the 85.2
um of bank height, with no straps there. Each boundary between banks 1 and 2
carries one 128-bit bus each way (Floorplan), 256 wires. The L2 halves cross
the boundaries between banks 0 and 1 and between banks 2 and 3 as well
(each 128-bit half serves two banks), up to 256 more wires there if the
north band carried none. That is 19% to 38% of the M6 tracks, before the
tracks that the RAMs' supply stacks take (every other stack, Power grid of
the derivative). The clock tree keeps its branches off the tile cache, as in
release 1.0.

The first placement of each attempt is judged at global route after repair
on global routes: setup at SS of -40 ps or better, at most 200 tracks of
overflow, and none over the banks. The overflow gate is release 1.0's. The
setup gate is 20 ps lower than release 1.0's, because on the derivative
detailed routing and the ECO gained setup on every attempt that was routed,
75 and 77 ps on the two that started under 0 ps (run 32).

Ports of the derivative
-----------------------

Every port stays on its edge and in release 1.4's order along the edge. The
same queries spread the pins over the smaller floorplan, and where two
clusters overlap (the L2 control pins among the data pins on the north edge,
the register port among the scan pairs on the south edge) the shifted track
grid can interleave them otherwise. The floorplan therefore gives each
edge's pins the places that the spreads found, in the order of
``flow/pin_order_1_4.txt``, which ``scripts/pin_order.py`` writes from
release 1.4's routed DEF and ``make check-pin-order`` compares with it.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 34 34

   * - edge
     - pins
     - layer
     - span, closest pitch (release 1.5)
     - span, closest pitch (release 1.4)
   * - west
     - 193
     - M4
     - 2.84 to 132.44 um, 0.528 um
     - 3.04 to 145.40 um, 0.528 um
   * - east
     - 172
     - M4
     - 2.80 to 101.34 um, 0.384 um
     - 2.99 to 118.57 um, 0.384 um
   * - north
     - 540
     - M5
     - 43.93 to 163.45 um, 0.048 um
     - 55.79 to 175.31 um, 0.048 um
   * - south
     - 112
     - M5
     - 5.53 to 201.80 um, 0.048 um
     - 5.96 to 225.18 um, 0.048 um

The north edge keeps its 540 pins over the bank span, which does not change,
at release 1.4's pitch of one M5 track at the closest. The L2 halves stay over
their bank pairs.

Power grid of the derivative
----------------------------

The grid keeps release 1.0's pitches, so the shares stay where they were: M7
straps in a VDD and VSS pair every 7.68 um, 26 pairs over the 203 um core
(18% of the M7 tracks against the 25% limit, run 32), and M6 pairs every 42
rows over the standard-cell regions (3.6% of the M6 tracks against 15%).

Every M7 strap is fed along its length (Power grid), so the drop lies in
the rails, the via stacks and the macros' stacks, and scales with the power
density where the strap pitch stays. The same power on a core 1.26 times
denser puts release 1.3's 2.2% at about 2.8% over the cells, under the 3%
limit with little to spare.

A register file's supply pins come every 0.384 um, and each stack's M6 pad
closes two or three M6 tracks, so with a stack on every pin the version table
closes about two fifths of its M6 tracks to the crossing wires. With every
stack, the derivative overflowed 200 to 330 tracks over the table on every
floorplan tried. With every other stack it routes, but the register files
then read 3.8% of drop at sign-off (run 32). Each kept stack therefore gets
two more cuts from M6 to M7 where it meets the wide strap
(``REGFILE_STACK_CUTS``), 0.18 um apart on either side of its own cut and 58
nm from it against the deck's 45 nm, which cuts the stack's resistance there
without closing more M6 tracks, since the cuts lie along the track. The
block then reads 2.80% at sign-off (run 32).

The clock enters at the middle of the south edge, 69 um from the core centre
against 78 um before, on the same tree. Insertion is estimated at release
1.3's 273 ps or less against the 350 ps limit.

Spares on the smaller die
-------------------------

The spare groups keep release 1.3's mix of 19 cells and the grid's reach of
22 um from a group centre (Spare cells, Reach and spacing), so every cell is
within the 25 um that the plan's 100 ps allows. On the smaller core this
takes 55 groups (30 on the grid and 25 for cover) and 1,045 cells, 127.5
um2, where release 1.3 took 69. The 100 ps rests on the control units'
slack, 1% of whose D pins had less than 121.5 ps on release 1.1 (17 under
100 ps). On the derivative's routed layout 1% of their 3,964 D pins have less
than 99.4 ps of setup slack at SS, and 40 have less than 100 ps (``make
compact-spare-slack``, run 32). The reach is kept, and a change that joins
one of those 40 pins needs a spare nearer than 25 um, or a gate earlier in
the cone, as ECO 2's ready gate did. It must meet the sign-off's slack in
every case.

A cell whose pins are all open is not counted as a cell by the sign-off, so
the first use of release 1.3's TIEHI spare counted as an added cell (run 29).
In the derivative each group's NAND2 spares have their inputs on the group's
TIEHI instead of its TIELO (``SPARE_TIEHI_KINDS``), so the TIEHI is on a net
from the start, and the spare check holds the NAND2 inputs to the TIEHI.
Every other spare already is on a net: gates on the TIELO, flops on the
clock, scan enable and chain.

Hold cells
----------

Release 1.3 carries 6,991 cells that the hold repair inserted (4,994 BUFx2,
1,996 BUFx4 and one BUFx3, since the repair picks among the allowed
buffers), 568 um2 and 9.4% of its instances. They were counted by class on
its routed database at FF alone, with the cells of each endpoint's worst path
taken off to find the need:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - class
     - cells
     - um2
     - cause
   * - scan path
     - 3,359
     - 256
     - chains stitched by place before the tree: 91% of the buffered hops
       run from one leaf net to a later one, and the 15 ps margin turns a few
       ps of skew into a cell
   * - port input
     - 1,194
     - 99
     - minimum input delay 0 (the specification's) against port registers
       clocked 26 ps after the mean arrival, on paths of about 18 ps; 768 of
       the 815 endpoints are ``l2_fill_data``
   * - register to register
     - 2,040
     - 180
     - 486 of its 763 endpoints are macro pins behind logic, with the macro
       views' flat 50 ps hold; the flop endpoints are mostly skew
   * - register to macro
     - 398
     - 32
     - the macro views' 50 ps hold

Three choices set the count:

- **Margin.** The flow's final hold at FF was within 0.4 ps of sign-off's on
  release 1.3 (+13.7 against +13.3 ps), and within 2.4 ps at SS. The chip's
  flat timing reads a block's hold 4 to 6 ps worse than the block alone, so
  the block should keep about +8 ps at sign-off. Release 1.3 kept 15 ps
  before routing and 8 ps in the ECO. The derivative keeps 10 ps in all three
  repairs (``HOLD_MARGIN``, ``ROUTE_HOLD_MARGIN`` and ``ECO_HOLD_MARGIN``),
  so the ECO on extracted wires leaves 10 ps less the flow's 2.4 ps error at
  worst. At 10 ps, 1,065 of the 14,080 scan hops need a cell, against 2,908
  at 15 ps.
- **Cell.** The kit's HB1xp67 to HB4xp67 delay cells give 1.7 to 2.2 times
  the hold delay per um2 of BUFx2 at FF. A re-run of the repair on release
  1.3's routed netlist with its hold cells taken out needed 1,957 HB cells
  (140 um2) at 10 ps, against 5,473 buffers (441 um2) at 15 ps. The
  ``*xp*`` entry of the dont-use list bars them with the other weak cells, so
  the derivative lists the weak cells by name and lets the four LVT HB cells
  in.
- **Stitch order.** A chain reordered after the tree, latest clock first,
  would leave about one scan hop in need at 10 ps. It is not done: it changes
  the scan nets after the tree and every chain check with them, for about
  70 um2.

Each entry of the dont-use list has its reason:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - entry
     - reason
   * - ``*x1p*_ASAP7*``
     - NAND2x1p5 and NOR2x1p5, kept out as the platform keeps them, for pin
       access in congested rows. No measurement of our own supports or
       refutes it, so it stays.
   * - ``*xp*_ASAP7*`` (releases 1.0 to 1.4)
     - the 62 cells a threshold flavour (124 in all) of a third to three
       quarters of x1 drive, which slow long wires and fail slew limits. It
       bars the HB delay cells with them. FILLERxp5 matches it too, but has no
       timing view, so the entry never acts on it.
   * - the weak cells by name (derivative)
     - the 58 cells a flavour other than the HB cells (116 in all), for the
       same reason. A delay cell is weak by design and drives one short net
       into a flop or macro pin, where ``repair_design`` repairs its slew in
       every stage.
   * - ``HB*xp67_ASAP7_75t_SL`` (derivative)
     - an SLVT delay cell gives less delay per um2 and leaks more, so only the
       four LVT HB cells are let in
   * - ``DFFHQx4*``, ``DFFLQx4*``
     - Q outputs with no scan twin (SDFH and SDFL have QN only); a guard,
       since synthesis never maps to them
   * - ``DFFASRHQN*``
     - asynchronous set and reset, which no scan flop has; a guard
   * - ``ICG*DC*``
     - the same pins and function as ``ICGx*`` at 2.3 times the area

The derivative should carry about 2,500 hold cells and 180 um2 for release
1.3's 6,991 and 568 um2. It carries 5,155 and 328 um2 (run 32): the ECO at
10 ps on extracted wires added 3,199 of them, which the study's one-pass
repair on estimated wires did not foretell. The weak HB cells were never routed on this stack,
so the first route of the derivative must show no pin-access fault. A block
that signs off at +8 ps leaves the chip 2 to 4 ps, so the chip trial times
hold again. Releases 1.0 to 1.4 keep their settings.

Defect fixes
============

Release 1.5.1 is release 1.5 with four defects of the RTL fixed, laid out anew
on release 1.5's die with its pins, and release 1.6 carries the same fixes.
Releases 1.5.2 and 1.6.1 add a fifth and are laid out anew on the dies of
releases 1.5.1 and 1.6. The fixes are a patch of their own
(``eco/fixes.patch``), applied to a copy of the frozen RTL after the freeze
and hold patches and before the parity patch, so releases 1.0 to 1.5 keep
their sources.

* Read misses starved by registrations. Registrations took every slot that
  the replacement freed, so a miss never saw 4 free. Misses and registrations
  now take turns (Read miss), and the ordering queue takes woken lists and the
  overflow list in turn (Overflow list).
* Reads on the overflow list losing their slot. A read that moved to the
  overflow list, or a miss that found no slot, held nothing, so its tile could
  be replaced before its replay and filled again. Reads now keep their holds,
  and a fill completion pauses the replacement for slotless misses (Slot
  reservation, Replacement).
* The bank arbiter's signed index. The aged requesters were indexed with a
  size cast of a signed sum, which keeps the sign, so the write requester (2)
  named no entry. Synthesis tied its grant off, and an aged or full write
  buffer never owned its bank in the netlist. The index is now unsigned, as is
  the eviction queue's, which was built the same way (Bank sharing).
* Invariant checks in shift (Modes and scan).
* Waiting misses served out of order (releases 1.5.2 and 1.6.1). A slotless
  miss that failed its turn went to the tail of the list while the next one
  allocated, and a new read decided during a walk, or a read of the last walk
  decided after the list was taken, went ahead of older misses. Under a
  steady stream of misses one could wait without bound. The walk now stops
  allocating at the first miss that goes back, and the list keeps its order
  (Read miss, Overflow list).

The fixes add 39 registers and no path through the hit or the retire
broadcast.

Parity derivative
=================

Release 1.6 is release 1.5.1's RTL with parity in the tile cache
(Interface, Registers, Tile-cache parity), and release 1.6.1 is release
1.5.2's with the same parity. Each of the 16 lane RAMs becomes
the kit's ``fakeram7_256x34``, which has the pins of the 256x32 with two more
data bits, and the block is laid out anew at 900 MHz on release 1.4's die
(231.12 x 155.52 um) with release 1.4's ports and pins. The RTL is release
1.4's, the freeze, hold and fixes patches applied to a copy, with a fourth
patch (``eco/parity.patch``) applied after them, so releases 1.0 to 1.5 keep
their sources.

Function and pipeline
---------------------

P0 covers the even data bits and P1 the odd ones. Group 0 has odd parity and
group 1 even parity. We chose this split for three reasons:

* Neighbouring bits are always in different groups, bits 31 and 32 and bits
  32 and 33 included, so an upset of two adjacent cells is caught. This holds
  if the RAM keeps its bit cells in bit order, which its abstract does not
  show.
* The groups are of equal size, so the two generation trees are equal (16
  inputs) and so are the two check trees (17 inputs).
* A word of all zeros, which is what a read that returns nothing gives, fails
  group 0, and a word of all ones, which a failed word line with its sense
  amplifiers resolving high gives, fails group 1. Mixed parity costs no gate
  over odd parity in both.

Two bits detect and cannot correct. Correction of 32 data bits needs 7 check
bits, which the kit offers only at twice the RAM area (``fakeram_256x64``),
and detection is what the derivative asks for.

**Generation.** In each ``cache_bank``, ``lane_data`` holds the fill half or
the write quad from its grant, and the RAMs write it at the next edge. Two
16-input XOR trees per lane, the first ending in an XNOR, form P0 and P1 from
``lane_data`` and drive ``wd_in[32]`` and ``wd_in[33]``. Fills and backend
writes both pass there. A write enables only the lanes of its mask
(``chip_enable`` from ``write_mask``), and the RAM has no bit mask, so every
word written is whole and no read-modify-write is needed.

**Check.** Each lane's ``rd_out`` feeds two 17-input trees, and group 0 is in
error when its XOR is 0, group 1 when it is 1. The eight results of a bank are qualified by
``read_return`` or ``evict_return``, which are high in exactly the cycle in
which ``rd_out`` holds the word just read. They are registered at the end of
that cycle with the kind (read or eviction) and the row. ``address`` may take
the next grant's row at the RAM edge, so the row is copied at that edge and
passed on into the syndrome register. The qualification also keeps out the X
of a RAM that has never been read (in simulation) and the stale ``rd_out`` of
a RAM, which holds its output through writes.

**Record.** At the next edge ``csr`` records the four bank syndromes.
CACHE_PARITY is index 5 of the existing error record, its event the OR of the
32 syndrome bits, so the capture and the lowest-index rule need no change.
ERROR_INFO's 10-bit sequence field carries {lane, row} and a new 5-bit field
carries {kind, groups, bank}, zero for the port errors. The lowest bank and,
within it, the lowest lane are picked before the record. The number of words
in error (at most 16, four words from each bank) is registered as a 5-bit
count at the same edge and added to PARITY_ERRORS at the next, for the timing
reason given under Added paths at SS.

**Tile of a texture return.** A read's hold on its slot ends when the read is
issued, not when its data leave the RAM. ``read_path`` registers
``hold_release`` from ``issue_valid``, and the tag store takes one off the
slot's hold count at the next edge. The tag still names the read's tile at
the record edge. With the read issued in cycle I, the count reaches 0 at edge
I+1, the replacement registers the slot as its candidate at edge I+2 at the
earliest and frees it in cycle I+3 (``clean_fire``), and an allocation writes
a new tag at edge I+4 at the earliest, one edge after the record at I+3. We
still carry the tile with the read, in an 11-bit field of the 16-entry issue
queue (beside ``p2_tile`` and ``rd_tile`` at the issue select) and through
the three return registers, so that ``csr`` takes it from the end of the
return path. Reading the tag instead would send the row from the banks to the
tag store and its tile on to ``csr`` in the record cycle, through a 64-way
select.

**Tile of an eviction.** A dirty slot that is replaced is freed as its
eviction is queued (``clean_fire`` clears ``valid`` and sets ``evicting``),
and it can be given to a new tile at once, whose fill beats wait for the
read-out. The slot's tag can therefore name the new tile while the old one is
read out. The eviction's own tile is ``active_tile`` in ``fill_evict``, which
is loaded when the eviction starts and drives ``l2_evict_tile``. The next
eviction starts only when the eighth beat is taken, and that is at least two
edges after the last read-out, so ``active_tile`` is exact at every record
edge of the eviction.

.. list-table:: Edges of a check (read hit as under Pipelines, Read hit)
   :header-rows: 1
   :widths: 40 25 35

   * - step
     - read hit
     - eviction half granted in cycle g
   * - row and enables registered in the bank
     - edge 2
     - edge g
   * - RAM read, row copied
     - edge 3
     - edge g+1
   * - word on ``rd_out``, checked, syndrome registered
     - cycle 4, edge 4
     - cycle g+2, edge g+2
   * - bit 5 and ERROR_INFO in ``csr`` (edge N)
     - edge 5
     - edge g+3
   * - PARITY_ERRORS
     - edge 6
     - edge g+4
   * - at the port
     - ``tex_rsp_valid`` in cycle 6
     - beat put on the port at edge g+3 or later

An eviction has two assembly registers, one for each of two beats in turn. A
half of beat b is granted only when its register is free, which is once beat
b-2 has moved to the output register, in the cycle c' in which beat b-2 is
first offered or later. Its words are therefore recorded at edge c'+3 or
later, which is the lower bound that the Interface gives.

The check takes no bank cycle and holds nothing, so the hit latency stays 6
and the throughput is release 1.4's.

**Words never written.** No read or eviction reads a word that has not been
written since the last core reset:

* A read is issued only from a filled slot. The decision's ``issue`` needs
  the slot's filled bit or the fill broadcast of the slot, and a direct
  replay needs ``probe_filled``.
* Replacement takes only filled slots (``replaceable``), and the flush walk
  queues only dirty filled ones (``flush_probe_dirty``).
* A slot is marked filled only when beat 7 of its fill has gone to both of its
  banks (``fill_complete``). Beats go in order and enable all four lanes, so
  all 64 words are written by then. The filled bit is set at the edge of the
  last RAM write, and a read that sees it reaches the RAM two edges later at
  the earliest.
* Allocation clears the filled bit, and a core reset clears the valid and
  filled bits of every slot. A fill cut off by a reset, or a slot's old
  contents, is never read, because the slot must be allocated and filled
  whole again first.

The same argument covers the RAM contents left by ``shift``, where the chains
drive the RAM inputs with any data, since a reset follows test. The syndrome
registers and the record reset with the core, so a check in flight at a reset
is dropped.

**Test.** The check trees sit between the RAM read pins and the syndrome
flops, and the generation trees drive only RAM write pins, so scan capture
reaches neither, and about 1,000 gates are left out of the scan test. No
port can store a word with a wrong parity bit either, so a fault in this
logic shows neither at the ports nor to software. The Interface lists it
under what parity does not find.

**Protocol.** The check is a side path from the RAM outputs to ``csr``. It adds
no message, changes no handshake, payload or cycle at any port, takes no bank
cycle and holds back no pipeline. The Ordering rules therefore stand as
released, and the Protocol models, which check them, need no change.

Added paths at SS
-----------------

The estimates come from the kit's tables at the SS corner that the flow
uses, with the constraints' derates (1.05 on cells, 1.10 on the RAMs, whose
view is typical only, a pattern that the constraints extend to
``fakeram7_256x34``) and 33 ps of setup uncertainty. They count from the clock
at the launching register and leave out skew.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage
     - delay
   * - RAM clock to ``rd_out``
     - 218 ps at any load from 5 fF to 500 fF, the same as the 256x32, 240 ps
       with the derate
   * - RAM setup on ``wd_in``
     - 50 ps
   * - SDFHx1 clock to output, setup
     - 73 ps at 20 ps of clock slew and 2.9 fF, 77 ps with the derate, and
       about 24 ps of setup
   * - XOR2x1 (LVT)
     - 34 ps at 20 ps of input slew and 2.9 fF, 49 ps at 5.8 fF, taken as
       45 ps a level with the derate
   * - AND2, AO22 and similar
     - about 40 ps
   * - repeated wire
     - about 0.9 ps a um, a BUFx4 driving 60 um of the flow's signal wire
       (32.3 ohm and 0.173 fF a um)

Beside each estimate stands the worst path on the patched RTL's routed
layout, timed as the final stage times it (both corners, the flow's
constraints and the extracted SPEF, run 34). Its arrival counts from the
clock at the launching register, as the estimate does, and its slack takes in
the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 32 34 12

   * - path
     - estimate: logic, arrival, spare
     - routed: cells on the worst path, arrival
     - slack
   * - ``lane_data`` to ``wd_in[33:32]``
     - 4 XOR levels, about 20 um in the bank channel, 275 ps, 753 ps
     - 7: two HB1 buffers, an inverter, an AO32, two full-adder sums and an
       XOR2, 691 ps
     - 323.4 ps
   * - ``rd_out`` to the syndrome register
     - 5 XOR levels and the qualifying AND, about 20 um, 523 ps, 531 ps
     - 7: three full-adder sums, three inverters and the qualifying AND2,
       768 ps
     - 247.5 ps
   * - syndrome to bit 5
     - OR of a bank's 8 bits, up to about 180 um (bank 0 to ``csr``), lowest
       bank and lane, the existing capture enable, 599 ps, 455 ps (bit 5 and
       ERROR_INFO together)
     - 7, 345 ps
     - 700.4 ps
   * - syndrome to ERROR_INFO
     - as for bit 5
     - 15, through the selects of the lowest bank and lane, 742 ps
     - 292.6 ps
   * - syndrome to the word count
     - one OR a word, the same route, a count of 16 words (5 bits) in four
       adder levels of 50 ps, 479 ps, 575 ps
     - 12, five of them full adders, 623 ps
     - 417.0 ps
   * - word count to PARITY_ERRORS
     - the count register beside the counter in ``csr``, a 5-bit add and the
       carry into the upper 27 bits (about ten levels as a prefix adder), the
       clear's select, 520 ps, 534 ps
     - 29: a NOR2, four full adders and an inverter for the low bits, a
       ripple carry of 21 OR, NOR and NAND gates, and a NAND2 and an OA211
       for bit 31 and the clear, 949 ps
     - 86.7 ps
   * - ``iq_head`` to the issue queue's tile registers
     - not estimated
     - 18, through the queue's write enable, 872 ps
     - 169.9 ps
   * - issue select to the first return tile register
     - not estimated
     - 12, 566 ps
     - 469.7 ps

The spare is against 1,111 ps less the uncertainty and the setup (1,028 ps
into a RAM, 1,054 ps into a flop).

The counter's estimate was wrong because synthesis built the add as a ripple
carry, where the estimate took a prefix adder of about ten levels. The carry
from ``words_counted[0]`` into bit 31 passes 29 cells and takes 861 ps from the
register's output, so PARITY_ERRORS[31] keeps 86.7 ps and is among the D pins
under 100 ps (Spare cells).

The other rows fall short of their estimates for a like reason. Synthesis
formed the parity trees from full adders, each sum a 3-input XOR, and a sum
output takes 58 to 155 ps at SS on these loads, against the 45 ps that the
estimate took for an XOR2 level. The timing repair then added buffers. Every
other row keeps more than 160 ps. The issue queue's tile registers share the
write enable of its other fields, whose ``iq_id`` registers keep 178.3 ps
(170.9 ps on release 1.4).

**RAM outputs and the eviction registers.** The check trees add their inputs
to every ``rd_out``, 2.04 fF of pins on average against 0.65 fF on release 1.4
(2.9 loads against 2.0), on about the same wire (8.8 against 8.9 fF). The
RAM's clock to ``rd_out`` reads 239.8 ps with the derate on both layouts, at
5.7 fF as at 12.4 fF, so the paths out of the RAMs keep release 1.4's timing
within the few ps that the new placement moves them. The worst paths, with
release 1.4's routed layout timed the same way:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - path
     - release 1.4
     - release 1.6
   * - ``rd_out`` to the eviction assembly registers
     - 583.9 ps
     - 581.3 ps
   * - ``rd_out`` to the return register (``return_3_data``)
     - 489.9 ps
     - 478.7 ps
   * - ``l2_evict_ready`` to the output beat register (``l2_evict_data``)
     - 135.5 ps
     - 80.8 ps
   * - ``iq_head`` to the issue queue's ``iq_id`` registers
     - 170.9 ps
     - 178.3 ps

The eviction data registers among the control units' worst D pins (Spare
cells) are the output beat register, and the worst path into each of its 256
bits starts at the port ``l2_evict_ready``, not at a RAM. It enters with the
port's 555 ps input delay and passes the output beat's load condition into
the select of every bit. 41 of the 256 pins have less than 100 ps, against
none on release 1.4. Averaged over the 256 pins, against release 1.4:

* The select tree from the port is 42 ps slower (308 against 266 ps). The
  timing repair built it from other cells, and on the worst path a NAND2x1
  drives 13.5 fF in 73 ps.
* The hold repair put 263 delay cells on 161 of the D pins, against 100 on
  88, which adds 30 ps a pin against 11 ps. They guard the one-gate path from
  the assembly registers, which are now clocked up to 14.8 ps before their
  output register at SS (8.6 ps on release 1.4).
* The output register is clocked 6 ps later (263.4 against 257.4 ps), which
  wins some of it back.

No stage of these paths has more than 15 ps of wire on either layout, and
their cone holds no parity logic. ``make parity-spare-slack`` reads 76.8 ps for
the worst of them, 4.0 ps less than the flow's timing, because it times the
slow corner alone, which puts the ports' reference clock arrival 4.0 ps
later.

The event counters' carry was the block's longest path on release 1.1
(Spare cells, Reach and spacing), with FREEZE ahead of the carry in each and
the event arriving from another unit. PARITY_ERRORS adds a 5-bit count where
the others add one, so the count is registered first and FREEZE goes only
into the counter's clock-gate enable (with the clear and the reset), which
keeps 638.2 ps. The adder starts at the count register. The issue select of
the read's tile is the select that already drives ``issue_slot`` into
``hold_release_slot``, and both tiles reach ``csr`` from flops, as the port
errors' tiles do (843.2 ps from the read's tile, 816.2 ps from the
eviction's).

Area
----

The RAMs grow by the two bits. At the sizes in the LEF views, 16 x 8.93 x
42.0 = 6,000.96 um2 against 16 x 8.36 x 42.0 = 5,617.92 um2, 383.04 um2 or
6.8% more. With the six register files (1,685.38 um2) the macros take
7,686.34 um2 against 7,303.30 um2. Each RAM is 0.57 um wider, and the columns
keep their places on the strap grid, so a bank of two facing columns is 28.15
um wide (28.10 um in bank 3) against 27.58 um and its channel 0.57 um
narrower (Floorplan).

.. list-table:: Added cells, flops at their scan twin's size (SDFHx1, 0.3645 um2)
   :header-rows: 1
   :widths: 46 34 20

   * - part
     - cells
     - um2
   * - generation trees
     - 480 XOR2
     - 84.0
   * - check trees
     - 512 XOR2
     - 89.6
   * - qualification
     - 32 AND2
     - 2.8
   * - bank syndromes, kinds, rows and row copies
     - 100 flops
     - 36.5
   * - read tile in the issue queue and return registers
     - 209 flops and about 190 select gates
     - 101.1
   * - ``csr``: bit 5, ERROR_INFO [28:24], word count, PARITY_ERRORS
     - 43 flops and about 230 gates
     - 43.3
   * - ``reg_port``: write data bit 5, which the clear of bit 5 reads (on
       ``reg_clk``)
     - 2 flops
     - 0.7
   * - all
     - 354 flops and about 1,440 gates
     - 358.0

The standard cells entering placement grow from release 1.4's 9,844 um2 to
about 10,200 um2 (3.6%). With the macros, cells and macros on release 1.4's
core of 34,292 um2 go from 50.0% to 52.2%.

The synthesized netlist of the patched RTL has 1,262 cells and 292.8 um2 more
than stand-in A's (Floorplan), with the flops before the scan swap, and 354
of them are the table's flops. Synthesis formed most of the trees from full
adders (448 more) rather than XOR2 gates, so about 900 gates stand for the
1,440 estimated. The patched RTL entered placement at 10,163 um2, 52.1% (run
34).

Floorplan
---------

The figures below come from run 34. While the patch was written, the flow
was proven on two stand-in netlists made from release 1.4's netlist as
synthesized for ECO 2's reference, with each tile-cache RAM renamed to the
256x34. Stand-in A ties the two new write pins of each RAM to data bits 31
and 15 and leaves the two new read pins open. Stand-in B adds the parity
trees of Function and pipeline (992 XOR gates) and 32 syndrome flops. The
settings were decided on them, and the patched RTL's netlist (60,223 cells)
was then laid out once to the routed layout with those settings.

Releases 1.6 and 1.6.1 are the same settings laid out on the netlists with
the defect fixes (59,660 cells, run 38, and 59,670 cells, run 39). The
figures of this and the following subsections are those of run 34's layout,
and the released layouts' are in the release note.

The data flow is release 1.4's, so the arrangement is kept: registration and
write ingress in the west strip, texture ingress and return, the scoreboard
and the ordering queue in the east strip, the four banks in the centre, the
version table, tag store, ``csr`` and ``reg_port`` in the south band and the
L2 port registers in the north band. The parity trees stand where their data
are, in each bank's pin channel between its facing columns. In stand-in B,
917 of the 1,024 added cells were placed there.

Each RAM is 8.93 um wide against 8.36 um. The columns keep release 1.4's
places on the strap grid, the same number of half strap pitches apart, and
each RAM is centred on its column's VDD and VSS straps, snapped to the 0.054
um site grid. Seven of the eight columns reach 0.27 um further west and 0.30
um further east than the 256x32. The snap takes bank 3's east column
one site further west, so it reaches 0.32 um west and 0.25 um east. Against
release 1.4 only these figures move, as the two routed DEFs place the RAMs:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.4
     - release 1.6
   * - bank array in x
     - 55.67 to 175.44 um
     - 55.40 to 175.68 um
   * - pin channel between facing columns
     - 10.86 um
     - 10.29 um, 10.24 um in bank 3
   * - gap between the backs of two banks
     - 3.14 um
     - 2.57 um
   * - rows in the four bank channels
     - 2,967 um2
     - 2,760 um2
   * - west strip, east strip
     - 53.5 um, 53.5 um
     - 53.2 um, 53.3 um
   * - standard cells entering placement
     - 9,844 um2
     - 10,163 um2
   * - starting utilization
     - 50.0%
     - 52.1%

Release 1.4's eight columns of 8.36 um, four channels of 10.864 um and three
gaps of 3.142 um make up the 119.76 um between its edges. The strap grid
alone would give 10.84 um and 3.16 um (10.27 um and 2.59 um with the 256x34),
and the snap moves each column by up to half a site.

The channels stay wider than the 8 um that the floorplan check asks in
front of every macro's pins. The gaps between banks stay above ``BACK_GAP``
(2 um) and below ``MIN_TAPPED_ROW``, so they are kept out as before. The
version table, the ordering queue, the strap grid, the bands and the rows
outside the bank array are release 1.4's. ``CORE_UTILIZATION`` is 52, and the
outline check holds the netlist to it within one point.

Placed cells by region on the patched RTL's layout, against release 1.3
(release 1.4's placement):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - region
     - rows (um2)
     - cells, 1.6
     - rows, 1.3
     - cells, 1.3
   * - west strip
     - 7,956
     - 45.0%
     - 7,997
     - 41.6%
   * - east strip, ordering queue
     - 7,117
     - 43.4%
     - 7,156
     - 37.7%
   * - south band, version table
     - 5,419
     - 44.6%
     - 5,392
     - 46.4%
   * - bank channels
     - 2,760
     - 50.8%
     - 2,967
     - 50.6%
   * - north band
     - 814
     - 58.1%
     - 814
     - 59.3%
   * - all
     - 24,066
     - 45.5%
     - 24,326
     - 43.2%

The channels lose 7% of their rows to the wider RAMs and keep their share of
cells, because the placer moves other cells out to the strips. Global
placement caps the cells at 50% in the strip between the version table and
the banks (``VERSION_STRIP_DENSITY``), as on release 1.5 (Routing demand).

**Pins.** The chip keeps release 1.4's pin shapes. The floorplan's spreads
run from the bank array's edges, so on the wider array they would put 480 of
the 1,017 signal pins elsewhere. The floorplan therefore gives each signal
pin the layer and box that ``flow/pin_places_1_4.txt`` lists
(``PIN_PLACES_FILE``). ``scripts/pin_places.py`` writes that file from release
1.4's routed DEF, and ``make check-pin-places`` compares the two. The supply
pins are the M7 straps of release 1.4's grid. The PINS section of the
floorplan's DEF is release 1.4's routed DEF's, line for line, the sign-off's
frozen check passed ports, pins, pin order and outline against release 1.4
on the patched RTL's routed layout, and its abstract equals release 1.4's.

Crossbar and straps
-------------------

Over the banks only M5 to M7 are free, and M6 is the only east-west layer
there. M6 carries no strap over the tile cache (Power grid). The crossbar
chains the write quads and the read returns from bank to bank, so each
boundary between banks carries one 128-bit bus each way, and each L2 half
crosses the boundary inside its bank pair. Parity adds no wire to these
buses, because each bank forms and checks the two bits from its own lane
data. What leaves a bank for parity is its syndrome with the kind and row,
about 20 wires south to ``csr`` on M5 and M7.

The 256x34 has the supply pins of the 256x32 at the same pitch, and each RAM
keeps one stack in two, as in release 1.4. Over a column of two RAMs the
stacks close 224 of the 1,332 M6 tracks (16.8%), as they did on release 1.4,
and leave 1,108 open. The router fills 90% of them
(``UPPER_LAYER_ADJUSTMENT``), 997 tracks. The nets that cross each column on
M6 at global route after repair:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - bank
     - west and east column, release 1.6
     - west and east column, release 1.3
   * - 0
     - 481, 511
     - 567, 535
   * - 1
     - 496, 341
     - 525, 456
   * - 2
     - 317, 534
     - 464, 599
   * - 3
     - 548, 465
     - 598, 429

The busiest column uses 55% of what the router fills. On M7 the straps are
release 1.4's, a VDD and VSS pair every 7.68 um, 59 straps over the core.
Each RAM keeps a whole strap of each net over its supply pins, centred about
2.5 um in from either edge. On the routed layout the straps take 18.3% of
the M7 tracks against the 25% limit and 4.0% of the M6 tracks against 15%
(``make parity-check-strap-share``).

Routing demand
--------------

East-west wires meet the least supply where macros leave them M6 alone. The
nets crossing each line at global route after repair, against the tracks
that the line crosses:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - line
     - nets, release 1.6
     - tracks
     - nets, release 1.3
   * - each middle macro of the version table, M6
     - 388, 377
     - 525, of which 349 open with a stack on every pin, 437 with every
       other stack
     - 306, 325
   * - centre line of the strip above the table (24.7 um), M2, M4, M6
     - 437, 378, 265
     - 640, 515, 386
     - 485, 385, 269
   * - centre line of the north band (7.7 um), M2, M4, M6
     - 70, 80, 54
     - 199, 160, 119
     - 69, 83, 49
   * - each RAM column, M6
     - 317 to 548
     - 1,332, of which 1,108 open
     - 429 to 599

With release 1.4's grid, a stack on every supply pin of the register files,
the router can fill 314 of the M6 tracks over each middle macro of the
version table. Release 1.1's netlist sent 306 and 325 nets across on release
1.3, which routed just inside. The netlists synthesized for ECO 2's reference
send more, 379 and 381 in stand-in A and 388 and 377 in the patched RTL. On
stand-in A the first layout overflowed 227 tracks after repair, 152 of them
over the version table and 6 over the banks. The same layout with the 256x32
RAMs overflowed 187 tracks with 7 over the banks, so the wider RAMs are not
the cause (run 34).

The derivative therefore keeps every other stack on the register files, each
with two more cuts from M6 to M7, the grid of release 1.5 (Grid and drop).
The router can then fill 393 tracks over each macro. On stand-in A that
left 19 tracks and one over bank 1, where the strip's east-west wires meet
the bank logic's wires at the centre line, and the cap on the strip took
that away. Parting the version table's pairs, which opened release 1.5's
centre line, only moved the overflow onto the parted macros here (346
tracks). On the kept settings:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global route after repair
     - stand-in A
     - stand-in B
     - release 1.6
   * - overflow, over the banks
     - 17 tracks, none
     - 20 tracks, none
     - 16 tracks, none
   * - setup at SS
     - +25.3 ps
     - +34.8 ps
     - +82.5 ps

Placement seeds 2 and 3 on stand-in A gave 16 and 9 tracks, none over the
banks. The gate to detailed routing is release 1.0's (at most 200 tracks,
none over the banks, setup of -20 ps or better), and the derivative keeps
it. On the patched RTL the router fills 25% of M2, 31% of M3, 34% of M4,
24% of M5, 33% of M6 and 17% of M7 over the whole core.

Grid and drop
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - grid
     - release 1.4
     - release 1.6
   * - M7 straps, share of the tracks
     - 59, 18.3%
     - 59, 18.3%
   * - M6 straps (pieces), share of the tracks
     - 27 (67), 4.0%
     - 27 (67), 4.0%
   * - RAM stacks kept
     - one in two
     - one in two
   * - register-file stacks kept, cuts from M6 to M7
     - every stack, one cut
     - one in two, three cuts 0.18 um apart

The limit is 3% of 0.63 V. The locked limits count each 256x34 at 2.125 mW,
the 2 mW of a 256x32 scaled by the word width, and each register file at 3
mW. We estimated the drop with the router's static analysis on the grid,
fed over every M7 strap as the sign-off feeds it. Cells drew the powers of
release 1.5's sign-off by name and master, and the other cells shared what
was left by area, so the cells draw release 1.5's total and the RAMs 2 mW
more, 142.2 mW in all. The same estimate on release 1.5's routed layout read
2.67% where its sign-off read 2.80%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - worst pins, estimate
     - release 1.6
     - release 1.5
     - stand-in A with every register-file stack
   * - register files
     - 2.67%
     - 2.67%
     - 1.97%
   * - tile-cache RAMs
     - 1.72%
     - 1.67%
     - 1.72%
   * - standard cells
     - 2.09%
     - 2.51%
     - 2.18%

The register files bind, at the figure of release 1.5's grid, and the
sign-off should read about 2.8% on the derivative, against release 1.4's
2.22% and 1.98%. That is 0.2 points under the limit, the margin that release
1.5 signed off with. The parity logic adds 3.2% to the cells' area, whose
power the estimate leaves out, and lies in the channels and strips, away
from the register files. The RAMs' 2 mW more sit on their own stacks, 1.3
points under the limit.

Clock insertion
---------------

The clock enters at the middle of the south edge and the tree is release
1.4's, with the same 28 macro clock pins. The patched RTL adds 352 flops on
``clk`` (2.5%), 14,408 sinks against stand-in A's 14,056. Against release 1.4
the count rises by 351, because the derivative has one spare group fewer (two
spare flops) and release 1.4 holds ECO 2's HOLD register in a spare flop. Of
the added flops, 344 lie in the south-east quadrant (the banks' syndrome and
row registers, ``csr`` and the read path's tile registers) and 8 in the
south-west. On the routed layouts of run 34, in the final stage's clock
report, which ``make parity-check-clock-insertion`` repeats:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``clk`` at SS with OCV
     - release 1.6
     - stand-in A
     - release 1.4
   * - sinks
     - 14,408
     - 14,056
     - 14,057
   * - worst, mean and least insertion
     - 275.0, 251.5, 231.9 ps
     - 275.4, 259.4, 247.2 ps
     - 271.7, 249.9, 237.8 ps
   * - skew
     - 43.1 ps
     - 28.2 ps
     - 33.8 ps
   * - RAM clock pins
     - 244.3 to 263.5 ps
     - 255.0 to 268.0 ps
     -

The estimate for the derivative was release 1.4's figure with a few ps more
for the added sinks, and the first layout reads 275.0 ps against the 350 ps
limit.

The skew grew from 33.8 to 43.1 ps, and its latest sinks now lie in the
north-west quadrant and its earliest in the south-east. At the tree stage the
mean flop latencies of the four quadrants spread over 17.0 ps (south-east
254.8 ps to north-west 271.8 ps) against 13.4 ps on release 1.3, whose tree
release 1.4 keeps. Both lie inside the 20 ps that the balance step allows
(``QUADRANT_TOLERANCE``), so neither got a delay buffer. On the routed layout
the north-west quadrant's sinks average 262.4 ps against 255.6 ps, the worst
275.0 ps at the gated write-buffer entries of bank 1, and the south-east
quadrant's 242.1 ps against 246.1 ps, the least 231.9 ps at the scoreboard's
``waiting`` bits. On release 1.4 the latest were the version table's clock
pins (271.7 ps) and the earliest the tag store's flops in the south-west
(237.8 ps). The north-west tree came out one level deeper (6 against 5) with
4,287 sinks at its tap against 4,201, none of them added flops. Why the tree
builder made that quadrant deeper and the south-east one earlier was not
found.

Spare cells
-----------

The spare groups keep release 1.3's mix of 19 cells, the grid's reach of 22
um from a group's centre and the 25 um that the plan's 100 ps allows (Spare
cells). Re-derived on the wider bank array:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.6
   * - groups
     - 69: 39 on the grid, 30 for cover
     - 68: 39 on the grid, 29 for cover
   * - spare cells, area
     - 1,311, 160.0 um2
     - 1,292, 157.6 um2
   * - worst distance from a cell to a spare of a kind
     - 24.1 um (inverter)
     - 23.2 um

The narrower gaps between the columns change where the cover groups land, and
one group fewer covers the core. ``SPARE_GROUPS`` is 68, which the spare check
holds the layout to.

The reach rests on the control units' setup slack. On the patched RTL's
routed layout 1% of their 4,009 D pins have less than 94.4 ps at SS and 67
have less than 100 ps, the worst 76.8 ps (``make parity-spare-slack``),
against 121.5 ps and 17 on release 1.1 and 99.4 ps and 40 on release 1.5.
The ten worst are bits of ``fill_evict``'s output beat register, whose paths
start at ``l2_evict_ready``, and bit 31 of PARITY_ERRORS (Added paths at SS).
The reach is kept. A change that joins one of the 67 pins needs a spare
nearer than 25 um, or a gate earlier in the cone, as ECO 2's ready gate did,
and it must meet the sign-off's slack in every case.

The sign-off does not count a cell whose pins are all open, so the first use
of release 1.3's TIEHI spare counted as an added cell (run 29). As in release
1.5, the inputs of each group's NAND2 spares are on the group's TIEHI
(``SPARE_TIEHI_KINDS``), so every spare is on a net from the start: the gates
on the TIELO or the TIEHI, the tie cells on their gates and the flops on the
clock, the scan enable and a chain. A later metal change then adds no cell by
using one.

Hold cells
----------

The derivative takes release 1.5's hold settings and their reasons (Hold
cells): 10 ps in all three repairs and the kit's LVT HB delay cells let in.
The parity paths need no more. The generation trees put four XOR levels
between ``lane_data`` and the RAM's write pins, which hold them for 50 ps, and
the check trees start from the RAM's 218 ps clock-to-output. By class, at FF
alone (``make parity-hold-buffers``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - release 1.6
     - stand-in A
     - release 1.5
     - release 1.3
   * - scan path
     - 2,610
     - 2,992
     - 2,680
     - 3,359
   * - port input
     - 697
     - 623
     - 771
     - 1,194
   * - register to register
     - 668
     - 448
     - 686
     - 2,040
   * - register to macro
     - 887
     - 978
     - 1,018
     - 398
   * - all
     - 4,862, 309.1 um2
     - 5,041, 318.8 um2
     - 5,155, 327.7 um2
     - 6,991, 567.9 um2

The first routed layout of the patched RTL keeps +12.2 ps of hold at FF and
+80.8 ps of setup at SS in the flow's timer, with no routing violation.
