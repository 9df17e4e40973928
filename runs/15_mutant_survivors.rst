============================
Survivors of the mutant draw
============================

The three survivors of the draw over all modules were taken back to the
Interface of the depth-stencil feedback arbiter, to see whether any of them changes a
behaviour that it states at the ports. None does, so no run was added and the
bench keeps its eleven runs. Each mutant was rebuilt as a scratch copy of the
RTL with the one change, and the eleven runs were repeated on it with a trace
of every port transfer. The copies and the trace probe were not kept.

Bank 2's rotation (survivor 4, ``cache_bank.sv:104``, the turn never moves).
Bank 2 then serves its aged requesters in a fixed order: fill beat, eviction
read, write. The Interface (Where requests meet, read, write, fill beat and
eviction read on one bank) bounds the wait of an eligible write, fill beat or
eviction read at 8 cycles under any read traffic. ``make model-bank`` searches
every reachable state of one bank's arbiter (``model/bank_arbiter.py``), with
requests that stay up until granted and any read traffic:

::

  rotating    free beats      592 states  longest wait: fill beat 6, eviction read 6, write 6
  fixed order free beats      402 states  longest wait: fill beat 4, eviction read 6, write 8
  rotating    paired beats    578 states  longest wait: fill beat 6, eviction read 6, write 6
  fixed order paired beats    333 states  longest wait: fill beat 4, eviction read 5, write 7
  PASS bank arbiter: every requester granted within 8 cycles

The bound holds with and without the rotation, and a grant is not a port
event. The Interface gives no latency from a grant to a retire, a return, an
eviction beat or ``l2_fill_ready``, so the order among aged requesters only
moves port timing that it leaves free. Seven of the eleven runs moved
transfers to other cycles on the mutant, and all passed.

Write clock of a version-table macro (survivor 9, ``rf_128x64.sv:13``, the
clock inverted at the macro's write clock). Every input of the write port comes
from a flop, so the write on the falling edge lands half a cycle early, and
after every rising edge the memory holds the same words as in the design. Only
a read of the written word at that edge could see the difference. A read of
the same tile takes the new entry from the forward path in both cases, and a
read of another tile in the word reads a 16-bit field that the masked write
leaves alone. The transfer traces of all eleven runs were identical to the
design's, cycle for cycle. In silicon the change is a half-cycle path, which
timing sign-off judges, not the bench.

Victim search (survivor 25, ``tag_store.sv:255``). The drawn term is the start
compare of slot 24 in the search over every replaceable tile, which is used
only when no clean tile is replaceable. With the term stuck, the search passes
over slot 24 unless no other candidate lies at or after the pointer. The search
over clean tiles is untouched and every pick is still replaceable. The
Interface (L2 fill and eviction) lets the block replace any such tile, clean
tiles first, and gives no order among dirty ones. Port transfers changed in
eight of the eleven runs, in seven of them first at ``l2_evict_tile``, and the
reference model accepted every run.

A sign-off of the bench, coverage and mutants on the unchanged bench:

::

  PASS  mutants      2 of 2 items passed, 506 s
          note: survivor 4 (all): rtl/cache_bank.sv:104: g_bank[2].u_bank.reserve_next stuck at 0 ...
          note: survivor 9 (all): rtl/rf_128x64.sv:13: ... inverted at pin wclk of u_version.g_macro[0].u_rf.u_macro
          note: survivor 25 (all): rtl/tag_store.sv:255: 'SLOT_W'(s) >= start' stuck at 0, in the logic of u_tags.any_candidate_slot

.. list-table::
   :header-rows: 1

   * - bench
     - over all modules (bar 26)
     - control logic (bar 14)
   * - read-hold test after a wake-up (run 10)
     - 27
     - 16
   * - unchanged, survivors analysed
     - 27
     - 16

The arbiter model covers one bank alone, not the queues that feed it. The
four survivors of the control draw were not examined. A stuck compare on
every slot of the victim search (a wider change than the drawn mutant) did
fail a run, on the watchdog, because the cache thrashed: the Interface states
no replacement rate, so that is a performance effect.
