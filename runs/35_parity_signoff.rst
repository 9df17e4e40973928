=============================
Parity derivative, sign-off
=============================

The whole sign-off ran with ``--record`` on the parity derivative's routed
layout of run 34 (final DEF md5 2437ce60), with the patched RTL and its bench
(``eco/parity.patch`` with the bench of the Interface's parity cases), on 8
cores in 1,486 s. A first whole run on the same layout, with the release
bench still expecting release 1.4's CONFIG value, had passed every layout
check and failed every run of the bench on that one read; it is not counted.

::

  PASS  lock         3 of 3 items passed
  PASS  frozen       4 of 4 items passed      ports, pins, pin_order, outline: 0 changes against release 1.4
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed      lines 100% (1,066), branches 99.75% (400 of 401)
  PASS  mutants      2 of 2 items passed      all 90% (27 of 30), control 85% (17 of 20)
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed      77 of the die's 384 windows
  PASS  lvs          7 of 7 items passed
  ERROR power        0 of 1 items passed      power.macro_mw: fakeram7_256x32 must be a macro of the layout
  ERROR ir           0 of 1 items passed      (the same)
  PASS  goals        6 of 6 items passed      bench_parity_flips_injected 544, bench_parity_flips_missed 0
  SIGNOFF FAIL dsfb_parity (not signed off): 27 passed; failed: power, ir

Every other check passed as well (size, placement, structure with its 26
listed unread inputs, design, parasitics, electrical, grid, corners,
crossings, routing, macros, rtl, clocks, sdc, constrained, exceptions). The
run wrote the derivative's 22 figures to ``runs/signoff.csv``.

Power and drop
==============

The derivative's locked limits include the block's, whose power table lists
``fakeram7_256x32`` at 2.0 mW, and add ``fakeram7_256x34`` at 2.125 mW.
Included files add up and none can override another, and the sign-off's
power run stops on a listed macro that the layout lacks, so the power and
drop checks cannot run on this layout under its locked limits. Both stand in
``signoff/pending`` with that reason.

``make parity-power-ir`` runs the sign-off's power and drop checks alone on a
copy of the configuration whose limits are the block's with the one entry
replaced by the 256x34's locked 2.125 mW:

::

  PASS  power   142.7 mW on the run test=workload, mode func, corner SS
  PASS  ir      drop/VDD 2.7943 % (at most 3), 17.6 mV at u_queue.u_records.u_macro
                drop/VSS 2.8078 % (at most 3), 17.7 mV at u_queue.u_links.u_macro

This is a measurement, not a sign-off. The drop sits at the ordering queue's
register files, as run 34's estimate put it (2.67% by the plan's method,
which read 0.13 points under the sign-off on release 1.5).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
   * - setup at SS, func and shift
     - +83.2 ps (``l2_evict_ready`` to ``u_fill.l2_evict_data[218]``), +4.50 ns
   * - hold at SS, TT and FF
     - +30.6, +18.1, +11.0 ps
   * - clock port skew at SS
     - 19.9 ps (limit 55.6 ps)
   * - cells, standard-cell area
     - 60,201 synthesized; 11,724 um2 routed
   * - bench, read and write throughput
     - 0.948, 0.989 quads a cycle, hit latency 6
   * - bench, after a hold is released
     - registrations 0.985, writes 0.932, reads 0.929
   * - flips
     - 544 injected, 0 missed

The throughput after a release is lower than release 1.4's (0.988, 0.979,
0.943) but above 0.9. Release 1.4's bench, with only its CONFIG value
changed, gives port traces on the patched RTL identical to release 1.4's RTL
in all 12 runs (run 34), so the RTL keeps release 1.4's timing at the ports
and the change comes from the derivative's bench, whose runs also read and
clear the eighth counter. Which of its changes moves the ``freeze+hold``
run's window was not traced.

Checks of the project
=====================

On the same layout: ``make parity-own-checks`` passed (outline and 52.1%
starting utilization, clock insertion within 350 ps, straps 18.3% and 4.0%,
SLVT 3.2% of 75,670 cells, no shape on M8, M9 or V7 to V9, V1 corners, the
spare check with 68 groups, worst reach 23.2 um, scan shift through 16
chains of 14,449 flops, the four-state reset check). ``make equiv-parity``
proved the routed netlist equal to the synthesized one. ``make views-parity``
wrote the views: the abstract equals release 1.4's byte for byte (``make
parity-check-lef``, 1,019 pins), every timing-model figure is within 0.58 ps
of flat timing (``scan_out[3]`` clock-to-output at SS), and the chip trial
routed all 1,017 signal pins in R0, MX, MY and R180. ``make check-pin-places``
found the committed pin shapes equal to release 1.4's DEF.

Older releases
==============

With the derivative's flow hooks and the constraints' new RAM pattern in
place, ``make final eco-final grade-final spare-final eco2-final
compact-final`` in the working build synthesized releases 1.0, ECO 1's and
ECO 2's copies and the grade again and reran every stage of the six layouts
(15 minutes at 4 threads). Every final DEF kept its checksum: f3f6c857,
a5ac7a94, 34ae3a33, 32f62008, 86dde875 and 2335004f.

DRC windows
===========

The whole run drew 77 of the die's 384 windows. Seeded draws on the same
layout (``make drc-coverage BUILD=build/parity
DRC_CONFIG=signoff/dsfb_parity.toml DRC_WHOLE=build/signoff/dsfb_parity``,
seeds 1 to 49, four or five at a time at three cores, about 9.5 minutes
each) were every one clean, each recorded and its folder deleted. With seed
0 they drew 360 of the 384 windows (93.8%), five short of the 95% asked for.
Seeds 41 to 49 added 3 windows between them. The 24 not drawn:

::

  (20, 0) (0, 1) (11, 7) (12, 7) (9, 8) (12, 8) (15, 8) (12, 9) (14, 9) (15, 9)
  (11, 10) (12, 10) (12, 11) (8, 12) (8, 13) (15, 13) (21, 13) (23, 13)
  (1, 14) (6, 14) (8, 14) (23, 14) (0, 15) (2, 15)

Not done here
=============

- The seeded drc draws stand at 93.8% of the windows, under the 95% asked.
- No clean-clone release run of the seven configurations was made.
- The sign-off's power and drop checks did not run (above).
