=========================
Release 1.4, clean clone
=========================

Release 1.4 is commit 07eeccc: ECO 2 of run 29 with its configuration,
checks and CI steps. Commit d5bc3f0, which holds the same RTL, scripts,
settings and configurations, was cloned into an empty folder beside the
locked limits, so that the lock check applied, and a script ran ``make
signoff``, ``make views`` and ``make check-cases`` with an empty build folder
(a link to an empty folder under ``/var/cache``) and an empty home folder.
``make signoff`` derived the stack, synthesized release 1.0, both patched
copies and the 1.0 GHz grade, and built the five layouts (release 1.0's
flow, ECO 1's three stages, the grade's flow, the stepping's flow from the
committed register places and ECO 2's two stages) in 13 minutes.

All five came out identical by checksum to the working build: release 1.0's
final DEF md5 f3f6c857, ECO 1's a5ac7a94, the grade's 34ae3a33, the
stepping's 32f62008 and ECO 2's 86dde875. Releases 1.0 to 1.3 are
unchanged, and the stepping placed from the committed register places gives
the layout that release 1.1's DEF gave.

How the run went
================

The run did not go through in one piece:

- The first start was stopped once the layouts stood, to add ``--record``
  to the sign-off's flags. The second start showed that the sign-off refuses
  ``--record`` with ``--release`` ("write it in a run of your own"), and was
  stopped. The built layouts stayed and were not rebuilt.
- The third start signed off release 1.0 (SIGNOFF PASS, 29 passed). A
  ``pkill -f`` sent to end a stray make of the own checks matched its
  pattern against the command line of ``make signoff``'s recipe shell,
  which holds the same target names, and ended that shell too. The sign-off
  of release 1.0, already running, went on to its end, but the script went on
  to ``make views`` and ``make check-cases`` before the other sign-offs, and
  that pass of the two does not count.
- The rest of ``make signoff``'s recipe was then run step by step by a
  script, with the recipe's own commands in its order: release 1.0's own
  checks, then for each later release its sign-off with ``-j 8 --release``,
  its own checks and its views, with the register places' check after the
  stepping's own checks, and then ``make views`` and ``make check-cases``.
  That took 6,748 s.
- Meanwhile the clone was moved on to 35ebf5f, which adds ECO 2's record
  rows to ``runs/signoff.csv`` (run 29), documents and a picture, and then
  to 07eeccc, which makes the LEF check print a difference without ending
  on ``diff``'s status. Neither touches a layout, a netlist or a view.

Results
=======

::

  === release 1.0: signoff/dsfb.toml
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dsfb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  own checks failed: none
  SIGNOFF PASS dsfb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ECO own checks failed: none
  SIGNOFF PASS dsfb_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  grade own checks failed: none
  SIGNOFF PASS dsfb_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS register places: flow/register_places_1_1.txt holds the places in build/eco1/layout/final.def
  spare own checks failed: none
  === release 1.4: signoff/dsfb_eco2.toml
  PASS  frozen       7 of 7 items passed, 251 s
  PASS  drc          3 of 3 items passed, 951 s
  PASS  mutants      2 of 2 items passed, 1140 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS dsfb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  spare check passed: 69 groups, 1311 spares, 7 taken by the change and held to place, mark, clock and chain, ...
  SCAN SHIFT PASS: build/eco2/layout/final.v, 16 chains, 14096 flops, 1204 shifts (7 s)
  XCHECK PASS: build/eco2/layout/final.v, seed 1, no unknown control output after reset (2 s)
  ECO 2 own checks failed: none
  LEF CHECK PASS: build/eco2/views/dsfb.lef is build/spare/views/dsfb.lef, 8365 lines
  view checks failed: none
  (make check-cases)
  check cases failed: none

Every view check passed on the views of releases 1.0 to 1.4. ``make
check-cases`` printed 71 rejections, among them the register places'
three, the LEF check's moved pin and the drc window script's two new cases
(a required window not drawn, an unread wire list), and the ECO 2 mutant
self-test reported its no-effect mutant as a survivor, as it must. The
record check compared each configuration's figures with ``runs/signoff.csv``
and passed. ``signoff/pending`` holds no open row.

ECO 2's figures in this run equal run 29's: frozen 7 of 7 with cells added,
removed, moved and resized at 0 and 15 nets rerouted, setup +37.1 ps at SS on
``rast_ready``'s input, hold +31.2, +21.6 and +13.3 ps at SS, TT and FF,
141.1 mW, drop 2.22% and 1.98%, mutants 27 of 30 and 17 of 20, coverage 100%
and 99.7%.
