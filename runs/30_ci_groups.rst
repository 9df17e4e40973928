=====================
CI in parallel groups
=====================

CI of release 1.3 took 1,180 s, its steps one after another, close to the
20-minute aim, and ECO 2 adds three steps: its configuration's lock check,
the sign-off's bench, coverage and mutants on the second patched copy, and
the mutants of the new logic (``make eco2-mutants``). Two changes bring it
back under 18 minutes without dropping a step.

- ``make test`` builds the inputs that several steps read (the derived
  stack, both patched copies and the content sums of the flows) in one make
  call first, so that no two makes build the same file, and then runs groups
  of steps side by side. The steps of a group run in order, each into its own
  log under ``build/ci/``, and every log is printed whole, in a fixed order,
  once all groups have ended, with each step's time and cores. Every step
  still runs when another fails, and the closing line counts the misses.
- The stepping's placement starts from ``flow/register_places_1_1.txt``,
  written from release 1.1's routed DEF by ``scripts/register_places.tcl``,
  so CI no longer synthesizes ECO 1's copy for layout nor routes release 1.0
  and ECO 1. ``make check-register-places`` writes the file again from the
  rebuilt release 1.1 in ``make signoff`` and compares, and rejects a moved
  register, a split DEF line and a missing DEF. The stepping's placed DEF from
  the file has md5 57582b88, as from the DEF, and its final DEF 32f62008
  (run 31).

Groups, with the threads passed to synthesis, the equivalence checker and
the mutants (the router keeps its own pinned count, and each sign-off run
picks its own cores):

.. list-table::
   :header-rows: 1

   * - group
     - steps
     - threads
   * - eco2_mutants
     - eco2-mutants
     - 4
   * - eco1_function
     - signoff-eco-function
     - 1
   * - function
     - signoff-function
     - 1
   * - eco2
     - signoff-eco2-lock, signoff-eco2-function
     - 1
   * - grade
     - grade-place, signoff-grade-early
     - 3
   * - release
     - place, equiv-placed, signoff-early
     - 3
   * - stepping
     - spare-place, signoff-spare-early
     - 2
   * - short
     - lint, check-stack-cases, model-bank, model-bank-case,
       signoff-grade-lock, signoff-spare-lock
     - 1

Timed runs of a clean clone with an empty build folder and home, on the
shared machine while other work ran (ECO 2's sign-off and drc draws):

.. list-table::
   :header-rows: 1

   * - run
     - what differed
     - result
     - peak load (1 min)
   * - a
     - ``eco2-mutants`` not yet written
     - 16 of 18, 462 s
     - 34
   * - b
     - every step, mutants on 4 threads, release group on 2
     - 18 of 18, 1,171 s
     - 74
   * - c
     - release group on 1 thread
     - stopped: ``equiv-placed`` alone took 2,568 s
     - about 60
   * - d
     - the grouping above
     - 18 of 18, 981 s
     - 57

In run d the longest groups were the mutants of ECO 2 (979 s) and the three
function sign-offs (887 to 895 s each); the placements with their early
sign-offs took 709 to 804 s. Run b was over the aim because the machine was
full: every group stretched about 2.5 times. Run c's equivalence check ran
on one thread with the memory under pressure from other work, and which of
the two made it slow was not found.

Unchecked: no run was timed alone on the machine, as CI runs. In run d other
work took about 6.7 of the 15 cores on average. From the steps' processor
time the work is about 7,700 core-seconds, so no run can take less than
about 520 s, and how much under run d's 981 s a quiet machine comes was not
measured. The sign-off runs
take no core limit from make, so CI cannot bound them, and their peaks went
over the 15 cores.
