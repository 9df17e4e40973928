===========================
Release 1.2.1, clean clone
===========================

Release 1.2.1 is commit 4f3ca30: release 1.2 with the timing models of run
25 (setup, hold and clock-to-output tables from flat timing) and the
project's open row for the model check removed from ``signoff/pending``. It
was cloned into an empty folder beside the locked limits, so that the lock
check applied, and a script ran, with an empty build folder (a link to an
empty folder under ``/var/cache``) and an empty home folder, ``make
signoff``, then ``make views`` (release 1.0's views) and ``make
check-cases``. ``make signoff`` derived the stack, synthesized release 1.0,
the patched copy of ECO 1 and the 1.0 GHz grade, ran release 1.0's flow to
the GDS, ECO 1's three stages and the grade's flow, then the sign-off of each
configuration with the release bars on 8 cores (``-j 8``), the own checks on
each layout, and the views of release 1.1 and of the grade with their
checks. It started at 21:24 UTC and ended at 22:38 (4,383 s); ``make views``
took 89 s and ``make check-cases`` 469 s, 4,942 s in all on the 15-core
machine. The seeded drc draws of run 24 ran beside it at low priority for
its first 20 minutes.

All three layouts came out identical by checksum to release 1.2's: release
1.0's final DEF md5 f3f6c857, ECO 1's a5ac7a94 and the grade's 34ae3a33. The
timing models of release 1.1 and of the grade came out byte for byte those
of run 25 (md5 e4d17c40, 4c8d0e1f, 1de8bd4f and 261be260, a5b3d50c,
7e15f68c at SS, TT and FF).

::

  === release 1.0: signoff/dsfb.toml
  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 795 s
  PASS  mutants      2 of 2 items passed, 972 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks open: none
  own checks failed: none
  === release 1.1: signoff/dsfb_eco1.toml
  PASS  frozen       5 of 5 items passed, 235 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS dsfb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO own checks open: none
  ECO own checks failed: none
  PASS timing models: standalone constraints equal the block's, every arc present, every figure within 2.0 ps or 1%
  view checks open: none
  view checks failed: none
  === release 1.2: signoff/dsfb_1g.toml
  PASS  frozen       4 of 4 items passed, 184 s
  PASS  mutants      2 of 2 items passed, 956 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dsfb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  grade own checks open: none
  grade own checks failed: none
  PASS timing models: standalone constraints equal the block's, every arc present, every figure within 2.0 ps or 1%
  view checks open: none
  view checks failed: none
  make signoff exit 0 after 4383 s
  (make views)
  PASS timing models: standalone constraints equal the block's, every arc present, every figure within 2.0 ps or 1%
  view checks open: none
  view checks failed: none
  make views exit 0 after 89 s
  (make check-cases)
  check cases open: none
  check cases failed: none
  make check-cases exit 0 after 469 s

``signoff/pending`` held no row, so none of the checks above was counted as
open. The grade's model check gave north FF setup +200.26 ps in the model
and +200.25 ps flat (+0.01 ps), as in run 25.

Figures against the README
==========================

From each configuration's ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - README (run 23)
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

Every figure equals the README's and run 23's.

Bad inputs
==========

``make check-cases`` saw 53 rejections: the 50 of run 23 and the three of
the model tables (``views-tables-cases``):

::

  rejected no_arc: Error: views.tcl, 190 views tables: l2_evict_ready has a path to u_fill.l2_evict_data[116]$_SDFF_PP0_/D in flat timing, and no setup or hold arc in build/views/cases_tables/no_arc.lib
  rejected cut_table: Error: views.tcl, 190 views tables: cannot read the values ' values("80.75,82.11,83.46,85.84,89.6,94.31,99.86,105.55"'
  rejected unknown_type: Error: views.tcl, 190 views tables: be_valid: timing type 'setup_falling' is not one that this step knows

The model check's seven cases were rejected as before. After the run the
clone was brought to commit f60d97f (records, documents, the probe and a
further case) and ran ``make model-differences-case`` (``rejected cut
figures: FAIL model differences: build/views/cases_differences/figures_FF_model.txt
is cut short``), ``make probe-model-writer`` (``DIFFER by 73.88 ps``, as in
run 25) and ``make model-differences VIEWS_DIR=build/1g/views``, which gave
the grade's per-port table of run 25 figure for figure.

The CI run
==========

``make tools-check`` and ``make test THREADS=8`` on commit f60d97f (the
release with its records and documents), in a clone of its own with an empty
build folder and home, alone on the machine: ``ci: 12 passed, 0 failed`` in
811 s (13.5 minutes), within the 20-minute aim.
