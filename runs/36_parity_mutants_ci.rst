=====================================
Parity derivative, mutants and CI
=====================================

Mutants of the parity logic
===========================

Thirty mutants of the parity logic were written as patches against the
patched copy (``build/parity/src``): 8 in ``cache_bank`` (generation, check,
row copy, eviction flag), 18 in ``csr`` (CONFIG [24], bit 5, the ERROR_INFO
fields, the lowest bank and lane, the word count, PARITY_ERRORS with FREEZE
and its clear, the capture order against the port errors), 2 in
``read_path`` (the read's tile), 1 in ``fill_evict`` (the eviction's tile)
and 1 in ``dsfb`` (its wiring). Each is a plausible design fault, applies
cleanly and changes the copy. ``make parity-mutants`` builds the bench on
each mutated copy and makes the 12 runs of ``design.json``; a mutant is
caught when a run fails, ends with no verdict or times out.

The first pass over all 30 at 2 threads took 2,184 s and caught 28. The two
survivors were real faults under the Interface, and the bench was improved
for each:

- ``queued_read_takes_stage2_tile`` gives a read that waited on the
  scoreboard, and then went through the issue queue, the tile of the read in
  the stage before. The new ``parity_replay`` trial wakes a read of a word in
  error with a write that leaves its lane out while 160 reads of another tile
  keep the decision stage busy, and checks the tile in ERROR_INFO (the
  mutant gave 1303 where 1302 was due).
- ``clear_keeps_new_words`` lets a word found in the cycle of a
  PARITY_ERRORS clear be counted. The clear trial now finds by search the
  offset at which a word is first counted after a clear and sweeps every
  offset within four cycles of it with FREEZE at 1, where each must read 0.

The second pass, 2,035 s at 2 threads, caught all 30:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - caught by
     - mutants
   * - all 12 runs
     - ``config_parity_clear``, ``group1_checked_with_p0``
   * - ``latency+parity`` and ``stalls+parity_cases``
     - ``bank0_sets_no_error``, ``bank_bits_swapped``, ``counter_clear_lost``,
       ``detail_at_bit27``, ``evict_tile_from_port``,
       ``evict_tile_of_queue_head``, ``eviction_flag_inverted``,
       ``eviction_flag_of_bank0``, ``eviction_words_unchecked``,
       ``first_lane_of_bank0``, ``group0_stored_even``, ``groups_swapped``,
       ``lane3_not_counted``, ``p1_over_even_bits``,
       ``return_tile_one_stage_early``, ``row_and_lane_swapped``,
       ``tile_source_swapped``
   * - ``stalls+parity_cases`` alone
     - ``counted_one_edge_early``, ``counted_one_edge_late``,
       ``counts_while_frozen``, ``first_bank_highest``, ``first_lane_highest``,
       ``one_word_per_bank``, ``parity_before_port_errors``,
       ``row_copied_for_reads_only``, ``row_taken_at_return``, and after the
       bench change ``clear_keeps_new_words`` and
       ``queued_read_takes_stage2_tile``

The mutants stand in three sets: the register unit's six
(``tests/cases/parity_mutants_csr``), six of the banks, the return path and
the eviction (``tests/cases/parity_mutants_banks``), together those that one
run alone catches and at least one in each file, and the other 18
(``tests/cases/parity_mutants_more``). ``make parity-mutants`` runs all
three, and CI runs the first two side by side (below). With the new bench,
the sign-off's bench check passed its 16 items with the figures of run 35.

Weak points seen here:

- ``clear_keeps_new_words`` without FREEZE behaves like a correct clear one
  core edge earlier, which the Interface's window for the access edge cannot
  tell apart, so only the sweep under FREEZE catches it. The sweep assumes
  that the register crossing's phase repeats from trial to trial.
- ``group0_stored_even`` still finds every single flip. Only the check of
  the stored parity bits against the Interface's word table catches it.
- The ``parity_replay`` trial reaches the issue queue by the traffic it
  makes, which the ports do not show; a later change of the read path's
  arbitration could stop it reaching that path without a failure.
- Every mutant is caught by one of the two parity runs, 11 by
  ``stalls+parity_cases`` alone. No mutant of the parity logic's reset was
  written.

CI
==

CI was timed twice from a clean clone of main, with an empty build folder
and home, by the commands of ``.ci/run`` after its package step (``make
tools-check`` and ``make test THREADS=8``), with nothing else running on the
machine:

.. list-table::
   :header-rows: 1

   * - commit
     - parity mutants in CI
     - longest step
     - all groups ended
   * - b4458e2
     - one set of 12, 4 threads
     - ``parity-mutants`` 1,223 s, 1.3 cores
     - 1,224 s, 26 steps passed
   * - 1d50964
     - two sets of 6 side by side, 3 threads each
     - ``parity-mutants-csr`` 905 s, 0.9 cores
     - 908 s, 27 steps passed

With the sets side by side, the mutant groups end with the sign-off's
function runs (725 to 762 s) and ECO 2's mutants (816 s). The load average
reached 70 on the 15 cores in the first minutes, when every group builds at
once, so each step ran slower than alone. The first run, at 20.4 minutes, was
over the 20 minutes asked for; the second, at 15.1 minutes, is the CI as
committed.
