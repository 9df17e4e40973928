=====================
Mutants of the bench
=====================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The bench was sharpened against each survivor in turn.

.. list-table::
   :header-rows: 1

   * - bench
     - over all modules (bar 26)
     - control logic (bar 14)
   * - two runs named in the design description (run 07)
     - 15
     - 13
   * - all eleven runs (commit 1b0742a)
     - 24
     - 16
   * - wrap-round replacement test (commit 9a446b8)
     - 25
     - 16
   * - read-hold test after a wake-up (commit 3cf7123)
     - 27
     - 16

The read-hold mutants (``tag_store.sv:310``, slots 47 and 42 taking the compare
of slots 15 and 43) only act when a read misses at lookup in the cycle in which
another read or a registration takes the slot for its tile. The test places a
tile in slot 47 (then 42), takes its registration and a read of its version 1
at the same edge, holds the read behind a replay of 190 reads of another tile,
and cycles 30 misses through a nearly empty free pool while the tile is dirty
and unpinned. With either mutant the read returned another tile's quad, which
the reference model rejects.

Three mutants over all modules survive: the rotation of bank 2's aged
requesters (grants are not visible at the ports, and the fixed order still meets
the bank-wait bound), one term of the victim search (any eligible tile may be
replaced), and an inverted write clock of a version-table macro (its inputs come
from flops, so it writes half a cycle early). The test depends on slots being
handed out in order after a reset, and on the 190-read replay being slower than
a refill; a change of the design's timing could make it miss the window, though
it would still pass on correct RTL.
