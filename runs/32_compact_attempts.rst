=========================================
Compact derivative: attempts to the route
=========================================

Release 1.5 lays release 1.4's function (the RTL with both patches, as
synthesized for ECO 2's reference, 58,961 cells) out anew on a die of 207.36
x 138.24 um, 28,665 um2 against the slot's 28,755 um2. ``mk/variant_compact.mk``
runs the release's stages in ``build/compact/`` with
``flow/settings_compact.tcl`` read after the release's settings. The Design
plan (Compact derivative) gives the plan. This record gives the attempts
that decided it, each judged at global route after the repair on global
routes, and the layout that was kept.

Every attempt below ran from the floorplan to that gate in about four
minutes on 4 threads. Each figure is from the flow's own timer at SS with
5% OCV (setup) and its global-route overflow count.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 7 45 18 12 18

   * - attempt
     - change against the one before
     - overflow, over the banks
     - setup (ps)
     - decided
   * - A1
     - the plan's first floorplan: north band setting 6 um (south band 41.0
       um), global placement density 0.70, release 1.3's hold settings
     - 849, 187
     - -21.9
     - the south band and the version table are the cause
   * - A2
     - north band setting 2.5 um (south band 45.4 um), density caps of 50%
       in the version table's channels and above it
     - 352, 73
     - +4.3
     - the south band's height counts most
   * - A3
     - caps of 55% in every pin channel, none above the version table
     - 490, 98
     - -10.3
     - the cap above the table stays
   * - A4
     - with the cap above the table, and every other supply stack on the
       register files
     - 289, 85
     - +11.9
     - fewer stacks free M6 over the table
   * - A5
     - hold margins of 10 ps and the LVT HB delay cells (Design plan, Hold
       cells)
     - 262, 78
     - -8.2
     - hold cells after the tree fell from 5,691 to 1,462
   * - A6
     - global placement density 0.65
     - 156, 52
     - +20.1
     - routed and signed off (below)
   * - A7
     - pins in release 1.4's order along each edge
     - 389, 115
     - -3.7
     - the centre line is the cause (picture)
   * - A8
     - version-table pairs parted by 4, 6 and 8 half strap pitches
     - 111, 17; 14, 1; 47, 0
     - +35.5; +21.6; +31.9
     - the parted table opens the centre line
   * - A9
     - every stack on the register files, pairs parted by 6, 8, 10 and 12,
       and 10 with a north band setting of 0.5 um
     - 200, 18; 326, 3; 276, 3; 201, 43; 295, 2
     - +14.8; +66.1; +44.7; +8.7; +31.6
     - every stack closes the table's M6 on any floorplan tried
   * - A10
     - A8 at 8, every other stack with two more cuts from M6 to M7, 0.1 um
       apart
     - 39, 0
     - -32.9
     - routed, 2.8% of drop, but V6 spacing broken (below)
   * - A11
     - three more cuts, 0.1 um apart
     - 70, 1
     - +20.8
     - one track over the banks
   * - A12
     - two more cuts, 0.16 and 0.18 um apart
     - 64, 0; 55, 0
     - +21.4; +23.6
     - 0.18 um kept

Two further probes showed nothing: routability-driven global placement gave
A1's figures to the track, and the caps alone without the north band's
change gave 703 tracks and -37.1 ps.

The figures move by up to 230 tracks and 40 ps between attempts that differ
in one small setting (A6 against A7, where only 80 pins moved to their
neighbours' places), so each change above was judged on its cause as well as
on its figures.

Cause of the overflow
=====================

On release 1.4 the south band is 58.3 um high, and 24.7 um of rows lie
between the version table and the banks. On the derivative's first floorplan
that strip is 5.3 um, and the die's centre line, which every east-west net
between the two halves must cross, runs over macros for most of its height:
the version table's two middle macros (33.6 um, where M6 is the only
east-west layer), the thin strip, and the middle banks (85.2 um). The
version table's read data crosses there too, between its two pin channels.
The overflowing gcells of A7 lie exactly there, on M6 over the version
table's middle pair and the lower lanes of banks 1 and 2:

.. image:: images/32_centre_overflow.png

The fixes follow the cause. The taller south band (A2) gives the strip 9.6
um, and parting the version table's pairs (A8) puts 45 um of rows on the
centre line under the banks. The caps keep the placer from filling the
channels and the strip with cells.

The register files' supply stacks close about two fifths of the M6 tracks
over the table with a stack on every supply pin. A9 kept every stack on
every floorplan tried and overflowed 200 to 326 tracks, and A6, with every
other stack, read 3.8% of static drop at the register files at sign-off:

::

  FAIL  ir           0 of 2 items passed, 950 s
          fail drop/VDD: 3.7911 % (at most 3), 23.9 mV at u_version.g_macro[1].u_rf.u_macro (97.924, 19.104)
          fail drop/VSS: 3.8022 % (at most 3), 24 mV at u_version.g_macro[0].u_rf.u_macro (78.7, 18.72)

A10 keeps every other stack and gives each kept stack two more cuts from M6
to M7, side by side along the track, so the pad closes no more tracks. The
sign-off's power and ir checks on A10's routed layout read 2.79% at the worst
pin, 140.1 mW. The first seeded drc draw on A10 then failed:

::

  FAIL  drc          3 of 4 items passed, 511 s
          fail rule/V6.S.1-2-3: 44 of 'Min. spacing between V6 : 45nm' at (122.86, 33.31) in dsfb, (122.91, 31.78) in dsfb, (126.75, 29.86) in dsfb and 41 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The stack keeps its own single cut where it meets the strap, and the two new
cuts stood 0.05 um on either side of it, 18 nm from it. A12 puts them 0.18
um apart, 58 nm from the stack's own cut, so each kept stack has three cuts
from M6 to M7.

Detailed routing
================

Every attempt that reached detailed routing routed clean within six passes
of the router and gained setup over the repaired global routes:

.. list-table::
   :header-rows: 1

   * - attempt
     - global route, repaired
     - detailed route
     - after the ECO (setup, hold at both corners)
     - violations
   * - A5 (overflow gate opened for the probe)
     - -8.2
     - +68.9
     - not run
     - 0
   * - A6
     - +20.1
     - +36.8
     - +36.8, +10.6
     - 0
   * - A8 at 6
     - +21.6
     - +33.7
     - not run
     - 0
   * - A10
     - -32.9
     - +42.1
     - +42.0, +10.9
     - 0
   * - A12 at 0.18 um, kept
     - +23.6
     - +26.6
     - +27.5, +12.5
     - 0

So the derivative's gate takes -40 ps of setup on the repaired global routes
(release 1.0's is -20 ps), from A10's gain of 75 ps and keeps release 1.0's overflow gate: at most 200
tracks and none over the banks.

The sign-off of A6
==================

A whole sign-off run of A6 (not under the release bars) passed every check
but two: ``ir`` (above) and ``frozen`` pin_order, with 35 changes against
release 1.4, such as ``l2_evict_data[130] (was top edge after
l2_req_tile[2], is top edge after l2_fill_data[130])``. The L2 control pins
spread among the data pins on the north edge, and the register port among
the scan pairs on the south edge, and on the derivative's track grid, shifted
by half an M5 track, the spreads resolved their meetings otherwise: 10 places
differed on the north edge and 70 on the south edge. From A7 on the
floorplan gives each edge's pins the places that the spreads found, in the
order of ``flow/pin_order_1_4.txt``, written from release 1.4's routed DEF by
``scripts/pin_order.py``.

The kept layout
===============

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - die
     - 231.12 x 155.52 um, 35,944 um2
     - 207.36 x 138.24 um, 28,665 um2
   * - core
     - 226.80 x 151.20 um, 34,292 um2
     - 203.04 x 133.92 um, 27,191 um2
   * - utilization at the start, final
     - 49.7%, 54.9%
     - 63.1%, 68.3%
   * - standard-cell area
     - 11,507.7 um2
     - 11,271.6 um2
   * - hold cells
     - 6,991, 567.9 um2
     - 5,155, 327.7 um2
   * - flow's setup at SS, hold at FF
     - +44.1 (sign-off), +13.3 (sign-off)
     - +27.5, +12.5
   * - final DEF (md5)
     - 86dde875
     - 2335004f

The hold cells are all HB cells but four buffers: 1,851 after the tree, 105
on global routes and 3,199 in the ECO on extracted wires, against the plan's
estimate of about 2,500. The ECO at 10 ps on extracted wires added more than
the study's one-pass repair on estimated wires foretold; the study did not
time an ECO round. The cells and area are still 26% and 42% under release
1.4's. By class (``make compact-hold-buffers``, FF alone, against release
1.3's count in the Design plan, Hold cells):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.5
     - release 1.3
     - worst FF hold of the endpoints fed, routed
   * - scan path
     - 2,680
     - 3,359
     - +17.3 ps
   * - port input
     - 771
     - 1,194
     - +13.2 ps
   * - register to register
     - 686
     - 2,040
     - +18.3 ps
   * - register to macro
     - 1,018
     - 398
     - +15.3 ps

As the study found, the HB cells move cells from the register-to-register
class to the macro pins themselves. The scan class is half of the count,
since the chains are still stitched before the tree.

.. image:: images/32_compact_beside_1_4.png

The picture (``make compact-image``) draws release 1.4 and the derivative at
the same scale, 0.15 um a pixel.

The spares' reach of 100 ps rests on the control units' setup slack. On the
kept layout (``make compact-spare-slack``):

::

  u_csr      298 D pins, setup slack at SS: worst 27.5 ps, 5th percentile 72.5 ps, median 450.7 ps
  u_reg       65 D pins, setup slack at SS: worst 945.2 ps, 5th percentile 956.2 ps, median 996.2 ps
  u_fill    2315 D pins, setup slack at SS: worst 44.7 ps, 5th percentile 140.1 ps, median 275.6 ps
  u_board   1286 D pins, setup slack at SS: worst 38.0 ps, 5th percentile 171.2 ps, median 216.8 ps
  all four units, 3964 D pins: worst 27.5 ps (u_csr.g_counter[2].count[31]$_SDFF_PP0_/D)
     1% of the D pins have less than 99.4 ps
    D pins under 100 ps: 40

Release 1.1 had 121.5 ps at 1% and 17 D pins under 100 ps. On the derivative
a change at one of those 40 pins needs a spare nearer than the plan's 25 um
(Design plan, Spares on the smaller die).

Not checked here
================

- The sign-off under the release bars, the drc windows, the views and the
  own checks of the kept layout are in run 33.
- The probes of A5 and A8 at 6 were not signed off.
- The probes' layouts are not kept.
