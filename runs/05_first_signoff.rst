===============
First sign-off
===============

The whole sign-off on a copy of the routed database of 01:54 (run 04's flow on
the RTL of commit cf72779 with ``SB_DEPTH`` = 32), with the configuration as it stood before commit dd30909,
which lists the crossings. It took 24 minutes on 8
cores. Figures with macros in them are estimates, because the macros have a
typical timing view only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 57,526
   * - cell area
     - 11,229 um2
   * - core area
     - 34,292 um2
   * - setup slack (worst mode and corner)
     - +65.8 ps
   * - hold slack
     - +7.7 ps
   * - power on the workload
     - 142.8 mW (estimate)
   * - static IR drop
     - 6.14% on VDD, 6.16% on VSS (limit 3%)
   * - read and write rate on the workload
     - 0.948 and 0.989 quads a cycle
   * - hit latency
     - 6 cycles

Passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, placement,
macros, grid, routing, lvs, power, parasitics, slack, corners, clocks, sdc,
constrained, exceptions, goals.

What failed
===========

::

  FAIL  structure    unread_input: 27 unread inputs ... reg_wdata[10], ...
  FAIL  crossings    unlisted/func: 2865 crossings with no [[crossing]] entry
  FAIL  electrical   slew/func/SS: 16 pins over; worst hold17466/Y 0.5547 ns (at most 0.32)
                     port_buffers: 161 ports meet logic with no buffer or pad between
  FAIL  drc          rule/V1.S.3: 13 ... at (200.06, 29.72), (184.67, 91.24) ...
  FAIL  ir           drop/VDD: 6.1416 % (at most 3), 43 mV at u_version.g_macro[1] ...
  FAIL  mutants      all: 50 % (at least 85), control: 65 % (at least 70)
  ERROR record       runs/signoff.csv has no row for dsfb

- Structure and crossings were configuration. Bits 5 to 31 of the register
  write data are read by no register, and the register-port crossings had no
  entries. Both are now listed with their reasons.
- The slew misses sit on hold buffers in front of the macros, and the input
  buses reach logic without a buffer. Both go to the flow: repair after hold
  buffering, and input and output buffers on the ports.
- The drop comes from the macro supply stacks, of which only one in four was
  kept to free M6 tracks over the banks. The stacks are to be restored on every
  macro as far as the routing allows.
- The 13 V1 corner-to-corner markers all lie on the supply rail rows, scattered
  over the die. Whether the rail vias of the grid or the router's vias make
  them is not traced yet. Stock blocks do not show the rule.
- The mutants that survived are answered by better tests in the bench.
