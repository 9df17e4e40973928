============================================
Defect fixes: tests, fixes, models and layouts
============================================

Four defects of the RTL that releases 1.0 to 1.5 and the parity derivative
share were found by tests written from the Interface. Each got a test in the
project's bench, written by someone other than the author of the fix and
seen to fail before it, and the fixes went into ``eco/fixes.patch``. Both
derivatives were then laid out anew with it.

Tests before and after the fixes
================================

The "before" copy is the frozen RTL with the freeze and hold patches (and the
parity patch for the derivative); "after" adds the fixes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - test (run)
     - before
     - after
   * - ``miss_slot`` (``fill_evict+miss_slot``): a read of tile 1721 after
       4,000 cycles of registrations of new tiles
     - ``MISMATCH cycle 36101: no fill request for the read miss of tile 1721
       within 400 cycles, while 22 registrations were taken``, on 6 of 6
       seeds, and the same on the derivative
     - fill request 51 cycles after the read (43 on the derivative), return
       at 95 (87)
   * - refill check in every run, and ``refill`` (``overflow+refill``): no
       read still waits at a later fill of its tile once its version has
       committed on a filled tile
     - ``MISMATCH cycle 22167: read id 93 of tile 1164 version 0 waited for
       a fill requested at edge 22078, though its version had committed on
       the filled tile by edge 22039`` (the derivative at cycle 22528)
     - passes on 6 of 6 seeds
   * - the X check's bench driving a full write buffer while fill beats,
       eviction reads and reads want its bank, on a generic netlist (``make
       compact-xcheck-generic``)
     - ``UNKNOWNS FAIL: 28352 unknown output values after reset``,
       ``rast_ready`` unknown from core edge q+600 on
     - ``UNKNOWNS PASS``
   * - ``shift`` (``resets+shift``): 300 cycles of shift with every
       functional input random, then both resets and a functional run
     - the four-state simulator: 249 failed assertions in ``read_path``,
       ``tag_store``, ``fill_evict`` and ``wake_scoreboard`` (231 on the
       derivative); the two-state one stops at ``tag_store.sv:452``
     - passes in both

The same X check on the RTL passes before the fix too, because a simulator
takes the x of the out-of-range select as false in an ``if``. The
synthesis's own equivalence reference, simulated the same way, showed no
unknown either, so the check runs on a netlist that Yosys writes from the RTL
(``proc``, ``flatten``), where the select's x reaches the arbiter's owner.
No two-state bench test was found that the old netlist fails.

Synthesis warned twice at the arbiter's select before the fix, of a size
cast that keeps its operand's sign and of a read that can pass the end of
``aged`` (``tools/excerpts/defect_fixes.txt`` holds the lines), at line 60 of
``cache_bank.sv`` and at line 65 of the derivative's.

After the fix neither appears, in the compact or the parity copy (``make
compact-synth-warnings``, ``make parity-synth-warnings``), and the one
warning left is the earlier one on ``order_queue.sv``. The bank alone,
synthesized, with a fill beat waiting in every cycle and its write buffer
full, granted the write 0 of 2,000 cycles before and 1,599 after, as the RTL
does.

Synthesis of the copies, cells and registers, before and after: 58,961 and
13,959 against 57,531 and 13,994 for the compact copy, 60,223 and 14,313
against 59,660 and 14,348 for the parity copy. The estimate's setup margin
went from 6 to 7 ps and from 5 to 4 ps.

Review and models
=================

The changed plan and Interface had a review against the requirements alone
(Design review, Defect fixes). Of its eight findings, F2 changed the RTL (a
candidate kept for a read in the input buffer is left out of the next pick)
and F3 led to the models.

The message model was extended to the slot rules of the fixes, in two new
runs and five new fault runs. Under the rules as the plan then stated them,
the ``messages`` run stopped with ``liveness property "every read returns"
violated``: a miss that queued behind a waiting miss while the list was being
walked was left on the list when the waiting miss found its tile resident and
left, with no event to come, since ``rast_ready`` was held for the miss's
turn (trace in Protocol models, Findings). A waiting miss that hits or
allocates now replays the overflow list (RTL, ``miss_left``), and every run
passes. ``make model`` passed its 9 runs and ``make model-faults`` caught its
16 faults, the new ``fault_miss_handover`` among them.

The bench has no test that reaches this case at full size. A trial test,
written from the trace by someone other than the RTL's author, queued a
second miss behind a slotless one in 17 of 26 timings, swept around the walk
of the overflow list, and passed on the RTL both without and with the replay.
Replays take the lookup in every cycle of a walk, so a new read is looked up
only between walks and never joins the list after its detach and before the
waiting miss's replay, which the hang needs. The window may be closed in the
RTL at full size; the replay is kept, as the model asks for it, and the trial
test was not added to the bench.

Throughput and latency
======================

.. list-table::
   :header-rows: 1

   * - figure
     - compact, before
     - compact, after
     - parity, before
     - parity, after
   * - read and write quads a cycle (workload)
     - 0.948, 0.989
     - 0.947, 0.983
     - 0.948, 0.989
     - 0.947, 0.983
   * - registration, write and read after a hold is released
     - 0.988, 0.979, 0.943
     - 0.991, 0.974, 0.954
     - 0.985, 0.932, 0.929
     - 0.985, 0.914, 0.950
   * - hit latency (cycles)
     - 6
     - 6
     - 6
     - 6

Layouts
=======

Both layouts ran with the settings of releases 1.5 and 1.6. The parity
derivative routed at the first try. The compact derivative's repair on
global routes left 18 tracks of overflow, 2 of them in two gcells over bank
0's south edge (capacity 5, usage 6, at x 68.4 and 76.4 um, y 55.3 um), on
lane read data of bank 0 bound for the return chain, and the gate to detailed
routing stopped it::

  overflow 63 tracks in 62 gcells, 0 tracks in 0 gcells over the banks (43.8, 47.5) to (163.6, 132.7) um
  overflow 18 tracks in 18 gcells, 2 tracks in 2 gcells over the banks (43.8, 47.5) to (163.6, 132.7) um
  Error: route_global.tcl, 46 not ready for detailed routing: overflow 18 tracks, 2 over the banks, setup slack 39.6 ps

The first line is the route before the repair, which had found room for
every net over the banks. The incremental route after it places only the
nets that the repair touched. The derivative therefore routes every net again
after the repair (``ROUTE_AFTER_REPAIR full``), which gave 81 tracks and none
over the banks, and the layout routed clean. Other layouts keep the
incremental route.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timer, final, extracted)
     - compact
     - parity
   * - setup at SS
     - +59.2 ps
     - +34.4 ps
   * - hold at SS and FF
     - +33.7, +12.4 ps
     - +36.2, +12.4 ps
   * - clock insertion, worst sink
     - 262.7 ps
     - 266.8 ps
   * - overflow at the gate, over the banks
     - 81, 0
     - 15, 0
   * - final DEF md5
     - 39618f98
     - 4bb46aba

The parity derivative's hold slack at SS rose from 30.7 to 36.2 ps between
its two layouts of the day, and its setup from 29.8 to 34.4 ps, with the
one change of the overflow replay in the RTL.
