=====================================
Releases 1.5.1 and 1.6, sign-off
=====================================

Both layouts of run 37 went through a whole sign-off with the record, one
after the other (``signoff run signoff/dsfb_compact.toml -j 12 --record``,
then the same for ``dsfb_parity``), and the project's own checks, the views
and the equivalence checks ran beside them.

::

  SIGNOFF PASS dsfb_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dsfb_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The parity derivative's power and drop ran under its own locked limits for
the first time, and its two open rows left ``signoff/pending``, which holds
none now.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.6
   * - setup at SS, func and shift
     - +66.8 ps, +4.43 ns
     - +31.7 ps, +4.44 ns
   * - hold at SS, TT and FF
     - +32.6, +19.6, +12.1 ps
     - +35.9, +19.7, +11.9 ps
   * - power at SS on the workload (estimate)
     - 140.4 mW
     - 143.1 mW
   * - drop at SS, VDD and VSS
     - 2.80%, 2.80%
     - 2.79%, 2.81%
   * - standard-cell area, placed cells
     - 11,316 um2, 73,626
     - 11,738 um2, 76,599
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.76%
     - 100%, 99.77%
   * - drc windows drawn by the run, all clean
     - 59 of 294
     - 77 of 384
   * - flipped bits, injected and missed
     -
     - 544, 0
   * - clock insertion, worst sink (own check)
     - 262.7 ps
     - 266.8 ps
   * - SLVT share (own check)
     - 6.3% of 73,626
     - 3.9% of 76,599
   * - M7 and M6 strap shares (own check)
     - 18.0%, 3.6%
     - 18.3%, 4.0%
   * - starting utilization (own check)
     - 62.9%
     - 52.0%
   * - worst port, timing model against flat
     - 0.36 ps
     - 0.59 ps
   * - control D pins under 100 ps of setup slack
     - 2, worst 77.5 ps
     - 30, worst 34.4 ps
   * - final DEF md5
     - 39618f98
     - 4bb46aba

The surviving mutants are the five that release 1.5 left: the turn of bank
2's arbiter, a register file's write clock, the victim search's start term,
and two control terms (runs 15 and 18).

Every own check passed on both layouts, and so did scan shift through the 16
chains (14,104 and 14,484 flops), the four-state reset check on the routed
netlists and on the generic netlists of the RTL, the synthesis index check,
the pin order and pin shape checks, and the abstracts' and timing models'
checks. The parity derivative's abstract has release 1.0's outline and 1,019
pins (``make parity-check-lef``). Both routed netlists were proved
equivalent to their patched RTL as synthesized. The chip trial routed 1,017
of 1,017 pins in R0, MX, MY and R180 on both. ``make check-cases`` rejected
all 92 of its bad inputs, with the spare, drc window and chip feed cases
now on release 1.5.1.

Release 1.0, the frozen check's start for both, was rebuilt with the changed
route stage and kept its final DEF (f3f6c857).

CI
==

CI from a clean clone of 540b020 passed 25 steps in 745 s, with the
parity derivative's two mutant sets as the longest steps (742 and 730 s), and one of c2ff3e1, with the release's documents, in 711 s. An earlier clean clone of
770156f passed the same 25 steps in 1,134 s while two layouts ran beside it.

Release run
===========

From a clean clone of 6c1a905 beside the locked limits, with an empty build
folder and home, ``make -j3 signoff SIGNOFF_CORES=13 THREADS=4`` ran
unbroken in 2,736 s. It rebuilt release 1.0, 1.5.1 and 1.6 with the final
DEFs of the working build (f3f6c857, 39618f98, 4bb46aba) and ended::

  SIGNOFF PASS dsfb_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dsfb_parity: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check within 2% of the rows that the runs above wrote, and
every own check, view check, the synthesis index check, the pin order and
pin shape checks and the abstract check passing. ``make check-cases`` in the same clone then rejected all 92 of its bad inputs.
