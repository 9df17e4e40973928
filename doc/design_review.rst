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

Registration hold
=================

Before ECO 2 (release 1.4) was made, its Interface change and plan (Design
plan, ECO 2: registration hold) were reviewed by a reviewer who had no part in
them and who had only the requirements, the Interface with the change and
the plan's sections on spare cells and on ECO 2. The reviewer worked the
cases through: HOLD set with ``rast_valid`` high against the registered
ready, HOLD over a flush, over each reset and both, the replay of a CONTROL
write over a core reset, a read of a held version, the counters with FREEZE,
the write-back sequence, and the plan's gates, timing and checks. The
reviewer found consistent the accepting edges (E and E+1, none from E+2, and
E'+2 after a release), the independence of HOLD and a flush, the write-back
sequence under legal traffic, and the function and polarity of every planned
gate. The change was revised as the table says before the layout was made
final.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The plan's checks (frozen, spare, X and scan on the netlist, views)
       would all pass if the edit took ERROR's write strobe in place of
       CONTROL's, so that a clear of BE_SEQ set HOLD.
     - high
     - The change has its own sign-off configuration. Its equivalence check
       compares the routed netlist with the patched RTL as synthesized,
       register by register, and the plan lists it with crossings, timing in
       both modes, drc and lvs.
     - the sign-off of ``signoff/dsfb_eco2.toml`` (equiv, rtl, crossings,
       slack, drc, lvs; run 29)
   * - H2
     - No bench change was planned, so nothing tested the accepting edges,
       HOLD over each reset, the read-back or the write-back sequence.
     - high
     - The second patch carries the bench and reference model, written from
       the Interface apart from the RTL, and the new logic gets its own
       mutants.
     - ``+test=freeze+hold`` and ``make eco2-mutants`` (11 of 11 caught)
   * - H3
     - The plan compared each path's cost with 100 ps, but ``rast_ready``'s
       D kept only 68.7 ps, so a cost of 75 ps would pass the plan and miss
       timing. A spare buffer cannot recover setup.
     - high
     - The pass criterion is each changed path's slack on the routed wires,
       with the cost reported beside it. A miss would move the hold term to
       an early input of the ready's cone.
     - ``flow/eco2_final.tcl``'s path table and the sign-off's slack check
       (run 29: +20.6 ps in the router's timer, cost 48.1 ps)
   * - H4
     - If another register also held the ready state, gating only the port's
       register would let the block take a held offer again.
     - medium
     - None needed: ``rast_ready`` is the only register that holds the
       port's ready, and the input register takes ``rast_valid`` and
       ``rast_ready`` at the port. The plan says so.
     - the equivalence check, and ``+test=freeze+hold`` (no registration
       after the fall, in every round)
   * - H5
     - A partial address decode would make an unlisted address read HOLD, and
       an OR after the read data's gate would drive ``reg_rdata`` while
       ``reg_ack`` is low.
     - medium
     - The select reuses the full decode of FREEZE's read-back, and the OR
       enters ahead of the read-back register's load gate.
     - the equivalence check, and the read-back patterns of
       ``+test=freeze+hold`` with ``+test=regport``'s reads of unlisted
       addresses
   * - H6
     - "Rises at edge X" meant a sampled value under Resets and the edge of
       a change under Registration hold, so two benches could disagree.
     - medium
     - The hold text gives only accepting edges and the cycles in which
       ``rast_ready`` is low.
     - ``+test=freeze+hold`` (accepting edges around a set and a release)
   * - H7
     - The text on reads of a held version contradicted Texture read and
       return: a miss is decided when its fill completes, a TEX_WINDOW return
       may hold writes in flight, and a release before the return allows
       either outcome.
     - medium
     - Such a read is decided under Texture read and return, and is an
       error only where that section says so with HOLD kept until the
       return.
     - ``+test=freeze+hold`` (a read of the held version)
   * - H8
     - With both resets over a HOLD write, the text allowed both a replay
       (HOLD 1) and an abandoned access (HOLD 0).
     - medium
     - Settled by H9: HOLD is 0 after both resets, whatever became of the
       write.
     - ``+test=freeze+hold``, both resets at four offsets into a HOLD write
   * - H9
     - A replayed write could hold the rasterizer without limit after a core
       reset that the driver did not make, and "a write that sets HOLD"
       missed a FLUSH write with HOLD kept at 1.
     - medium
     - HOLD is held at 0 while INIT_DONE is 0. A replay is always applied
       during the clear, so it cannot set HOLD, and the reset gate reads
       INIT_DONE instead of the core reset, at no added gate.
     - ``+test=freeze+hold`` (39 reset offsets, 17 of them replays), and the
       mutant ``hold_cleared_by_reset_only``
   * - H10
     - The write-back steps did not keep FREEZE, so a driver could unfreeze
       the counters in the middle of the sequence.
     - medium
     - Every step, and the rule under Registration hold, carries the FREEZE
       value to keep.
     - Interface text
   * - H11
     - The table row on FREEZE and an event in one cycle read as the event's
       transfer, where Counters speaks of its increment.
     - medium
     - The row speaks of the increment, as Counters does.
     - Interface text; ``+test=freeze+hold`` counts as before
   * - H12
     - Software could not tell release 1.4 from 1.3, and would run the
       sequence on a block without the hold.
     - medium
     - The first step reads CONTROL back, and bit 2 reads 1 only from
       release 1.4 on.
     - ``+test=freeze+hold`` (read-back patterns)
   * - H13
     - Software for releases 1.0 to 1.3 that writes ones above bit 1 of
       CONTROL would now hold the rasterizer.
     - medium
     - The Interface has bits 3 to 31 written 0 and bit 2 written only to
       hold, and the Integration notes record the change.
     - Interface text and Integration notes
   * - H14
     - Step 2 waits for IDLE, which steady texture reads keep at 0.
     - medium
     - The step has the texture requester pause and software bound the
       wait.
     - Interface text
   * - H15
     - The protocol models were not extended to HOLD or to the write-back
       claim.
     - medium
     - Not extended: HOLD only withholds registrations, which the message
       model already lets the rasterizer do, and adds no ordering or replay
       rule of the memory protocol. The plan says so.
     - ``+test=freeze+hold`` compares the L2 with the model after the
       sequence
   * - H16
     - "Before the hold" was not defined, and registrations at E and E+1 are
       accepted after the write.
     - low
     - A hold begins with the write at E, and registrations accepted at
       E+1 or earlier come before it.
     - Interface text
   * - H17
     - The reset text named only a replayed write as holding
       ``rast_ready``, and the first-use table said a register-port reset
       affects nothing.
     - low
     - No write applied before INIT_DONE can set HOLD, and the table notes a
       CONTROL write that may have taken effect.
     - Interface text
   * - H18
     - The plan did not say that the edit lifts the do-not-touch marks of the
       spares that it uses.
     - low
     - The plan says that the edit lifts them on the spares used and their
       tie nets, and marks them again.
     - ``make eco2-check-spares`` (every spare fixed and marked)

Compact derivative
==================

Before the derivative's layout was made final, its plan (Design plan,
Compact derivative) was reviewed by a reviewer who had no part in it and who
had only the requirements and the plan. The reviewer worked the cases
through: the outline arithmetic, demand against supply in the densest
regions, the crossbar over the banks against the M6 tracks and the strap
shares, the strap count and drop, the insertion on the new die, the pin
pitch on every edge, the spare reach, and hold at FF after the hold-cell
change. The reviewer found consistent the slot, die and core on their grids,
the starting utilization, the region sums, the M7 and M6 shares, the macro
power, the insertion estimate, the pin pitches, the spare count and reach,
the hold-cell estimate and the reasons for the flop and clock-gate entries of
the dont-use list. The review was made on the plan's first floorplan; the
version table's split and the register files' two-cut stacks came after it,
from runs that the table names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The requirements' 50% starting utilization would need a core of
       34,540 um2, 120% of the slot, yet the plan claimed every target of
       the block.
     - high
     - The plan states the conflict: the slot sets the outline, at 63.1%
       starting utilization, and every other target stands.
     - ``make compact-check-outline`` (die 1.5:1, 63% within a point); the
       sign-off's die goal
   * - C2
     - The drop was scaled along the straps, but every strap is fed along its
       length, so the drop lies in rails and stacks and scales with power
       density (about 2.8%), and halving the register files' stacks doubles
       their current a stack.
     - high
     - Drop scaled by density in the plan. Every other register-file stack
       read 3.8% at sign-off, so each kept stack gets two more cuts from M6
       to M7 (2.80%).
     - the sign-off's ir on ``signoff/dsfb_compact.toml`` (run 32, run 33)
   * - C3
     - With 10 ps before routing and the ECO at 8 ps, a path that loses more
       than 2 ps in routing ends at 8 ps in the flow and 5.6 ps at sign-off
       at SS, short of the +8 ps that the plan asks.
     - medium
     - The ECO's hold margin is 10 ps as well.
     - the sign-off's slack (hold at SS, TT and FF; run 33)
   * - C4
     - The M6 share over the banks counted the 128-bit crossbar alone; the L2
       halves cross the boundaries of banks 0 and 1 and of banks 2 and 3 as
       well, up to 38% of the tracks.
     - medium
     - The plan counts both. The gate lets no overflow over the banks into
       detailed routing.
     - the global route of every attempt (run 32)
   * - C5
     - The plan counted M6 over the banks "before the clock arms", against
       the clock plan, which keeps the branches off the tile cache.
     - medium
     - The clause is gone; the tree is release 1.0's.
     - plan text
   * - C6
     - The south band figures did not add up: cutting the north band by 2.6
       um cannot add 4.4 um to the south band.
     - medium
     - The plan gives the snap of the bank array to the 2.16 um macro grid,
       which turns the 3.5 um change of setting into 4.32 um.
     - the floorplan log (run 32)
   * - C7
     - The 1.5:1 moved from the core (release 1.0) to the die (1.516:1 core).
     - medium
     - The slot's ratio is the die's; the plan says so and why the margins
       stay equal. The outline check reads the die for the derivative.
     - ``make compact-check-outline``
   * - C8
     - The densest region is the north band (83% of its rows), where 540 M5
       pins land and the L2 port inputs need hold cells.
     - medium
     - Hold cells and buffers of the L2 ports go to the tops of the bank
       channels under their 55% cap; the route is judged by its DRC count.
     - detailed routing with no violation and the sign-off's routing and drc
       (run 32, drc windows)
   * - C9
     - The counts of the dont-use list did not match: 124 minus 8 is 116
       with the SLVT HB cells let in, against the stated reason.
     - medium
     - The list names 58 weak cells a flavour (116) and bars ``HB*_SL``
       apart; the plan says why a delay cell's weak drive is acceptable.
     - the SLVT share check; ``make compact-hold-buffers``
   * - C10
     - The 100 ps reach of a spare rests on release 1.1's slack, not the
       derivative's.
     - medium
     - The derivative's slack in the control units is measured: 1% of the
       D pins under 99.4 ps (release 1.1: 121.5 ps) and 40 under 100 ps. The
       reach is kept, and a change at those pins takes a nearer spare or an
       earlier gate; it must meet the sign-off's slack, as ECO 2's did.
     - ``make compact-spare-slack`` (run 32)
   * - C11
     - The spare rules put every gate input on the TIELO, so NAND2 inputs on
       the TIEHI would fail the spare check as written.
     - low
     - The rule and the check take the kinds that ``SPARE_TIEHI_KINDS`` names.
     - ``make compact-check-spares-final``
   * - C12
     - "62 rows of 2.16 um" (a row is 0.27 um), and the next size down wastes
       more than the 4% given.
     - low
     - Grid steps and rows are told apart; the next size down is 5.8%.
     - plan text
   * - C13
     - The narrow gap east of bank 3 costs about 390 um2 in the east strip
       with no reason but "as before".
     - low
     - The plan gives ``MIN_TAPPED_ROW`` and why moving the queue west only
       moves the gap.
     - ``make flow-check`` (narrow gaps)
   * - C14
     - Figure slips: 272 ps against the routed 273.2 ps, and 4,994 + 1,996 =
       6,990 against 6,991 hold cells.
     - low
     - 273 ps, and the BUFx3 cell named.
     - plan text

Parity derivative
=================

Before the derivative's RTL and layout were made final, its Interface changes
(Interface of the depth-stencil feedback arbiter, Registers, with Tile-cache
parity) and its plan (Design plan, Parity derivative) were reviewed against
the requirements alone, by a review that had no part in writing them. The
first pass took the Interface and the plan's functional subsections, and
found P1 to P6. The cases worked through were a masked quad write and a fill
to the same word, every way in which a slot's words can be read or evicted
after a core reset, a read error and an eviction error at one edge, an error
and a clear of its bit, FREEZE against the new counter's increment, a core
reset in mid-traffic, scan shift with the RAMs, the eviction's tile against
reuse of its slot, and the slack of the parity paths at SS. Found consistent
were the bit split and its detection of every single flip, the stored word,
CONFIG (0x01384020), the ERROR_INFO fields and the quad rebuilt from them,
the record edges (r-1 for a return, g+3 and so at most c-1 for an eviction
beat), the capture, clear and FREEZE rules, the argument that no word
unwritten since a reset or left by ``shift`` is ever checked, the IDLE
promise, the hit latency of 6, the tile of each kind at its record edge, and
the plan's case for leaving the protocol and its models as they are. The
recomputed figures agree: 480 and 512 XOR2, 32 AND2 and 351 flops for 356.9
um2, 6,000.96 against 5,617.92 um2 of RAM (7,686.34 um2 with the register
files), a bank 27.86 um wide, 52.2% starting utilization, and arrivals of
275, 523, 599 and 479 ps from the kit's SS tables (XOR2x1 34.9 ps at 2.9 fF
and 48.8 ps at 5.8 fF, SDFHx1 73.0 ps, the RAM's flat 218 ps and 50 ps of
setup).

The second pass took the physical subsections with the figures of run 34, and
the functional text as it then stood, which already carried changes for P1 to
P6. Those changes were checked against the Interface: the mixed parity (group
0 odd, group 1 even) is stated alike in both, and the 16-word bound, the 5-bit
count and the derivation of c'+3 agree. Worked through were the wider columns
against the crossbar's M6 tracks, the strap shares, routing demand per region,
the grid and drop, the insertion, the spares and the hold cells, which gave P7
to P9. Found consistent were the channels (10.27 um, above the 8 um pin
channel) and back gaps (2.59 um, above ``BACK_GAP`` and kept out), the row
areas and placed shares by region, the 224 of 1,332 M6 tracks that the RAM
stacks close over a column (55 supply pins of each net a RAM, one stack in
two) and the 997 that the router fills, against at most 548 crossing nets, the
M7 share (59 straps, 18.3%) and the M6 share (4.0%), the fillable tracks over
the version table (314 with every stack, 393 with one in two, against 388
nets, the tightest line of the block), the drop at 2.125 mW a RAM (2 mW more
for the 16 RAMs, register files binding at about 2.8% at sign-off), the
insertion of 275.0 ps against 350 ps, the 68 spare groups (1,292 cells, 157.6
um2) with every spare on a net from the start, and the hold cells by class
(4,862, 309.1 um2) on release 1.5's settings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The table of added paths has no row for the path from the word count
       register through the 32-bit adder into PARITY_ERRORS. The plan names
       the counters' carry as the block's longest path (under 100 ps of
       slack at SS on release 1.1), and this adder puts the carry of a 4-bit
       sum, about two levels, ahead of the same 28-bit carry, where FREEZE
       took one. It can end near 0 ps of slack unseen until the first route.
     - medium
     - The table gets the row with its arrival and spare. If the spare is
       under 100 ps, the counter is built as a fast adder in synthesis, and
       the plan says so.
     - the plan's row for the path, measured at 86.7 ps on the routed layout
       (run 34, added paths); no fast adder was built, so the counter's top
       bit is among the D pins under the spares' 100 ps budget (Spare cells)
   * - P2
     - The bound of 12 words at one edge, and with it the 4-bit word count,
       rests on an eviction reading at most the two halves of one beat in a
       cycle, which the plan's Eviction does not state. Its two assembly
       registers, and the Interface's bound of c'+3 from beat b-2, allow
       halves of two beats to be in flight. The late half of beat b on bank
       2, both halves of beat b+1 on banks 1 and 3 and a texture read on
       bank 0 make 16 words at one edge, which the count wraps to 0. The
       same missing rule leaves the c'+3 bound without a derivation.
     - low
     - The plan's Eviction states when a half may be granted (its beat's
       assembly register free, at most two halves a cycle) and the edge
       table derives c'+3 from it. Otherwise the count gets 5 bits and the
       Interface's bound becomes 16.
     - Interface (16 words at one edge), plan (5-bit count, the eviction's
       bound derived); the ``stalls+parity_cases`` run checks 3 and 4 words in
       one return and both halves of one eviction beat at one edge, and no
       run reaches 16 words at one edge
   * - P3
     - The plan gives as its reason against correction that the kit's next
       wider 256-word RAM is 256 bits wide. The kit also has
       ``fakeram_256x64`` (16.72 x 42.0 um), which holds a 39-bit corrected
       word, and ``fakeram_256x128``.
     - low
     - The reason reads: correction needs 7 check bits, which the kit offers
       only at twice the RAM area (256x64), and the requirements ask for
       detection alone.
     - plan text (Function and pipeline)
   * - P4
     - Both 17-bit groups have odd parity, so a word of all ones passes
       both, although the plan cites the all-zero word as a reason for its
       choice. A read whose word line fails and whose sense amplifiers
       resolve high returns all ones and is not found.
     - low
     - Group 1 takes even parity (P1 the XOR of the odd data bits). Every
       single flip is still found, and so are both the all-zero and the
       all-one word, at no cost in gates. The Interface's rule and table
       change with it.
     - Interface and plan text; the ``latency+parity`` run checks the stored
       parity bits of every word that it writes before each flip
   * - P5
     - ERROR_INFO [10:0] is given as ``l2_evict_tile`` for an eviction. The
       first half of beat 0 can be recorded before beat 0 is offered, when
       ``l2_evict_tile`` is zero at the port, so a testbench that samples
       the port at edge N expects tile 0.
     - low
     - The field reads: the tile that the eviction's beats carry on
       ``l2_evict_tile``.
     - Interface text (ERROR_INFO for CACHE_PARITY) and plan text (Tile of
       an eviction)
   * - P6
     - A check tree with its output stuck at 0 is found by no test. In
       scan capture the trees sit between the RAM read pins and the
       syndrome flops, and the generation trees drive only RAM write pins,
       so about 1,000 gates are untestable. No port can store a word with a
       bad parity bit, so neither the testbench at the ports nor software
       can show that detection works on a part.
     - low
     - The plan states the untested gates under Modes and scan, and the
       Interface lists a fault in the check logic under what parity does
       not find. If the part must prove its detection, a CONTROL bit that
       inverts P0 on writes is added to the Interface.
     - plan text (Test) and the Interface's list of what parity does not
       find; no CONTROL bit was added
   * - P7
     - The row given for the path from the word count into PARITY_ERRORS
       (a prefix adder, 520 ps, 534 ps of spare) does not match run 34, in
       which bit 31 of PARITY_ERRORS is among the ten worst D pins of the
       control units, all under 100 ps at SS (the worst 76.8 ps). Either
       synthesis built another adder or the worst path starts elsewhere, and
       a metal change that joins the counter would be planned on about 450
       ps that is not there.
     - medium
     - The plan gives the routed path to bit 31 (start point, levels,
       slack) in place of the estimate, and the adder that synthesis built.
     - the plan's Added paths at SS, each row beside the routed layout's
       worst path and slack (run 34, added paths)
   * - P8
     - The plan keeps the return chain and the eviction paths at release
       1.4's timing because the RAM's output table is flat, yet in run 34
       the eviction data registers of ``fill_evict`` make up most of the ten
       worst D pins of the control units (under 100 ps), where release 1.1
       had only the counters' top bits and one scoreboard register. The
       clock report of the same run shows the skew up from 33.8 to 43.1 ps
       and the least insertion down from 237.8 to 231.9 ps, and neither is
       explained.
     - medium
     - The plan compares the paths from the RAMs into the eviction and
       return registers with release 1.4 on routed wires, and names the
       cause (capture clock, wire through the narrower channels, or the
       parity cells placed there).
     - the plan's Added paths at SS (paths out of the RAMs and into the
       output beat register against release 1.4) and Clock insertion (run
       34, added paths)
   * - P9
     - Figure slips. With the 5-bit count ``csr`` gains 43 flops and the
       patch 352 (the area table still gives 42 and 351), which is also the
       sink count's rise over stand-in A (14,408 against 14,056), while the
       351 given under Clock insertion is taken against release 1.4 with its
       two more spare flops. Every RAM reaching 0.30 um further east puts the
       array's east edge at 175.74 um, not 175.68 um, and release 1.4's
       parts (8 RAMs, 4 channels of 10.84 um, 3 gaps of 3.16 um) add up to
       119.72 um against the 119.77 um between its edges.
     - low
     - The area table reads 43 and 352 flops, the added sinks are counted
       against stand-in A, and the array's edges and widths are taken from
       the floorplan's DEF.
     - plan text (Area, Floorplan, Clock insertion), from the netlists,
       the routed DEFs and the clock reports (run 34, added paths)

Defect fixes
============

After the four defects of release 1.5.1 were fixed in the RTL, the changed
plan and Interface (Design plan, Read miss, Overflow list, Slot reservation,
Replacement, Modes and scan; Interface, Texture read and return, Registration,
L2 fill and eviction) were reviewed against the requirements alone, by a
review that had no part in writing them or the RTL. Worked through were the
slot counts against the 56 writer pins, the registration reserve of 3 and
``FREE_TARGET``, the fill queue (29 and 2 in flight against 32 entries), the
turns against a fragment that holds back its own writes, the pause against
flush, evictions and resets, the hold rule on the overflow list, and the hit
latency and the IDLE promise. Found consistent were the pin and pending peaks
(56 and 62), the bound of three registrations between two read misses, the
absence of a deadlock with the reading fragment holding back writes (at least
8 slots unpinned, and every read that holds a slot on the overflow list has a
replay coming), the bound on the pause (one walk of the overflow list after
the in-flight fills drain), the flush walk during a pause, the reset of the
new control state, and the bank arbiter's bound of 8 cycles. The rows below
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan said that the slotless misses are the next reads replayed
       from the overflow list. Reads that hold slots can stand ahead of them,
       so a pause that counted any replays could end on those reads, and a
       tile whose last write retires just after its fill could be replaced
       before the waiting miss of it is decided again.
     - medium
     - The pause counts only decisions of slotless misses, as the RTL did
       from the start, and the plan says so (Slot reservation).
     - the reference's check in every run that no read still waits at a
       later fill of its tile, and the ``overflow+refill`` run
   * - F2
     - A candidate kept for a read in the input buffer was offered again in
       every cycle, since the pick starts from the same place and takes clean
       tiles first. While replays held the lookup, no slot was freed at all,
       and with misses waiting ``rast_ready`` stayed low.
     - medium
     - A candidate kept for a buffered read is left out of the next pick
       (RTL, Replacement).
     - no run drives this case; the 12 runs pass with the change
   * - F3
     - The new replay and ordering rules were not model-checked.
     - medium
     - The message model holds the rules of release 1.5.1: holds on the
       overflow list, the queue of waiting misses, the turns, the pause and
       the guard for reads in the input buffer. It found one more case, a
       miss queued behind a waiting miss that then leaves by a hit, which
       nothing replayed. A waiting miss that hits or allocates now replays
       the overflow list (RTL, Overflow list).
     - ``make model`` (9 runs pass) and ``make model-faults`` (16 fault runs,
       5 of them for the new rules, each stopped with its failure); no bench
       test reaches the model's hang at full size (run 37)
   * - F4
     - Release 1.5.1 was not defined in the plan, and the Interface stated
       the new rules for every release, with release 1.6 said to keep release
       1.4's transfers.
     - medium
     - The plan has a section for the fixes, which release 1.6 carries, and
       the Interface marks the new rules with their release.
     - plan and Interface text
   * - F5
     - The Interface left out the version-table load queue among the
       conditions for a miss to allocate.
     - low
     - Added.
     - Interface text
   * - F6
     - The plan's text let the invariant checks start again when ``scan_en``
       falls after a second shift without a reset.
     - low
     - The text says that a rise of ``scan_en`` stops them until a core reset
       taken with ``scan_en`` low, as the RTL does.
     - the ``resets+shift`` run
   * - F7
     - A read that takes its slot through the allocation bypass neither finds
       nor allocates it, so by the text it held nothing. A registration was
       said to share the slot of any read miss of its tile in its cycle,
       although such a miss may now be refused.
     - low
     - The text says that the bypass read takes the slot and its hold, and
       that a registration shares the slot that a read miss allocates in the
       same cycle, both as the RTL does.
     - plan text
   * - F8
     - The Interface said that ``rast_ready`` rises again as writes retire
       and fills and evictions complete, the plan's Registration did not list
       the turn among the ready terms, and the turns of woken and overflow
       lists were not said to be by list.
     - low
     - The three texts are completed.
     - Interface and plan text

The review did not find that the overflow list lost the order of waiting
misses: a miss that failed its turn went to the tail while the next one
allocated, and new reads and reads of the last walk could be parked ahead of
older misses. The model keeps the misses in a queue of its own and so could
not show it. Releases 1.5.2 and 1.6.1 mend it (Design plan, Defect fixes),
and the bench's ``miss_order`` test covers it.
