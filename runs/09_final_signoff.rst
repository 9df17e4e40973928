===============
Third sign-off
===============

The whole sign-off, with ``--record``, on the routed database of 04:26 (run
08's layout) and the repository at commit d65c5a8: RTL frozen at cc5413a,
``SB_DEPTH`` = 32. It took 23 minutes on 12 cores and ended SIGNOFF OPEN, with
the mutant score over all modules as the one open item. Figures that involve
the macros are estimates, because the macros have a typical view only.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 09
   * - synthesized cells
     - 58,197
     - 58,293
   * - placed cells
     - 72,156
     - 73,931
   * - cell area
     - 11,259 um2
     - 11,432 um2
   * - setup slack at SS, TT, FF (func)
     - +64.3 ps at SS
     - +55.1, +213.5, +265.0 ps
   * - hold slack at SS, TT, FF
     - +8.6 ps
     - +32.7, +20.4, +10.6 ps
   * - setup slack in shift at SS
     -
     - +4,494 ps
   * - mean clock latency and skew
     - 232 ps, 41 ps
     - 237 ps, 42 ps
   * - clock slew at TT
     - 27.1 ps
     - 25.5 ps (limit 60)
   * - port skew
     -
     - 22.5 ps
   * - static IR drop
     - 2.77%
     - 2.35% (16.5 mV)
   * - power on the workload
     - 142.6 mW
     - 143.2 mW (3.1 mW leakage)
   * - router violations
     - 0
     - 0
   * - DRC (rules that stock blocks keep)
     - 12 V1.S.3
     - 0
   * - mutants over all modules
     - 15 of 30 (two runs named)
     - 25 of 30

::

  PASS  drc          3 of 3 items passed, 682 s
  PASS  ir           2 of 2 items passed, 776 s
  OPEN  mutants      1 of 2 items passed, 797 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF OPEN dsfb (not signed off): 27 passed; open: mutants

The five surviving mutants change nothing that the specification states at the
ports (signoff/pending gives each). The drc check ran the kit deck on 77 of
the die's 384 windows, as it does for a die of this size. The own V1 check
covers every V1 pair of the GDS.

Own checks
==========

``make own-checks`` on the same layout (final DEF identical, by checksum, to
the one signed off) passed every check:

::

  PASS utilization: 49.8% at the start of placement, target 50% within 1.0 points
  clk       13918 sinks  worst  278.4 ps  mean  253.5 ps  least  232.1 ps  skew   46.3 ps
  PASS M7 straps: 18.3% of 3544 tracks (59 shapes), limit 25%
  PASS M6 straps: 4.0% of 2363 tracks (10241 shapes), limit 15%
  PASS Vt share: SLVT 5.1% of 73931 cells, limit 32%
  PASS GDS layers: top cell dsfb, 39 layers
  PASS V1 corners: 511031 cuts
  SCAN SHIFT PASS: build/flow/final.v, 16 chains, 13957 flops, 1191 shifts (9 s)
  XCHECK PASS: RTL, seed 1, no unknown control output after reset (0 s)
