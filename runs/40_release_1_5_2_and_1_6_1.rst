============================================
Releases 1.5.2 and 1.6.1, CI and release run
============================================

CI
==

CI from a clean clone of 2ddaffc, with an empty build folder and home,
passed its 25 steps in 1,045 s. The longest steps were the parity
derivative's two mutant sets (1,042 and 1,029 s, against 742 and 730 s in
run 38) and ECO 2's mutants (833 s). The miss_order test runs in the
derivatives' function steps (651 and 664 s), and the mutant sets use runs
that it does not change. The cause of the longer mutant sets was not traced;
nothing else ran beside them. A second clean clone, of aa93fa2 with the
release's documents, passed the same 25 steps in 908 s.

Release run
===========

From a clean clone of 29e81cd beside the locked limits, with an empty build
folder and home, ``make -j3 signoff SIGNOFF_CORES=13 THREADS=4`` ran
unbroken in 3,432 s. It rebuilt releases 1.0, 1.5.2 and 1.6.1 with the
final DEFs of the working build (f3f6c857, 5ffd8a70, 2ea1596c) and ended::

  SIGNOFF PASS dsfb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dsfb_parity: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check (23 and 25 figures) within 2% of run 39's rows.
Every own check and view check passed, as did the synthesis index check,
the pin order and pin shape checks, and the check that release 1.6.1's
abstract has release 1.0's outline and 1,019 pins. The compact derivative's
sign-off here ran with the mended bench of run 39. ``make check-cases`` in
the same clone then rejected all 92 of its bad inputs, in 510 s.

The release run took 3,432 s against run 38's 2,736 s, with the same steps.
The gate-level and mutant steps of both sign-offs were the longest, and the
cause of the longer time was not traced.

