===================================
The 1.0 GHz grade: paths and layout
===================================

The grade is release 1.1's function, the frozen RTL with ``eco/freeze.patch``
applied to a copy, synthesized and laid out anew with the core clock at
1,000 ps, on release 1.1's floorplan: the same die, core, macros, pins and
power grid. ``mk/grade.mk`` runs the release's flow stages in
``build/1g/`` with ``flow/settings_1g.tcl`` read after the release's
settings, and ``signoff/dsfb_1g.toml`` signs it off. Releases 1.0 and 1.1
were rebuilt by ``make`` after the shared scripts took the period and the
grade's settings as variables: their final DEFs are still md5 f3f6c857 and
a5ac7a94.

The path classes come from ``scripts/path_classes.tcl``, which takes the worst
path into every endpoint at SS and sorts it into a class by its start and
end (first match wins): a port starts or ends it; a macro's output starts it
(macro read) or a macro's input ends it (macro write); it ends in a counter
of the register block (counter increment); it starts or ends in the wake
scoreboard (scoreboard broadcast); it ends in a bank's lane-data register,
which the quad crossbar's write and fill sides load (crossbar); else the two
top-level units that it joins. The crossbar holds no register and synthesis
keeps no name of its gates, so its read and evict side counts as macro read.
Each table gives the endpoints of a class, those under 50 ps, those under 0,
the worst slack and the cell count of the worst path.

Release 1.1 at 1.0 GHz
======================

``make grade-classes-release`` times release 1.1's routed layout (its
extracted SPEF, clocks propagated) at 1,000 ps: 286 endpoints fail, the worst
by 80.4 ps. The classes that miss, and the named ones:

::

  class                          endpoints  under 50   failing     worst levels
  counter increment                    697        24        15     -80.4     35
  scoreboard broadcast                2664        12         1     -43.5     27
  u_write_path to u_tags               979       735       161     -32.8     25
  u_tags to u_fill                     170        50         5     -30.3     29
  u_queue to u_read                     48         2         2     -29.4     23
  crossbar                            1024       490        50     -23.4     24
  u_tags to u_tags                    4577       468        17     -18.8     23
  u_read to u_tags                     491       141        15     -18.5     27
  u_write to u_write                   454        11         5     -16.3     22
  u_tags to u_rast                      41         1         1     -15.2     27
  u_fill to u_fill                    2176        41         3     -14.2     24
  u_read to u_read                    1257        63         3     -14.1     21
  u_rast to u_rast                     122         6         4     -11.2     20
  port in                             1514       146         4      -6.9     12
  port out                             470         7         0     +21.7      4
  macro write                         1392         0         0    +172.5     10
  macro read                            72         0         0    +391.4      4

The worst path is FREEZE into the increment of EVICTIONS
(``u_csr.g_counter[5].count[31]``), 35 cells: release 1.0's synthesis built
the 32-bit increments as ripple chains at 1,111 ps, and ECO 1 put FREEZE's
inverter and OR in front of them. The tags, fill and crossbar classes miss by
15 to 33 ps on many endpoints. No macro path comes near: the macros' reads
and writes have 170 ps and more to spare.

Synthesis at 1,000 ps
=====================

The release's synthesis script on the patched copy, with the functional
constraints at ``CORE_PERIOD_PS`` = 1000:

.. list-table::
   :header-rows: 1

   * - effort
     - cells (22 macros among them)
     - SLVT
     - the synthesis's own estimate of the layout
   * - default (medium)
     - 58,400
     - 8.0%
     - missed by 9 ps
   * - high
     - 57,853
     - 8.9%
     - met with 2 ps to spare

The grade takes the high-effort netlist (``GRADE_EFFORT``). It builds the
counter increments in 21 to 22 cells where release 1.1 has 35, and the same
netlist came out of two runs with the files in two orders (md5 f8f4caaf).

First layout: placement density 0.55
====================================

The release's settings, with only the period changed. At detailed placement
(ideal clocks, wires estimated) 27 endpoints miss, the worst by 43.1 ps
(total -407.9 ps):

::

  class                          endpoints  under 50   failing     worst levels
  u_tags to u_rast                      58         6         3     -43.1     24
  port in                             1471       101         9     -43.0     13
  u_queue to u_read                     90         2         2     -26.0     21
  u_tags to u_write                    202         7         3     -21.6     20
  u_tags to u_fill                     680        24         6     -20.6     21
  u_tags to u_tags                    5332         6         2      -6.7     23
  crossbar                            1023       183         2      -2.1     25
  scoreboard broadcast                2646         1         0     +32.9     23
  port out                             470         0         0    +103.8      4
  counter increment                    697         0         0    +110.3     22
  macro write                         1392         0         0    +214.5     15
  macro read                           110         0         0    +552.2      3

The counter increments went from the worst class to +110 ps by synthesis
alone, and the scoreboard broadcast to +33 ps. The port inputs miss at
placement because their budgets count from the mean clock arrival, which is
0 with ideal clocks.

After the tree and the repair on global routes, setup was +26.4 ps and hold
+15.0 ps, with 92 tracks of overflow. One gcell with one track of horizontal
overflow lay at (57.9, 62.4) um, the south-west corner of the tile cache,
where the flow lets no overflow through to detailed routing, so the stage
stopped there.

Second layout: placement density 0.52
=====================================

The repair for 1.0 GHz grows more cells than the release's did, so the placer
spreads them further (``PLACE_DENSITY`` = 0.52 in ``flow/settings_1g.tcl``).
At detailed placement 131 endpoints miss, the worst by 65.8 ps, on a port
input (``l2_evict_ready`` into ``u_fill``):

::

  class                          endpoints  under 50   failing     worst levels
  port in                             1471       171        83     -65.8     13
  u_tags to u_write                    178         6         3     -28.6     19
  crossbar                            1023       338        41     -28.4     20
  u_read to u_read                    1304        20         1     -16.0     20
  u_tags to u_tags                    5149        48         1     -12.4     24
  u_tags to u_rast                      62         1         1      -3.4     18
  u_rast to u_rast                      98         5         1      -1.5     17
  scoreboard broadcast                2636         1         0      +6.7     24
  counter increment                    696         0         0    +100.4     21
  port out                             470         0         0    +109.5      5
  macro write                         1392         0         0    +222.4     10
  macro read                            43         0         0    +540.7      3

The tree and its repair (1,434 repair buffers and 5,122 hold buffers) gave
+19.0 ps setup and +14.2 ps hold with estimated wires. On global routes,
before repair, setup was -9.0 ps and hold -1.3 ps with 145 tracks of
overflow; the repair there left +22.6 ps and +15.0 ps, with 131 tracks of
overflow and none over the tile cache, so the stage went on. The detailed
route left no violation and no antenna fault, and needed no repair after
extraction: setup +27.8 ps at SS and hold +10.3 ps at FF in the router's
timer.

The routed layout by class (``make grade-classes-routed``), extracted wires,
clocks propagated; no endpoint fails:

::

  class                          endpoints  under 50   failing     worst levels
  port in                             1528        10         0     +29.3     10
  scoreboard broadcast                2669         1         0     +30.9     23
  counter increment                    696         3         0     +34.2     21
  u_tags to u_tags                    4615         3         0     +38.3     23
  u_rast to u_tags                     783         4         0     +41.7     21
  u_write_path to u_write_path        4249         1         0     +49.3     24
  crossbar                            1023         0         0     +64.1     24
  port out                             470         0         0    +101.4      4
  macro write                         1392         0         0    +213.7     10
  macro read                            34         0         0    +509.1      4

Before and after, by class
==========================

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 at 1.0 GHz, routed
     - grade, placed (0.52)
     - grade, routed
     - what fixed it
   * - counter increment
     - -80.4 ps, 15 failing, 35 cells
     - +100.4 ps, 21 cells
     - +34.2 ps
     - synthesis at 1,000 ps with FREEZE in the RTL: a faster increment
   * - scoreboard broadcast
     - -43.5 ps, 1 failing
     - +6.7 ps
     - +30.9 ps
     - synthesis at 1,000 ps, then repair after the tree
   * - crossbar
     - -23.4 ps, 50 failing
     - -28.4 ps, 41 failing
     - +64.1 ps
     - repair after the tree and on global routes (sizing, SLVT)
   * - port inputs
     - -6.9 ps, 4 failing
     - -65.8 ps, 83 failing (ideal clocks)
     - +29.3 ps
     - budgets from the mean clock arrival once the tree stands, and repair
   * - tags, fill, read and write units
     - -32.8 ps, 161 failing on write path to tags
     - -28.6 ps
     - +38.3 ps and more
     - synthesis at 1,000 ps and repair
   * - macro reads and writes
     - +391.4 and +172.5 ps
     - +540.7 and +222.4 ps
     - +509.1 and +213.7 ps
     - never critical

No class proved structural, so the RTL needs no change for the grade. The
clock tree is the release's, with the same settings: no useful skew was
added, and the insertion delay stays at 274.4 ps worst over 13,919 sinks
(``grade-check-clock-insertion``). SLVT rose from 3.8% to 5.8% of the cells.

Hold buffers
============

``make grade-hold-buffers`` counts 6,374 hold buffers in the routed layout,
against 6,160 in release 1.0's (run 14):

::

  class                 buffers   share endpoints   routed  estimated    without
  scan path                2647   41.5%      2512    +15.7      +16.9      -27.5
  port input               1291   20.3%       868    +14.2      +16.1      -36.8
  macro output                0    0.0%         0        -          -          -
  register to register     2031   31.9%      1266    +10.3      +16.0      -27.5
  register to macro         405    6.4%       322    +12.4      +18.0      -21.6

Slacks in ps at FF: routed with the buffers, estimated with them, and
estimated with every hold buffer taken out. The port inputs take 1,291
against 1,090 in release 1.0, most of them (1,148) into ``u_fill``, on the
L2 fill and evict ports.

Checks of the layout
====================

- ``make grade-own-checks``: outline and starting utilization (49.9%), every
  macro where release 1.1 has it (``grade-check-macros``), clock insertion
  274.4 ps worst (mean 252.3 ps, skew 35.5 ps), M7 and M6 straps 18.3% and
  4.0% of their tracks, SLVT 5.8% of 73,687 cells, no shape on M8, M9, V7, V8
  or V9, no V1 pair under the spacing, scan shift through all 16 chains
  (13,958 flops), and the four-state reset check of the patched RTL: all
  passed.
- ``make equiv-grade``: the routed netlist against the grade's synthesized
  netlist, EQUIVALENT in 91 s. Against the word-level reference of the
  patched RTL the same checker left 1,029 registers without a partner and
  ended inconclusive (exit 2), as it did for ECO 1. The sign-off's equiv and
  rtl checks compare the layout with the synthesized netlist and with the
  patched RTL.
- ``make views-grade``: the abstract check and the chip trial in four
  orientations passed. The timing-model check failed on one port: at FF,
  the model gives ``l2_evict_ready`` +202.46 ps of setup slack where flat
  timing gives +200.25 ps, 2.21 ps apart against the check's 2.00 ps.
  Flat timing has two endpoints 2.1 ps apart behind that port,
  ``u_fill.eq_count[1]`` (+200.25 ps) and ``u_fill.eq_count[2]``
  (+202.35 ps), both from a rising port to a falling flop input. The model's
  rising arc matches the second within 0.1 ps, and its falling arc matches
  flat timing's worst falling path (+209.0 ps): the model writer left out the
  worst rising path. Why was not found. Without the driving cells flat
  timing still ranks the two the same way (+197.0 and +199.1 ps), writing
  the model with the ports' slews set gave the same file byte for byte, and
  OpenROAD's own model writer, tried on the DEF, gave single values with no
  tables. Every
  other group lies within 0.6 ps at SS and FF. The miss is optimistic, at
  FF, on a path with 200 ps of setup slack; it stays listed.
- ``make signoff-grade-early`` on the placed DEF: lock, placement,
  exceptions, constrained and sdc passed in 2.6 minutes.

Sign-off
========

The first ``signoff run signoff/dsfb_1g.toml`` (``-j 8``) ended FAIL on power
and ir: the workload ran the clock at the bench's default 1.111 ns, and the
power check asks for the signed-off period. ``[power] workload`` now passes
``+period_ns=1.0``. Every other check passed in that run, with the figures
below.

The second whole run, with ``--record``, ended **SIGNOFF PASS dsfb_1g: 29
passed** in 28 minutes (record not applicable, since it wrote the grade's 18
figures to ``runs/signoff.csv``; antenna, rebuilt, levels and faults not
applicable as for the other configurations):

- period 1.0 ns (goal at most 1.0); setup +27.9 ps at SS (func), +4.57 ns in
  shift; hold +9.9, +20.7 and +25.5 ps at FF, TT and SS;
- mean clock arrival 236.3 ps at SS, skew 35.5 ps, clock slew 26.0 ps;
- power 150.6 mW at SS on the workload at 1.0 GHz; drop 2.38% on VDD
  (15.0 mV) and 2.03% on VSS;
- 0 router violations, drc clean of every class beyond a stock block's on its
  77 windows, lvs passed;
- 57,831 synthesized cells, 73,687 placed, 11,405 um2 of cells, 55.1% of the
  core;
- mutants 90% (27 of 30) and 85% (17 of 20), lines 100% and branches 99.7%,
  throughput 0.948 and 0.989 quads a cycle, hit latency 6 cycles;
- frozen ports, pins, pin order and outline: unchanged against release 1.1.

The sign-off's own open list is empty. The view check's miss on the FF model
stands in ``signoff/pending`` under the check's name, where ``make signoff``
reads it as open.
