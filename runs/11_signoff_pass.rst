====================
Sign-off that passes
====================

The whole sign-off, with ``--record``, on the same routed database as run 09
(final DEF identical by checksum) and the repository at commit cc03771, whose
bench catches 27 of 30 mutants (run 10). It took 24 minutes on 10 cores.

::

  PASS  drc          3 of 3 items passed, 801 s
  PASS  mutants      2 of 2 items passed, 943 s
  PASS  ir           2 of 2 items passed, 954 s
  PASS  clocks       16 of 16 items passed, 1475 s
  SIGNOFF PASS dsfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 09's (setup +55.1 ps, hold +10.6 ps, drop 2.35%,
power 143.2 mW, 58,293 synthesized cells). The record check wrote
runs/signoff.csv. Figures that involve the SRAM macros are estimates.
