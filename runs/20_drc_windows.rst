=================================
DRC windows drawn on release 1.1
=================================

The sign-off's drc check runs the kit's deck on 77 of the die's 384 windows
of about 10 um, and ``--seed`` draws others. On release 1.1's layout (final
DEF md5 a5ac7a94) the drc check ran alone under further seeds, each in a
folder of its own, to see how much of the die the draws reach. ``make
drc-coverage`` runs each seed once for a layout, and ``scripts/drc_windows.py``
maps each run's clips to the window grid and counts the windows drawn.

How a window is read
====================

The extent of a clip cannot be read from its bounding box, because every clip
carries the die outline and the M7 and M6 straps that cross the die. The
script leaves out the outline and takes the box that every other shape of the
clip touches. That box is the window grown by 0.6 um, which fits the cut of
each clip, every shape touching the window plus a margin. One tap cell near
the window, 32 shapes within 0.1 x 0.3 um, is allowed outside it. The grid
comes from the DEF's die area, 231.12 x 155.52 um in 24 columns and 16 rows
of 9.63 x 9.72 um, which gives the 384 windows that the report names. A clip
that does not map to one window, a run whose report is missing or names
another layout, a clip that cannot be read and a failed drc check all stop
the script, and ``make drc-windows-cases`` shows twelve such bad run folders
rejected.

Draws
=====

71 seeds ran, 1 to 19, 23 to 40 and 57 to 90, with ``-j 3`` or ``-j 4``
each and five at a time at low priority, beside the other runs of the day.
One draw took 10 to 15 minutes. The whole sign-off of run 19 on the same
layout counts as seed 0. Draws of seeds 20 to 22, 41 to 56 were stopped
unfinished when the runs were ended, and count for nothing. Every one of the 72
draws passed the drc check.

The script counts the runs in the order of their seeds as text (0, 1, 10, 11,
and so on). The windows covered grew so:

.. list-table::
   :header-rows: 1

   * - draws counted
     - windows drawn
     - share
   * - 1 (seed 0)
     - 77
     - 20.1%
   * - 2
     - 129
     - 33.6%
   * - 10
     - 282
     - 73.4%
   * - 20
     - 329
     - 85.7%
   * - 40
     - 355
     - 92.4%
   * - 60
     - 365
     - 95.1%
   * - 72
     - 367
     - 95.6%

::

  layout build/eco1/layout/final.def, sha256 d1e59b067ca4
  die 231.120 x 155.520 um: 24 columns x 16 rows = 384 windows of 9.630 x 9.720 um
    seed  drc       drawn    new  covered  coverage
       0  pass         77     77       77     20.1%
       1  pass         77     52      129     33.6%
  ...
      84  pass         77      2      367     95.6%
      90  pass         77      0      367     95.6%
  windows drawn (#) and not (.), column 0 on the left, row 0 at the bottom:
    15 .#######################
    14 #.####.#.##############.
    13 #######################.
    12 ########.###############
    11 ############.###########
    10 ###########..###########
     9 ############.##########.
     8 ############.###########
     7 ########################
     6 ########################
     5 ########################
     4 ########################
     3 ########################
     2 .#######################
     1 .##########.############
     0 #########.##############
  not drawn (column, row): (9, 0) (0, 1) (11, 1) (0, 2) (12, 8) (12, 9) (23, 9) (11, 10) (12, 10) (12, 11) (8, 12) (23, 13) (1, 14) (6, 14) (8, 14) (23, 14) (0, 15)
  PASS drc windows: 367 of 384 drawn (95.6%), runs 72, goal 95%

``make drc-coverage DRC_SEEDS="$(seq 1 19) $(seq 23 40) $(seq 57 90)"``
repeats the count from these folders without running a draw again.

The draws reach the die more slowly than a uniform draw would. The windows
over and beside the macros, which hold few signal wires, come up rarely. On
release 1.0's layout four draws reached 51% of the windows, where uniform
draws of 77 would have reached 59%. A simulation of draws weighted by each
window's signal wires in the DEF came within 5% of those four and needs a
median of 75 draws for 95%.

Result
======

Every window of the die but 17 was checked at least once, 95.6%, and no draw
found a marker beyond the classes of a stock block. The 17 windows left lie over
the macros of the tile cache and the version table and along the die's edges,
where the draws seldom land. ``check-v1-corners`` still covers every V1 pair of the whole die.
Not checked: the 17 windows above, by the sign-off's deck.
