========================
Release 1.0, clean clone
========================

Release 1.0 is commit 198802c. It was cloned into an empty folder, with
``build/`` linked to an empty folder, and ``make signoff`` and then ``make views``
ran as a new user would run them, with nothing from earlier runs. ``make signoff`` derived
the stack, synthesized, ran the flow to the GDS, ran the sign-off with the
release bars on 8 cores (``-j 8``, the flow's own stages pinned at 4 threads and
8 for routing), then the own checks and the views with their checks. It took
24 minutes 39 seconds on the 15-core machine, while a CI run of the same
commit went on beside it at low priority. ``make views`` then found every view
up to date and ran the view checks again in 44 seconds.

::

  PASS  drc          3 of 3 items passed, 822 s
          note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 837 s
  PASS  mutants      2 of 2 items passed, 965 s
  PASS  clocks       16 of 16 items passed, 1149 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks open: none
  own checks failed: none
  view checks open: none
  view checks failed: none

The report marks the run as a release run, and the mutant score counted the
design's own bench alone (27 of 30, 16 of 20). The final DEF is identical by
checksum (f3f6c857) to run 16's, and every figure equals it, so the record
check compared all of them with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - README (run 16)
     - this run
   * - setup slack at SS, hold slack at FF
     - +68.0 ps, +11.0 ps
     - +68.0 ps, +11.0 ps
   * - power at SS, drop VDD and VSS
     - 141.0 mW, 2.24%, 2.02%
     - 141.0 mW, 2.24%, 2.02%
   * - clock insertion, skew
     - 273.2 ps, 31.7 ps
     - 273.2 ps, 31.7 ps
   * - strap shares M7, M6; SLVT share
     - 18.3%, 4.0%; 3.8%
     - 18.3%, 4.0%; 3.8%
   * - synthesized cells, die area
     - 58,293, 35,943.8 um2
     - 58,293, 35,943.8 um2
   * - workload reads and writes a cycle, hit latency
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6

The own checks and view checks printed:

::

  clk       13918 sinks  worst  273.2 ps  mean  254.8 ps  least  241.5 ps  skew   31.7 ps
  PASS M7 straps: 18.3% of 3544 tracks (59 shapes), limit 25%
  PASS M6 straps: 4.0% of 2363 tracks (10241 shapes), limit 15%
  PASS Vt share: SLVT 3.8% of 73448 cells, limit 32%
  PASS V1 corners: 510063 cuts
  SCAN SHIFT PASS: build/flow/final.v, 16 chains, 13957 flops, 1192 shifts (6 s)
  XCHECK PASS: RTL, seed 1, no unknown control output after reset (0 s)
  PASS abstract: dsfb.lef agrees with dsfb.gds, the DEF, dsfb.v and 3 Liberty corners
  PASS timing models: standalone constraints equal the block's, every arc present, every figure within 2.0 ps or 1%
  chip trial: 2 s, failed: none

``make check-cases``, run on the working copy's build of the same layout, saw
every check of the layout and views reject each of its bad inputs (34 cases).
The CI run of the commit passed all 8 steps in 8 minutes. Not run here: the
protocol models (``make model``), which stay outside CI and sign-off.
