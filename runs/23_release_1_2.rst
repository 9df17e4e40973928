========================
Release 1.2, clean clone
========================

Release 1.2 is commit e40de1f. It was cloned into an empty folder beside the
locked limits, so that the lock check applied, and ``make signoff`` ran with
an empty build folder and an empty home folder, as a new user would run it.
``make signoff`` derived the stack, synthesized release 1.0, the patched copy
of ECO 1 and the 1.0 GHz grade, ran release 1.0's flow to the GDS, ECO 1's
three stages on its routed database and the grade's flow in its own folder,
then the sign-off of each configuration with the release bars on 8 cores
(``-j 8``), the own checks on each layout, and the views of release 1.1 and
of the grade with their checks. It took 81 minutes (4,860 s) on the 15-core machine,
while a CI run of the same commit went on beside it at low priority.

All three layouts came out identical by checksum to the working copy's:
release 1.0's final DEF md5 f3f6c857, as in runs 16, 17 and 21, ECO 1's
a5ac7a94, as in runs 19 and 21, and the grade's 34ae3a33, as in run 22.

::

  === release 1.0: signoff/dsfb.toml
  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1084 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks open: none
  own checks failed: none
  === release 1.1: signoff/dsfb_eco1.toml
  PASS  frozen       5 of 5 items passed, 273 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO own checks open: none
  ECO own checks failed: none
  view checks open: none
  view checks failed: none
  === release 1.2: signoff/dsfb_1g.toml
  PASS  frozen       4 of 4 items passed, 236 s
  PASS  mutants      2 of 2 items passed, 977 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  grade own checks open: none
  grade own checks failed: none
  north       FF     setup slack          202.46     200.25       +2.21     2.00  MISS
  FAIL timing models: north at FF: setup slack 202.46 ps in the model, 200.25 ps flat
  view checks open: check-timing-models
  view checks failed: none
  exit 0 after 4860 s

The grade's own checks ran in this order: outline, macro places (22 macros as
in release 1.1's final DEF), clock insertion (274.4 ps worst of 13,919
sinks), strap shares (18.3% and 4.0%), SLVT share (5.8% of 73,687), GDS
layers, V1 corners (508,908 cuts), scan shift through 16 chains and 13,958
flops, and the four-state reset check. The timing-model check of the grade's
views failed as in run 22, on the same port and by the same 2.21 ps, and
stands open under ``signoff/pending``; ``make signoff`` therefore ended 0
with that one check open and none failed.

Each report marks its run as a release run, and each mutant score counted
its own bench alone. The record checks compared each configuration's figures
with ``runs/signoff.csv``, written by runs 16, 19 and 22.

.. list-table::
   :header-rows: 1

   * - figure
     - README before (run 22 for the grade)
     - release 1.0 here
     - release 1.1 here
     - release 1.2 here
   * - period; setup at SS (func)
     - 1.0 ns; +27.9 ps
     - 1.111 ns; +68.0 ps
     - 1.111 ns; +38.8 ps
     - 1.0 ns; +27.9 ps
   * - hold at SS, TT, FF
     - +25.5, +20.7, +9.9 ps
     - +32.8, +20.2, +11.0 ps
     - +32.8, +20.2, +11.0 ps
     - +25.5, +20.7, +9.9 ps
   * - power at SS, drop (worst rail)
     - 150.6 mW, 2.38%
     - 141.0 mW, 2.24%
     - 141.0 mW, 2.24%
     - 150.6 mW, 2.38%
   * - placed and synthesized cells, cell area
     - 73,687, 57,831, 11,405 um2
     - 73,448, 58,293, 11,361 um2
     - 73,469, 57,393, 11,363 um2
     - 73,687, 57,831, 11,405 um2
   * - mutants, all modules and control logic; lines, branches
     - 90%, 85%; 100%, 99.7%
     - 90%, 85%; 100%, 99.7%
     - 90%, 85%; 100%, 99.7%
     - 90%, 85%; 100%, 99.7%
   * - workload reads and writes a cycle, hit latency
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6
   * - router and drc violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Every figure equals the README's and run 22's.

The CI run
==========

``make tools-check`` and ``make test THREADS=8`` on the same commit, in a
clone of its own with an empty build folder and home, at low priority beside
the release run: 12 of 12 steps passed in 1,031 s (17.2 minutes), within the
20-minute aim. The grade's three steps (lock check, synthesis and placement
with the floorplan and scan check, early sign-off) are in that time; the
early sign-off alone took 2.6 minutes in run 22. In that clean clone the
grade's netlist was synthesized twice, because the grade's make calls kept
their content sums apart from the calling make's. Commit 93ffe39 (after the
release) shares them: a clean clone then built the grade to its final DEF in
207 s with one synthesis and the same DEF (md5 34ae3a33).

Views of release 1.0 and the bad cases
======================================

In the same clone, after ``make signoff``, ``make views`` wrote release
1.0's views and its view checks passed, and ``make check-cases`` saw every
one of the project's layout and view checks reject each of its bad inputs
(50 rejections, 533 s for both steps): the abstract, timing-model, chip-trial,
hold-buffer, chip-feed, bank-arbiter and drc-window cases as in run 21, the
drc-window check given this clone's whole sign-off of release 1.0 (77 of 384
windows, 20.1%), and the grade's macro-place check, which rejected a moved,
a turned and a missing macro and a DEF with no COMPONENTS section.

A second CI run, of commit f295170 (release 1.2 with its records and
documents and the shared sums), in a clone of its own and alone on the machine,
passed 12 of 12 steps in 812 s (13.5 minutes), with one synthesis of the
grade.
