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

Before the layout, release 1.4's bench, with only its CONFIG value changed
to 0x01384020, passed its 12 runs on the patched RTL, and the trace of every
core output at every ``clk`` edge and of ``reg_ack`` and ``reg_rdata`` at
every ``reg_clk`` edge equalled release 1.4's RTL in all 12 runs, apart from
the CONFIG reads. The parity logic therefore changes no port's timing.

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

Added paths on the routed layout
================================

The Design plan's estimates for the parity paths (Parity derivative, Added
paths at SS) were checked on the patched RTL's routed layout in
``build/parity/flow`` (final DEF 2437ce60), and the paths out of the RAMs and
the clock tree were compared with release 1.4's routed layout in
``build/eco2/layout`` (86dde875). The router read each database and its final
SPEF without writing them, on 4 threads, and timed them as the final stage
does, at both corners with the flow's constraints. It gave the final stage's
figures again: +80.8 ps of setup and +12.2 ps of hold on the derivative,
+20.6 ps of setup on release 1.4. The timing scripts were scratch in
``build/parity_plan`` and are not kept.

.. list-table:: Worst path of each kind at SS
   :header-rows: 1
   :widths: 34 18 22 13 13

   * - path
     - estimate: arrival, spare
     - routed: cells, arrival
     - slack
     - start of the worst path
   * - ``lane_data`` to ``wd_in[33:32]``
     - 275, 753 ps
     - 7, 691 ps
     - 323.4 ps
     - ``g_bank[2]`` ``lane_data[67]``
   * - ``rd_out`` to the syndrome register
     - 523, 531 ps
     - 7, 768 ps
     - 247.5 ps
     - ``g_bank[0]`` lane 3 ``rd_out[0]``
   * - syndrome to bit 5
     - 599, 455 ps
     - 7, 345 ps
     - 700.4 ps
     - ``g_bank[0]`` syndrome bit 3
   * - syndrome to ERROR_INFO
     - 599, 455 ps
     - 15, 742 ps
     - 292.6 ps
     - ``g_bank[0]`` syndrome bit 3
   * - syndrome to the word count
     - 479, 575 ps
     - 12, 623 ps
     - 417.0 ps
     - ``g_bank[0]`` syndrome bit 7
   * - word count to PARITY_ERRORS
     - 520, 534 ps
     - 29, 949 ps
     - 86.7 ps
     - ``words_counted[0]``
   * - the issue queue's tile registers
     - not estimated
     - 18, 872 ps
     - 169.9 ps
     - ``iq_head[0]``
   * - issue select to ``return_1_tile``
     - not estimated
     - 12, 566 ps
     - 469.7 ps
     - ``iq_head[0]``

The arrival counts from the clock at the launching register. The counter's
path, from the report:

::

  Startpoint: u_csr.words_counted[0]$_SDFF_PP0_
  Endpoint: u_csr.parity_count[31]$_SDFF_PP0_
                28.2    1.0  239.1 ^ u_csr.words_counted[0]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
       4    5.1   50.2   87.4  326.5 v u_csr.words_counted[0]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
       1    1.5   43.1   29.9  390.3 v _078677_/CON (FAx1_ASAP7_75t_L)
       ...
       3    2.5   32.6   17.4  715.4 ^ _088460_/Y (NOR2x2_ASAP7_75t_L)
       3    2.3   26.8   19.6  735.0 v _088462_/Y (NAND2x1_ASAP7_75t_L)
       ...
       1    0.6   15.8   31.9 1187.6 ^ _088500_/Y (OA211x2_ASAP7_75t_L)
                                86.7   slack (MET)

Synthesis built the 32-bit add as a ripple carry: a NOR2, four full adders
and an inverter for the low bits, then 21 OR, NOR and NAND gates in a chain
through the upper bits, and a NAND2 and an OA211 for bit 31 and the clear.
The estimate took a prefix adder of about ten levels. The parity trees went
to full adders too, each sum a 3-input XOR at 58 to 155 ps, against the 45 ps
a level that the estimates took for an XOR2, which is why the other rows
also arrive later than estimated.

Paths out of the RAMs. The RAM's clock to ``rd_out`` is 239.8 ps with the
derate on both layouts, at 5.7 fF and at 12.4 fF on the worst paths below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.4
     - release 1.6
   * - ``rd_out`` nets: input pins, wire, loads (mean)
     - 0.65 fF, 8.90 fF, 2.0
     - 2.04 fF, 8.77 fF, 2.9
   * - ``rd_out`` to the eviction assembly registers
     - 583.9 ps
     - 581.3 ps
   * - ``rd_out`` to ``return_3_data``
     - 489.9 ps
     - 478.7 ps
   * - ``l2_evict_ready`` to ``l2_evict_data``
     - 135.5 ps
     - 80.8 ps
   * - ``iq_head`` to ``iq_id``
     - 170.9 ps
     - 178.3 ps

Every worst path into the 256 bits of ``l2_evict_data`` starts at
``l2_evict_ready``, on both layouts. Over those 256 D pins:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - release 1.4
     - release 1.6
   * - worst slack, D pins under 100 ps
     - 135.5 ps, 0
     - 80.8 ps, 41
   * - port to the data select, mean
     - 266.4 ps
     - 307.9 ps
   * - hold cells at the D pins, pins with one, delay a pin (mean)
     - 100, 88, 11.0 ps
     - 263, 161, 30.1 ps
   * - clock at the register, mean
     - 257.4 ps
     - 263.4 ps
   * - most that the register is clocked after its assembly register
     - 8.6 ps
     - 14.8 ps

The gate after the load condition's OA21 on each worst path, where release
1.6's tree is slowest:

::

  release 1.4   1    2.9   17.4   28.6  935.7 v remap11473/Y (AND2x2_ASAP7_75t_SL)
  release 1.6   2   13.5  149.9   72.6  984.9 ^ remap13840/Y (NAND2x1_ASAP7_75t_SL)

The worst hold path into each of these pins starts at an assembly register,
through a single OAI22 ahead of the hold cells. ``make parity-spare-slack``
times the slow corner alone, and there the ports' reference clock arrival
came out at 256.2 ps against 252.2 ps, so it reads 76.8 ps for
``l2_evict_data[218]`` where the flow reads 80.8 ps. Paths between registers
read the same both ways (86.7 ps at PARITY_ERRORS[31]).

Clock tree. The tree stage's own figures, and the routed sinks grouped by
place:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - quadrant
     - sinks at the tap, 1.3 and 1.6
     - tree levels, 1.3 and 1.6
     - mean at the tree stage, 1.3 and 1.6
     - mean routed, 1.4 and 1.6
   * - south-west
     - 2,703, 2,688
     - 5, 5
     - 251.5, 257.9 ps
     - 242.0, 246.9 ps
   * - south-east
     - 3,673, 3,835
     - 5, 5
     - 256.8, 254.8 ps
     - 246.1, 242.1 ps
   * - north-east
     - 3,452, 3,570
     - 5, 5
     - 262.0, 258.4 ps
     - 253.4, 252.2 ps
   * - north-west
     - 4,201, 4,287
     - 5, 6
     - 264.9, 271.8 ps
     - 255.6, 262.4 ps

344 of the 352 added flops lie in the south-east quadrant and 8 in the
south-west. The latest sink moved from the version table's clock pins
(271.7 ps) to bank 1's gated write-buffer entries in the north-west (275.0
ps), and the earliest from the tag store in the south-west (237.8 ps) to the
scoreboard's ``waiting`` bits in the south-east (231.9 ps).

Counts and edges. Against stand-in A's netlist the patched RTL's adds 100
flops in the banks, 209 in the read path, 43 in ``csr`` and 2 in ``reg_port``
(``data_in[5]`` and ``request_data[5]`` on ``reg_clk``, which stand-in A's
synthesis removed because no register read write-data bit 5). The sinks on
``clk`` add up as follows:

.. list-table::
   :header-rows: 1

   * - layout
     - flops of the function
     - spare flops
     - macro clock pins
     - sinks
   * - release 1.4
     - 13,891
     - 138, one of them ECO 2's HOLD register
     - 28
     - 14,057
   * - stand-in A
     - 13,892
     - 136
     - 28
     - 14,056
   * - release 1.6
     - 14,244
     - 136
     - 28
     - 14,408

The RAM columns' west edges in the routed DEFs are 55.674, 74.898, 86.400,
105.624, 117.126, 136.350, 147.852 and 167.076 um on release 1.4 (8.36 um
wide) and 55.404, 74.628, 86.130, 105.354, 116.856, 136.080, 147.582 and
166.752 um on release 1.6 (8.93 um wide, the LEF view's size).

Not checked here:

- No fix was tried. The counter's adder, the select tree and the hold cells
  of ``l2_evict_data`` stand as the first layout built them.
- The hold slack of the parity paths was not tabulated. Only the hold paths
  into ``l2_evict_data`` were read, at FF.
- Why the north-west tree got a sixth level was not found.
- The gates of each part in the plan's area table stay estimates. Only the
  flops were counted by unit.
