===========
First route
===========

The whole flow from floorplan to GDS (``make final``), on the netlist that
synthesis made at 01:53 from the RTL with ``SB_DEPTH`` = 32. The core is
226.8 x 151.2 um at 49.7% on entry. Stages ran on four threads, detailed
routing and the ECO on eight.

.. image:: images/04_final.png

Clock tree
==========

The trunk runs from the clock pin to the core centre, and an H-tree to the
four quadrant taps. 272 copies were made of the clock gates whose flops
spread over more than 30 um, and the trees behind the gates were built ahead
of the quadrant trees. One delay buffer evened out the quadrants (means 240
to 278 ps, then 255 to 277 ps).

.. list-table::
   :header-rows: 1

   * - sinks (SS, 5% OCV)
     - worst
     - mean
     - least
     - skew
   * - clk, 13,917 flops and 28 macro pins, at the tree (estimate)
     - 297.5 ps
     - 274.3 ps
     - 255.8 ps
     - 41.7 ps
   * - clk, routed and extracted
     - 283.8 ps
     - 260.2 ps
     - 243.5 ps
     - 40.3 ps
   * - the 28 macro clock pins, routed
     - 279.3 ps
     -
     - 256.6 ps
     -
   * - reg_clk, 67 flops, routed
     - 61.5 ps
     - 61.1 ps
     - 60.6 ps
     - 1.0 ps

Before repair the tree read -203 ps of setup, and setup repair brought it to
+52 ps. Hold repair added 6,086 buffers (2.7% of the area) for +15 ps at both
corners. The worst hold end before repair was an L2 fill data register
(-63 ps), the last one repaired a scan input of the write buffers.

Routing
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow at placement
     - 10 tracks in 9 gcells, none over the banks
   * - overflow after the tree, before and after repair
     - 7, then 17 tracks, none over the banks
   * - detailed routing, violations by iteration
     - 7,577, 1,705, 612, 234, 113, 0
   * - detailed routing time
     - 22 s
   * - antenna violations
     - 0 (the derived technology LEF, as the kit's, has no antenna rules)
   * - global-route wire length
     - 901,376 um

The ECO stage found nothing to repair. Slacks on extracted wires:

::

  corner  setup WNS    setup TNS   hold WNS     hold TNS
  slow         59.5          0.0       12.4          0.0
  fast        230.8          0.0        5.2          0.0

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - outline and starting utilization
     - 1.500:1, 49.7% (target 50% within 1 point)
   * - clock insertion, every sink
     - 283.8 ps against 350 ps
   * - M7 and M6 strap shares, routed
     - 18.3% and 4.0%
   * - SLVT share of the final netlist
     - 3.7% of 71,802 cells
   * - shapes on M8, M9, V7, V8 and V9 in the GDS
     - none
   * - cell area after routing
     - 11,428 um2 and 7,303 um2 of macros, 55% of the core

Not checked
===========

- Static IR drop with the thinned rail and macro stacks.
- Timing with the sign-off tool's own extraction and one corner a session.
- DRC and LVS of the GDS. The fakeram and fakeregfile macros are streamed as
  their LEF abstracts, since the kit has no layout for them.
