=============
Release notes
=============

Release 1.1
===========

Release 1.1 is commit 72c1a1e. It is release 1.0 with ECO 1, which adds
CONTROL.FREEZE: while it is 1 no counter counts, so that software can
read a consistent set over the register port (Interface, Registers and
Counters). Nothing else changes at the ports.

ECO 1 is made on release 1.0's routed database, as a change after release
must be. The RTL and scripts of release 1.0 are not edited, and
``make`` still rebuilds its database, identical by checksum (final DEF md5
f3f6c857). The RTL and bench change is ``eco/freeze.patch``, which ``make
eco-src`` applies to a copy, and the layout change is three scripted stages
on the routed database (``make eco-final``). ECO 1 has its own sign-off
configuration, ``signoff/dsfb_eco1.toml``, with the same limits, a frozen
table against release 1.0 and goals of its own. Run 19 records how it was
made.

From a clean clone of 72c1a1e with an empty build folder, ``make signoff``
rebuilt release 1.0 and ECO 1 and ended SIGNOFF PASS under the
release bars for both configurations, with the project's own checks on both
layouts and the view checks on release 1.1's views passing (run 21).

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - ECO 1 (run 21)
   * - cells added
     - at most 40
     - 21
   * - cells removed
     - none
     - 0
   * - cells moved
     - none
     - 0
   * - cells resized
     -
     - 0
   * - nets rerouted
     - at most 120
     - 46

The 21 cells are the FREEZE scan register, an address decode of four gates,
five gates of its next state, seven ORs into the counters' events and two
gates of its read-back. FREEZE hangs on the clock leaf of the CONTROL
read-back register and goes ahead of it in scan chain 11, which now has 937
flops and inverts. Fillers under the new cells gave way, and every other
filler kept its name and place.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - frozen item
     - result
     - note
   * - ports, pins, pin order, outline, placement
     - passed, no change
     - held against release 1.0's final DEF
   * - netlist, logic, clock tree
     - not kept
     - the function changes: one new register on an existing clock leaf, and
       its gates

The sign-off's equiv check proves the routed netlist equal to the patched RTL
as synthesized, and its rtl check equal to the patched RTL. ``make equiv-eco``
proves the same netlist pair with the team's equivalence checker.

Setup at SS is +38.8 ps against release 1.0's +68.0 ps. The worst path is now
FREEZE into the increment of EVICTIONS (``g_counter[5]``), where release 1.0's
worst path began at that counter's event register. Hold, power and drop are
unchanged (+11.0 ps at FF, 141.0 mW and 2.24% VDD at SS).

Views of release 1.1
--------------------

``make views-eco`` writes the hand-off views of release 1.1 into
``build/eco1/views/`` from the ECO layout, the same files as release 1.0's,
and checks them the same way. The ECO changes no pin and no outline, so the
abstract has release 1.0's pins and size.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - checked by, in run 21
   * - ``dsfb.gds``
     - the sign-off's drc (77 windows, and the draws of run 20) and lvs of
       ``signoff/dsfb_eco1.toml``; ``eco-check-gds-layers`` and
       ``eco-check-v1-corners`` (510,141 V1 cuts); ``check-abstract``
   * - ``dsfb.lef``
     - ``check-abstract`` against the GDS, DEF, netlist and models;
       ``check-chip-trial`` in R0, MX, MY and R180, every pin routed, no
       violation
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - ``check-timing-models``: every arc of the 1,017 pins, and SS and FF
       within 2 ps or 1% of flat timing, largest difference 0.8 ps
   * - ``dsfb.v``
     - the sign-off's equiv, rtl and gatesim; ``eco-scan-shift`` through all
       16 chains (13,958 flops); ``make equiv-eco`` (run 19)
   * - ``dsfb.spef``
     - ``check-timing-models`` times the flat netlist with it
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - ``check-timing-models``: load in OpenSTA with the kit's Liberty alone
       and give the block's port slacks
   * - ``derive_stack.tcl``
     - ``check-stack`` and its bad cases, in CI

Known limits of release 1.1
---------------------------

Release 1.0's limits below all stand. ECO 1 adds these:

- A FREEZE that reached the counters one cycle late would pass the bench. The
  Interface places an access's core edge only within the register port's
  window and allows 16 cycles for a count, so the ports cannot tell the two
  apart.
- A CONTROL write repeated over a core reset leaves FREEZE at 1 (Interface,
  Resets).
- The sign-off's drc check draws 77 of the die's 384 windows in a run. On
  this layout 72 seeded draws, all clean, checked 367 windows (95.6%) at
  least once. The 17 never drawn lie over the macros of the tile cache and
  the version table and along the die's edges (run 20).
- Against the word-level reference of the patched RTL, the team's equivalence
  checker pairs no partner for 1,110 registers and ends NOT-EQUIVALENT on
  points that rest on them. The proof against the synthesized netlist and the
  sign-off's rtl check stand in.

Release 1.0
===========

Release 1.0 of the depth-stencil feedback arbiter is commit 198802c.
From a clean clone of that commit, with an empty build folder, ``make signoff``
and ``make views`` rebuilt everything from the RTL to the views, and the
sign-off with the release bars ended SIGNOFF PASS, with the project's own
checks and the view checks passing (run 17 of the run table). The figures are
in the README and the Integration notes.

Views of release 1.0
--------------------

``make views`` writes these into ``build/views/`` from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - file
     - contents
     - checked by
   * - ``dsfb.gds``
     - the layout, cells merged from the kit, SRAM macros as abstracts
     - the sign-off's drc (kit deck, sampled windows) and lvs; own checks of
       the absent layers (``check-gds-layers``) and of every V1 pair
       (``check-v1-corners``); ``check-abstract`` for its extent and layers
   * - ``dsfb.lef``
     - the abstract: size, signal pins, VDD and VSS on the M7 straps,
       obstructions over M1 to M7
     - ``check-abstract`` against the GDS, DEF, netlist and models;
       ``check-chip-trial`` in four orientations
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - a timing model for each corner, each from a session of its own
     - ``check-timing-models``: every arc, and SS and FF within 2 ps or 1% of
       flat timing (largest difference 0.8 ps, run 17); ``check-abstract`` for pins
   * - ``dsfb.v``
     - the routed netlist, scan chains stitched
     - the sign-off's equiv and gatesim; ``scan-shift-final`` through all 16
       chains; ``check-abstract`` for ports
   * - ``dsfb.spef``
     - the routed parasitics
     - ``check-timing-models`` times the flat netlist with it
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - the constraints of each mode, standing alone, port delays from a named
       register clock pin
     - ``check-timing-models``: loads in OpenSTA with the kit's Liberty alone
       and gives the block's port slacks
   * - ``derive_stack.tcl``
     - the derivation of the seven-layer technology from the kit
     - ``check-stack`` and its bad cases, in CI

Known limits of release 1.0
---------------------------

- The SRAM macros have a typical timing view only and no layout in the kit.
  Their timing carries a 10% derate, and their timing, power and drop figures
  are estimates. They are abstracts in the GDS.
- The sign-off's DRC runs the kit's deck on 77 of the die's 384 windows.
  ``check-v1-corners`` covers every V1 pair of the die, since that rule was
  the one that failed before (run 08).
- The static drop is 2.24% with every M7 strap fed over its length, as the
  sign-off feeds it. The chip can only abut the strap ends or open onto the
  straps, and fed at the ends alone the block drops 42% of the supply. It
  needs an opening on every strap at least every 15.36 um (2.64%), see the
  Integration notes (Supplies).
- The timing models carry no derate on their clock-to-output arcs: the chip
  must derate them, and they leave out the crossing bounds between the clocks.
- Three mutants of the sign-off's draw survive. None changes a behaviour that
  the Interface states at the ports (run 15).
- The locked limits count 100,000 cells against about 50,000 in the
  requirements. The block has 58,293 synthesized cells, within either reading.
- Fill requests go out in allocation order, so a fill that waits for its own
  tile's eviction holds later fills back. This limits throughput, not
  correctness.
- The hold repair added 6,160 buffers, 45% of them on scan paths (run 14).
