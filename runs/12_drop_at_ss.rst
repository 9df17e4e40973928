====================================
Power and static drop at SS
====================================

The limits now ask for power and static drop at the targets' corner (SS,
0.63 V, 100 C), where run 11 took the typical corner (0.7 V, 25 C). This run is
``signoff run signoff/dsfb.toml --only power,ir`` on run 11's layout (final DEF
identical to it by checksum), with the macro powers and the workload unchanged.
It took 8 minutes.

::

  PASS  power        4 of 4 items passed, 384 s
          pass total: 141 mW on the run test=workload, mode func, corner SS
  PASS  ir           2 of 2 items passed, 489 s
          pass drop/VDD: 2.4851 % (at most 3), 15.7 mV at clkbuf_3_4__f_clock_south_west_net (59.292, 16.47)
          pass drop/VSS: 1.9183 % (at most 3), 12.1 mV at clkbuf_leaf_13_clock_south_east_net (208.332, 58.86)

.. list-table::
   :header-rows: 1

   * - figure
     - TT (run 11)
     - SS (this run)
   * - power on the workload
     - 143.2 mW
     - 141.0 mW
   * - of which macros, cells' leakage
     - not split in run 11
     - 120.9 mW, 4.5 mW
   * - static drop, VDD
     - 2.35% (16.5 mV)
     - 2.49% (15.7 mV)
   * - static drop, VSS
     - 2.35% or less
     - 1.92% (12.1 mV)

The macros draw 120.9 of the 141 mW. Their timing and power views are
typical only, so their share does not move with the corner, while the cells'
switching power falls with the lower supply. The drop in millivolts is
therefore a little lower at SS, and only the 10% smaller supply raises it as a
share. The estimate of about 3% by scaling run 11 assumed the cells' leakage
would dominate, which it does not here (4.5 mW).

Worst pin of each class (``scripts/drop_by_class.py 0.63 ir`` on the report):

.. list-table::
   :header-rows: 1

   * - class
     - VDD
     - VSS
   * - standard cells
     - 2.49%, south-west band beside the version table (59.4, 16.5)
     - 1.92%, east of the tile cache (208.3, 58.9)
   * - version-table macros
     - 1.90%
     - 1.90%
   * - order-queue macros
     - 1.90%
     - 1.90%
   * - tile-cache macros
     - 1.71%
     - 1.71%

The drop is within the 3% limit on both rails with 0.51 points to spare, so
the grid was not changed for it. Every worst pin lies in a cell region, not on
a macro, since the tile-cache stacks kept in run 08 bring the macros to 1.7%.
Not checked here: timing and every other class, which this layout had passed
in run 11.
