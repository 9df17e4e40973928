=========================
Release 1.5, clean clone
=========================

Release 1.5 is commit 227ec87: the compact derivative of run 32 with its
configuration, checks, views and CI steps. That commit was cloned into an
empty folder beside the locked limits, so that the lock check applied, and a
script ran ``make signoff``, ``make views`` and ``make check-cases`` in one
go, with an empty build folder (a link to an empty folder under
``/var/cache``) and an empty home folder. ``make signoff`` derived the
stack, synthesized release 1.0, both patched copies and the 1.0 GHz grade,
and built the six layouts in about 18 minutes.

All six came out identical by checksum to the working build: release 1.0's
final DEF md5 f3f6c857, ECO 1's a5ac7a94, the grade's 34ae3a33, the
stepping's 32f62008, ECO 2's 86dde875 and the derivative's 2335004f.
Releases 1.0 to 1.4 are unchanged by the flow's new settings.

The run went through in one piece, with nothing stopped or restarted:
``make signoff`` ended with status 0 after 9,815 s, ``make views`` after 94 s
more and ``make check-cases`` after 549 s more. The derivative's seeded drc
draws ran in the working build beside it, at a lower priority, and after it.

Results
=======

::

  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks failed: none
  SIGNOFF PASS dsfb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO own checks failed: none
  SIGNOFF PASS dsfb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  grade own checks failed: none
  SIGNOFF PASS dsfb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  spare own checks failed: none
  PASS register places: flow/register_places_1_1.txt holds the places in build/eco1/layout/final.def
  SIGNOFF PASS dsfb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO 2 own checks failed: none
  LEF CHECK PASS: build/eco2/views/dsfb.lef is build/spare/views/dsfb.lef, 8365 lines
  === release 1.5: signoff/dsfb_compact.toml
  PASS  frozen       2 of 2 items passed, 214 s
  PASS  drc          3 of 3 items passed, 780 s
  PASS  mutants      2 of 2 items passed, 962 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dsfb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  compact own checks failed: none
  PASS pin order: flow/pin_order_1_4.txt holds the order in build/eco2/layout/final.def
  view checks failed: none
  (make check-cases)
  check cases failed: none

Every view check passed on the views of releases 1.0 to 1.5, with the
derivative's timing models within 0.55 ps of flat timing at every port and
its abstract routed in the chip trial in all four orientations. ``make
check-cases`` printed 74 rejections, among them the pin order's three (two
pins swapped, a cut PINS section, a missing DEF). The record check compared
each configuration's figures with ``runs/signoff.csv`` and passed.
``signoff/pending`` holds no open row.

The derivative's figures in this run equal the working build's of run 32:
its frozen check found no change of ports or pin order against release
1.4's DEF, the die is 28,665 um2 under the goal of 28,755 um2, setup is
+34.7 ps at SS (+4.44 ns in shift), hold +33.8, +18.7 and +11.7 ps at SS, TT
and FF, power 140.3 mW, drop 2.80% on both rails, mutants 27 of 30 and 17 of
20, coverage 100% and 99.7%.

DRC windows
===========

The sign-off's drc check draws 59 of the derivative's 294 windows in a run.
On the kept layout 67 draws, every one clean, checked 279 windows (94.9%) at
least once: the whole sign-off run that wrote the record rows (seed 0) and
seeds 1 to 40 and 61 to 86, with ``make drc-coverage BUILD=build/compact
DRC_CONFIG=signoff/dsfb_compact.toml``. That is one window short of the 95%
asked for (280). The last 20 draws added 3 windows between them. Five more
draws (seeds 42, 87, 88, 90 and 91) stopped when the disk filled and are not
counted. The 15 windows never drawn lie over macros, 11 of them in the two
columns over the back-to-back pairs of banks 1 and 2 and of banks 2 and 3,
and the rest over other bank and ordering-queue macros, where the draw's
weight by signal wires is least.

Later draws on the same layout (DEF md5 2335004f) redrew the six seeds that
had stopped or left no report (41, 42 and 87 to 89, and 90 and 91, which had
no folder) and added seeds 92 to 96, each recorded and its folder deleted
once its windows were counted (``make drc-coverage``, 495 to 579 s a draw at
three cores). Seed 95 drew window (7, 8), which brought the count to 280 of
294 (95.2%) over 79 clean draws, seed 0 and seeds 1 to 42 and 61 to 96. The
14 windows never drawn lie over the macros named above.

An earlier layout of the derivative (run 32, A10) failed the first seeded
draw on V6 spacing in the register files' stacks, a fault in 265 stacks that
the whole sign-off's own 59 windows had not hit. The kept layout's stacks
were drawn clean in the version table's windows.
