===================================
Straps to the die edge and the feed
===================================

The block's supply pins are its M7 straps, and M7 is the top layer of the
stack, so the chip can reach them only at their ends or through openings
placed right on them. The straps ended at the core edge, 2.15 um inside the
die, where no abutting strap of the chip could meet them. They now run out to
the north and south edges of the die (``-extend_to_boundary`` on the M7 straps
of the core grid), and nothing else changed. The flow from the floorplan to
the GDS took about 2 minutes.

Sign-off of the layout, timing and drop classes on the new layout (18 minutes
on 6 cores):

::

  PASS  grid         7 of 7 items passed, 277 s
  PASS  electrical   13 of 13 items passed, 295 s
  PASS  slack        36 of 36 items passed, 296 s
  PASS  routing      6 of 6 items passed, 500 s
  PASS  macros       11 of 11 items passed, 500 s
  PASS  power        4 of 4 items passed, 685 s
  PASS  ir           2 of 2 items passed, 820 s
          note: static, with ideal supplies: VDD over its 90 pin shapes on M7; VSS over its 87 pin shapes on M7
  PASS  clocks       16 of 16 items passed, 1081 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 layout (SS figures of run 12)
     - straps to the die edge
   * - setup slack at SS (func)
     - +55.1 ps
     - +68.0 ps
   * - hold slack at FF
     - +10.6 ps
     - +11.0 ps
   * - drop VDD, VSS at SS
     - 2.49%, 1.92%
     - 2.24%, 2.02%
   * - power at SS
     - 141.0 mW
     - 141.0 mW
   * - router violations
     - 0
     - 0
   * - SLVT share
     - 5.1% of 73,931 cells
     - 3.8% of 73,448 cells

The layout downstream of the grid differs from run 11's, and setup moved by
13 ps. Which stage first diverged was not traced.

Feed from the chip
==================

``make chip-feed-ir`` solves the drop of the routed grid with the sign-off's
instance powers at SS and its macro powers (141.0 mW), for feeds that the stack
allows. Fed over every strap, as the sign-off feeds it, it reads within 1% of
the sign-off's figure at the same cell.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - worst point
   * - every strap over its length (the sign-off's feed)
     - 14.2 mV, 2.25%
     - 12.8 mV, 2.03%
     - north band of cells
   * - an opening on every strap every 15.36 um (10 um of strap each)
     - 16.6 mV, 2.64%
     - 16.1 mV, 2.55%
     - order-queue macro ``u_queue.u_records``
   * - openings on a checkerboard every 40 um
     - 621 mV
     - 844 mV
     - version table, bank 1
   * - both ends of every strap, at the die edge
     - 268 mV, 42.5%
     - 261 mV, 41.4%
     - tile-cache macros of banks 1 and 2

The grid spreads current sideways only weakly: the M6 straps stop at the
macros and at the whole tile cache, so a strap that is not fed itself reaches
its neighbours mainly through the M1 rails. Only a feed on every strap, at
about 15 um along it, keeps the block within 3%. Fed at the strap ends alone,
the block misses by a factor of 14. A drop larger than the supply means that
the linear solve has no working point, so the feed cannot carry the current.

Not checked: a combined feed of ends and openings, and the DRC, LVS and
antenna classes of this layout, which the whole sign-off runs.
