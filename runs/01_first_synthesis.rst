================
First synthesis
================

The first synthesis of the whole RTL (commit 04ec739, ``SB_DEPTH`` = 48), with
LVT and SLVT at SS, clock gates and registers kept, and flops mapped to cells
that have a scan twin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 54,438
   * - registers
     - 12,438
   * - clock gates
     - 79
   * - standard-cell area
     - 15,229 um2
   * - SLVT share
     - 8.7%
   * - setup slack, synthesis estimate
     - +4 ps
   * - run time
     - 11 s

The estimate leaves 152 high-fanout nets to the layout. Its raw report reads
-1,858 ps, the worst of them being the ordering queue's write mask. The
critical path estimated with those nets buffered runs from the read path's
version register into the tag store's read-hold counters.

The netlist was proved equal to the RTL in 24 s with the RTL's x values taken
as don't-care. Six array reads can index past their arrays, and the stricter
setting gave no answer in 785 s.

Scoreboard depth
================

Copies of the RTL with other depths were synthesized to find the one nearest
50,000 cells.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - cells
   * - 32
     - 50,403
   * - 40
     - 52,673
   * - 48
     - 54,438

Depth 32 comes nearest. Later RTL (the working tree of 01:24, with the read
issue queue added) gave 61,642 cells at 48 and 58,719 at 32, so the design is
over 50,000 cells at every allowed depth. Function is neither padded nor cut to
reach the estimate.
