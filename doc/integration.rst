=================
Integration notes
=================

The block is one flat level on ASAP7 with a seven-layer stack (M1 to M7). It
is handed to chip integration as the views that ``make views`` writes into
``build/views/``, from the routed database of ``make final``. Behaviour at the
ports is given in the Interface of the depth-stencil feedback arbiter, and the
design itself in the Design plan. Figures below name the run of the run table
that measured them.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``dsfb.gds``
     - the layout, with the SRAM macros as abstracts (the kit ships no
       layout for them)
   * - ``dsfb.lef``
     - the abstract, with the supply pins on the M7 straps
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - a timing model for each corner, each written in a session of its own
       from constraints without a driving cell
   * - ``dsfb.v``
     - the routed netlist, scan chains stitched, without fill and tap cells
   * - ``dsfb.spef``
     - the parasitics of the routed layout
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - the constraints of the two modes
   * - ``derive_stack.tcl``
     - the script that derives the seven-layer technology from the installed
       kit

The macros have a typical timing view only. Their paths carry a 10% derate,
and every figure that rests on them (their timing, the power and the drop) is
an estimate.

Stack
=====

The technology is the kit's with M8, M9, V7, V8 and V9 removed from the
technology LEF, the tracks, the RC data, the extraction rules and the layer
map, and nothing else changed, so the kit's DRC and LVS decks apply unchanged.
The chip must run ``derive_stack.tcl`` against its own installation of the kit
to get the same files. No shape of the block lies on M8, M9 or their vias.

Pins and supplies
=================

- West edge: ``rast_`` and ``be_``. East edge: ``tex_``. North edge: ``l2_``,
  with bits 127:0 of each 256-bit data bus over banks 0 and 1 and bits 255:128
  over banks 2 and 3. South edge: ``reg_``, ``scan_``, clocks and resets, with
  ``clk`` at the middle.
- Signal pins are on M4 (west and east) and M5 (north and south).
- VDD and VSS are the M7 straps, which cross the whole block. The chip's grid
  must feed every strap. The static drop that sign-off measures assumes that
  feed.
- Routing inside the block uses M1 to M7. The chip may route over the block
  on no layer, since M7 is the top layer of the stack.

Clocks, resets and test
=======================

- ``clk`` (1.111 ns) enters at the middle of the south edge. Its insertion
  delay at SS with OCV was 272.9 ps at the worst sink, 28 macro clock pins
  included, with 44.7 ps of skew (run 06). The cap is 350 ps. The timing
  models carry the latency.
- ``reg_clk`` (10 ns) is asynchronous to ``clk``. Only the register port's
  four-phase handshake crosses between them, through two-flop synchronizers.
- ``rst_n`` and ``reg_rst_n`` are active low and are synchronized inside.
  The minimum lengths, with both clocks running, and what each reset does
  alone, are in the Interface's section on resets. The units on the core
  ports must be reset with ``rst_n``, because transfers outstanding at a core
  reset are discarded on both sides.
- Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds the
  ``reg_clk`` domain alone, and chains 0 to 14 the core, balanced within 10%.
  The scan flops have only an inverting output, so a chain of odd length
  inverts. ``scan_en`` is also the test enable of every clock gate, and must
  be 0 in functional mode.

Port budgets
============

The block meets the specification's budgets, counted from the mean clock
arrival at its port registers: 445 ps for ``rast_`` and ``be_``, 610 ps for
``tex_``, 555 ps for ``l2_`` and 4.5 ns for ``reg_``. Every port has a buffer
next to its pin. The chip must leave the rest of the period to its side.

Power
=====

On the testbench's workload the block drew 142.8 mW at the typical corner
(run 05, an estimate, with 2 mW for each tile-cache macro and 3 mW for each
register file added for the drop analysis).
