========================================
Parity derivative: attempts to the route
========================================

Release 1.6 lays release 1.4's function with tile-cache parity out anew on
release 1.4's die, with its 16 tile-cache RAMs the 256x34. The patch was
not written yet, so the flow was proven on two stand-in netlists built from
release 1.4's netlist as synthesized for ECO 2's reference:

- **Stand-in A** renames each RAM to ``fakeram7_256x34``. The two new read
  pins are open. The two new write pins are on the nets of data bits 31 and
  15, because the floorplan stage stops on an unconstrained macro pin.
- **Stand-in B** adds to A the parity trees of the Design plan (Parity
  derivative, Function and pipeline), 976 XOR2 and 16 XNOR2 cells, with 32
  syndrome flops at the end of the check trees.

Neither holds the read tile in the issue queue or the changes in ``csr``.
Both run with ``mk/variant_parity.mk`` and ``flow/settings_parity.tcl`` in
``build/parity_trial``. These layouts are scratch and are not kept. Each
attempt is judged at global route after the repair on global routes, with
the flow's timer at SS and 5% OCV and the router's overflow count, against
release 1.0's gate (at most 200 tracks, none over the banks, setup of -20
ps or better). The flow took 35 s from the floorplan to global route and 3.5
minutes to the routed layout on 8 threads.

Before the first attempt
========================

- The floorplan stopped on the constraints, whose RAM derate named
  ``fakeram7_256x32`` alone (``cell '*/fakeram7_256x32' not found``). The
  trials ran with a copy of the constraints that named the RAM of the layout.
  The committed constraints now match ``*/fakeram7_256x3?``, and the kept
  settings gave the same figures with them.
- With the two new write pins open, ``check_setup`` found 32 unconstrained
  endpoints, hence the ties of stand-in A.
- The spare stage placed 68 groups where release 1.3 has 69, and the spare
  check holds the layout to the count, so ``SPARE_GROUPS`` is 68.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 7 47 18 12 16

   * - attempt
     - change against the one before
     - overflow, over the banks
     - setup (ps)
     - decided
   * - A1
     - release 1.4's floorplan and grid, release 1.5's hold settings
     - 227, 6
     - +41.2
     - the version table's M6 is the cause (below)
   * - A1'
     - A1 with release 1.4's netlist and the 256x32 RAMs
     - 187, 7
     - +45.3
     - the wider RAMs are not the cause
   * - A2
     - A1 with the version table's pairs parted by 8 half strap pitches
     - 346, 0
     - +67.6
     - the overflow follows the macros
   * - A3
     - A1 with every other stack on the register files, two more cuts each
     - 19, 1
     - +30.8
     - the table opens, one track over bank 1
   * - A4
     - A3 with cells capped at 50% in the strip above the version table
     - 17, 0
     - +25.3
     - kept
   * - A4 seeds
     - A4 with placement seeds 2 and 3
     - 16, 0; 9, 0
     - +60.4; +32.3
     - A4 holds
   * - A5
     - A3 with cells capped at 55% in the pin channels, no strip cap
     - 41, 0
     - +39.5
     - also passes, but leaves the cause in the strip
   * - A6
     - A1 with the strip cap, every stack kept
     - 353, 0
     - +37.9
     - caps alone do not open the table
   * - A7
     - A6 with the channel caps
     - 313, 0
     - +54.8
     - as A6
   * - B
     - stand-in B on A4's settings
     - 20, 0
     - +34.8
     - the trees fit the channels

Cause of the overflow
=====================

A1 overflowed on M6 over the version table's two middle macros and along
the die's centre line in the strip above them:

::

  overflow 227 tracks in 222 gcells, 6 tracks in 6 gcells over the banks (55.4, 60.5) to (175.7, 145.7) um
  Error: route_global.tcl, 46 not ready for detailed routing: overflow 227 tracks, 6 over the banks, setup slack 41.2 ps

.. image:: images/34_table_overflow.png

Of the 227 tracks, 152 lay over the version table, 69 in the strip and 6
over the lower lanes of banks 1 and 2. Over a register file only M6 runs
east and west, and with a stack on every supply pin the stacks close 176 of
its 525 M6 tracks. The router fills 90% of the rest, 314 tracks. The route
guides of the kept layout show 379 and 381 nets crossing the two middle
macros, against 306 and 325 on release 1.3, so the stand-in's netlist,
synthesized anew for ECO 2's reference, needs more than release 1.4's grid
gives there. A1' shows the same with the 256x32 RAMs.

Every other stack closes 88 tracks and leaves the router 393 (A3). Release
1.5 found the same and gave each kept stack two more cuts from M6 to M7,
along the track, for the drop. The one track left over bank 1 in A3 lay at
x = 107.4 um, where the east-west wires of the strip meet the bank logic's
wires at the centre line, and the cap on the strip (A4) took it away. A2,
the change that opened release 1.5's centre line, left 207 tracks over the
parted macros and 137 in the strip, because each macro still leaves only M6
to the wires that cross it.

The kept settings
=================

Stand-in A and B on A4's settings, routed to the final stage:

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in A
     - stand-in B
   * - starting utilization
     - 51.1%
     - 51.7%
   * - first global route (ideal clocks)
     - 32 tracks, none over the banks, +15.2 ps
     - not run
   * - global route after repair
     - 17 tracks, none over the banks, +25.3 ps
     - 20 tracks, none over the banks, +34.8 ps
   * - routed, after the ECO: setup at SS, hold at FF
     - +32.3, +12.4 ps
     - +41.9, +12.1 ps
   * - routing violations
     - 0
     - 0
   * - hold cells
     - 5,041, 318.8 um2
     - 4,735
   * - clock insertion at SS with OCV, worst and skew
     - 275.4 ps, 28.2 ps
     - 273.2 ps, 39.4 ps
   * - strap share, M7 and M6
     - 18.3%, 4.0%
     - not run
   * - control units' D pins under 100 ps, 1% point
     - 24, 118.3 ps
     - not run

On stand-in A the floorplan and scan check and the spare check passed
(68 groups, worst distance 23.2 um against 25 um), and so did the outline
check (51.1% against the setting of 52, within one point).

Pins. The floorplan's DEF of stand-in A holds release 1.4's PINS section
line for line. An early sign-off run of ``signoff/dsfb_parity.toml`` on stand-in
A's placed DEF passed lock, taps, sdc, constrained and exceptions, and a run
with ``--only lock,frozen,macros,grid`` on its routed layout passed all four:

::

  PASS  frozen       4 of 4 items passed, 154 s

The frozen check reads release 1.4's DEF, whose RAMs are the 256x32, so the
configuration reads that RAM's abstract too. Without it the check stopped:
``unknown library cell referenced (fakeram7_256x32)``. Both runs took the
design file from a copy of ECO 2's sources put in ``build/parity/src`` for
the run and removed after it.

Drop. The router's static analysis on stand-in A's grid, fed over every M7
strap, with release 1.5's sign-off powers by instance and the RAMs at 2.125
mW, read 2.67% at the register files, 1.72% at the RAMs and 2.03% at the
cells, 142.2 mW in all. The same estimate read 2.67% on release 1.5's
routed layout, whose sign-off read 2.80%. With every stack on the register
files (A1) they read 1.97%.

Older layouts. Rerun with the changed floorplan script and settings, the
floorplan, grid, scan swap and spare stages of release 1.3 and release 1.5
and the floorplan and grid of release 1.0 gave DEFs with the checksums of
the existing builds (release 1.3's floorplan a54939dc, release 1.5's
ee68a148, release 1.0's 276bab1d). ``make parity-image`` reran release 1.4's
two ECO stages in its own folder, because the settings and the constraints
had changed, and its final DEF kept md5 86dde875.

The patched RTL
===============

Once ``eco/parity.patch`` stood, ``make parity-synth`` gave 60,223 cells, and
the patched RTL was laid out once with the kept settings in
``build/parity/flow`` (``make parity-final``, 8 threads, 3.5 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, patched RTL
   * - cells entering placement, starting utilization
     - 10,163 um2, 52.1%
   * - first global route (ideal clocks)
     - 43 tracks, none over the banks, -20.3 ps
   * - global route after repair
     - 16 tracks, none over the banks, +82.5 ps
   * - routed, after the ECO: setup at SS, hold at FF
     - +80.8, +12.2 ps
   * - routing violations
     - 0
   * - hold cells
     - 4,862, 309.1 um2
   * - clock insertion at SS with OCV, worst and skew
     - 275.0 ps, 43.1 ps (14,408 sinks)
   * - strap share, M7 and M6
     - 18.3%, 4.0%
   * - control units' D pins under 100 ps, 1% point
     - 67, 94.4 ps
   * - drop estimate, register files, RAMs, cells
     - 2.67%, 1.72%, 2.09%
   * - final DEF (md5)
     - 2437ce60

The floorplan and scan check and ``make parity-own-checks`` passed (outline
at 52.1% against 52, clock insertion, strap share, Vt share, GDS layers, V1
corners, the spare check with 68 groups and 23.2 um at worst, scan shift
through 16 chains of 14,449 flops, and the four-state reset check). ``make
equiv-parity`` found the routed netlist equivalent to the synthesized one in
65 s. ``make views-parity`` wrote the views, and the abstract, timing-model
and chip-trial checks passed. The abstract equals release 1.4's byte for
byte, and ``make parity-check-lef`` passed. The sign-off passed these
groups of checks in partial runs:

::

  parity_lock     PASS  lock, design
  parity_early    PASS  lock, placement (taps), constrained, exceptions, sdc
  parity_layout   PASS  structure (26 listed unread inputs), crossings, frozen, macros, grid

The 67 D pins under 100 ps break the spares' budget where release 1.5 had
40. The ten worst are ``u_fill.l2_evict_data`` registers (76.8 to 87.0 ps)
and ``u_csr.parity_count[31]`` (86.7 ps).

Not checked here
================

- No whole sign-off run was made. The drop is an estimate with release 1.5's
  cell powers, and the power, ir, timing, drc and lvs checks were not run.
- The drc windows were not drawn, and the views, equivalence, scan shift and
  reset checks ran on the patched RTL's layout alone.
- Stand-in B's strap share and spare slack were not measured, and its hold
  cells not measured by area.
