=============================
Survivors of the control draw
=============================

The mutant check of release 1.0 left four survivors in the control draw of the
default seed and two in that of seed 2, none of them examined in run 15. Each
was taken back to the Interface of the depth-stencil feedback arbiter. Two change a
behaviour that it states, and the bench now catches them in two of its existing
runs. The other four change nothing that it states: one changes no port at all,
and three move only timing or a choice that it leaves free. The bench keeps its
eleven runs.

Each mutant was rebuilt by hand on a scratch copy of the RTL outside the
repository, with the RTL's own assertions taken out as in the sign-off's draw,
and the eleven runs were built with the flags of ``mk/sim.mk``. For the four
that survive, a second copy of the unchanged RTL carried counters on the changed
logic, and the runs were repeated on it and on each mutant with ``+verbose``,
which prints every port transfer with its cycle. The copies, counters and traces
were not kept.

Caught by new checks
====================

Read hold of slot 57 (default seed, mutant 102, ``tag_store.sv:354``). The drawn
bit is the enable of the hold update for slot 57 alone, so that slot's read-hold
count keeps the value it was given at allocation. A slot allocated by a
registration then has no hold while reads wait on it. This is the failure that
the read-hold test of run 10 looks for in slots 47 and 42. That test pins the 54
tiles of slots 0 to 53, one short of the count at which registration stops, so
the held slot must lie among them. The new case in ``+test=fill_evict`` puts the
held tile in slot 57, pins the tiles in slots 0 to 51, and lets the first misses
replace the clean read-only tiles in slots 52 to 55. As before, three slots are
then free and the held tile is the only replaceable one once its write retires.
The Interface (Texture read and return, L2 fill and eviction) allows no
replacement of a tile on which a read waits, and the read must return the quad
after its version. On the mutant:

::

  MISMATCH cycle 4508: id 1 (tile 857 quad 5 version 1) returned 844c2463..., expected the quad after write 0 to 1 (...)
  BENCH FAIL fill_evict: 1 mismatches

Request address of the register port (seed 2, mutant 96, ``reg_port.sv:65``).
The capture condition is stuck at 1 for ``request_address`` alone, which then
follows ``reg_addr`` at every ``reg_clk`` edge. The core reads it only when it
takes an access. That is while the requester must hold its fields, except after
a core reset. The core then serves the request again if it is still up. Under
Resets (Core reset alone) this may apply a write a second time, but only the
same write. Under Register port the requester holds its fields only until it
has seen ``reg_ack`` high, so by the time the access is served again it may show
another address. Every register is at its reset value at that point, so the only
change that shows is a write of 1 that lands on CONTROL and starts a flush during
the version-table clear.

The new sweep in ``+test=resets`` writes 1 to ERROR with a core reset started in
each core cycle of the access (125 offsets). Once it has seen ``reg_ack``, the
requester moves its fields to a write of 1 to CONTROL, and STATUS is read as
soon as the access ends. STATUS must read 0 during the clear, and FLUSH_BUSY
must stay 0 because no FLUSH was written. On the unchanged RTL a counter found
two offsets where the core served the access again after the fields had moved.
On the mutant the first of them started a flush, and the run stopped there:

::

  MISMATCH cycle 56919: STATUS.FLUSH_BUSY reads 1 with no flush requested
  MISMATCH cycle 56919: STATUS.FLUSH_BUSY reads 1 during the clear
  BENCH FAIL resets: 2 mismatches

The margin is small. The flush walk takes 64 core cycles, and the STATUS read
reached the core 55 cycles after the flush began, with FLUSH_BUSY falling 10 ns
later. The catch therefore depends on the register port's timing and on the
``reg_clk`` phase that the run draws from its seed.

Left as they are
================

Version entry of a registration (default seed, mutant 95,
``rast_ingress.sv:130``). ``load_valid`` rises for every registration, including
one whose slot was loaded at its lookup. The tag store takes an entry only for a
slot that is not loaded, and sets ``loaded`` again, so the extra entry changes
nothing as long as that slot is still loaded two cycles after the lookup. It is,
because the registration raised the slot's pending count at the lookup edge. The
slot is therefore not replaceable until the registration's own write retires,
and that write comes at least a cycle after the registration and takes more
than two cycles to retire. Over the eleven runs, 47,818 registrations hit a
loaded slot, and in every case the slot was still loaded, and not being
allocated, two cycles later. The transfer traces of all eleven runs on the
mutant were identical to the design's, cycle for cycle. The sign-off's own proof
left it undecided.

Direct issue of a woken read (default seed, mutants 93 and 108,
``read_path.sv:416``). One mutant makes ``!head_go`` 0 and the other
``!bank_reserved[direct_bank]`` 0, so both hold ``direct_go`` at 0 and are the
same design. Their traces were identical in all eleven runs. A replayed read
that holds its slot and is ready now joins the issue queue instead of going
straight to its bank (the Design plan, Read stall and replay), and reaches the
bank from the queue's head a cycle or more later. The queue can hold at most one
more read than in the design, so the stop of new lookups at 14 entries can come
a cycle earlier. The returns of woken reads and some fill beats therefore move.
All eleven runs changed, first at a return or a fill beat, and all passed. The
Interface bounds the latency only of a read that is ready at acceptance with
nothing else in flight, and such a read never replays. For a read that waited it
only says that the read is returned, and that no read keeps waiting once its
version has committed on a filled tile. It gives the issue-queue level only as
an internal condition of ``tex_req_ready``, so no check written from it can see
the change. In the design, 4,692 reads went directly over the eleven runs.

Start of the victim search (seed 2, mutant 106, ``tag_store.sv:439``). The
search pointer moves on every cycle without a replacement instead of after each
one, so the candidate steps through the replaceable tiles. The candidate is
still picked among replaceable tiles, clean ones first, and is checked again
before its slot is freed. The Interface (L2 fill and eviction) lets the block
replace any such tile, clean tiles first, in any order. Ten of the eleven runs
changed, most of them first at a fill request or at the tile of an eviction
beat, and all passed. The latency run makes no replacement and was identical.

Scores
======

Both mutant checks were run on the new bench, one at a time on 4 cores, each in
its own output folder. The seed 2 draw on the release 1.0 bench was run first.

::

  signoff run signoff/dsfb.toml --only mutants --out build/signoff/mut_h1 -j 4
  PASS  mutants      2 of 2 items passed, 637 s
          note: survivor 93 (control): rtl/read_path.sv:416: u_read.head_go stuck at 1 in '!head_go', ...
          note: survivor 95 (control): rtl/rast_ingress.sv:130: u_rast.r2_loaded stuck at 0 in '!r2_loaded', ...
          note: survivor 108 (control): rtl/read_path.sv:416: '!bank_reserved[direct_bank]' stuck at 0 in ...
  102,control,caught,test=fill_evict,"rtl/tag_store.sv:354: 'hold[s] <= hold[s] + ...' stuck at 0, ..."

  signoff run signoff/dsfb.toml --only mutants --seed 2 --out build/signoff/mut_h2 -j 4
  PASS  mutants      2 of 2 items passed, 528 s
          note: survivor 106 (control): rtl/tag_store.sv:439: u_fill.clean_fire inverted as the condition of ...
  96,control,caught,test=resets,"rtl/reg_port.sv:65: '!request_level && !reg_ack && req_in && !ack_sync' stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - bench
     - seed
     - over all modules (bar 26)
     - control logic (bar 14)
   * - release 1.0
     - default
     - 27
     - 16
   * - with the two new checks
     - default
     - 27
     - 17
   * - release 1.0
     - 2
     - 28 (1 more proved equivalent)
     - 18
   * - with the two new checks
     - 2
     - 28 (1 more proved equivalent)
     - 19

Bench runs
==========

``make sim`` passes all eleven runs on the release RTL, as do ``make sim-x`` and
``make sim SIM_RANDOM=1``. Run times are wall clock for each run, with four runs
at a time on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 bench
     - new bench
   * - ``test=fill_evict``
     - 456 ms, 29,403 cycles
     - 612 ms, 31,284 cycles
   * - ``test=resets``
     - 624 ms, 50,012 cycles
     - 1,479 ms, 82,901 cycles (watchdog 120,000)
   * - all eleven runs added up
     - 4.3 s
     - 4.9 s

Not checked: the survivors of the seed 2 draw over all modules (6 and 13), and
the gate-level runs of the sign-off on the new bench. The slot-57 case, like
run 10's, depends on slots being handed out in order after a reset and on the
190-read replay being slower than a refill. No proof was attempted for mutant
95, so it rests on the argument and the runs above.
