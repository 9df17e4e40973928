========================
Release 1.1, clean clone
========================

Release 1.1 is commit 72c1a1e. It was cloned into an empty folder beside the
locked limits, so that the lock check applied, and ``make signoff`` ran with
an empty build folder and an empty home folder, as a new user would run it.
``make signoff`` derived the stack, synthesized release 1.0 and the patched
copy of ECO 1, ran release 1.0's flow to the GDS and ECO 1's three stages on
its routed database, then the sign-off of each configuration with the release
bars on 8 cores (``-j 8``), the own checks on each layout, and release 1.1's
views with their checks. It took 64 minutes 29 seconds on the 15-core
machine, while a CI run of the same commit and seeded drc draws of run 20 went
on beside it, the draws at low priority.

Both layouts came out identical by checksum to the working copy's: release
1.0's final DEF md5 f3f6c857, as in runs 16 and 17, and ECO 1's a5ac7a94, as
in run 19.

::

  === release 1.0: signoff/dsfb.toml
  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1327 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks open: none
  own checks failed: none
  === release 1.1: signoff/dsfb_eco1.toml
  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 247 s
  PASS  mutants      2 of 2 items passed, 1233 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO own checks open: none
  ECO own checks failed: none
  view checks open: none
  view checks failed: none
  exit 0 after 3869 s

Both reports mark the run as a release run, and each mutant score counted its
own bench alone. The record checks compared 20 figures each with
``runs/signoff.csv``, written by runs 16 and 19.

.. list-table::
   :header-rows: 1

   * - figure
     - README before (run 19 for ECO 1)
     - release 1.0 here
     - release 1.1 here
   * - setup slack at SS (func), hold at SS, TT, FF
     - +38.8 ps; +32.8, +20.2, +11.0 ps
     - +68.0 ps; +32.8, +20.2, +11.0 ps
     - +38.8 ps; +32.8, +20.2, +11.0 ps
   * - power at SS, drop VDD and VSS
     - 141.0 mW, 2.24%, 2.02%
     - 141.0 mW, 2.24%, 2.02%
     - 141.0 mW, 2.24%, 2.02%
   * - clock insertion, skew, sinks
     - 273.2 ps, 31.7 ps
     - 273.2 ps, 31.7 ps, 13,918
     - 273.2 ps, 31.7 ps, 13,919
   * - strap shares M7, M6; SLVT share
     - 18.3%, 4.0%; 3.8%
     - 18.3%, 4.0%; 3.8% of 73,448
     - 18.3%, 4.0%; 3.8% of 73,469
   * - cells added, removed, moved; nets rerouted
     - 21, 0, 0; 46
     -
     - 21, 0, 0; 46
   * - mutants, all modules and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - workload reads and writes a cycle, hit latency
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6
     - 0.948, 0.989, 6

The own checks and view checks on release 1.1 printed:

::

  clk       13919 sinks  worst  273.2 ps  mean  254.8 ps  least  241.5 ps  skew   31.7 ps
  PASS M7 straps: 18.3% of 3544 tracks (59 shapes), limit 25%
  PASS Vt share: SLVT 3.8% of 73469 cells, limit 32%
  PASS V1 corners: 510141 cuts
  SCAN SHIFT PASS: build/eco1/layout/final.v, 16 chains, 13958 flops, 1193 shifts (7 s)
  XCHECK PASS: RTL, seed 1, no unknown control output after reset (0 s)
  PASS abstract: dsfb.lef agrees with dsfb.gds, the DEF, dsfb.v and 3 Liberty corners
  PASS timing models: standalone constraints equal the block's, every arc present, every figure within 2.0 ps or 1%
  R0     (34.560, 34.560)   yes             0    35163.5      0.2      0.4  PASS
  R180   (34.584, 34.584)   yes             0    35172.5      0.2      0.4  PASS

The largest difference between the timing models and flat timing was 0.79 ps
(north ports, clock-to-output at SS). The CI run of the same commit, in a
clone of its own with an empty home folder and 4 threads, passed all 9 steps
in 16 minutes. Not run here: the protocol models (``make model``), release
1.0's views (``make views``, unchanged since run 17) and ``make equiv-eco``
(run 19).

``make check-cases`` on the working copy's build of the same layouts saw every
check reject each of its bad inputs, except that ``drc-windows-cases``
stopped at its good run: the working copy's folder of release 1.0's whole
sign-off had been emptied by a run that was stopped. Given this run's folder
(``DRC_CASES_RUN``), it passed the good run (77 windows, 20.1%) and rejected
all 12 bad run folders.
