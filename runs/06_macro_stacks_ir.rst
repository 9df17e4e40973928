===========================
IR drop of the macro stacks
===========================

The sign-off analysis of the first route (workload activity, TT, 0.7 V, the
net fed along its M7 straps, 2 mW for each tile-cache macro and 3 mW for each
register file) read 6.14% of drop on VDD, against the 3% limit. Only six pins
were over the limit, and all six were the register files:

::

  6.14  u_version.g_macro[1].u_rf.u_macro
  6.14  u_queue.u_records.u_macro
  6.13  u_version.g_macro[0].u_rf.u_macro
  2.77  g_bank[0].u_bank.g_lane[2].u_lane.u_macro   (the worst tile-cache macro)

Every standard cell stayed under 3%, with one rail stack in two. The drop of
a macro follows the number of its supply stacks: a register file has 44 pin
rows of each net on 33.6 um, and one stack in four left it 11.

Fix
===

Every supply stack is kept on the register files. The tile cache stays at
one in four, since its macros read 2.77% and over the banks M6 is the only
east-west layer.

The same analysis, on the placed layout of trials from one floorplan:

.. list-table::
   :header-rows: 1

   * - register file stacks
     - register files
     - tile cache
     - cells
     - overflow at placement
   * - one in four (sign-off, routed)
     - 6.14%
     - 2.77%
     - under 3%
     - 10 tracks
   * - one in two
     - 3.07%
     - 2.77%
     - 1.21%
     - 15 tracks
   * - every one
     - 1.54%
     - 2.77%
     - 1.30%
     - 225 tracks, none over the banks

The extra M6 pads over the version table cost global-route capacity where
the south band crosses it. After the tree the global router counted 167 and
144 tracks of overflow there, none over the banks, and detailed routing still
closed in six passes (7,723, 1,851, 654, 242, 114, 0). The gate before
detailed routing now lets up to 200 tracks through, and none over the banks.

On the routed layout with every register-file stack, VDD read 2.77% (the tile
cache) and VSS 3.13%: two clock leaf buffers and a gate copy side by side at
the top row of the north band. Keeping every rail stack above the tile cache
mended that (2.77% and 2.78%), but put 4 tracks of overflow over the banks at
placement. Clock buffers and gates now keep two sites clear on either side
instead, with the same result:

.. list-table::
   :header-rows: 1

   * - routed trial
     - VDD
     - VSS
     - overflow at placement
     - after the tree
   * - every register-file stack
     - 2.77%
     - 3.13%
     - 225, none over the banks
     - 144, none over the banks
   * - and every rail stack above the tile cache
     - 2.77%
     - 2.78%
     - 190, 4 over the banks
     - 187, none over the banks
   * - and clock cells spaced instead
     - 2.77%
     - 2.78%
     - 225, none over the banks
     - 171, none over the banks

The tile cache sets the worst drop now, at 2.77% against 3%.

Result
======

The whole flow on the netlist of 03:03, with these stacks, the clock cells
spaced, a buffer at every port (503 inputs, 470 outputs) and slew repaired
after hold repair:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - overflow at placement
     - 112 tracks, none over the banks
   * - overflow after the tree and repair
     - 93 tracks, none over the banks
   * - detailed routing
     - 0 violations
   * - SS setup and hold (extracted)
     - +49.0 ps and +26.7 ps, no negative slack
   * - FF setup and hold (extracted)
     - +243.9 ps and +9.6 ps, no negative slack
   * - clk insertion, routed (worst, mean, least)
     - 272.9, 247.5 and 228.2 ps, skew 44.7 ps
   * - standard-cell area after routing
     - 11,259 um2, with 7,303 um2 of macros
   * - supply drop, VDD and VSS
     - 2.77% and 2.78% (sign-off's analysis run by hand with the first
       route's instance powers, so an estimate)

Not checked: the sign-off run itself on this layout, its DRC (the first
route had 13 V1 corner-spacing markers, V1.S.3, that the router's rules do
not hold) and its electrical check after the port buffers.
