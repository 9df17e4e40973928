==========================================
V1 corner spacing and supply drop margin
==========================================

The second sign-off (run 07) failed drc on V1.S.3 alone, with 12 markers in 77
windows. Its drop was 2.77% on both nets, set by the tile-cache macros.

V1.S.3
======

Windows around every marker, cut from the routed GDS and run through the kit
deck as the sign-off runs it, showed the same pair each time:

- the V1 of a rail stack, on the rail at an M7 strap column;
- a pin via placed by the router on the next M2 track, 27 nm away in y and
  9 nm in x, so 28.5 nm apart corner to corner.

The stack's M2 pad is the union of its V1 and V2 enclosures. The V2 sits on an
M3 track beside the V1, so one side of the V1 had only 2 to 4 nm of M2. The
deck counts an end cap from a little over 5 nm, so both cuts were held to
30 nm. The router knows only the 18 nm cut spacing. The deck's V1 rules, run
flat on the whole die, gave 45 markers.

Every V1 of the grid now gets 10 nm of M2 past both ends. The deck then holds
the rail cut to 27 nm (V1.S.4), which the track pitch always gives. A check of
the project's own (``check-v1-corners``) now measures every V1 pair of the final GDS.

Drop
====

With run 07's instance powers:

.. list-table::
   :header-rows: 1

   * - trial
     - VDD
     - VSS
     - overflow at placement
     - after the tree
   * - one tile-cache stack in four (run 07)
     - 2.77%
     - 2.77%
     - 112, none over the banks
     - 98 then 93, none over the banks
   * - every stack on the tile cache
     - not run
     - not run
     - 143, 4 over the banks
     - rejected
   * - one tile-cache stack in two
     - 2.62%
     - 2.50%
     - 99, none over the banks
     - 76 then 60
   * - one in two, macro clock buffers between straps
     - 2.60%
     - 2.50%
     - 99, none over the banks
     - 86 then 82
   * - and rail ends bridged on M2
     - 2.26%
     - 2.26%
     - 83, none over the banks
     - 70 then 50

The macro clock buffers (BUFx12f, about 29 uW each) stood at the macro edge,
4 um along the rails from the nearest stack, and rail pieces ending at a halo
or in a pin channel were fed from one side. Each macro clock buffer now stands
midway between the nearest VDD and VSS straps on its pin side, and a rail end
more than 1 um from a stack gets a V1 and an M2 strip back to that stack.

The read-path change of commit cc5413a added about 240 cells. At a placement
density of 0.60 that netlist overflowed the banks after the tree (316 tracks, 5
over the banks), so the density is now 0.55.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 layout
     - after
   * - V1.S.3 markers
     - 12 in 77 windows, 45 on the die
     - 0 on the die
   * - drop VDD, VSS (own run of the sign-off's drop script)
     - 2.77%, 2.77%
     - 1.88%, 1.97%
   * - overflow at placement, after the tree
     - 112, 93, none over the banks
     - 179, 127, none over the banks
   * - SS setup and hold, extracted
     - +49.0, +26.7 ps
     - +40.0, +31.6 ps
   * - FF setup and hold, extracted
     - +243.9, +9.6 ps
     - +267.0, +11.1 ps

The drop after the change was estimated with run 07's instance powers, with
9,586 renamed cells given the mean power of their cell type. The whole sign-off
of run 09 then measured 2.35% on the new layout with its own workload power.
