==============================================
Waiting misses in order: test, fix and layouts
==============================================

Read misses that waited for a slot were not served in the order in which
they began to wait, so one miss could be passed without bound (releases
1.5.1 and 1.6). The bench got a test for the order, written from the
Interface by someone other than the author of the fix and seen to fail
before it. The fix went into ``eco/fixes.patch``, the parity patch was
rebased on it, and both derivatives were laid out anew as releases 1.5.2
and 1.6.1.

Cause
=====

In the RTL of releases 1.5.1 and 1.6 each replayed slotless miss was decided
alone. A miss that failed its turn (the fill count at 29, fewer than 4 slots
free, or no room in the load queue) went back to the tail of the overflow
list, and the next miss of the same walk allocated once one of those had
changed a cycle later. Two more paths broke the list's order: a new read
looked up between the records of a walk, or decided in the cycle in which the
list was taken, joined the next list ahead of the walk's misses, and a read
of the last walk still in the pipeline when the list was taken became the
first of the next list, ahead of older misses taken with this one.

The mend (Design plan, Read miss and Overflow list):

- Once a slotless miss of a walk goes back to the list, the slotless misses
  after it in the same walk go back too. The first record of each overflow
  walk carries a mark that ends the block.
- While misses wait, new reads stay in the input buffer from the moment the
  list is due until its last record has left for the lookup, and the list is
  not taken while a new read or a read of the last overflow walk is still to
  be decided.

It adds 4 registers, and synthesis of the compact copy went from 57,531
cells and 13,994 registers to 57,968 and 13,998 (parity copy: 59,660 and
14,348 to 59,670 and 14,352).

Test
====

``miss_order`` joins the ``overflow+refill`` run, so the bench keeps its 12
runs. A monitor at the ports charges each fill request to the oldest read of
its tile still out 8 edges later, unless a registration of the tile came
since its previous request. Its first part is the issue's burst: after a
core reset, reads of tiles 0 to 57 at version 0 on 58 edges in a row, with
the L2 taking every request at once and sending each fill 4 to 20 cycles
after it, with 0 to 2 idle cycles before each beat. Every fill request must
name the lowest tile not yet requested. Its second part is 30,000 cycles of
registrations and reads over all 2,048 tiles, each offered in 70% of cycles,
with the L2 taking requests in 80% of cycles and eviction beats in 80% and
5% in alternating phases of 1,000 cycles. No fill may be charged to a read
accepted before the read of an earlier charged fill, and when a fill is
charged, no older read of a tile never requested or registered since the
reset may still be out.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - copy
     - before (releases 1.5.1 and 1.6)
     - after
   * - compact, ``overflow+refill+miss_order``
     - ``MISMATCH cycle 51079: fill of tile 39 requested at edge 51079 ahead
       of tile 31, whose read was accepted earlier (edges 51033 and 51041)``
     - passes, fills of the burst requested from edge 51024 to 51507
   * - parity, ``overflow+refill+miss_order``
     - ``MISMATCH cycle 51409: fill of tile 37 requested at edge 51409 ahead
       of tile 32, whose read was accepted earlier (edges 51367 and 51372)``
     - passes
   * - compact, ``miss_order`` alone, seeds 1 to 8
     - fails on seeds 1 and 2, the only ones run (``fill of tile 32 requested
       at edge 286 ahead of tile 31``)
     - passes on all 8, and so does the parity copy
   * - compact, the stream part alone (a copy of the bench without the
       burst, not kept)
     - ``MISMATCH cycle 297: fill of tile 832 requested at edge 290 for a
       read accepted at edge 256, while the read miss of tile 339 accepted
       at edge 238 still waits for its fill``
     -

A run stops shortly after its first mismatch, so on the old RTL the burst
ends the committed run before the stream starts. The stream's check was
seen to fail on its own (last row) and on a first version of the fix,
which had only the walk's block and the two rules for new reads. On the
parity copy that version failed the stream on 6 of 8 seeds::

  MISMATCH cycle 61324: fill of tile 2040 requested at edge 61317 for a read accepted at edge 55262, while the read miss of tile 818 accepted at edge 54720 still waits for its fill

A monitor of the decision stage, inserted into a copy of the RTL for this
run and not kept, numbered each slotless miss when it first went to the list
and flagged any allocation while an older one waited. On the first version
it found the reads of the last walk that were parked after the list was
taken, which the rule on taking the list now covers. On the final RTL it
flagged none of 8,213 slotless allocations in 24 runs (the 12 bench runs,
six more seeds of ``random`` and of ``overflow+refill``), against 1,426 of
1,977 in the 14 runs on the RTL of release 1.5.1.

In the stream on the mended RTL, 528 to 545 of about 710 fill requests were
charged to a read on each of 9 seeds, and the longest wait from a read to
its charged fill was 25,744 to 27,309 edges. The L2's 5% eviction phases set
that wait: each miss waits for the misses ahead of it, with about 256 reads
out. The check bounds the order, not the wait in cycles.

Throughput and latency
======================

New reads wait in the input buffer during walks of the overflow list while
misses wait, and read throughput fell.

.. list-table::
   :header-rows: 1

   * - figure
     - compact, before
     - compact, after
     - parity, before
     - parity, after
   * - read and write quads a cycle (workload)
     - 0.947, 0.983
     - 0.928, 0.990
     - 0.947, 0.983
     - 0.928, 0.990
   * - one tile, read and write
     - 0.999, 1.000
     - 0.971, 1.000
     - 0.999, 1.000
     - 0.971, 1.000
   * - registration, write and read after a hold is released
     - 0.991, 0.974, 0.954
     - 0.987, 0.951, 0.948
     - 0.985, 0.914, 0.950
     - 0.979, 0.951, 0.921
   * - hit latency (cycles)
     - 6
     - 6
     - 6
     - 6

The workload run on four more seeds gave reads of 0.938 to 0.947 before and
0.928 to 0.942 after on the compact copy. The reads in the input buffer
waited in 78 cycles of the workload run, all before its one-tile phase, so
that phase's drop from 0.999 to 0.971 does not come from waits in it. Its
cause was not traced.

Layouts
=======

Both derivatives were synthesized from their patched copies and laid out
once with the settings of releases 1.5.1 and 1.6, through the whole flow.
Both routed clean at the first try.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timer, final, extracted)
     - compact
     - parity
   * - setup at SS
     - +42.3 ps
     - +58.5 ps
   * - hold, worst corner
     - +12.0 ps
     - +12.4 ps
   * - overflow at the gate, over the banks
     - 59, 0
     - 13, 0
   * - final DEF md5
     - 5ffd8a70
     - 2ea1596c

A make call for one of the release's own checks, given only the derivative's
layout folder, ran release 1.0's stages into that folder with release 1.0's
netlist and overwrote the compact layout after its sign-off. The check names
its folder only through the derivative's make wrapper. The folder's stage
files were deleted and ``make compact-final`` rebuilt them at the same thread
count, to the same final DEF (5ffd8a70) that the sign-off had read. The
clock insertion, strap share, equivalence and views of the compact layout
ran before the overwrite, and its image, hold cells and control-unit slack
were made again after the rebuild.

Sign-off
========

Each layout went through a whole sign-off with the record
(``signoff run signoff/dsfb_compact.toml -j 13 --record``, then
``dsfb_parity`` at ``-j 10`` beside the compact layout's own checks).

::

  SIGNOFF PASS dsfb_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first run on the parity derivative failed one check::

  FAIL  gatesim      23 of 24 items passed, 1083 s
          fail final/test=fill_evict+miss_slot: fails from seed1, seed2, seed3, ones: BENCH FAIL fill_evict+miss_slot: 1 mismatches, after: MISMATCH cycle 29964: STATUS.FLUSH_BUSY reads 0 before dirty tile 1411 was written back

The port transfers of the gate-level run and of the RTL run were the same
to the cycle up to the failure, and so were the register accesses and the
STATUS value read. The difference was in the bench. The L2 model and the
testbench react to the core clock in blocks of their own, and the
testbench's block sets the reference's edge, so the reference takes an
eviction's end one edge early when the L2's block runs first, which the
gate-level build did. Tile 1411's eviction ended at the very edge at which
the flush was requested (28273), so one order counted the write-back and
the other did not. The L2 model now sets the edge itself before it reports
a fill or a beat. A gate-level build of the same netlist with the mended
bench passed the run from three start states, and the RTL runs gave the
same figures as before. The race is in release 1.0's bench too, which stays
frozen. The second run on the parity derivative, with the mended bench::

  SIGNOFF PASS dsfb_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The compact derivative's run had the bench before the mend. Its stimulus and
figures are the same with the mend, and the release run (run 40) signs off
both with it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.2
     - release 1.6.1
   * - setup at SS, func and shift
     - +51.1 ps, +4.45 ns
     - +66.5 ps, +4.48 ns
   * - hold at SS, TT and FF
     - +30.2, +18.5, +12.0 ps
     - +31.2, +19.3, +12.2 ps
   * - power at SS on the workload (estimate)
     - 140.6 mW
     - 143.1 mW
   * - drop at SS, VDD and VSS
     - 2.80%, 2.80%
     - 2.88%, 2.81%
   * - standard-cell area, placed cells
     - 11,295 um2, 73,787
     - 11,713 um2, 76,258
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.76%
     - 100%, 99.77%
   * - drc windows drawn by the run, all clean
     - 59 of 294
     - 77 of 384
   * - flipped bits, injected and missed
     -
     - 544, 0
   * - clock insertion, worst sink (own check)
     - 257.8 ps, 14,069 sinks
     - 273.4 ps, 14,447 sinks
   * - SLVT share (own check)
     - 9.8% of 73,787
     - 5.2% of 76,258
   * - M7 and M6 strap shares (own check)
     - 18.0%, 3.6%
     - 18.3%, 4.0%
   * - starting utilization (own check)
     - 63.0%
     - 52.0%
   * - hold cells (flow's hold repair)
     - 5,305
     - 5,395
   * - worst port, timing model against flat
     - 0.86 ps
     - 0.36 ps
   * - control D pins under 100 ps of setup slack
     - 2, worst 63.0 ps
     - 12, worst 58.5 ps

Every own check passed on both layouts: scan shift through the 16 chains
(14,108 and 14,488 flops), the four-state reset check on the routed netlists
and on the generic netlists of the RTL, the synthesis index check, the pin
order and pin shape checks, and the abstracts' and timing models' checks.
The parity derivative's abstract has release 1.0's outline and 1,019 pins.
Both routed netlists were proved equivalent to their patched RTL as
synthesized, and the chip trial routed 1,017 of 1,017 pins in R0, MX, MY and
R180 on both. The VDD drop of release 1.6.1 rose from 2.79% to 2.88%, with
the same power, and was not traced further.

Mutants
=======

The draw over all modules left four survivors on the compact copy, one more
than on release 1.5.1, and the control draw the same two::

  note: survivor 23 (all): ../../var/cache/dsfb-build/compact/src/rtl/cache_bank.sv:98: the value after 'if (!reset_n) begin' inverted, in the logic of g_bank[0].u_bank.age

Survivors 4, 9 and 26 are release 1.5's (run 15), and 94 and 96 the two
control terms of run 18. Survivor 23 is new to the draw, which follows the
netlist. A copy of the RTL with bank 0's ages reset to 7 passed all 12 runs
on the bench of release 1.5.1 as well as on the new one, so it is not one
that the earlier bench caught. An age matters only while its requester asks
for the bank, and every age is cleared at the first edge after a core reset
at which its requester is idle. No requester of a bank (fill beat, eviction
read, write buffer) can ask in that cycle, since their queues are reset with
the bank and the ports stay closed through the version-table clear. The
port traces of the mutant and of the RTL (``+verbose``) were the same in all
12 runs. No test can catch it at the ports, so none was added, and the draw
over all modules stands at 26 of 30 (86.7%, bar 85%).
