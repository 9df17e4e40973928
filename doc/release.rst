=============
Release notes
=============

Releases 1.5.2 and 1.6.1
========================

Release 1.5.2 is release 1.5.1 with a fifth defect of the RTL fixed, laid
out anew in release 1.5's slot, and release 1.6.1 is release 1.6 with the
same fix, laid out anew on release 1.4's die. Both are commit 29e81cd and
replace releases 1.5.1 and 1.6, which rebuild at 6c1a905. Releases 1.0 to
1.5 are unchanged.

The fix
-------

Read misses that waited for a slot were not served in the order in which
they began to wait. A replayed miss that failed its turn went to the tail of
the overflow list while the next miss of the walk allocated, and a new read
decided during a walk, or a read of the last walk decided after the list was
taken, went ahead of older misses, so under a stream of misses one could be
passed without bound. A walk now stops allocating at the first slotless miss
that goes back to the list. While misses wait, new reads stay in the input
buffer while the list is due or walked, and the list is not taken until the
reads ahead of it are decided (Design plan, Defect fixes, Read miss and
Overflow list). The fix is in ``eco/fixes.patch`` with the other four, and
the parity patch applies after it as before.

Test: ``miss_order``, in the ``overflow+refill+miss_order`` run. After a
reset, 58 misses in a row must request their fills in tile order, and in a
30,000-cycle stream of registrations and reads over every tile no fill may
go to a read accepted before one already served, nor pass a read miss whose
tile was never requested. It fails on releases 1.5.1 and 1.6 and passes on
both new releases (run 39).

For the chip, read misses now request their fills in the order in which
their reads were accepted, and ``tex_req_ready`` is low a few cycles more
while misses wait (Integration notes).

The layouts
-----------

Both layouts keep their release's settings and were made once each, by a
new run from the synthesized RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.2
     - release 1.5.1
     - release 1.6.1
     - release 1.6
   * - die
     - 207.36 x 138.24 um, 28,665 um2
     - same
     - 231.12 x 155.52 um, 35,944 um2
     - same
   * - synthesized cells, registers
     - 57,968, 13,998
     - 57,531, 13,994
     - 59,670, 14,352
     - 59,660, 14,348
   * - standard-cell area, placed cells
     - 11,295 um2, 73,787
     - 11,316 um2, 73,626
     - 11,713 um2, 76,258
     - 11,738 um2, 76,599
   * - hold cells (flow's hold repair)
     - 5,305
     - 5,051
     - 5,395
     - 5,248
   * - setup at SS (func, shift)
     - +51.1 ps, +4.45 ns
     - +66.8 ps, +4.43 ns
     - +66.5 ps, +4.48 ns
     - +31.7 ps, +4.44 ns
   * - hold at SS, TT and FF
     - +30.2, +18.5, +12.0 ps
     - +32.6, +19.6, +12.1 ps
     - +31.2, +19.3, +12.2 ps
     - +35.9, +19.7, +11.9 ps
   * - clock insertion, worst sink
     - 257.8 ps
     - 262.7 ps
     - 273.4 ps
     - 266.8 ps
   * - SLVT share
     - 9.8%
     - 6.3%
     - 5.2%
     - 3.9%
   * - power at SS on the workload (estimate)
     - 140.6 mW
     - 140.4 mW
     - 143.1 mW
     - 143.1 mW
   * - static drop at SS, VDD and VSS
     - 2.80% and 2.80%
     - 2.80% and 2.80%
     - 2.88% and 2.81%
     - 2.79% and 2.81%
   * - M7 and M6 strap shares
     - 18.0% and 3.6%
     - 18.0% and 3.6%
     - 18.3% and 4.0%
     - 18.3% and 4.0%
   * - read and write throughput on the workload
     - 0.928 and 0.990
     - 0.947 and 0.983
     - 0.928 and 0.990
     - 0.947 and 0.983
   * - registration, write and read after a hold is released
     - 0.987, 0.951, 0.948
     - 0.991, 0.974, 0.954
     - 0.979, 0.951, 0.921
     - 0.985, 0.914, 0.950
   * - mutants over all modules, in control logic
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.76%
     - 100%, 99.76%
     - 100%, 99.77%
     - 100%, 99.77%
   * - worst port difference, timing model against flat
     - 0.86 ps
     - 0.36 ps
     - 0.36 ps
     - 0.59 ps
   * - final DEF md5
     - 5ffd8a70
     - 39618f98
     - 2ea1596c
     - 4bb46aba

The figures are the sign-off's of run 39, but the synthesized and hold
cells, which are the synthesis's and the flow's, and the insertion, shares,
SLVT share and model differences, which are the project's own checks.
The figures of releases 1.5.1 and 1.6 are from run 38.

Release run
-----------

From a clean clone of 29e81cd beside the locked limits, with an empty build
folder and home, one unbroken ``make signoff`` (3,432 s) rebuilt release 1.0
and both releases (final DEF md5 f3f6c857, 5ffd8a70 and 2ea1596c, those of
run 39), wrote release 1.0's views, and ended SIGNOFF PASS under the release
bars on ``dsfb_compact`` and ``dsfb_parity``, 30 checks passed each, with the
record check within 2% of run 39's rows, every own check and view check
passing, the synthesis index, pin order and pin shape checks passing, and
the abstract of release 1.6.1 equal in outline and pins to release 1.0's.
``make check-cases`` then rejected all 92 bad inputs. ``signoff/pending``
holds no open row (run 40).

Known limits of releases 1.5.2 and 1.6.1
----------------------------------------

The limits of releases 1.5.1 and 1.6 below stand, with these changes:

- A read miss still has no bound in cycles. The bench holds the order of
  the misses' fills, and in its stream of misses one waited up to 27,309
  edges behind the misses ahead of it.
- Read throughput on the workload is 0.928 against 0.947. New reads waited
  in the input buffer during walks of the overflow list in 78 cycles of that
  run, and its one-tile phase reads 0.971 against 0.999 with no such wait in
  it. Neither drop was traced further.
- Six mutants survive on each copy, the five of earlier releases and the
  reset value of bank 0's arbiter ages, which gives the same port transfers
  in every bench run (run 39). The draw over all modules stands at 86.7%.
- Release 1.6.1's control units have 12 D pins under the spares' 100 ps of
  setup slack, the worst 58.5 ps (release 1.6: 30, the worst 34.4 ps).
- The drop is 2.80% on release 1.5.2 and 2.88% on release 1.6.1 (VDD), 0.12
  points under the limit, fed along every M7 strap.
- Seeded drc draws beyond the whole sign-off run's own windows were not made
  on these layouts: 59 of release 1.5.2's 294 windows and 77 of release
  1.6.1's 384 were drawn, all clean.

Releases 1.5.1 and 1.6
======================

Release 1.5.1 is release 1.5 with four defects of the RTL fixed, laid out
anew in release 1.5's slot. Release 1.6 is the parity derivative, on the same
fixed RTL, laid out anew on release 1.4's die. Both are commit 6c1a905.
Releases 1.0 to 1.5 are unchanged and rebuild at their own commits.

The fixes
---------

The fixes are one patch, ``eco/fixes.patch``, applied to a copy of the frozen
RTL and bench after the freeze and hold patches and before the parity patch
(Design plan, Defect fixes). Each defect has a test in the project's bench or
X check that fails without the fix (run 37).

- A read miss starved by registrations. Registrations of new tiles took every
  slot that the replacement freed, and a miss, which needs 4 free, waited for
  as long as the rasterizer sent new tiles. A miss that finds no slot now
  waits on the overflow list, later misses queue behind it, and registrations
  and read misses take turns for the freed slots, with ``rast_ready`` held low
  after a registration's allocation until a read miss has allocated. Test:
  ``fill_evict+miss_slot``.
- Reads on the overflow list losing their slot. A read that moved to the
  overflow list, or a miss that found no slot, held nothing on its tile, which
  could then be replaced before the replay and filled again. Reads keep their
  holds until they read the bank, a fill completion pauses the replacement
  until the misses waiting without a slot have been decided again, and a tile
  named by a read still in the input buffer is kept. Tests: the reference's
  refill check in every run and ``overflow+refill``.
- The bank arbiter's signed index. The aged requesters were indexed with a
  size cast of a signed sum, so the write requester named no entry and
  synthesis tied its grant off: an aged or full write buffer never owned its
  bank in the netlist. The index is unsigned, as is the eviction queue's,
  which was built the same way, and ``make compact-synth-warnings`` holds the
  synthesis log free of such selects. Test: the X check's bench now drives an
  aged write buffer, run on a generic netlist of the RTL (``make
  compact-xcheck-generic``).
- Invariant checks in shift. The RTL's assertions judged the state that scan
  shift leaves. They stop when ``scan_en`` rises and start again after a core
  reset taken with ``scan_en`` low. Test: ``resets+shift``.

The changed plan had the project's design review, 8 findings (Design review,
Defect fixes), and the message model was extended to the new slot rules. It
found one more hang, a miss queued behind a waiting miss that leaves by a
hit, and a waiting miss that hits or allocates now replays the overflow list.

The layouts
-----------

Both layouts keep their release's settings. Release 1.5.1 routes every net
again after the repair on global routes, since the incremental route left 2
tracks of overflow over bank 0 (run 37).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.5
     - release 1.6
   * - die
     - 207.36 x 138.24 um, 28,665 um2
     - same
     - 231.12 x 155.52 um, 35,944 um2
   * - synthesized cells, registers
     - 57,531, 13,994
     - 58,961, 13,959
     - 59,660, 14,348
   * - standard-cell area, placed cells
     - 11,316 um2, 73,626
     - 11,272 um2, 74,221
     - 11,738 um2, 76,599
   * - hold cells (flow's hold repair)
     - 5,051
     - 5,155
     - 5,248
   * - setup at SS (func, shift)
     - +66.8 ps, +4.43 ns
     - +34.7 ps, +4.44 ns
     - +31.7 ps, +4.44 ns
   * - hold at SS, TT and FF
     - +32.6, +19.6, +12.1 ps
     - +33.8, +18.7, +11.7 ps
     - +35.9, +19.7, +11.9 ps
   * - clock insertion, worst sink
     - 262.7 ps
     - 255.1 ps
     - 266.8 ps
   * - SLVT share
     - 6.3%
     - 3.3%
     - 3.9%
   * - power at SS on the workload (estimate)
     - 140.4 mW
     - 140.3 mW
     - 143.1 mW
   * - static drop at SS, VDD and VSS
     - 2.80% and 2.80%
     - 2.80% and 2.80%
     - 2.79% and 2.81%
   * - M7 and M6 strap shares
     - 18.0% and 3.6%
     - 18.0% and 3.6%
     - 18.3% and 4.0%
   * - read and write throughput on the workload
     - 0.947 and 0.983
     - 0.948 and 0.989
     - 0.947 and 0.983
   * - registration, write and read after a hold is released
     - 0.991, 0.974, 0.954
     - 0.988, 0.979, 0.943
     - 0.985, 0.914, 0.950
   * - mutants over all modules, in control logic
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - worst port difference, timing model against flat
     - 0.36 ps
     - 0.55 ps
     - 0.59 ps
   * - final DEF md5
     - 39618f98
     - 2335004f
     - 4bb46aba

The figures are the sign-off's of run 38, but the synthesized and hold
cells, which are the synthesis's and the flow's, and the insertion, shares
and model differences, which are the project's own checks. Release 1.5's are
from run 33.

Release run
-----------

From a clean clone of 6c1a905 beside the locked limits, with an empty build
folder and home, one unbroken ``make signoff`` (2,736 s) rebuilt release 1.0
and both releases (final DEF md5 f3f6c857, 39618f98 and 4bb46aba), wrote
release 1.0's views, and ended SIGNOFF PASS under the release bars on
``dsfb_compact`` and ``dsfb_parity``, 30 checks passed each, with every own
check and view check passing, the synthesis index, pin order and pin shape
checks passing, and the abstract of release 1.6 equal in outline and pins to
release 1.0's. ``make check-cases`` then rejected all 92 bad inputs. ``signoff/pending`` holds no open row (run 38).

Known limits of releases 1.5.1 and 1.6
--------------------------------------

Release 1.5's limits stand for release 1.5.1, and release 1.4's for release
1.6. These are added:

- A read miss has no bound in cycles (Interface, Latency and throughput).
  While misses wait for slots, registrations of new tiles get fewer slots,
  so ``rast_ready`` is low more often under read misses.
- The drop is 2.80% on release 1.5.1 and 2.81% on release 1.6, and both rest
  on every M7 strap being fed along its length.
- Seeded drc draws beyond the whole sign-off run's own windows were not made
  on these layouts: 59 of release 1.5.1's 294 windows and 77 of release
  1.6's 384 were drawn, all clean.
- The model's hang of a miss queued behind a waiting miss has no bench test,
  and no two-state bench test fails on the old bank arbiter's netlist (run
  37).
- Release 1.6's control units have 30 D pins under the spares' 100 ps of
  setup slack, the worst 34.4 ps at a counter's top bit, and its parity trees
  are not reached by scan.

Release 1.5
===========

Release 1.5 is commit 227ec87. It is release 1.4's function laid out
anew at 900 MHz on a die of 207.36 x 138.24 um, 28,665 um2 against the
28,755 um2 of the chip's cost-down slot and 80% of the die of releases 1.0 to
1.4, with the same ports on the same edges in the same order. Releases 1.0 to
1.4 are unchanged (final DEF md5 f3f6c857, a5ac7a94, 34ae3a33, 32f62008 and
86dde875).

The derivative
--------------

- The netlist is ECO 2's patched copy as synthesized, with full scan and
  clock gating and the same constraints, laid out in ``build/compact`` with
  ``flow/settings_compact.tcl`` (Design plan, Compact derivative). Every
  setting that differs from release 1.0's is in that file, so releases 1.0 to
  1.4 rebuild byte for byte.
- The floorplan keeps release 1.0's arrangement. Its version table's two
  pairs stand 30.7 um further apart and its north band is 3.4 um, so that the
  die's centre line is open over the south band, and the placer caps the
  cell density in the macro channels and over the version table (run 32).
- Every other supply stack on the register files is kept, as on the tile
  cache, and each has three cuts from M6 to M7, so that M6 over the version
  table stays open and the drop stays under 3%.
- The hold repair keeps 10 ps before routing and in the ECO, and uses the
  kit's LVT HB delay cells, which the dont-use list barred: 5,155 hold cells
  and 327.7 um2 against release 1.4's 6,991 and 567.9 um2.
- 55 groups of spare cells as in release 1.3. Each group's NAND2 spares have
  their inputs on its TIEHI, so the TIEHI's first use adds no cell (run 29).
- The plan had the project's design review, 14 findings (Design review,
  Compact derivative).

The layout
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - die
     - 207.36 x 138.24 um, 28,665 um2
     - 231.12 x 155.52 um, 35,944 um2
   * - core, starting and final utilization
     - 203.04 x 133.92 um, 63.1% and 68.3%
     - 226.80 x 151.20 um, 49.7% and 54.9%
   * - standard-cell area, cells
     - 11,272 um2, 74,221
     - 11,508 um2, 74,216
   * - hold cells
     - 5,155, 327.7 um2 (HB cells)
     - 6,991, 567.9 um2 (buffers)
   * - setup at SS (func, shift)
     - +34.7 ps, +4.44 ns
     - +37.1 ps, +4.51 ns
   * - hold at SS, TT and FF
     - +33.8, +18.7, +11.7 ps
     - +31.2, +21.6, +13.3 ps
   * - clock insertion, worst sink
     - 255.1 ps
     - 271.7 ps
   * - power at SS on the workload (estimate)
     - 140.3 mW
     - 141.1 mW
   * - static drop at SS, VDD and VSS
     - 2.80% and 2.80%
     - 2.22% and 1.98%
   * - M7 and M6 strap shares
     - 18.0% and 3.6%
     - 18.3% and 4.0%
   * - worst port difference, timing model against flat
     - 0.55 ps
     - 0.33 ps
   * - final DEF md5
     - 2335004f
     - 86dde875

The figures are the sign-off's of run 33, but the cells, utilization and hold
cells, which are run 32's, and the insertion, which is the project's own
check.

DRC windows
-----------

The sign-off's drc check draws 59 of the derivative's 294 windows in a run.
On the kept layout 67 draws, every one clean, checked 279 windows (94.9%) at
least once: the whole sign-off run that wrote the record rows (seed 0) and
seeds 1 to 40 and 61 to 86, with ``make drc-coverage BUILD=build/compact
DRC_CONFIG=signoff/dsfb_compact.toml``. That is one window short of the 95%
asked for (280). The last 20 draws added 3 windows between them. Five more
draws (seeds 42, 87, 88, 90 and 91) stopped when the disk filled and are not
counted. The 15 windows never drawn lie over macros, 11 of them in the two
columns over the back-to-back pairs of banks 1 and 2 and of banks 2 and 3,
and the rest over other bank and ordering-queue macros, where the draw's
weight by signal wires is least.

Later draws on the same layout (DEF md5 2335004f) redrew the six seeds that
had stopped or left no report (41, 42 and 87 to 89, and 90 and 91, which had
no folder) and added seeds 92 to 96, each recorded and its folder deleted
once its windows were counted (``make drc-coverage``, 495 to 579 s a draw at
three cores). Seed 95 drew window (7, 8), which brought the count to 280 of
294 (95.2%) over 79 clean draws, seed 0 and seeds 1 to 42 and 61 to 96. The
14 windows never drawn lie over the macros named above.

An earlier layout of the derivative (run 32, A10) failed the first seeded
draw on V6 spacing in the register files' stacks, a fault in 265 stacks that
the whole sign-off's own 59 windows had not hit. The kept layout's stacks
were drawn clean in the version table's windows.

Release run
-----------

From a clean clone of 227ec87 beside the locked limits, with an empty build
folder and home, one unbroken ``make signoff`` rebuilt the six layouts (final
DEF md5 f3f6c857, a5ac7a94, 34ae3a33, 32f62008, 86dde875 and 2335004f) and
every configuration ended SIGNOFF PASS under the release bars: ``dsfb`` 29
passed, ``dsfb_eco1``, ``dsfb_1g``, ``dsfb_spare``, ``dsfb_eco2`` and
``dsfb_compact`` 30 passed each, with every own check and view check passing,
the register places' and pin order's checks passing and the abstract of
release 1.4 equal to release 1.3's. ``make views`` wrote release 1.0's views,
whose checks passed, and ``make check-cases`` saw all 74 bad inputs rejected.
``signoff/pending`` holds no open row (run 33).

Known limits of release 1.5
---------------------------

Release 1.4's limits stand. The derivative adds these:

- The requirements' 50% starting utilization cannot hold in the slot; the
  derivative starts at 63.1% and ends at 68.3%, and the sign-off holds its
  die to the slot.
- The drop is 2.80% against the 3% limit, with less margin than release
  1.4's 2.22%, and rests on every M7 strap being fed along its length.
  Openings every 15.36 um along the straps, which served release 1.0, give
  3.23% on VSS (Integration notes, Release 1.5).
- Hold at FF is kept at 10 ps in the flow, not 15, so the chip keeps 2 to 4
  ps of the block's hold after flat timing and must time the ports' hold
  again (Integration notes, Release 1.5).
- The control units have 40 D pins under 100 ps of setup slack (release 1.1:
  17), so a change at one of them needs a spare nearer than the plan's 25 um.
- The ECO added 3,199 hold cells on extracted wires, more than the hold study
  foretold, which did not time an ECO round.
- The global router's setup on the derivative moved by up to 40 ps between
  attempts that differ in one small setting; the gate before detailed routing
  is -40 ps, from two attempts that gained 75 and 77 ps in detailed routing.

Release 1.4
===========

Release 1.4 is commit 07eeccc. It is release 1.3 with ECO 2, which adds
CONTROL.HOLD: while it is 1 no registration is accepted, so that software
can drain the block and write a complete surface back to the L2 (Interface,
Registers, Registration hold). The change is made in metal alone on release
1.3's routed database, from the spare cells placed there, and is the first
use of that base. Releases 1.0 to 1.3 are unchanged (final DEF md5 f3f6c857,
a5ac7a94, 34ae3a33 and 32f62008).

The change
----------

- The RTL and bench change is ``eco/hold.patch``, applied by make to a copy
  after ECO 1's patch. ``csr`` gets one register, loaded from bit 2 of every
  CONTROL write and held at 0 while INIT_DONE is 0, read back in bit 2, and
  ``rast_ingress`` takes it as one more term of the registered ready. A write
  that sets HOLD at edge E lets registrations be accepted at E and E+1 and
  none later. A CONTROL write replayed over a core reset is applied during
  the version-table clear, so it cannot set HOLD.
- Before the patch, the Interface change and the plan had a design review by
  a reviewer who had no part in them. Its 18 findings, with their failing
  cases, fixes and the tests that cover them, are in the Design review
  (Registration hold). The largest changes that followed: HOLD held at 0
  until INIT_DONE rises (the replay could otherwise hold the rasterizer
  after a reset that the driver did not make), slack on routed wires as the
  pass criterion of the new paths, and the change's own sign-off
  configuration, whose equivalence check shows that the nets found are the
  right ones.
- The bench's ``+test=freeze+hold`` covers a hold set in mid-traffic with
  ``rast_valid`` high, the drain to IDLE, the write-back sequence with the L2
  compared with the model, the release with the throughput back at 0.988
  registrations, 0.979 write and 0.943 read quads a cycle, each reset alone
  and both with HOLD set, an access right after each reset, and the replay
  (39 reset offsets, 17 of them replays). ``make eco2-mutants`` catches 11 of
  11 mutants of the new logic.

The layout
----------

``flow/eco2_edit.tcl`` and ``flow/eco2_final.tcl`` run on release 1.3's
routed database (run 29). The edit finds release 1.3's nets from named
registers: FREEZE's CONTROL write strobe and its address term, write data
bit 2, the read value of CONTROL bit 2, ``rast_ready``'s next state and
INIT_DONE inverted. It rewires 7 spares, takes the wires off the 15 nets
whose pins changed (9 routed, 6 new) and routes them again, incrementally,
with no violation left.

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - distance from the logic it joined
   * - register (HOLD, inverted on QN)
     - ``spare_g03_flop_0``
     - 87.8 um through the ready gate (the ready register is 80 um away)
   * - write strobe
     - ``spare_g03_inv_0``
     - 20.3 um
   * - next state
     - ``spare_g03_ao_0``
     - 19.6 um
   * - reset gate (INIT_DONE)
     - ``spare_g03_nor2_0``
     - 18.3 um
   * - read-back select
     - ``spare_g03_nor2_1``
     - 17.8 um
   * - read-back OR
     - ``spare_g03_ao_1``
     - 12.2 um
   * - ready gate
     - ``spare_g25_ao_0``
     - 9.5 um

The new paths, timed on the routed wires by the router's timer, against
release 1.3 at the same endpoints:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
     - cost at SS and FF
   * - ``ready_next`` through the ready gate to ``rast_ready``
     - +20.6 ps
     - +65.1 ps
     - 48.1 and 25.4 ps
   * - HOLD to ``rast_ready``
     - +831.5 ps
     - +65.8 ps
     - new
   * - read value through the read-back OR
     - +604.0 ps
     - +69.0 ps
     - 45.4 and 23.9 ps
   * - HOLD to the read-back register
     - +805.6 ps
     - +76.6 ps
     - new
   * - CONTROL write to HOLD
     - +703.2 ps
     - +75.9 ps
     - new

The plan (Spare cells, Reach and spacing) allows a spare 100 ps of setup at
SS, derived on wires estimated from placement. On the routed wires the two
spares placed into existing paths cost 48.1 ps (ready gate, 9.5 um) and 45.4
ps (read-back OR, 12.2 um) at SS, about half of that figure at their
distance. ``rast_ready``'s input kept 68.7 ps before the change, less than
the plan's 100 ps, and keeps +20.6 ps (+37.1 ps in the sign-off's timer,
where it is now the block's worst setup path).

Figures against release 1.3 (run 29; the README's target table has the
rest):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS (sign-off)
     - +44.1 ps
     - +37.1 ps, ``rast_ready``'s input
   * - hold at SS, TT and FF
     - +31.1, +21.6, +13.3 ps
     - +31.2, +21.6, +13.3 ps
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted (sign-off)
     -
     - 15
   * - power at SS on the workload (estimate)
     - 141.1 mW
     - 141.1 mW
   * - static drop at SS, VDD and VSS
     - 2.22% and 1.98%
     - 2.22% and 1.98%
   * - worst port difference, timing model against flat
     - 0.33 ps
     - 0.33 ps

The sign-off counted a TIEHI spare whose only pin was open in release 1.3 as
a cell added once the first layout used it as a constant (cells_added 1
against the goal of 0, run 29). The read-back OR now ties each input pair of
its AO22 to one net and needs no constant, so every spare used had a pin on a
net before the change.

DRC windows
-----------

The sign-off's drc check draws 77 of the die's 384 windows in a run. On
ECO 2's layout 72 draws, every one clean, checked 369 windows (96.1%) at
least once: the whole sign-off of the release run (seed 0) and seeds 1 to
39, 61 to 76, 91 to 103 and 121 to 123 run alone with ``make drc-coverage``.
The 13 windows that hold a wire of a rerouted net were all drawn (run 29).
The 15 windows never drawn lie at the die's edges and beside the macros.

Release run
-----------

From a clean clone beside the locked limits, with an empty build folder and
home, ``make signoff`` rebuilt the five layouts (final DEF md5 f3f6c857,
a5ac7a94, 34ae3a33, 32f62008 and 86dde875) and every configuration ended
SIGNOFF PASS under the release bars: ``dsfb`` 29 passed, ``dsfb_eco1``,
``dsfb_1g``, ``dsfb_spare`` and ``dsfb_eco2`` 30 passed each, with every own
check and view check passing and the abstract of release 1.4 equal to
release 1.3's. ``make views`` wrote release 1.0's views, whose checks passed,
and ``make check-cases`` saw every bad input rejected. ``signoff/pending``
holds no open row. After release 1.0's sign-off, the recipe of ``make
signoff`` was ended by a ``pkill -f`` meant for a stray make of the own
checks, whose pattern also matched the recipe's shell, and its remaining
steps were run one by one with the same commands; run 31 gives what ran.

Known limits of release 1.4
---------------------------

Release 1.3's limits stand, but for the first, which this release answers
for two spares. ECO 2 adds these:

- The spares left still reach every standard cell within 24.1 um for every
  kind. The spare check on the ECO's layout reports that reach and does not
  judge it, since a later change may use up a kind in one place.
- The bench sees the edge at which a CONTROL write is applied only within
  the register crossing's window, so it checks the hold's first edge to one
  edge of margin, and its replay case fails a design that never replays,
  which the Interface allows.
- The replay of a CONTROL write over a core reset still sets FREEZE, as in
  release 1.1.
- Software for earlier releases that writes ones above bit 1 of CONTROL now
  sets HOLD (Integration notes, Release 1.4).

Release 1.3
===========

Release 1.3 is commit 5245515. It is release 1.1's function, and the
netlist that release 1.1 was synthesized to, laid out anew at 900 MHz on
release 1.1's floorplan with spare cells in its base layers, so that a later
fix of a register or of control logic can be made in metal alone. It changes
no function, and releases 1.0, 1.1 and 1.2 are unchanged (final DEF md5
f3f6c857, a5ac7a94 and 34ae3a33).

The spare plan
--------------

The Design plan (Spare cells) derives the plan from release 1.1 (run 27):

- A group holds 2 scan flops, 3 AO22, 3 inverters, 3 NOR2, 2 OA22, 2 NAND2,
  one XOR2, one BUFx2 and one TIELO and TIEHI, 19 cells and 2.32 um2. The mix
  follows the functions of the control units' register cones (AND-OR 35%,
  inverters 25%, OR-AND 17%, NOR 12%, NAND 11%), sized for a change of up
  to two registers with a reset gate each. ECO 1's change (one register, 20
  gates) fits two neighbouring groups.
- Every standard cell lies within 25 um (Manhattan) of a spare of each kind.
  At 25 um a spare put into a control path costs at most 93 ps of setup
  slack at SS, and 99.6% of the control units' D pins have 100 ps or more.
- 69 groups stand on a staggered grid over the rows, the pin channels
  between the macro columns included, with macros, halos and blockages found
  by query. They take 1,311 cells and 160.0 um2, 1.77% of the cells and
  1.39% of the cell area. The measured worst distance is 24.1 um.
- Every spare input is on its group's TIELO, gate outputs are open, and the
  spare flops are clocked from ``clk`` from the first tree and sit in the
  scan chains. Every spare is fixed and marked do-not-touch and named
  ``spare_gNN_KIND_K``. A spare flop gets a reset through its group's NOR2,
  from the core's synchronized reset.
- ``make check-spares-placed`` (CI) and ``make check-spares-final`` (``make
  signoff``) check the plan on the layout. ``make check-spares-cases`` shows
  them rejecting eleven bad inputs.

The layout
----------

Placed from nothing, release 1.1's netlist spread the tag store along the
whole south band and overflowed 466 to 606 tracks over the version-table
macros after the tree, with or without spares. Global placement of the
stepping starts from release 1.1's register places, and the layout routes
clean (138 tracks of overflow before detailed routing, none over the banks).
The ECO stage on the routed database gives 8 ports whose buffer repair had
folded into logic or moved away a buffer of their own beside the pin. Every
port of the stepping's timing models is then within 0.33 ps of flat timing.

Figures against release 1.1 (run 27):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.3
   * - setup at SS
     - +38.8 ps
     - +44.1 ps
   * - hold at SS, TT and FF
     - +32.8, +20.2, +11.0 ps
     - +31.1, +21.6, +13.3 ps
   * - clock insertion at SS, worst sink
     - 273.2 ps
     - 271.7 ps
   * - standard cells, placed
     - 73,469, 11,362.6 um2
     - 74,216, 11,507.7 um2
   * - power at SS on the workload (estimate)
     - 141.0 mW
     - 141.1 mW
   * - static drop at SS, VDD and VSS
     - 2.24% and 2.02%
     - 2.22% and 1.98%
   * - hold buffers
     - 6,160
     - 6,991
   * - worst port difference, timing model against flat
     - 3.27 ps (``rast_data[17]``)
     - 0.33 ps

Release run
-----------

From a clean clone of 5245515 beside the locked limits, with an empty build
folder and home, ``make signoff`` rebuilt the four layouts (final DEF md5
f3f6c857, a5ac7a94, 34ae3a33 and 32f62008) and ended SIGNOFF PASS under the
release bars: ``dsfb`` 29 passed, ``dsfb_eco1``, ``dsfb_1g`` and
``dsfb_spare`` 30 passed each, with every own check and view check passing.
``make views`` wrote release 1.0's views, whose checks passed, and ``make
check-cases`` saw every bad input rejected, the spare check's eleven among
them. ``signoff/pending`` holds no open row. The run took 6,883 s on the
15-core machine with the sign-off at ``-j 8`` (run 28).

Known limits of release 1.3
---------------------------

Release 1.1's limits stand. The stepping adds these:

- No metal-only change has been made on this base yet, so the reach and the
  mix rest on the plan's figures. The reach was timed on wires estimated
  from placement.
- The 17 control D pins with less than 100 ps of setup slack (the top bits
  of the event counters and one scoreboard register) cannot take a spare in
  their path at the plan's distance without a miss.
- The scan chains are new: patterns of releases 1.1 and 1.2 do not apply,
  and the 138 spare flops lengthen the core chains.
- The layout depends on release 1.1's routed layout, whose register places
  start its global placement.
- The drc check of the stepping drew the sign-off's own 77 of 384 windows;
  no seeded campaign was run on it.

Release 1.2.1
=============

Release 1.2.1 is commit 4f3ca30. It changes no layout: the final DEFs of
the three releases are those of release 1.2 (md5 f3f6c857 for release 1.0,
a5ac7a94 for release 1.1, 34ae3a33 for the grade). It replaces the timing
models of all three releases, which were optimistic on a few arcs, and it
extends the grade's drc window campaign to the campaign's 95%.

The timing models
-----------------

Cause. The router's model writer keeps, for each port and data edge, the
worst of the paths that its own search finds, and that search does not
follow a cell arc whose start is an output pin. ASAP7's full adder (FAx1)
has such an arc, from its carry output CON into its sum output SN, and flat
timing follows it. Behind ``l2_evict_ready`` the worst setup path at FF
runs through the adder ``_096359_`` from CON into SN to ``u_fill.eq_count[1]``
(59.79 ps of setup at the first index point); the writer found the next
one, to ``u_fill.eq_count[2]``, which leaves CON for other cells (57.68 ps),
and wrote that. The two endpoints have the same capture clock path and
leaf, no CRPR credit, the same derates and a falling data edge; they differ
in the data path alone. With the CON-to-SN arcs of all 699 full adders
disabled, flat timing of the port matches the writer's table within 0.09 ps
at every index point at SS and FF. One full adder alone shows it too: 108.51
ps of setup flat and 34.63 ps in its model (``make probe-model-writer``).
Run 25 holds the facts.

Fix. The writer has no setting for this, and OpenSTA's reader drops these
arcs altogether, so the project fills the tables itself. In each corner's
views session ``flow/views_tables.tcl`` keeps the writer's model as the frame
and fills every setup, hold and clock-to-output table again from flat timing
of the routed layout at the table's own index points. The index points, the
pins and their capacitances, the derates that the arcs carry (setup and hold
with the block's, clock-to-output without) and the clock pins' groups stay as
they were; the values of the arcs that the writer missed change, and the late
clock-to-output tables come down by 0.04 to 1.01 ps to flat timing's value.
The Integration notes (Timing models) describe the models as they are now.
The step stops on a port with a path but no arc, a table it cannot read or a
timing type it does not fill, and ``make views-tables-cases`` shows each.

Before and after. The model check (``make check-timing-models``, unchanged:
2.00 ps or 1%, both directions, every group, SS and FF) compares each port
group's worst figure in the model with flat timing. On the grade, the
largest difference of each group over its setup slack, hold slack and
clock-to-output, in ps, as model less flat (run 25):

.. list-table::
   :header-rows: 1

   * - group
     - SS, release 1.2
     - SS, release 1.2.1
     - FF, release 1.2
     - FF, release 1.2.1
   * - west
     - +0.48 (clock-to-output)
     - -0.13 (hold)
     - +0.49 (clock-to-output)
     - -0.20 (hold)
   * - east
     - +0.42 (clock-to-output)
     - +0.10 (clock-to-output)
     - +0.40 (clock-to-output)
     - +0.09 (setup)
   * - north
     - +0.40 (setup)
     - -0.10 (hold)
     - **+2.21 (setup)**
     - -0.18 (hold)
   * - south
     - +0.44 (clock-to-output)
     - -0.25 (hold)
     - +0.58 (clock-to-output)
     - -0.43 (hold), +0.42 (clock-to-output)
   * - scan/reset
     - -0.45 (setup)
     - -0.16 (setup)
     - -0.43 (hold)
     - -0.43 (hold)

Releases 1.0 and 1.1 passed the check before and pass it now, every group
within 0.26 ps (run 25). Port by port, which the check does not do, the
grade's new models are within 0.36 ps optimistic and 0.49 ps pessimistic of
flat timing at SS and FF, against 2.21 ps optimistic before; on releases 1.0
and 1.1 one port, ``rast_data[17]``, stays 3.27 ps optimistic on hold (see
the limits).

The drc windows
---------------

The sign-off's drc check draws 77 of the die's 384 windows in a run. Further
seeded draws on the grade's layout brought the count to 53 draws, every one
clean, which checked 369 of the 384 windows (96.1%) at least once, over the
campaign's 95% (run 24). The 15 windows never drawn lie over the tile cache,
along the east edge and in the north rows.

Release run
-----------

From a clean clone of 4f3ca30 beside the locked limits, with an empty build
folder and home, ``make signoff`` rebuilt the three layouts with the same
checksums (f3f6c857, a5ac7a94, 34ae3a33) and ended SIGNOFF PASS under the
release bars: ``dsfb`` 29 passed, ``dsfb_eco1`` 30 passed, ``dsfb_1g`` 30
passed, with the own checks of all three layouts passing and the view checks
of release 1.1 and of the grade passing, the model check among them. ``make
views`` then wrote release 1.0's views, whose checks passed, and ``make
check-cases`` saw every bad input rejected (53, the three new ones of the
model tables among them). ``signoff/pending`` holds no open row. The run took
4,942 s on the 15-core machine with the sign-off at ``-j 8``; every figure of
the sign-off equals release 1.2's (run 26).

Known limits of release 1.2.1
-----------------------------

Release 1.2's limits stand, but for the model miss and the drc coverage,
which this release closes. It adds these:

- On releases 1.0 and 1.1 the models of ``rast_data[17]``, whose pin carries
  9.7 fF, give 3.27 ps more hold slack at SS (2.93 at FF) and 5.6 ps less
  setup slack than flat timing with the specification's driver, because the
  chip's timer drives the model pin as a lumped capacitance. The check, which
  compares group worsts, passes.
- Between index points the tables are interpolated: on the grade a port's
  figures read up to 0.36 ps optimistic (``reg_ack`` hold at FF).
- The clock pins' minimum pulse width, minimum period and tree latency are
  the writer's. The minimum period for ``clk`` at FF (558.42 ps) equals the
  timer's own report in the same session; the others were not compared.
- The writer's own fault is not mended: a project that writes models with
  it alone would meet it again. ``make probe-model-writer`` exits 1 while it
  stands.

Release 1.2
===========

Release 1.2 is commit e40de1f. It is a faster grade of release 1.1: the
same function (the frozen RTL with ``eco/freeze.patch``, and release 1.1's
bench) with the core clock at 1.0 GHz (1,000 ps) in the functional mode, on
the same die, core, macros, pins and power grid, so that the chip can put its
abstract in release 1.1's slot. Every other target is the specification's, as
for release 1.1: the port budgets stay at 445, 610 and 555 ps and 4.5 ns,
``reg_clk`` and scan shift at 10 ns.

The grade is a new layout of the same function. ``make grade-final``
synthesizes the patched copy at 1,000 ps and runs release 1.0's flow stages
in ``build/1g/`` with ``flow/settings_1g.tcl`` read after the release's
settings; the functional constraints take the period from
``CORE_PERIOD_PS`` and keep 1,111 ps without it. ``signoff/dsfb_1g.toml``
signs it off with the locked limits, a goal of ``period_ns`` at most 1.0 and a
frozen table against release 1.1's final DEF. Releases 1.0 and 1.1 are
rebuilt unchanged (final DEF md5 f3f6c857 and a5ac7a94). Run 22 records how
the grade was closed, and run 23 the release from a clean clone.

From a clean clone of e40de1f with an empty build folder, ``make signoff``
rebuilt the three releases and ended SIGNOFF PASS under the release bars for
``dsfb``, ``dsfb_eco1`` and ``dsfb_1g``, with the project's own checks passing
on all three layouts. The view checks passed on release 1.1's views and on the
grade's but for one: the grade's FF timing model is 2.21 ps optimistic on one
port's setup arc, against the check's 2.00 ps, and that check stands open
(below).

The grade
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target
     - limit
     - release 1.1 (run 21)
     - release 1.2 (run 23)
   * - core clock
     - 1.0 ns (goal)
     - 1.111 ns
     - 1.0 ns
   * - setup at SS with 5% OCV and 33 ps
     - >= 0
     - +38.8 ps
     - +27.9 ps
   * - hold at SS, TT and FF with 8 ps
     - >= 0
     - +32.8, +20.2, +11.0 ps
     - +25.5, +20.7, +9.9 ps
   * - clock insertion at SS, worst sink
     - <= 350 ps
     - 273.2 ps
     - 274.4 ps
   * - SLVT share of cells
     - <= 32%
     - 3.8% of 73,469
     - 5.8% of 73,687
   * - M7 and M6 strap shares
     - <= 25%, <= 15%
     - 18.3%, 4.0%
     - 18.3%, 4.0%
   * - static drop at SS, workload at the grade's clock
     - <= 3%
     - 2.24% VDD, 2.02% VSS
     - 2.38% VDD, 2.03% VSS
   * - power at SS on the workload (estimate)
     - reported
     - 141.0 mW
     - 150.6 mW
   * - read and write throughput, hit latency
     - >= 0.9, <= 7
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6
   * - mutants, coverage (patched RTL)
     - >= 85%, >= 70%; >= 90%
     - 90%, 85%; 100%, 99.7%
     - 90%, 85%; 100%, 99.7%
   * - ports, pins, pin order, outline against release 1.1
     - unchanged
     -
     - unchanged; every macro in its place

At 1.0 GHz the workload's 0.948 and 0.989 quads a cycle are 3.79 and 3.96
Gsample/s, under the peak of one quad a cycle (4.0 Gsample/s) that the
block reaches where no dependency holds.

Path classes
------------

The worst path into every endpoint at SS, by class (``scripts/path_classes.tcl``;
run 22 gives the full tables and how each class is defined):

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - class
     - release 1.1 timed at 1.0 GHz, routed
     - grade, placed
     - grade, routed
     - fix
   * - counter increments
     - -80.4 ps, 15 failing
     - +100.4 ps
     - +34.2 ps
     - synthesis at 1,000 ps builds the increment in 21 cells (35 in release 1.1)
   * - macro reads and writes
     - +391.4, +172.5 ps
     - +540.7, +222.4 ps
     - +509.1, +213.7 ps
     - none needed
   * - scoreboard broadcast
     - -43.5 ps, 1 failing
     - +6.7 ps
     - +30.9 ps
     - synthesis at 1,000 ps, repair after the tree
   * - crossbar (into the banks' lane data)
     - -23.4 ps, 50 failing
     - -28.4 ps, 41 failing
     - +64.1 ps
     - repair after the tree and on global routes
   * - port inputs
     - -6.9 ps, 4 failing
     - -65.8 ps, 83 failing (ideal clocks)
     - +29.3 ps
     - budgets from the mean arrival once the tree stands, and repair
   * - port outputs
     - +21.7 ps
     - +109.5 ps
     - +101.4 ps
     - none needed

The other classes (tags, fill, read and write units, worst -32.8 ps with 161
failing endpoints from the write path into the tag store in release 1.1)
closed the same way, worst +38.3 ps routed. No class proved structural: the
grade needs no RTL change, no macro moved, and the clock tree is built with
the release's settings, with no useful skew. Besides the period, the grade
differs from the release's flow in two settings: synthesis at high effort,
and a placement density of 0.52 in place of 0.55, after the first layout at
0.55 stopped before detailed routing on one track of overflow at the tile
cache's south-west corner.

Hold buffers
------------

6,374 hold buffers, against 6,160 in release 1.0 (run 14): 2,647 on scan
paths (41.5%), 1,291 after port inputs (20.3%, 1,148 of them into the L2
fill and evict logic), 2,031 between registers (31.9%) and 405 into macro
inputs (6.4%), none after a macro output. Each class ends between +10.3 and
+15.7 ps of FF hold routed, and would miss by 21.6 to 36.8 ps without its
buffers (run 22).

Views of release 1.2
--------------------

``make views-grade`` writes the same files as release 1.1's into
``build/1g/views/`` from the grade's routed database and checks them the same
way, with the functional constraints and the timing models at 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - checked by, in run 23
   * - ``dsfb.gds``
     - the sign-off's drc (77 windows) and lvs of ``signoff/dsfb_1g.toml``;
       ``grade-check-gds-layers`` and ``grade-check-v1-corners``;
       ``check-abstract``
   * - ``dsfb.lef``
     - ``check-abstract`` against the GDS, DEF, netlist and models;
       ``check-chip-trial`` in R0, MX, MY and R180, every pin routed, no
       violation; the sign-off's frozen check holds the pins and outline to
       release 1.1's
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - ``check-timing-models``: every arc of the 1,017 pins present; SS
       within 0.5 ps of flat timing in every group; FF within 0.6 ps but for
       the north group's setup, 2.21 ps optimistic on ``l2_evict_ready``
       (open, see the limits)
   * - ``dsfb.v``
     - the sign-off's equiv, rtl and gatesim; ``grade-scan-shift`` through all
       16 chains (13,958 flops); ``make equiv-grade`` against the grade's
       synthesized netlist (run 22)
   * - ``dsfb.spef``
     - ``check-timing-models`` times the flat netlist with it
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - ``check-timing-models``: load in OpenSTA with the kit's Liberty alone
       and give the block's port slacks; the clock is written at 1,000 ps
   * - ``derive_stack.tcl``
     - ``check-stack`` and its bad cases, in CI

Known limits of release 1.2
---------------------------

Release 1.1's limits stand, but for the ECO's own figures. The grade adds
these:

- The FF timing model gives ``l2_evict_ready`` +202.46 ps of setup slack where
  flat timing gives +200.25 ps. Behind that port flat timing has two
  endpoints 2.1 ps apart (``u_fill.eq_count[1]`` and ``[2]``), both reached
  from a rising port and falling at the flop, and the model's rising arc
  matches the second within 0.1 ps: the model writer left out the worst path.
  Why was not found. Without the driving cells flat timing still ranks the
  two the same way, and a model written with the ports' slews set came out
  the same byte for byte; OpenROAD's own model writer, tried instead, gave
  single values with no tables. The error is optimistic, at FF, where setup has 200 ps to spare. The
  view check stays open on it (``signoff/pending``). Release 1.2.1 found the
  cause and replaced the models.
- The scan chains are new: 16 chains of 910 to 940 flops and 67 on
  ``reg_clk``, and chains 1, 3, 6, 11, 13 and 15 invert. Test patterns made for
  release 1.1 do not apply.
- Against the word-level reference of the patched RTL, the team's equivalence
  checker left 1,029 registers without a partner and ended inconclusive. The
  proof against the grade's synthesized netlist (EQUIVALENT) and the
  sign-off's rtl check stand in.
- The drop is 2.38% on VDD, 0.14 points above release 1.1's, with the same
  need to feed every M7 strap along its length.
- The sign-off's drc check draws 77 of the die's 384 windows in a run. On
  this layout 37 seeded draws, all clean, checked 360 windows (93.8%) at
  least once, short of the campaign's 95%. The 24 never drawn lie over the
  tile cache, along the east edge and in the north rows (run 24). Release
  1.2.1 took the count to 96.1%.

Release 1.1
===========

Release 1.1 is commit 72c1a1e. It is release 1.0 with ECO 1, which adds
CONTROL.FREEZE: while it is 1 no counter counts, so that software can
read a consistent set over the register port (Interface, Registers and
Counters). Nothing else changes at the ports.

ECO 1 is made on release 1.0's routed database, as a change after release
must be. The RTL and scripts of release 1.0 are not edited, and
``make`` still rebuilds its database, identical by checksum (final DEF md5
f3f6c857). The RTL and bench change is ``eco/freeze.patch``, which ``make
eco-src`` applies to a copy, and the layout change is three scripted stages
on the routed database (``make eco-final``). ECO 1 has its own sign-off
configuration, ``signoff/dsfb_eco1.toml``, with the same limits, a frozen
table against release 1.0 and goals of its own. Run 19 records how it was
made.

From a clean clone of 72c1a1e with an empty build folder, ``make signoff``
rebuilt release 1.0 and ECO 1 and ended SIGNOFF PASS under the
release bars for both configurations, with the project's own checks on both
layouts and the view checks on release 1.1's views passing (run 21).

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - ECO 1 (run 21)
   * - cells added
     - at most 40
     - 21
   * - cells removed
     - none
     - 0
   * - cells moved
     - none
     - 0
   * - cells resized
     -
     - 0
   * - nets rerouted
     - at most 120
     - 46

The 21 cells are the FREEZE scan register, an address decode of four gates,
five gates of its next state, seven ORs into the counters' events and two
gates of its read-back. FREEZE hangs on the clock leaf of the CONTROL
read-back register and goes ahead of it in scan chain 11, which now has 937
flops and inverts. Fillers under the new cells gave way, and every other
filler kept its name and place.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - frozen item
     - result
     - note
   * - ports, pins, pin order, outline, placement
     - passed, no change
     - held against release 1.0's final DEF
   * - netlist, logic, clock tree
     - not kept
     - the function changes: one new register on an existing clock leaf, and
       its gates

The sign-off's equiv check proves the routed netlist equal to the patched RTL
as synthesized, and its rtl check equal to the patched RTL. ``make equiv-eco``
proves the same netlist pair with the team's equivalence checker.

Setup at SS is +38.8 ps against release 1.0's +68.0 ps. The worst path is now
FREEZE into the increment of EVICTIONS (``g_counter[5]``), where release 1.0's
worst path began at that counter's event register. Hold, power and drop are
unchanged (+11.0 ps at FF, 141.0 mW and 2.24% VDD at SS).

Views of release 1.1
--------------------

``make views-eco`` writes the hand-off views of release 1.1 into
``build/eco1/views/`` from the ECO layout, the same files as release 1.0's,
and checks them the same way. The ECO changes no pin and no outline, so the
abstract has release 1.0's pins and size.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - checked by, in run 21
   * - ``dsfb.gds``
     - the sign-off's drc (77 windows, and the draws of run 20) and lvs of
       ``signoff/dsfb_eco1.toml``; ``eco-check-gds-layers`` and
       ``eco-check-v1-corners`` (510,141 V1 cuts); ``check-abstract``
   * - ``dsfb.lef``
     - ``check-abstract`` against the GDS, DEF, netlist and models;
       ``check-chip-trial`` in R0, MX, MY and R180, every pin routed, no
       violation
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - ``check-timing-models``: every arc of the 1,017 pins, and SS and FF
       within 2 ps or 1% of flat timing, largest difference 0.8 ps
   * - ``dsfb.v``
     - the sign-off's equiv, rtl and gatesim; ``eco-scan-shift`` through all
       16 chains (13,958 flops); ``make equiv-eco`` (run 19)
   * - ``dsfb.spef``
     - ``check-timing-models`` times the flat netlist with it
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - ``check-timing-models``: load in OpenSTA with the kit's Liberty alone
       and give the block's port slacks
   * - ``derive_stack.tcl``
     - ``check-stack`` and its bad cases, in CI

Known limits of release 1.1
---------------------------

Release 1.0's limits below all stand. ECO 1 adds these:

- A FREEZE that reached the counters one cycle late would pass the bench. The
  Interface places an access's core edge only within the register port's
  window and allows 16 cycles for a count, so the ports cannot tell the two
  apart.
- A CONTROL write repeated over a core reset leaves FREEZE at 1 (Interface,
  Resets).
- The sign-off's drc check draws 77 of the die's 384 windows in a run. On
  this layout 72 seeded draws, all clean, checked 367 windows (95.6%) at
  least once. The 17 never drawn lie over the macros of the tile cache and
  the version table and along the die's edges (run 20).
- Against the word-level reference of the patched RTL, the team's equivalence
  checker pairs no partner for 1,110 registers and ends NOT-EQUIVALENT on
  points that rest on them. The proof against the synthesized netlist and the
  sign-off's rtl check stand in.

Release 1.0
===========

Release 1.0 of the depth-stencil feedback arbiter is commit 198802c.
From a clean clone of that commit, with an empty build folder, ``make signoff``
and ``make views`` rebuilt everything from the RTL to the views, and the
sign-off with the release bars ended SIGNOFF PASS, with the project's own
checks and the view checks passing (run 17 of the run table). The figures are
in the README and the Integration notes.

Views of release 1.0
--------------------

``make views`` writes these into ``build/views/`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - file
     - contents
     - checked by
   * - ``dsfb.gds``
     - the layout, cells merged from the kit, SRAM macros as abstracts
     - the sign-off's drc (kit deck, sampled windows) and lvs; own checks of
       the absent layers (``check-gds-layers``) and of every V1 pair
       (``check-v1-corners``); ``check-abstract`` for its extent and layers
   * - ``dsfb.lef``
     - the abstract: size, signal pins, VDD and VSS on the M7 straps,
       obstructions over M1 to M7
     - ``check-abstract`` against the GDS, DEF, netlist and models;
       ``check-chip-trial`` in four orientations
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - a timing model for each corner, each from a session of its own
     - ``check-timing-models``: every arc, and SS and FF within 2 ps or 1% of
       flat timing (largest difference 0.8 ps, run 17); ``check-abstract`` for pins
   * - ``dsfb.v``
     - the routed netlist, scan chains stitched
     - the sign-off's equiv and gatesim; ``scan-shift-final`` through all 16
       chains; ``check-abstract`` for ports
   * - ``dsfb.spef``
     - the routed parasitics
     - ``check-timing-models`` times the flat netlist with it
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - the constraints of each mode, standing alone, port delays from a named
       register clock pin
     - ``check-timing-models``: loads in OpenSTA with the kit's Liberty alone
       and gives the block's port slacks
   * - ``derive_stack.tcl``
     - the derivation of the seven-layer technology from the kit
     - ``check-stack`` and its bad cases, in CI

Known limits of release 1.0
---------------------------

- The SRAM macros have a typical timing view only and no layout in the kit.
  Their timing carries a 10% derate, and their timing, power and drop figures
  are estimates. They are abstracts in the GDS.
- The sign-off's DRC runs the kit's deck on 77 of the die's 384 windows.
  ``check-v1-corners`` covers every V1 pair of the die, since that rule was
  the one that failed before (run 08).
- The static drop is 2.24% with every M7 strap fed over its length, as the
  sign-off feeds it. The chip can only abut the strap ends or open onto the
  straps, and fed at the ends alone the block drops 42% of the supply. It
  needs an opening on every strap at least every 15.36 um (2.64%), see the
  Integration notes (Supplies).
- The timing models carry no derate on their clock-to-output arcs: the chip
  must derate them, and they leave out the crossing bounds between the clocks.
- Three mutants of the sign-off's draw survive. None changes a behaviour that
  the Interface states at the ports (run 15).
- The locked limits set a ceiling of 100,000 cells, twice the requirements'
  estimate of about 50,000, since synthesis settings alone move the count by
  about half. The block has 58,293 synthesized cells, under the ceiling.
- Fill requests go out in allocation order, so a fill that waits for its own
  tile's eviction holds later fills back. This limits throughput, not
  correctness.
- The hold repair added 6,160 buffers, 45% of them on scan paths (run 14).
