================
Second sign-off
================

The whole sign-off on a copy of the routed database of 03:10 (run 06's layout,
RTL of commit 809d9ca, ``SB_DEPTH`` = 32), with the crossings and unread bits
listed (commit dd30909). It took 20 minutes on 10 cores. Figures that involve
the macros are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - synthesized cells
     - 57,526
     - 58,197
   * - placed cells (buffers and clock tree in)
     -
     - 72,156
   * - cell area
     - 11,229 um2
     - 11,259 um2
   * - setup slack, worst mode and corner
     - +65.8 ps
     - +64.3 ps
   * - hold slack
     - +7.7 ps
     - +8.6 ps
   * - mean clock latency and skew
     -
     - 232 ps, 41 ps
   * - clock slew at the typical corner
     -
     - 27.1 ps (limit 60)
   * - static IR drop
     - 6.14%
     - 2.77% (19.4 mV)
   * - power on the workload
     - 142.8 mW
     - 142.6 mW
   * - router violations
     - 0
     - 0

Passed: lock, design, bench, coverage, gatesim, size, structure, crossings,
equiv, rtl, placement, macros, grid, routing, lvs, power, ir, parasitics,
slack, clocks, corners, electrical, sdc, constrained, exceptions, goals.

What is left
============

::

  FAIL  drc      rule/V1.S.3: 12 of 'Min. corner-to-corner spacing between two V1
                 instances—both without a 5 nm M2 end-cap : 30nm' at (27.25, 42.95),
                 (23.39, 51.86), (50.29, 56.45) and 9 more; stock blocks have none
  OPEN  mutants  all: 50 % (at least 85), 15 of 30 caught
  ERROR record   runs/signoff.csv has no row for dsfb

- Structure and crossings pass with the entries of commit dd30909. Slew and
  the port buffers pass since the flow buffers every port and repairs slew
  after hold repair. The drop passes since every register file keeps all its
  supply stacks.
- The V1 markers moved with the layout (13 before, 12 now), so they follow the
  placement of cuts, not a fixed feature. Their cause is being traced.
- The mutant figure was taken with only two of the eleven bench runs named in
  the design description. With all eleven (commit 1b0742a) the bench catches
  24 of 30 over all modules and 16 of 20 in control logic.
