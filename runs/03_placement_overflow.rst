======================================
Overflow at placement: the rail stacks
======================================

The flow from floorplan to a global route at placement, on the netlist of
01:19 (core 230.3 x 153.4 um, 49.4% at entry). Trials ran from the same
floorplan, two threads each, and were judged at global route.

Cause
=====

The congestion map showed columns of overflowing gcells, each just west of an
M7 strap, rising from the top of the version table to the lower edge of the
banks. Overflow was horizontal, 446 of the 574 tracks on M6. Over the
version table only M5 to M7 are free, and the banks close M1 to M4 above it,
so every east-west wire of the south band crosses the middle of the die in a
band of 26 um, or on M6 over the version table.

Every rail had a single-cut stack up to each M7 strap of its net, with pads on
M2, M4 and M6. A horizontal wire must pass every strap column, and in the
gcell of a strap the pads took one track in four on M6. About 1,300 nets
crossed the middle of the die in that band, most of them between the tag
store and the registration, backend and read units.

Fix
===

- Each rail piece now meets one strap in two of its net, staggered from rail
  to rail, and always its first and last. A rail is fed at least every
  15.4 um. Rails under an M6 strap keep all their stacks.
- M6 and M7 get a global-route adjustment of 0.10, the lower layers keep 0.25.
  These layers have no pins, and their blockages are the straps and pads that
  the router already sees.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
     - over the banks
   * - as before
     - 574 (M6 446)
     - 13
   * - placement density 0.50
     - 602
     - 19
   * - placement density 0.45
     - 468
     - 12
   * - routability-driven placement
     - 574
     - 13
   * - ingress registers held in the west strip
     - 2,443
     - 34
   * - no M6 straps south of the banks
     - 637
     - 9
   * - rail stacks one in two
     - 135 (M6 120)
     - 3
   * - rail stacks one in three
     - 171
     - 2
   * - one in two, M6 and M7 at 0.15
     - 62
     - 1
   * - one in two, M6 and M7 at 0.10
     - 7
     - 0

Overflowing gcells at placement, before and after (each drawn 1.5 um square):

.. image:: images/03_congestion_before.png

.. image:: images/03_congestion_after.png

Holding the ingress registers west pulled the version-table traffic across
instead. Removing the M6 straps south of the banks left those rails with
fewer stacks and made it worse. The placement check on the netlist of 01:53
reads 10 tracks in 9 gcells, none over the banks.

The first detailed routes then left violations that the router could not move
(918, then 0 after these fixes):

- 272 "rect only" on M5: where a stack's M4 and M6 pads sit on tracks of
  different height, pdngen joins V4 and V5 by a narrow M5 jog under the wider
  pad. Each such group of M5 shapes is now covered by one rectangle.
- 49 M6 spacings between a 0.288 um M6 strap and the other net's M6 pads on
  the rails beside it (0.069 um against 0.072). The M6 straps are now
  0.160 um wide.
- About 600 M4 spacings, shorts and line-end faults at the pin edges of two
  register files. Their pins are 24 nm squares 24 nm short of the supply
  stripes, and where an M5 track crossed the pins the router dropped a V4
  onto them. An M5 blockage along each macro's pin edge makes the router
  enter on M4 from outside.

On the netlist of 01:53 the whole flow was also run with a stack on every
rail: 32 tracks at placement, 85 after the tree with 2 over the banks, and
the flow stopped before detailed routing.

IR drop
=======

The thinning costs supply drop. The flow's own grid analysis after the tree
(SS, 0.63 V, 0.2 activity at every input, 2 and 3 mW for the macros, fed on
the M7 straps) gives:

.. list-table::
   :header-rows: 1

   * - rail stacks
     - worst drop
     - mean drop
     - cell pins over 3%
   * - on every strap of the net
     - 5.0%
     - 0.38%
     - 0.14%
   * - one in two
     - 6.1%
     - 0.61%
     - 1.38%

The worst pins lie in clusters of buffers in the band above the version
table, where the overflow was. The activity is assumed, not the workload's,
so these figures only compare the two grids. The sign-off analysis with the
workload at TT has not been read yet, and the 3% limit is not shown to hold.
