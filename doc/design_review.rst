=============
Design review
=============

Before any design work the plan was reviewed by reviewers who had no part in
it and who had only the requirements and the plan. Their task was to break it.
They worked concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan was
changed as the first table says and then fixed.

The reviewers recomputed and found consistent the outline (212.9 x 141.9 um),
the fit of the macro groups, the pins per edge, the M7 strap share (about 20%
for two 0.544 um straps at 7.72 um), the static IR drop with every M7 strap fed
(about 7 mV of 19 mV), the port budgets, the cycle-2 read timing and the cell
estimate. They could show no fault in the reset scheme, the version-table clear
or the scan plan of one chain for the ``reg_clk`` domain, which depended on
detail that the specification now gives (Interface of the depth-stencil
feedback arbiter, Resets, and Design plan, Resets).

Bench runs are named by their ``+test`` argument. The protocol models run under
``make model``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Registration, retire and lookup each read the one version-table macro
       of the tile, which has one read port, so one-tile feedback traffic
       reached 0.33 to 0.5 quads a cycle and uniform traffic about 0.77
       against 0.9.
     - high
     - The entries of the 64 resident tiles are held in the tag store's
       flops. The macros are read on allocation and written on replacement.
     - ``+test=workload`` (read and write throughput figures, and the rate of
       its one-tile phase)
   * - R2
     - A read looked up a tile whose last fill beat landed in the next cycle
       and joined the scoreboard a cycle later, and with a bypass for retires
       only it slept for ever while its own fragment's write waited for it.
     - high
     - The read pipeline compares its tile with fill completions as well as
       retires between lookup and insertion.
     - pipeline model under ``make model``, and ``+test=fill_evict`` with a
       read accepted in every cycle around the last fill beat
   * - R3
     - With the scoreboard full of reads for version 2 of 48 tiles, reads for
       version 1 overflowed, version 1 retired, and the overflow list waited
       for an entry or slot that never freed.
     - high
     - The overflow list is also replayed on every retire and fill
       completion, with the same bypass.
     - message model with a one-entry scoreboard under ``make model``, and
       ``+test=overflow`` with ``SB_DEPTH`` + 1 distinct waits
   * - R4
     - A dirty victim's eviction was held by ``l2_evict_ready`` while the new
       tile's fill overwrote its quads, and in a second case a write landed
       before its slot's fill, which then overwrote it.
     - high
     - Fill beats are written only after the victim has been read out. A
       write to a slot whose fill is incomplete waits for the fill.
     - ``+test=fill_evict`` with ``l2_evict_ready`` held low during an
       eviction, and with a slow fill and early writes, checked against the
       reference model
   * - R5
     - A registration entered the skid buffer without a slot while 56 slots
       were pinned, and its write blocked the in-order backend port for ever.
       In a second case a write retired before its registration was applied
       and pending wrapped to 63.
     - high
     - ``rast_ready`` is high only when a registration can be applied at once,
       with its slot pinned and pending counted.
     - message model under ``make model``, and ``+test=stalls`` with a write
       one cycle after its registration and with 56 slots pinned by writers
   * - R6
     - The backend write named no quad within the tile, so no write could be
       steered to a bank or row, and the port fields were not fixed.
     - high
     - A port table with every field, ``be_quad`` included.
     - Interface of the depth-stencil feedback arbiter, Ports, and every
       bench run
   * - R7
     - A read stream on quads 0, 4, 8 and 12 kept bank 0 busy, its write
       buffer filled, and the in-order backend and the L2 fill stopped.
     - medium
     - A full write buffer, or a write or fill beat that has waited 4 cycles,
       takes the bank ahead of reads for one cycle.
     - ``+test=bank``, with write progress asserted
   * - R8
     - A write with no registration passed the sequence check, retired and
       took pending from 0 to 63, which stopped registration for ever, and a
       read of a version never registered held a scoreboard entry for ever.
     - high
     - A write with nothing registered is dropped, and a read outside
       committed - 511 to committed + pending is served as if ready. Each is
       recorded in ERROR and changes no count.
     - ``+test=errors``, which injects each port error and checks ERROR,
       ERROR_INFO, the counts and that traffic goes on
   * - R9
     - Macro supply stripes on M4, joined to M7 by stacked vias with large
       pads, left 1 or 2 of every 6 M6 tracks over the banks, where about
       525 crossbar wires and 512 L2 wires had to cross.
     - high
     - Single-cut via stacks with minimum pads, no M6 straps over the tile
       cache, the crossbar chained bank to bank, and a bank mapping that gives
       each half of an L2 beat to one bank pair.
     - global route of the placement stage, with its overflow and the
       congestion map over the banks recorded in the run records
   * - R10
     - The plan counted 22 macro clock pins, but each register file has
       ``rclk`` and ``wclk``, so there are 28 of 25 fF.
     - low
     - Corrected in the plan.
     - the clock insertion check of the final layout, which lists all 28
       macro clock pins (252 to 272 ps at SS against 278 ps at the worst
       flop, run 09)

Second review
=============

A second review of the revised plan worked five more cases through it. Each is
answered by a decision that now binds the specification, the RTL and the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A registered quad whose samples were all discarded had nothing to
       write, so its registration stayed pending and its tile stayed pinned
       for ever.
     - high
     - The backend sends one write per registration, with ``be_mask`` = 0 for
       a discarded quad. Such a write retires in order and commits its
       version without changing any sample.
     - ``+test=workload`` and ``+test=stalls``, which send discarded quads,
       and the message model under ``make model``
   * - S2
     - Eviction reads had no ageing, so a read stream on one bank held an
       eviction, the fill waiting behind it, and with it the L2 and the
       backend.
     - high
     - Eviction reads age like fill beats and writes, and aged requesters
       take the bank in turn.
     - ``+test=bank`` with an eviction and a fill on the read-bound bank, and
       the pipeline model under ``make model``
   * - S3
     - A slot filled for a read was taken as a victim by a replayed overflow
       read before the first read was replayed, and the two could go on
       taking the slot from each other for ever.
     - high
     - Each slot counts the reads that hold it, and a slot with a count above
       zero is not replaced until those reads have read the bank.
     - message model under ``make model``, and ``+test=overflow`` with read
       misses on more tiles than the free slots
   * - S4
     - The write check ignored accepted, unretired writes, so a duplicate
       sequence passed and wrapped pending, and correct back-to-back writes
       were dropped.
     - high
     - The check expects committed + inflight + 1, where inflight counts the
       accepted, unretired writes including one accepted in the previous
       cycle.
     - ``+test=workload`` with back-to-back writes to one tile, and
       ``+test=errors`` with a duplicate sequence while the first write is
       unretired
   * - S5
     - A registration with the wrong sequence was followed by its write, which
       failed the check, was dropped, and left pending at 1 for ever.
     - high
     - A write with the wrong sequence is applied as the expected one while a
       registered write is outstanding, and dropped only when none is.
     - ``+test=errors``, and the message model under ``make model``

Protocol models
===============

The two Murphi models (Protocol models) were run on the ordering rules of the
plan before the ordering RTL was final. They found one fault and confirmed one
rule that looks like an optimisation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A read miss allocated a slot only when a scoreboard entry was free, and
       otherwise waited on the overflow list without a slot. With every entry
       held by reads whose writes queue at the backend behind a write that the
       missing read's fragment holds back, no retire, fill or free entry came,
       and the block hung with every port idle (5 steps in the cross-tile
       message run).
     - high
     - A miss allocates its slot and requests the fill whether or not an entry
       is free. Without an entry it waits on the overflow list holding its
       slot, and is served at the replay after the fill (commit cc5413a).
     - ``messages_cross_tile`` under ``make model``, and its fault run under
       ``make model-faults``
   * - P2
     - Without the allocation bypass, a read looked up in the cycle in which a
       registration or another read allocates its tile allocated the tile a
       second time.
     - high
     - None needed: the plan's bypass is kept, and a registration miss and a
       read miss of one tile at one edge share one slot.
     - the pipeline model under ``make model``, its fault run, and
       ``+test=stalls`` with a read miss and a registration of one tile at one
       edge

Supply feed
===========

The drop analysis with the feeds that the chip can give (run 13) showed one
fault in the plan's power grid, which had assumed that every M7 strap is fed
over its length.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - M7 is the top layer and the chip may route over the block on no layer,
       so it can only abut the strap ends or open onto the straps. Fed at both
       ends of every strap, the block drops 42% of the supply, and with
       openings on a 40 um checkerboard more than the supply, because the M6
       straps stop at the macros and the tile cache.
     - high
     - The straps run out to the die's edges, so that they can be abutted.
       The Integration notes ask for an opening on every strap at least every
       15.36 um, which gives 2.64%. The grid is not changed, since carrying
       the current from the edges would need M6 across the tile cache, where
       the crossbar's signals cross the banks.
     - ``make chip-feed-ir`` (run 13)

Counter freeze
==============

Writing the freeze run from the Interface (ECO 1, run 19) showed two cases
that the first text of FREEZE left open, and the layout showed one cost.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write of CONTROL that reached the core before a core reset may be
       applied again after it. Under Resets that "changes nothing visible",
       but a write with FREEZE at 1 then leaves FREEZE set after the reset
       that should have cleared it.
     - low
     - The Interface (Resets, Core reset alone) now states it.
     - ``+test=freeze`` accepts either value only in that case
   * - E2
     - A write that starts a flush also loads FREEZE from bit 1, so software
       that writes 1 to start a flush clears a FREEZE it had set.
     - low
     - The Interface (Counters) states that every write of CONTROL loads
       FREEZE, and that a flush write must carry the value to keep.
     - ``+test=freeze``, flush writes of 0x1, 0xFFFFFFFF and 0xFFFFFFFD
   * - E3
     - FREEZE enters the counters' increment at its start, the block's
       longest path, through an inverter and an OR. In LVT the slack at SS
       fell from +60.8 to +1.6 ps in the router's timer.
     - medium
     - FREEZE, its inverter and the seven ORs are SLVT. The sign-off gives
       +38.8 ps.
     - run 19, the sign-off's slack check
