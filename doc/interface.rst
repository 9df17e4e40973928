=================================================
Interface of the depth-stencil feedback arbiter
=================================================

The depth-stencil feedback arbiter (``dsfb``) lets shaders read the depth-stencil
surface of one screen slice while the render backend is still writing it. The
slice has 2,048 tiles of 8x8 pixels. The rasterizer registers every future quad
write, the backend writes the quads, and a shader reads a quad back through the
texture port at a version it names. The block returns the read once every write
up to that version has landed. Tiles are cached in 64 slots, filled from the L2
and written back to it.

This document gives what is seen at the ports and registers. The testbench is
written from it alone. The internal units and pipelines are in the Design plan.

Conventions
===========

``clk`` (1.111 ns) clocks every port except the register port, which is on
``reg_clk`` (10 ns). The two clocks are asynchronous. All sampling is on rising
edges.

Every output is driven from a flop and every input goes first into a flop, so no
output depends combinationally on any input. The rules for the valid/ready links
are the usual ones:

* A transfer takes place at a rising edge at which valid and ready are both
  high. It is called the accepting edge.
* Once the sender raises valid, it keeps valid high and the payload unchanged
  until the transfer. Valid must not wait for ready.
* Ready may rise and fall in any cycle, with or without a transfer. Neither side
  may rely on the other's ready being a function of its own valid.
* The texture return has no ready. Each return is a single cycle with
  ``tex_rsp_valid`` high.

The payload outputs ``tex_rsp_id``, ``tex_rsp_data``, ``l2_req_tile``,
``l2_evict_tile`` and ``l2_evict_data`` are zero in every cycle in which their
valid is low, except that after a core reset begins they may keep their old
value up to edge p+3 (p as under Resets).

Cycles of a transaction are counted from its accepting edge, edge 0. Edge n is
the n-th rising edge after it, and cycle n is the clock period that ends at edge
n. A value that the block drives "in cycle n" is sampled by the neighbour at
edge n.

The port timing budgets below are those of the block's limits. They hold in the
functional mode (``func``) and count from the mean clock arrival at the port
registers, so the clock tree's insertion does not enter them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - input arrives by
     - output needed by
   * - ``rast_*``, ``be_*``
     - ``clk``
     - 445 ps after the edge
     - 445 ps before the edge
   * - ``tex_*``
     - ``clk``
     - 610 ps
     - 610 ps
   * - ``l2_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - ``reg_*``, ``reg_rst_n``
     - ``reg_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``rst_n``, ``scan_en``, chains 0 to 14
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - chain 15
     - ``reg_clk``
     - 40% of the period
     - 40% of the period

In the scan shift mode (``shift``) both clocks run at 10 ns, ``reg_*`` keeps
4.5 ns and every other port gets 50% of the period.

Ports
=====

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable and test enable of every clock gate, low in ``func``
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - chain inputs, chain 15 on ``reg_clk``, not read by the RTL
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - chain outputs, chain 15 on ``reg_clk``, tied low in the RTL

.. list-table:: Registration (west edge)
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rast_valid``
     - in
     - 1
     - ``clk``
     - a registration is offered
   * - ``rast_ready``
     - out
     - 1
     - ``clk``
     - the block can apply a registration at once
   * - ``rast_data``
     - in
     - 32
     - ``clk``
     - tile [10:0], sequence [20:11], reserved [31:21], which must be zero

.. list-table:: Backend write (west edge)
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``be_valid``
     - in
     - 1
     - ``clk``
     - a quad write is offered
   * - ``be_ready``
     - out
     - 1
     - ``clk``
     - the block takes a write
   * - ``be_tile``
     - in
     - 11
     - ``clk``
     - tile
   * - ``be_quad``
     - in
     - 4
     - ``clk``
     - quad in the tile
   * - ``be_seq``
     - in
     - 10
     - ``clk``
     - sequence number of the write, the one given at its registration
   * - ``be_mask``
     - in
     - 4
     - ``clk``
     - bit s set writes sample s, zero for a quad whose samples were all
       discarded
   * - ``be_data``
     - in
     - 128
     - ``clk``
     - four D24S8 samples, sample s at [32s+31:32s]

.. list-table:: Texture request and return (east edge)
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``tex_req_valid``
     - in
     - 1
     - ``clk``
     - a feedback read is offered
   * - ``tex_req_ready``
     - out
     - 1
     - ``clk``
     - the block takes a read
   * - ``tex_req_id``
     - in
     - 8
     - ``clk``
     - read tag, returned with the data
   * - ``tex_req_tile``
     - in
     - 11
     - ``clk``
     - tile
   * - ``tex_req_quad``
     - in
     - 4
     - ``clk``
     - quad in the tile
   * - ``tex_req_version``
     - in
     - 10
     - ``clk``
     - version V that the read depends on
   * - ``tex_rsp_valid``
     - out
     - 1
     - ``clk``
     - a return, one cycle for each read
   * - ``tex_rsp_id``
     - out
     - 8
     - ``clk``
     - tag of the read returned
   * - ``tex_rsp_data``
     - out
     - 128
     - ``clk``
     - the quad, sample s at [32s+31:32s]

.. list-table:: L2 fill and eviction (north edge)
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - a fill request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - the L2 takes the request
   * - ``l2_req_tile``
     - out
     - 11
     - ``clk``
     - tile to fill
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - ``clk``
     - the block takes a fill beat
   * - ``l2_fill_data``
     - in
     - 256
     - ``clk``
     - two quads, layout below
   * - ``l2_evict_valid``
     - out
     - 1
     - ``clk``
     - an eviction beat is offered
   * - ``l2_evict_ready``
     - in
     - 1
     - ``clk``
     - the L2 takes the beat
   * - ``l2_evict_tile``
     - out
     - 11
     - ``clk``
     - tile written back, the same for its eight beats
   * - ``l2_evict_data``
     - out
     - 256
     - ``clk``
     - two quads, layout below

.. list-table:: Register port (south edge)
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - high for a write, low for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read

Data layout
===========

A quad is 128 bits and holds one D24S8 sample per pixel, sample s (0 to 3) at
bits [32s+31:32s]. The block does not interpret sample bits, and quad and sample
numbers are only indices to it.

An L2 beat carries two quads. Beat b (0 to 7) of a tile carries quad 2b in bits
[127:0] and quad 2b+1 in bits [255:128]. Fill and eviction beats use the same
layout, and the beats of a tile always go in the order 0 to 7.

Inside, quad q of a tile is held in bank {q[0], q[1]}, which is useful for the
bank tests:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bank
     - quads
     - half of an L2 beat
   * - 0
     - 0, 4, 8, 12
     - low
   * - 1
     - 2, 6, 10, 14
     - low
   * - 2
     - 1, 5, 9, 13
     - high
   * - 3
     - 3, 7, 11, 15
     - high

Versions
========

Each tile has a 10-bit committed version and a 6-bit pending count (registered
writes that have not retired). After a core reset every tile starts at committed
0 and pending 0. Sequence and version arithmetic is modulo 1024.

Each resident tile also has an inflight count, the writes accepted at the backend
port that have not retired. It is not visible, but it decides the write check.

* A registration with sequence S is expected to have S = committed + pending + 1.
  It adds one to pending.
* A backend write is expected to have sequence committed + inflight + 1. Once
  accepted it adds one to inflight.
* When a write's samples are in the tile cache it retires. Retires happen in
  acceptance order across all tiles. A retire sets committed to the write's
  applied sequence and takes one from pending and from inflight.
* A tile with pending above 0 is pinned and stays resident.

Port errors change none of these counts except as stated in each section.

Registration
============

A registration is one transfer on ``rast_valid``/``rast_ready``. At its
accepting edge it is in force. A backend write accepted at any later edge sees
its slot pinned and its pending count raised.

* The tile becomes resident if it was not, and a fill is requested for it.
* If ``rast_data[31:21]`` is not zero, RAST_RESERVED is recorded, and the
  registration is applied with the tile and sequence in bits [20:0].
* If the sequence is not committed + pending + 1, RAST_SEQ is recorded and the
  registration is applied as if it were right. Pending rises by one.
* Both errors can be recorded for one registration.

``rast_ready`` is registered, so it leaves room for two more registrations,
one accepted at the edge that ends the cycle in which it is decided and one at
the next edge. It is low in the cycle after one in which any of the following
holds. The counts are those at the end of that cycle, with its registration
applied, except that its retires are not taken off pending counts and writer
pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - ``rast_ready`` low when
   * - pending count of any resident tile
     - 61 or more
   * - slots pinned by writers
     - 55 or more
   * - free slots
     - fewer than 3
   * - fills allocated and not yet complete
     - more than 28
   * - wait of a read miss's version-table load for the table port
     - 3 cycles
   * - read misses waiting for a slot, when a registration has allocated a
       slot since the last read miss allocated one (release 1.5.1)
     - 1 or more
   * - CONTROL.HOLD (release 1.4)
     - 1

Pending therefore peaks at 62 and writer pins at 56. ``rast_ready`` is also low
during a core reset and the version-table clear. It rises again as writes
retire, fills and evictions complete and waiting read misses allocate,
provided the neighbours keep to the assumptions below.

A write of CONTROL that sets HOLD is applied at a core edge E (Registers,
Registration hold). HOLD is 1 in the cycle that begins at edge E, so
``rast_ready`` is low in every cycle from the one that begins at edge E+1 for
as long as HOLD stays 1. A registration may still be accepted at edge E or
E+1, and none is accepted at edge E+2 or later. ``rast_valid`` may stay high
through the hold, with its payload unchanged, and its registration is accepted
after the release.

Backend write
=============

A write is one transfer on ``be_valid``/``be_ready``. The check at acceptance
uses the tile's state including every registration accepted at an earlier edge
and every write accepted earlier. A registration accepted at the same edge is not
counted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition at acceptance
     - outcome
   * - pending > inflight, sequence = committed + inflight + 1
     - accepted and applied
   * - pending > inflight, any other sequence
     - BE_SEQ recorded, applied as the expected sequence
   * - pending = inflight, or the tile is not resident
     - BE_ORPHAN recorded, dropped, no count or sample changes

An applied write changes exactly the samples of quad ``be_quad`` whose mask bits
are set. A write with ``be_mask`` = 0 changes no sample, retires in order and
commits its version like any other. A write to a tile whose fill is not complete
waits and lands after the fill.

``be_ready`` is registered and leaves room for the write being checked and
the one that may be accepted at the next edge. It is low in the cycle after one
in which any of the following holds, counted after that cycle's accepted write
and without its bank grants and retire:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - ``be_ready`` low when
   * - writes in the buffer of any bank
     - more than 4 of 6
   * - accepted writes not yet retired (retire queue)
     - more than 30 of 32
   * - sequence checks waiting for their slot's version entry
     - 3 or more of 4

It is high otherwise, so a bank buffer peaks at 6 writes and the retire queue
at 32.
Writes to a tile whose fill is not complete wait in these buffers, so a slow
fill can hold ``be_ready`` low. It is also low during a core reset and the
version-table clear. Under read traffic on one bank the writes still make
progress, as given under Where requests meet.

Texture read and return
=======================

A read is one transfer on ``tex_req_valid``/``tex_req_ready``. It names a tile,
a quad and a version V. Every accepted read is returned exactly once, with its
``tex_rsp_id`` equal to its ``tex_req_id``. Returns come in any order, at most
one per cycle.

The block decides a read when it looks up its tile, and again each time a
waiting read is replayed. With d = (V - committed) mod 1024, taken when the tile
is resident and its fill complete:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - d
     - outcome
   * - 0, or 513 to 1023
     - ready, served now
   * - 1 to pending
     - waits until committed reaches V
   * - pending + 1 to 512
     - TEX_WINDOW recorded, served now as if ready

A read whose tile is not resident allocates a slot, requests the fill, and is
decided when the fill completes. From release 1.5.1 it allocates when at
least 4 slots are free, at most 28 fills are allocated and not complete, the
version-table load queue has room and no earlier miss waits for a slot, and
otherwise waits on the overflow list without a slot and tries again at each
replay. While a miss waits, read misses and registrations take turns for the
freed slots, the misses in the order in which they began to wait, so a
waiting miss is passed by no miss that began to wait after it. Releases 1.0
to 1.5 have no turns, and releases 1.5.1 and 1.6 can give a freed slot to a
miss that began to wait after another. A full scoreboard does not delay the
allocation or the fill request, even when every entry is taken by reads that
wait for writes held back until the miss returns. The allocated slot is not
replaced before the read is served. Waiting reads sit in the ordering queue,
which has room for all 256 tags, so waiting reads never hold up the texture
port for want of room.

The returned quad
-----------------

For the checker the writes of a tile are numbered. Count the writes of tile T that
were accepted and not dropped since the last core reset, in acceptance order, as
1, 2, 3 and so on. Write k has applied sequence k mod 1024. Let X(k) be the
tile's content after writes 1 to k, applied in order to the content that the L2
held for T at the end of that reset (X(0)). For a read of tile T, quad q and
version V, accepted at edge a and returned at edge r:

* N is the number of writes of T accepted, and not dropped, at edges before r.
* R_a and R_r are the numbers of registrations of T accepted at edges before a
  and before r.
* k_V is the largest k with k no greater than R_a and k = V (mod 1024). It can
  be negative, which means a version from before the reset.
* C_a is the committed count of T at edge a (the writes of T retired by then).

A read that is not a port error returns X(k)[q] for some k with
max(k_V, 0) <= k <= N. In version terms it is the quad after some version W with
V <= W <= the newest write accepted before the return. It holds every write up to
V and may hold later ones.

A read served as a TEX_WINDOW error returns X(k)[q] for some k with
C_a <= k <= N. A checker that does not model retire timing can get C_a exactly by
issuing such a read when no write of T is accepted and unretired, for instance
after STATUS.IDLE has read 1 and no write of T has been accepted since.

Which reads are port errors:

* A read with N - k_V <= 511 is never an error. Its version was registered
  before its acceptance and is at most 511 behind the newest write.
* A read whose version lies a beyond every registration accepted before its
  return (a = (V - R_r) mod 1024) is always an error when 1 <= a and
  a + R_r - C_a <= 512.
* In every other case either outcome is allowed, and the checker must accept the
  error bit and the data of either. This includes a read whose version is
  registered between its acceptance and its return.

A read of a version more than 511 behind N must not be issued, because its d
wraps and it could wait for a version 1024 later.

Latency and throughput
----------------------

A read whose tile is resident, filled and ready at acceptance is returned by
edge 7 (``tex_rsp_valid`` high in cycle 7 or earlier) when no other transfer is
in flight at any port, none is accepted before the return, and no fill,
eviction or flush is running. The tile must still be resident, which holds for
every tile until the background replacement starts (under L2 fill and
eviction). The testbench reports the worst such case as ``FIGURE
hit_latency_cycles``.

A read miss has no bound in cycles, because its slot waits for the
replacement, which can wait for evictions and fills at the L2. While misses
wait for slots, at most three registrations allocate a slot between two read
misses' allocations, and a miss waits only for the misses ahead of it and
these turns. Misses are not returned in the order of their acceptance.

At peak the block accepts one read and one write in every cycle, when reads find
their tiles resident and ready and writes find theirs registered and filled. On
the workload the testbench measures ``FIGURE read_quads_per_cycle`` and ``FIGURE
write_quads_per_cycle``, and each must be at least 0.9.

``tex_req_ready`` is registered and is high while the two-entry input buffer
has room for the read on the port and one more. Reads leave the buffer for the
lookup, except while a replayed read takes the lookup, which goes first,
while the issue queue holds 14 or more of its 16 reads (ready reads waiting
for their bank), or, while read misses wait for a slot, from the moment the
overflow list is due for a replay until its last read has left for the
lookup (releases 1.5.2 and 1.6.1). ``tex_req_ready`` is also low during a
core reset and the version-table clear.

L2 fill and eviction
====================

A fill request is one transfer on ``l2_req_valid``/``l2_req_ready`` naming a
tile. The L2 answers every accepted request with eight beats on
``l2_fill_valid``/``l2_fill_ready``, beat 0 first, and answers requests in the
order it accepted them. The beats of one tile need not be back to back, and the
beats of the next tile may follow the last beat of the previous one at once.

* A tile is requested only when it is given a new slot, so it is never
  requested again before its eighth beat.
* Fills are requested in the order in which their slots were allocated. On
  releases 1.5.2 and 1.6.1 read misses get their slots in the order in which
  their reads were accepted (Texture read and return), so their fills are
  requested in that order, with the fills of registrations between them. On
  earlier releases the fills of read misses follow no fixed order relative to
  the acceptance of their reads.
  ``l2_req_valid`` is low for at least one cycle after each accepted request.
* The block requests a fill of a tile only after the last beat of any eviction
  of that tile has been accepted. While such a request waits, the requests
  allocated after it wait too.
* ``l2_fill_ready`` depends only on a fill buffer of three beats. Outside a
  core reset and the version-table clear it is high in a cycle when the buffer
  held at most one beat during the cycle before, whether or not a fill is
  outstanding. Beats leave the buffer when their banks take them, and the
  beats of a slot wait until the slot's previous tile has been read out of the
  banks.
* FILLS counts each accepted request.

An eviction is eight transfers on ``l2_evict_valid``/``l2_evict_ready``, beat 0
first, with ``l2_evict_tile`` the same for all eight. The beats of two evictions
never interleave.

Tiles are replaced in the background. The block keeps 6 slots free
(``FREE_TARGET`` in ``dsfb_pkg``). While fewer are free it may replace any
resident tile whose fill is complete, whose pending count is 0, which no read
holds and which is not being evicted, clean tiles first. A read holds its
tile from its lookup until it reads the bank, also while it waits on the
overflow list, and a tile named by a read still in the texture input buffer is
kept too. After a fill completes while read misses wait for a slot, no tile is
replaced until each of those misses has been decided again. Releases 1.0 to
1.5 let a read on the overflow list that holds no allocated slot lose its
tile, which is then filled again. A replacement is
not tied to the allocation that used up the slot and can come some cycles
after it, and a later read or registration of the replaced tile requests its
fill again. Until 59 tiles have been allocated after a core reset the pool is
not below the mark and no tile is replaced.

A replaced tile is written back only if it is dirty. Its beats then hold X(C)
for the tile, C being its committed count, because a tile with no pending write
is never written. A flush eviction is described under
Flush. EVICTIONS counts each eviction at its eighth beat.

Flush
=====

Writing 1 to CONTROL.FLUSH starts a flush, which writes every dirty resident
tile back to the L2 and leaves it resident and clean. A tile is dirty from the
retire of one of its writes until an eviction begins reading the tile out after
that retire. STATUS.FLUSH_BUSY is set at the core edge at which the write is
applied, which is before ``reg_ack`` rises for it. It stays high until every
tile that was dirty at that edge has had the last beat accepted of an eviction
that began reading it after its last retire before that edge.

Only retired writes count. A write accepted before the FLUSH write that retires
after it may or may not be in the write-back, and its tile may stay dirty. To
have such writes written back, software waits until they have retired (a read
of the last version has returned, not as a TEX_WINDOW error, or IDLE reads 1)
before writing FLUSH.

The block walks the 64 slots, one a cycle, and queues an eviction for each
dirty tile. FLUSH_BUSY falls once the walk has ended and every eviction that
was queued or under way at its end has had its eighth beat accepted, so it may
also wait for evictions of replaced tiles. A second write of 1 while
FLUSH_BUSY is high restarts the walk at the first slot and extends the flush to
every tile dirty at the second write. This includes a tile whose flush
eviction is under way and that was written again after the eviction began
reading it. The walk waits for that eviction to finish reading the tile and
then writes it back a second time.

Traffic goes on during a flush, and no port is held for it. Software that
wants a complete surface in the L2 stops new registrations with CONTROL.HOLD
first (Registers, Registration hold). For a tile written
during its flush eviction, each quad in the beats is X(k) for some k between the
tile's committed count at the first FLUSH write of the flush and the number of
writes accepted before the beat. If any write of the tile retired after the
eviction began reading the tile, the tile stays dirty and a later eviction or
flush writes it back again. Flush evictions are counted in EVICTIONS. A core
reset ends a flush.

Register port
=============

An access is a four-phase handshake on ``reg_clk``:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` set, and holds all four stable until it has seen ``reg_ack``
   high.
#. The block raises ``reg_ack`` when the access is done. After a read,
   ``reg_rdata`` holds the data from the edge at which ``reg_ack`` is first high
   and while it stays high.
#. The requester drops ``reg_req``.
#. The block drops ``reg_ack``. The requester raises ``reg_req`` for the next
   access only after it has seen ``reg_ack`` low.

The request crosses into the core through two-flop synchronizers, and the
access takes effect at one core edge between the ``reg_clk`` edge that first
samples ``reg_req`` high and the one at which ``reg_ack`` is first high. A read
returns the register as it stood in the cycle that ends at that core edge.

With the core out of reset, ``reg_ack`` rises no later than the eighth
``reg_clk`` edge after the edge that first samples ``reg_req`` high, and falls no
later than the sixth edge after the edge that first samples ``reg_req`` low.
``reg_rdata`` is zero while ``reg_ack`` is low, and after a write its value
carries no meaning. An edge named for ``reg_ack`` is the first ``reg_clk`` edge
that samples its new value.

Registers
=========

Word addresses on ``reg_addr``. Every register is 32 bits. Unlisted addresses
(0x06, 0x07 and 0x10 to 0xFF, and 0x0F before release 1.6) read 0 and ignore
writes. Writes to read-only registers are ignored, and bits not listed read 0.
Every register is in the core domain and takes its reset value at a core
reset, and a register-port reset changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 50 18

   * - addr
     - name
     - access
     - fields
     - reset value
   * - 0x00
     - ID
     - RO
     - identifier
     - 0xD5FB0001
   * - 0x01
     - CONFIG
     - RO
     - [7:0] SB_DEPTH, [15:8] slots, [23:16] writer slots;
       [24] PARITY, 1 when the tile cache has parity (release 1.6)
     - 0x00384020 (32, 64, 56), 0x01384020 on releases 1.6 and 1.6.1
   * - 0x02
     - CONTROL
     - RW
     - [0] FLUSH, writing 1 starts a flush, reads 0;
       [1] FREEZE, 1 stops every counter (release 1.1);
       [2] HOLD, 1 stops new registrations (release 1.4)
     - 0
   * - 0x03
     - STATUS
     - RO
     - [0] INIT_DONE, [1] FLUSH_BUSY, [2] IDLE
     - 0 during the clear
   * - 0x04
     - ERROR
     - RW1C
     - [0] RAST_RESERVED, [1] RAST_SEQ, [2] BE_SEQ, [3] BE_ORPHAN,
       [4] TEX_WINDOW, [5] CACHE_PARITY (release 1.6)
     - 0
   * - 0x05
     - ERROR_INFO
     - RO
     - [10:0] tile, [20:11] sequence or version, [23:21] error bit index;
       [28:24] for CACHE_PARITY only (release 1.6, Tile-cache parity)
     - 0
   * - 0x08
     - READS
     - RW
     - texture reads accepted
     - 0
   * - 0x09
     - WRITES
     - RW
     - backend writes accepted, dropped ones included
     - 0
   * - 0x0A
     - REGISTRATIONS
     - RW
     - registrations accepted
     - 0
   * - 0x0B
     - STALLS
     - RW
     - reads that waited at least once
     - 0
   * - 0x0C
     - FILLS
     - RW
     - fill requests accepted by the L2
     - 0
   * - 0x0D
     - EVICTIONS
     - RW
     - evictions completed, flush ones included
     - 0
   * - 0x0E
     - OVERFLOWS
     - RW
     - joins of the overflow list
     - 0
   * - 0x0F
     - PARITY_ERRORS
     - RW
     - tile-cache words found in error (release 1.6)
     - 0

CONFIG follows ``SB_DEPTH`` in ``dsfb_pkg``. The value given is for the 32
entries that trial synthesis chose.

Status
------

* INIT_DONE is 0 from a core reset until the version-table clear has ended, and
  1 after. The core ports open at the same point.
* FLUSH_BUSY is described under Flush.
* IDLE is 1 when INIT_DONE is 1, no accepted read is waiting or in flight,
  every resident tile has pending 0, no accepted registration or write is still
  in its ingress pipeline or write buffer, and no fill or eviction is requested,
  queued or in progress. It follows these conditions one core edge late, and
  the pending counts two edges late, so it rises two edges after the last
  retire.

With IDLE at 1, INIT_DONE at 1 and no flush running, ``be_ready`` and
``tex_req_ready`` are high. So is ``rast_ready``, unless CONTROL.HOLD is 1 or
a write that cleared it was applied at the edge that began the cycle.

Errors
------

Each port error, and on releases 1.6 and 1.6.1 a word in error in the tile
cache, sets its bit in ERROR, and the bit stays set until a write of 1 to it.
A new error and a clear of the same bit in one core cycle leave the bit set.

.. list-table::
   :header-rows: 1
   :widths: 6 18 40 36

   * - bit
     - name
     - set by
     - ERROR_INFO [20:11]
   * - 0
     - RAST_RESERVED
     - a registration with ``rast_data[31:21]`` not zero
     - its sequence field
   * - 1
     - RAST_SEQ
     - a registration with the wrong sequence
     - its sequence field
   * - 2
     - BE_SEQ
     - an accepted write with the wrong sequence
     - ``be_seq``
   * - 3
     - BE_ORPHAN
     - a dropped write
     - ``be_seq``
   * - 4
     - TEX_WINDOW
     - a read decided in pending + 1 <= d <= 512
     - ``tex_req_version``
   * - 5
     - CACHE_PARITY (release 1.6)
     - a word read out of the tile cache with a parity group in error
     - lane and bank row (Tile-cache parity)

ERROR_INFO holds the first error recorded while ERROR, after any clear applied
in the same cycle, was all clear. Its tile field holds the tile of the
transfer. If more than one error is recorded in that cycle, it holds the one
with the lowest bit index. It keeps its value until the next such capture,
including after ERROR is cleared. Bits [31:24] read 0 for the port errors.

An error bit is set at the edge given below, counted from the accepting edge
of the transfer, and a register read that takes effect at a later edge sees
it. ERROR_INFO is captured at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - error
     - set at edge
   * - RAST_RESERVED, RAST_SEQ
     - 3
   * - BE_ORPHAN
     - 2
   * - BE_SEQ
     - 3, or 3 edges after the slot's version entry arrives when the write was
       accepted while the tile was still being allocated, and no later than 16
   * - TEX_WINDOW
     - 3 for a read looked up in cycle 1 and served at once, and for every read
       before the edge at which it is returned
   * - CACHE_PARITY
     - counted from the read's return or the eviction beat, as under
       Tile-cache parity

Counters
--------

Every counter is 32 bits and wraps. A write of any value clears it. An event
whose increment falls in the core cycle of the clear is not counted. An event
at core edge t is counted at an edge from t+1 to t+16. For READS, WRITES,
REGISTRATIONS, FILLS and EVICTIONS the event is the port transfer named in the
table.

While CONTROL.FREEZE is 1, no counter counts, so that software can read a
consistent set over the register port. Counting stops for an event whose
increment falls in a core cycle after that of the write that sets FREEZE, and
resumes with an event whose increment falls in the core cycle after that of the
write that clears it. Every write of CONTROL loads FREEZE from bit 1 of its
data, so a write that starts a flush must carry the FREEZE value to keep. A
write that leaves FREEZE unchanged changes nothing for the counters. A write to
a counter clears it while FREEZE is 1 as at other times. Events that would have
been counted while frozen are lost, not held. FREEZE is new in release 1.1.
In release 1.0, bit 1 of CONTROL reads 0 and ignores writes.

STALLS counts each read once, when it first waits (for its fill, on the
scoreboard or on the overflow list). OVERFLOWS counts each time a read joins the
overflow list, except when a read replayed from that list goes straight back on
it.

Tile-cache parity
-----------------

On releases 1.6 and 1.6.1 the tile cache stores every sample as a 34-bit word
with two parity bits, checks every word that it reads out, and records each
word in error in ERROR, ERROR_INFO and PARITY_ERRORS. Nothing else changes.
Every port keeps the transfers and timing of the same RTL without parity
(release 1.5.1 for release 1.6, release 1.5.2 for release 1.6.1), the data
leave as stored, and an error stops, repeats or corrects nothing. CONFIG [24]
(PARITY) reads 1. Releases 1.0 to 1.5.2 have no parity. They read CONFIG [24]
and ERROR bit 5 as 0, and 0x0F is unlisted there.

.. list-table:: Stored word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - content
   * - [31:0]
     - the sample as written
   * - 32
     - P0, the parity bit of group 0 (data bits 0, 2, 4 to 30, and P0)
   * - 33
     - P1, the parity bit of group 1 (data bits 1, 3, 5 to 31, and P1)

Group 0 has odd parity and group 1 even parity. Group 0 is stored with an odd
number of ones among its 17 bits and group 1 with an even number, and a word
read out is in error when either group breaks its rule. A single flipped bit
of the 34 is therefore always found, and so are a word of all zeros (group 0
fails) and a word of all ones (group 1 fails).

Parity is generated for every word written into the cache, which is each of
the 64 samples of a fill and each sample of a backend write whose ``be_mask``
bit is set. A write leaves the samples whose mask bit is clear untouched, so
every stored word carries the parity of its own data. Every word read out is
checked, which is the four samples of every texture return, whatever the
read's outcome, and the eight samples of every eviction beat, flush evictions
included. A word in error is found again at each read-out until it is written
again. A flipped parity bit is reported although the data are right.

Inside, sample s of quad q of the tile in slot t is held at address
{t, q[3:2]} of the RAM of lane s in bank {q[0], q[1]} (Data layout), which is
useful for the parity tests. Which slot holds a tile is not visible at the
ports.

Each word in error is recorded at one core edge N. ERROR bit 5
(CACHE_PARITY) is set at edge N, ERROR_INFO captures the word at edge N when
the rule under Errors lets it capture, and PARITY_ERRORS counts the word at
edge N+1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - word read out by
     - edge N
   * - a texture read returned at edge r
     - r-1
   * - beat b of an eviction
     - c-1 or earlier, where cycle c is the first in which beat b is offered
       on ``l2_evict_valid``. For b of 2 or more, also c'+3 or later, where
       cycle c' is the first in which beat b-2 is offered.

An eviction reads its words out ahead of its beats, so while the L2 holds
``l2_evict_ready`` low a word can be recorded many cycles before its beat is
taken. Once STATUS.IDLE reads 1, no record or count of an earlier read-out is
still to come.

.. list-table:: ERROR_INFO for CACHE_PARITY
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [10:0]
     - tile, ``tex_req_tile`` of the read for a texture return, and for an
       eviction the tile that its beats carry on ``l2_evict_tile`` (a word
       can be recorded before its first beat is offered)
   * - [18:11]
     - bank row {slot, quad[3:2]}, the word's RAM address
   * - [20:19]
     - lane, the sample s at bits [32s+31:32s] of the quad
   * - [23:21]
     - 5, the error bit index
   * - [25:24]
     - bank {quad[0], quad[1]}
   * - [26]
     - 1 when group 0 is in error
   * - [27]
     - 1 when group 1 is in error
   * - [28]
     - 1 for an eviction, 0 for a texture return
   * - [31:29]
     - 0

The quad is therefore {ERROR_INFO[12:11], ERROR_INFO[24], ERROR_INFO[25]},
and an eviction carries it in beat quad[3:1].

At most 16 words are recorded at one edge, four from each bank, and
PARITY_ERRORS counts every one. If ERROR_INFO captures at that edge, it takes the word of the
lowest bank, and in that bank the word of the lowest lane, whether it came
from a texture return or an eviction. A port error recorded at the same edge
is taken before it, since its bit index is lower.

* A new word in error and a clear of bit 5 in one core cycle leave the bit
  set, and ERROR_INFO captures the word if no other bit remains set (Errors).
* A write to PARITY_ERRORS clears it, and the words whose increment falls in
  the core cycle of the clear, the cycle that ends at edge N+1, are not
  counted. CONTROL.FREEZE stops and resumes it as every counter (Counters),
  its increment falling in that same cycle.
* A flush eviction is checked like any other. A word in error changes
  nothing in the flush. Its beat carries the word as stored, no tile is
  written back again because of it, and FLUSH_BUSY falls as under Flush.
* A core reset ends every check in flight. ERROR, ERROR_INFO and
  PARITY_ERRORS take their reset values (Resets), and no word read out before
  the reset is recorded after it. The RAMs keep their contents, but no tile is
  resident after a reset and every slot is filled whole before any of its
  words is read out, so no word stored before the reset, or in ``shift``
  (Test mode), is ever checked.
* A register-port reset changes none of this.

Parity does not find:

* an even number of flipped bits in one group, such as two flips in one group
* a flipped bit in a word that is written again before it is read out
* a fault in the generation or check logic itself, which no port can show,
  since no port can store a word with a wrong parity bit
* anything outside the tile-cache RAMs, which includes the register files of
  the version table and the ordering queue, every flop, and the data before
  the RAMs' write pins and after their read pins. The register files stay at
  128x64 without parity, because the kit has no register file of 128 words
  wider than 64 bits.

Registration hold
-----------------

While CONTROL.HOLD is 1, no registration is accepted, so that software can
drain the block and write a complete surface back to the L2. Every other port
works as before: backend writes are taken and retire, reads are served, and
fills and evictions go on, so IDLE can rise while HOLD is 1. A hold begins
with the write that sets HOLD, applied at core edge E, and the registrations
accepted at edge E+1 or earlier are the ones accepted before it.

* Every write of CONTROL loads HOLD from bit 2 of its data, as it loads FREEZE
  from bit 1, and HOLD reads back in bit 2. Every write of CONTROL therefore
  carries the FREEZE and HOLD values to keep. Bits 3 to 31 are written 0,
  and the block ignores them.
* After a write that sets HOLD at edge E, registrations are accepted at edge
  E+1 at the latest (Registration). After a write that clears it at edge F,
  the first registration may be accepted at edge F+2, if no other row of the
  table under Registration holds ``rast_ready`` low.
* FLUSH, FREEZE and HOLD written in one CONTROL write all take effect at edge
  E: the flush starts with FLUSH_BUSY set at edge E, the counters follow the
  new FREEZE, and registrations follow HOLD as above. None of the three
  changes what the others do. A flush does not set or clear HOLD, and HOLD
  does not hold the flush.
* HOLD is 0 while INIT_DONE is 0. A core reset therefore clears it, and a
  write of CONTROL that is applied before INIT_DONE reads 1 leaves it at 0,
  while its FLUSH and FREEZE bits are applied as usual. This covers a write
  applied again after a core reset (Resets), which is always applied during
  the version-table clear. Software sets HOLD only once INIT_DONE reads 1. A
  register-port reset leaves HOLD unchanged.
* HOLD is new in release 1.4. In releases 1.0 to 1.3, bit 2 of CONTROL reads 0
  and ignores writes. Software tells the releases apart by the first step
  below: if CONTROL does not read back with bit 2 at 1, the block has no hold
  and the sequence must not go on.

To write a complete surface back to the L2:

#. Write CONTROL with HOLD at 1 and FREEZE at the value to keep, and read
   CONTROL back to see HOLD at 1.
#. Read STATUS until IDLE reads 1. Every registration accepted before the hold
   has then had its backend write accepted and retired, as long as the backend
   keeps to the assumptions below. IDLE stays 0 while any read is waiting or
   in flight, so the texture requester pauses its reads for this step, and
   software bounds the wait, releasing HOLD and reporting a failure when it
   runs out.
#. Write CONTROL with FLUSH and HOLD at 1 and FREEZE at the value to keep.
#. Read STATUS until FLUSH_BUSY reads 0. Every tile that was dirty at the FLUSH
   write has then been written back, and no registration was accepted after
   edge E+1, so no tile is dirty and the L2 holds the surface.
#. Write CONTROL with HOLD at 0 and FREEZE at the value to keep.

A read of a version whose registration is held finds it not registered, and
is decided under Texture read and return. If HOLD stays 1 until the read's
return, the read is an error wherever that section says that a read of a
version beyond every registration is always one. A read of a version
registered before the hold waits for its write as usual, since backend writes
are not held.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. "Free" means that the order is not specified and the checker must
accept either.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - read and write of one quad, accepted at the same edge
     - The write counts as accepted before the return, so the read may return
       the quad with or without it (free, within the window). A read of V equal
       to that write's sequence waits for the write to retire.
   * - read and write of one quad, both in flight
     - The quad is X(k) for some k in the window. Which in-flight writes it
       holds is free.
   * - two reads of one quad
     - Independent. Each is returned within its own window, in either order.
   * - registration and write of one tile at the same edge
     - The write is checked without that registration. Since a write's own
       registration is at an earlier edge, legal traffic sees no effect.
   * - registration and read of one tile at the same edge
     - A read of the version being registered is free. It either waits for that
       version or is served as a TEX_WINDOW error.
   * - registration and read miss of one tile
     - One slot and one fill request serve both.
   * - fill and write of one tile
     - The write waits and lands after the fill. The tile holds the fill data
       with the write on top.
   * - fill and read of one tile
     - The read is decided when the fill completes.
   * - replacement and read or registration of the victim
     - The victim is no longer resident. The request allocates a new slot, and
       its fill is requested after the eviction's last beat, so it sees every
       write of the victim.
   * - flush eviction and reads or writes of the tile
     - The tile stays resident and the requests go on. The beats are described
       under Flush.
   * - retire or fill completion and a read waiting for it
     - The read is woken wherever it is between its lookup and its insertion
       in the ordering queue. No read keeps waiting once its version has
       committed on a filled tile.
   * - read, write, fill beat and eviction read on one bank
     - Reads go first. A full write buffer, or a fill beat, eviction read or
       write that has waited 4 cycles, takes the bank for one cycle, taking
       turns when several have waited. An eligible write, fill beat or eviction
       read reaches its bank within 8 cycles under any read traffic.
   * - flush during traffic
     - No port stops. FLUSH_BUSY covers the tiles dirty when the flush started.
   * - two flush requests
     - The flush is extended, as under Flush.
   * - clear of ERROR and a new error in one core cycle
     - The new bit is set. ERROR_INFO captures the new error if no other bit
       remains set.
   * - several words in error, or a word in error and a port error, recorded
       at one core edge
     - One capture, as under Registers, Tile-cache parity. Every word is
       counted.
   * - clear of a counter and its event in one core cycle
     - The event is not counted.
   * - write of CONTROL.FREEZE and an event whose increment falls in the same
       core cycle
     - The event is counted when FREEZE is set, and not counted when it is
       cleared. Later increments follow the new value.
   * - write of CONTROL.HOLD and a registration on the port
     - A write that sets HOLD at edge E still lets registrations be accepted
       at edges E and E+1, and none later while HOLD stays 1. A held
       ``rast_valid`` stays high and is accepted after the release.
   * - CONTROL.HOLD and a flush
     - Independent. The flush writes back the tiles dirty when it starts,
       whatever HOLD is, and HOLD stays as written.
   * - register read during traffic
     - The value at the core edge of the access.
   * - register access during a reset
     - Given under Resets.

Resets
======

Both resets are synchronous inside. Each passes two synchronizer stages in its
own domain. If edge p is the first edge of the domain that samples the reset
port low, the domain's logic is reset at edges p+2 onwards. If edge q is the
first that samples it high again, the logic runs normally from edge q+2.

A reset may be asserted at any time, in any cycle of any transfer, and the
other clock keeps running.

Core reset alone
----------------

* Every transfer on a core port at edge p or later is void on both sides. Reads
  outstanding are never returned, fills and evictions in progress are dropped,
  and accepted registrations and writes are forgotten. Data not yet written
  back to the L2 is lost.
* The block's outputs may still show their old values at edges p to p+2. After
  edge p+2, ``rast_ready``, ``be_ready``, ``tex_req_ready``, ``l2_fill_ready``,
  ``tex_rsp_valid``, ``l2_req_valid`` and ``l2_evict_valid`` are low.
* They stay low through the version-table clear of 128 cycles, which starts at
  edge q+2. With no traffic, ``rast_ready``, ``be_ready`` and
  ``tex_req_ready`` rise together no earlier than edge q+130 and no later than
  edge q+140. INIT_DONE is 1 by then.
* Every tile restarts at committed 0 and pending 0, and no tile is resident.
* The core registers and counters take their reset values, and a flush ends.
  CONTROL.HOLD follows INIT_DONE to 0 one edge later, so a hold ends with the
  reset.
* The register port is held. An access that is in progress at the reset, or
  started during it, completes after it as if it had been made then, and
  ``reg_ack`` rises no later than the eighth ``reg_clk`` edge after core edge
  q+2. A write applied just before the reset may be applied again after it.
  That changes nothing visible, except that a write of CONTROL with FREEZE at
  1 then leaves FREEZE at 1 after the reset. Such a write is applied during
  the version-table clear, so it leaves HOLD at 0 (Registers, Registration
  hold).
* ``scan_out`` and the register-port domain are not affected.

Register-port reset alone
-------------------------

* ``reg_ack`` is low after the second ``reg_clk`` edge that follows the first
  edge sampling ``reg_rst_n`` low, and ``reg_req`` is ignored until the reset
  ends.
* An access in progress is abandoned on both sides. A write that had already
  reached the core may have taken effect, and nothing else is changed.
* A request raised at or after the end of the reset is acknowledged no later
  than the tenth ``reg_clk`` edge after the later of the first edge that samples
  ``reg_rst_n`` high and the edge that first samples ``reg_req`` high.
* Core ports, registers, counters and errors are not affected, apart from a
  write that may have taken effect. CONTROL.HOLD keeps its value, so
  ``rast_ready`` stays low through a register-port reset while HOLD is 1.

Both resets
-----------

Each domain behaves as above, and a register access completes after both
resets have ended. CONTROL.HOLD is 0 after both resets, whatever became of a
CONTROL write in progress, since the core reset holds it at 0 until INIT_DONE
rises.

Minimum lengths
---------------

These hold with both clocks running at their nominal periods. The derivation is
in the Design plan, under Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - what it must cover
   * - ``rst_n``
     - 32 ``clk`` cycles (35.6 ns)
     - two synchronizer stages, and a hold of the register crossing long
       enough that an acknowledge raised just before the reset is fully taken
       by the ``reg_clk`` side before the core can serve the access again
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (40 ns)
     - two synchronizer stages, and the core dropping its acknowledge and the
       drop passing two ``reg_clk`` stages before a new request is taken

First use after a reset
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - port
     - after ``rst_n``
     - after ``reg_rst_n``
   * - ``rast_``, ``be_``, ``tex_req_``
     - valid may be held from edge q. The first transfer is at the first edge
       with ready high, edge q+130 to q+140.
     - not affected, apart from a CONTROL write that may have taken effect
   * - ``tex_rsp_``, ``l2_req_``, ``l2_evict_``
     - low until the clear ends, then driven by traffic
     - not affected
   * - ``l2_fill_``
     - beats only for requests accepted after the reset
     - not affected
   * - ``reg_``
     - a request may be raised at any time, it is served from core edge q+2
     - a request may be raised from the first edge sampling ``reg_rst_n``
       high

Assumptions about the neighbours
================================

The block relies on these, and the testbench must keep to them outside the
runs that inject errors on purpose.

* The rasterizer numbers the writes of each tile 1, 2, 3 and so on from a core
  reset, modulo 1024, and keeps ``rast_data[31:21]`` at zero.
* The backend sends exactly one write per registration, in registration order
  across tiles and sequence order within a tile, with ``be_mask`` = 0 for a
  quad whose samples were all discarded. A write is presented no earlier than
  the cycle after the accepting edge of its registration.
* A ``tex_req_id`` is not reused before its return, so at most 256 reads are
  outstanding. A read names a version registered at an edge before its own, or
  one no more than 511 behind the newest write accepted before its return.
* The texture requester takes every return in the cycle it is given.
* The L2 answers fill requests in the order it accepted them, with eight beats
  each, and sends no beat that was not requested. It accepts eviction beats
  without waiting for any fill request or fill beat to be transferred. A fill
  requested after the last beat of an eviction of the same tile returns the
  data of that eviction. No other agent writes this slice's tiles in the L2.
  It answers each accepted request without waiting for a later one.
* The neighbours' interface logic is reset by ``rst_n``, and the register-port
  requester by ``reg_rst_n``, each with two synchronizer stages, so both sides
  void the same transfers.
* ``scan_en`` is low in ``func``.

Test mode
=========

In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. The 16 chains run
from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the ``reg_clk`` domain and
chains 0 to 14 the core. With ``scan_en`` high every clock gate passes its
clock. Nothing at the functional ports is specified in ``shift``, and a reset is
applied in ``func`` before functional use.
