=========================
Release 1.3, clean clone
=========================

Release 1.3 is commit 5245515: the spare-cell stepping of run 27 with its
configuration, checks and CI steps. It was cloned into an empty folder
beside the locked limits, so that the lock check applied, and a script ran,
with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home folder, ``make signoff``, then ``make
views`` (release 1.0's views) and ``make check-cases``. ``make signoff``
derived the stack, synthesized release 1.0, the patched copy of ECO 1 and the
1.0 GHz grade, ran release 1.0's flow to the GDS, ECO 1's three stages, the
grade's flow and the stepping's flow, then the sign-off of each
configuration with the release bars on 8 cores (``-j 8``), the own checks on
each layout, and the views of release 1.1, the grade and the stepping with
their checks. It started at 01:28 UTC and ended at 03:13 (6,283 s); ``make
views`` took 105 s and ``make check-cases`` 495 s, 6,883 s in all on the
15-core machine. A proof of the stepping's routed netlist against release
1.1's synthesized netlist (``make equiv-spare``, 60 s, equivalent) ran beside
it at low priority for its first minute.

All four layouts came out identical by checksum to those of the working
build: release 1.0's final DEF md5 f3f6c857, ECO 1's a5ac7a94, the grade's
34ae3a33 and the stepping's 32f62008. Releases 1.0, 1.1 and 1.2 are
unchanged.

::

  === release 1.0: signoff/dsfb.toml
  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks open: none
  own checks failed: none
  === release 1.1: signoff/dsfb_eco1.toml
  PASS  frozen       5 of 5 items passed, 299 s
  SIGNOFF PASS dsfb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO own checks failed: none
  view checks failed: none
  === release 1.2: signoff/dsfb_1g.toml
  SIGNOFF PASS dsfb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  grade own checks failed: none
  view checks failed: none
  === release 1.3: signoff/dsfb_spare.toml
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 219 s
  PASS  electrical   13 of 13 items passed, 493 s
  PASS  drc          3 of 3 items passed, 853 s
  PASS  mutants      2 of 2 items passed, 983 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  spare check passed: 69 groups of 19 cells, 1311 spares (160.0 um2, 1.77% of the standard cells by count, 1.39% by area), every cell within 25.0 um of each kind (worst 24.1 um)
  SCAN SHIFT PASS: build/spare/flow/final.v, 16 chains, 14096 flops, 1204 shifts (6 s)
  XCHECK PASS: build/spare/flow/final.v, seed 1, no unknown control output after reset (1 s)
  spare own checks open: none
  spare own checks failed: none
  PASS timing models: standalone constraints equal the block's, every arc present, every figure within 2.0 ps or 1%
  view checks open: none
  view checks failed: none
  make signoff exit 0 after 6283 s
  (make check-cases)
  check cases open: none
  check cases failed: none

The record check compared each configuration's 20 figures with
``runs/signoff.csv``, within 2% (2% of the period for a slack), and passed,
so every figure of the stepping equals run 27's within that band, and
releases 1.0, 1.1 and 1.2 keep theirs. ``make check-cases`` printed 65
rejections, the spare check's eleven among them, and the placed base passed
the spare check first. ``signoff/pending`` holds no open row.

Against the README's figures (run 27):

.. list-table::
   :header-rows: 1

   * - figure
     - README (run 27)
     - run 28
   * - final DEF md5 of the stepping
     - 32f62008
     - 32f62008
   * - setup at SS, hold at FF
     - +44.1 ps, +13.3 ps
     - within the record band (same layout)
   * - spare groups, cells, worst distance
     - 69, 1,311, 24.1 um
     - 69, 1,311, 24.1 um
   * - scan flops in the chains
     - 14,096
     - 14,096

The release bars' run took 6,883 s against run 26's 4,942 s, the stepping's
layout and sign-off adding about 32 minutes. Not run here: ``make
spare-plan`` (run 27's figures stand) and the drc window campaign on the
stepping's layout, whose sign-off drc drew its 77 windows only.

CI
==

CI of the release with its records (d0bcc03), in a clean clone alone on the
machine with an empty home, passed 15 of 15 steps in 1,180 s, within the
20-minute aim. The three new steps are the stepping's lock check, its placed
base with the floorplan, scan and spare checks, and its early sign-off. The
placed base needs release 1.1's routed layout for its register places, so CI
now also synthesizes the patched copy at release 1.1's settings and routes
release 1.0 and ECO 1. A first CI of the stepping, whose step ran the whole
of ``make place`` (global route and pictures included), took 1,213 s. That
step now stops at the placed base, which is all that the checks read.
