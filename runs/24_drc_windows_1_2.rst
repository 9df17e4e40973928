=================================
DRC windows drawn on release 1.2
=================================

The sign-off's drc check runs the kit's deck on 77 of the die's 384 windows,
and ``--seed`` draws others. On the grade's layout (final DEF md5 34ae3a33,
the same in runs 22 and 23) the drc check ran alone under seeds 1 to 36, with
``make drc-coverage`` and ``scripts/drc_windows.py`` as in run 20, given the
grade's configuration and its own folders:

::

  make -j 3 drc-coverage BUILD=build/1g DRC_CONFIG=signoff/dsfb_1g.toml \
    DRC_WHOLE=build/signoff/dsfb_1g DRC_SEEDS="0 1 2 ... 36" DRC_CORES=4

Seed 0 is the whole sign-off run of run 22 on the same layout. Three draws
ran at a time with 4 cores each, at low priority, and each took 412 to 446 s.
Every one of the 37 draws passed the drc check. A further batch was stopped
when the disk filled: seeds 37 to 39 ended on the operating system's "no space
left on device" before the deck ran, and count for nothing, and later seeds
did not start. The draws' copies of the layout were then deleted to free the
disk; their reports and clips, which the count reads, were kept.

.. list-table::
   :header-rows: 1

   * - draws counted
     - windows drawn
     - share
   * - 1 (seed 0)
     - 77
     - 20.1%
   * - 2
     - 130
     - 33.9%
   * - 13 (seeds 0 to 12)
     - 303
     - 78.9%
   * - 21 (seeds 0 to 20)
     - 331
     - 86.2%
   * - 31 (seeds 0 to 30)
     - 353
     - 91.9%
   * - 37 (seeds 0 to 36)
     - 360
     - 93.8%

The 37 draws checked 360 of the 384 windows at least once, under the
target's goal of 95%, which the script reports as a failed goal; release
1.1's layout reached 95.6% with 72 draws (run 20). The last six draws added
7 windows. The 24 windows never drawn, as (column, row) with row 0 at the
south edge, lie over the tile cache (columns 8, 11 and 12, twelve windows),
along the east edge (column 23, four) and in the north rows:

::

  (9, 0) (10, 1) (11, 1) (8, 7) (11, 8) (12, 8) (12, 9) (15, 9) (11, 10)
  (12, 10) (23, 10) (12, 11) (8, 12) (11, 12) (15, 12) (23, 12) (0, 13)
  (8, 13) (20, 13) (23, 13) (1, 14) (8, 14) (23, 14) (0, 15)

Further draws for release 1.2.1
===============================

The campaign went on under seeds 37 to 50 and 101 to 103 on the same layout
(final DEF md5 34ae3a33), two or three draws at a time with 4 cores each at
low priority, each 425 to 553 s where its time was logged. Before each
draw the free disk was checked (at least 15 GB, or the draw is skipped; none
was), and once a draw had ended its copies of the layout and routing were
deleted, leaving its report and clips, which the count reads (about 530 MB a
draw). Seeds 37 to 39, which had ended on the
full disk before the deck ran, were drawn again. Every draw passed the drc
check. Seed 4's folder, counted above, was no longer on the machine, so this
count leaves it out. The count was made with

::

  make drc-coverage BUILD=build/1g DRC_CONFIG=signoff/dsfb_1g.toml \
    DRC_WHOLE=build/signoff/dsfb_1g DRC_SEEDS="0 1 2 3 5 6 ... 50 101 102 103" DRC_CORES=4

.. list-table::
   :header-rows: 1

   * - draws counted
     - windows drawn
     - share
   * - 37 (seed 0, seeds 1 to 3 and 5 to 37)
     - 358
     - 93.2%
   * - 40 (to seed 40)
     - 362
     - 94.3%
   * - 46 (to seed 46)
     - 365
     - 95.1%
   * - 48 (to seed 48)
     - 368
     - 95.8%
   * - 53 (to seed 103)
     - 369
     - 96.1%

::

  PASS drc windows: 369 of 384 drawn (96.1%), runs 53, goal 95%

The 53 draws checked 369 of the 384 windows at least once, over the goal of
95%. The 15 windows never drawn, as (column, row) with row 0 at the south
edge, lie over the tile cache (column 12, rows 8 to 13, and column 11, row
10), along the east edge (column 23, rows 12 to 14) and in the north rows:

::

  (9, 0) (12, 8) (12, 9) (11, 10) (12, 11) (12, 12) (23, 12) (8, 13)
  (12, 13) (20, 13) (23, 13) (1, 14) (8, 14) (23, 14) (0, 15)
