======================================
Spare cells: the plan and the layout
======================================

Release 1.3 lays out release 1.1's netlist (the patched RTL as release 1.1
synthesized it, 57,393 cells) anew at 900 MHz on release 1.1's floorplan,
with 69 groups of spare cells placed and fixed before global placement.
``mk/spare.mk`` runs the release's stages in ``build/spare/`` with
``flow/settings_spare.tcl`` read after the release's settings, and
``signoff/dsfb_spare.toml`` signs it off against release 1.1's ports, pins,
pin order and outline. The Design plan (Spare cells) gives the plan; this
record gives the runs that decided it.

The plan's figures
==================

``make spare-plan`` reads release 1.1. The control units' register cones
(``scripts/spare_plan.tcl``, synthesized netlist):

::

  u_csr      297 registers,   2957 gates in their cones, 9.96 gates a register
  u_reg       65 registers,    149 gates in their cones, 2.29 gates a register
  u_fill    2315 registers,   8941 gates in their cones, 3.86 gates a register
  u_board   1286 registers,   4868 gates in their cones, 3.79 gates a register
  all four units, 3963 registers: 14872 gates
    ao 34.8%, inv 24.7%, oa 16.7%, nor2 11.7%, nand2 10.6%, xor2 1.1%, buf 0.5%

Their setup slack at SS on the routed layout of release 1.1:

::

  all four units, 3963 D pins: worst 30.6 ps (u_csr.g_counter[5].count[31]$_SDFF_PP0_/D)
     1% of the D pins have less than 121.5 ps
    D pins under 100 ps: 17

The reach of each kind at a cost of 100 ps of slack (``scripts/spare_reach.tcl``,
SS, wires estimated from placement, AO32x1 driving):

::

  kind     d_um    cost_ps   in_slew_ps  out_slew_ps
  ao         25       88.7         65.4         64.0
  ao         30      100.7         75.8         74.5  over
  xor2       25       93.1         79.5         63.7
  xor2       30      104.2         90.5         74.1  over
  least reach: 25 um

The spare stage then placed 69 groups (39 on the 22 um grid, 30 for cover),
1,311 cells of 160.0 um2.

Placement
=========

The first runs placed the stepping from nothing, as the grade was. After the
clock tree the global router counted 606 tracks of overflow, three times the
flow's gate of 200, all of it horizontal and all over the version-table
macros, where M6 is the only east-west layer. The same netlist without
spares gave 466. Release 1.0's netlist on the same flow gives 116, so the
cause lay in the placement, not in the spares. The tag store's registers
showed it (10th, 50th and 90th percentile of x, um):

.. list-table::
   :header-rows: 1

   * - placement
     - tag store x
     - overflow after the tree (tracks)
   * - release 1.0's netlist, from nothing (release 1.0)
     - 19, 47, 129
     - 116
   * - release 1.1's netlist, from nothing, no spares
     - 25, 77, 165
     - 466
   * - release 1.1's netlist, from nothing, spares
     - 25, 80, 167
     - 606
   * - as above, density 0.52 or 0.50
     - 19, 73, 169 (0.50)
     - 348 and 308
   * - as above, the placer aiming at 0.9 or 0.8 of the routing capacity
     - 19, 72, 169 to 172 (two of five runs read)
     - 280 to 479
   * - from release 1.1's register places, spares
     - 19, 48, 131
     - 138, none over the banks

Placed from nothing, the tag store spread along the whole south band, east
of the version table too, and its nets to the version table and the
rasterizer ingress crossed over the four version-table macros. Lower
density and a stricter routing aim only spread the same structure. A fence
for the tag store (a placement region) left every other cell outside it,
and detailed placement after the tree then lacked 741 sites. Global
placement now starts from release 1.1's register places (registers keep
their names through synthesis), with every other cell at the mean place of
the placed cells it connects to (``PLACE_START_DEF``). The tag store stays
west of the version table as in release 1.0, and the layout passes the gate
before detailed routing, which ended with no violation.

Port buffers
============

The first routed stepping failed one sign-off item (SIGNOFF FAIL,
electrical):

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_req_ready

Repair had folded the port's buffer into an AND2, 39.7 um from the pin, and
left the buffers of ``tex_rsp_valid`` and ``l2_req_valid`` 28 and 24 um from
theirs. A long port wire is also what gave ``rast_data[17]`` of release 1.1
its 9.7 fF model pin (71 um to its buffer) and its 3.27 ps hold difference
between model and flat timing. Holding the port nets from detailed
placement or from the clock tree on moved the placement enough that 3 to 4
tracks overflowed over the banks, where the gate allows none. The fix is
therefore a step of the ECO stage on the routed database: a port whose net
reaches logic, or a cell further than 10 um from its pin
(``PORT_BUFFER_REACH``), gets a BUFx2 of its own beside the pin, and its net
is marked do-not-touch. It took 8 ports (``l2_req_ready``, ``l2_req_valid``,
``tex_rsp_valid``, ``l2_evict_ready``, ``rst_n``, ``scan_en``,
``scan_in[7]``, ``scan_out[7]``), the repair after it added 512 more cells,
and the route ended with no violation. Every port but the two clocks is
now within 15 um of its buffer, and ``scripts/model_differences.py`` puts every port of
the stepping's models within 0.33 ps of flat timing at SS and FF, against
3.27 ps for ``rast_data[17]`` on release 1.1 (``make views-spare``):

::

  views          group       corner  most optimistic (ps)  port, figure       most pessimistic (ps)  port, figure
  stepping       north       SS                     +0.33  l2_req_tile[7], setup               -0.19  l2_evict_tile[7], hold
  stepping       south       FF                     +0.21  reg_rdata[27], hold                 -0.28  reg_rdata[19], setup
  eco1           west        SS                     +3.27  rast_data[17], hold                 -5.65  rast_data[17], setup

The layout
==========

The sign-off of the final layout with ``--record`` ended ``SIGNOFF PASS
dsfb_spare: 29 passed``. Against release 1.1 (run 21, the figures of
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - stepping
   * - setup at SS, functional mode
     - +38.8 ps
     - +44.1 ps
   * - hold at SS, TT and FF
     - +32.8, +20.2, +11.0 ps
     - +31.1, +21.6, +13.3 ps
   * - clock insertion at SS, worst sink; macro clock pins
     - 273.2 ps; 247.7 to 272.0 ps
     - 271.7 ps; 248.0 to 271.7 ps
   * - clock skew, sign-off
     - 28.7 ps
     - 27.9 ps
   * - standard-cell area, placed cells
     - 11,362.6 um2, 73,469
     - 11,507.7 um2, 74,216
   * - utilization of the core
     - 55.0%
     - 55.4%
   * - SLVT share
     - 3.8%
     - 3.5%
   * - wire length
     - 757,246 um
     - 766,001 um
   * - power at SS, workload (estimate); leakage; clock
     - 141.0 mW; 4.45 mW; 6.36 mW
     - 141.1 mW; 4.43 mW; 6.34 mW
   * - static drop at SS, VDD and VSS
     - 2.24% and 2.02%
     - 2.22% and 1.98%
   * - hold buffers
     - 6,160
     - 6,991

The spares take 160 um2, 1.39% of the standard-cell area and 1.77% of the
cells, and 0.4 points of utilization. Their flops add 138 clock pins, which
the tree absorbed without a longer insertion. Power is the same within 0.1
mW, because spare inputs never switch and their leakage is that of 1,311
small cells. Timing is a new layout's: the slacks moved by a few ps either
way.

Hold buffers by class at FF (``make spare-hold-buffers``, ``make
hold-buffers`` on release 1.1):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - stepping
   * - scan path
     - 2,758 (44.8%)
     - 3,359 (48.0%)
   * - port input
     - 1,090 (17.7%)
     - 1,194 (17.1%)
   * - register to register
     - 1,941 (31.5%)
     - 2,040 (29.2%)
   * - register to macro
     - 371 (6.0%)
     - 398 (5.7%)

The scan paths take 601 more: the chains are new and run through the 138
spare flops.

The own checks on the final layout passed (``make spare-own-checks``):
outline, macro places against release 1.1, clock insertion, strap shares
(18.3% and 4.0%), SLVT share, GDS layers, V1 corners, the spare check (every
cell within 24.1 um of each kind, against 25), scan shift through 16 chains
and 14,096 flops, and the X check after reset on the routed netlist. The view
checks passed on ``make views-spare``. The layout picture with the groups
marked is ``runs/images/27_spare_groups.png`` (``make spare-image``).

Not checked
===========

- The reach was timed on wires estimated from placement, not on routed
  wires, and for a spare put into a path alone, not for a change that also
  moves the path's other cells.
- No metal-only change was made on this base yet, so the claim that one can
  be made within the spares' reach rests on the plan's figures.
- The path classes of ``scripts/path_classes.tcl`` were not run on the
  stepping.
