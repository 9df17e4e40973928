=====================================
ECO 2: the registration hold in metal
=====================================

ECO 2 adds CONTROL.HOLD (Interface, Registers, Registration hold) and is the
first change made in metal alone on release 1.3's base. The RTL and bench
change is ``eco/hold.patch``, applied after ECO 1's by ``make eco2-src``, and
the layout change is two stages on release 1.3's routed database,
``flow/eco2_edit.tcl`` and ``flow/eco2_final.tcl``, which reads the
database that ``make spare-final`` builds (final DEF md5 32f62008). The
plan is the Design plan's section ECO 2: registration hold, as revised after
the design review (Design review, Registration hold).

The edit
========

The stage finds every net from a named register and stops if one is not
where release 1.3's netlist has it:

::

  INIT_DONE, inverted:            net2443, driven 23.9 um from the read-back register
  CONTROL write strobe, low:      _025201_
  address not CONTROL:            _025200_
  write data bit 2, low:          _002935_
  read value bit 2:               _025757_ into _070359_/B2
  ready_next of rast_ready:       _059080_
  CONTROL gates from group 3, ready gate from group 25

The CONTROL write strobe is the input of FREEZE's next-state AO32 whose OR
holds the write register, and the address term is that OR's other input,
the full decode that FREEZE's read-back uses. Seven spares were rewired, six
from group 3 beside the read-back registers and the ready gate from group
25 beside ``rast_ready``'s register:

::

  spare                      cell                   group  function            reach um
  spare_g03_flop_0           SDFHx1_ASAP7_75t_L         3  register                87.8
  spare_g03_inv_0            INVx1_ASAP7_75t_L          3  write strobe            20.3
  spare_g03_ao_0             AO22x1_ASAP7_75t_L         3  next state              19.6
  spare_g03_nor2_0           NOR2x1_ASAP7_75t_L         3  reset gate              18.3
  spare_g03_nor2_1           NOR2x1_ASAP7_75t_L         3  read-back select        17.8
  spare_g03_ao_1             AO22x1_ASAP7_75t_L         3  read-back               12.2
  spare_g25_ao_0             AO22x1_ASAP7_75t_L        25  ready gate               9.5
  15 nets touched: 9 lose their wires, 6 are new

The reach of a gate is the largest, over its changed nets, of the distances
to the nearest cell of release 1.3 on each. The register joins the logic
only through spares, so its figure runs through the ready gate to the ready
register, 80 um away. The 15 nets were routed again with the rest of the
wiring standing, and the router left no violation. The final stage found
every one of release 1.3's 526,000 instances, fillers included, with its
master, place and orientation. ``runs/images/29_eco2_spares.png`` (``make
eco2-image``) marks the spares and the rerouted wires.

The new paths
=============

Timed on the routed wires by the router's timer, with the cost against
release 1.3 at the same endpoint:

::

  path                                      SS setup   SS hold  FF setup   FF hold   SS cost   FF cost
  ready_next through the ready gate             20.6     130.8     494.8      65.1      48.1      25.4
  HOLD to rast_ready                           831.5     133.7     947.7      65.8         -         -
  read value through the read-back gate        604.0     145.1     838.4      69.0      45.4      23.9
  HOLD to the read-back register               805.6     171.7     942.9      76.6         -         -
  CONTROL write to HOLD                        703.2     166.0     899.4      75.9         -         -

This is the first measure of the plan's reach on routed wires. The plan
(Spare cells, Reach and spacing) allows a spare 100 ps of setup at SS and
derived, on wires estimated from placement, that an AO22 25 um away costs
88.7 ps. The two AO22 put into standing paths, at 9.5 and 12.2 um, cost 48.1
and 45.4 ps at SS and about half that at FF. ``rast_ready``'s input kept
68.7 ps before the change, less than the plan's 100 ps, so the pass
criterion was its slack, not the budget: +20.6 ps in the router's timer and
+37.1 ps in the sign-off's, where it is now the block's worst setup path.

The sign-off
============

The first layout made the read-back OR from an AO22 with its spare pair on
the group's TIEHI. ``signoff run signoff/dsfb_eco2.toml --only
logic,timing,layout`` passed every check on it, frozen (7 of 7), equiv and
rtl among them. The whole run then failed one goal:

::

  FAIL  goals        7 of 8 items passed, 0 s
          fail cells_added: 1 (at most 0)
  SIGNOFF FAIL dsfb_eco2 (not signed off): 28 passed; failed: goals

Its frozen check reported no change of placement or base layers, and the
start and final listings of the frozen check held the same 526,000
instances. The sign-off counts as a cell only an instance with a pin on a
net, and the TIEHI's only pin was open in release 1.3, so it counted as added
once it drove a net. The OR now ties each pair of the AO22 to one net (A1
and A2 to the read value, B1 and B2 to the select), which needs no constant,
so every spare used had a pin on a net before the change. That layout has
final DEF md5 86dde875, one spare and one net fewer, and a read-back cost of
45.4 ps where the TIEHI version gave 37.5 ps. It is the layout of release
1.4, and the release run rebuilt it with the same checksum (run 31).

Checks on the layout
====================

- Spare check with the spares used (``make eco2-check-spares``): 69 groups,
  7 spares used and held to place, mark, clock and chain, the rest tied and
  open. The spares left reach every standard cell within 24.1 um.
- Scan shift through every chain of the routed netlist: 16 chains, 14,096
  flops, as release 1.3. The four-state check after reset on the routed
  netlist found no unknown control output.
- Clock insertion, strap shares, SLVT share, GDS layers and V1 corners pass
  as on release 1.3.
- Views by the release 1.2.1 procedure: the abstract, timing model and chip
  trial checks pass, every port is within 0.33 ps of flat timing, and the
  LEF is release 1.3's byte for byte.

DRC windows
===========

The drc check draws 77 of the die's 384 windows, so further seeds were run
on this layout with ``make drc-coverage`` and the wires of the 15 rerouted
nets (``rerouted_shapes.txt`` of the final stage) listed as windows that must
be drawn:

::

  make -j 2 drc-coverage BUILD=build/eco2 DRC_CONFIG=signoff/dsfb_eco2.toml \
    DRC_SEEDS="1 ... 60" DRC_CORES=4 DRC_REQUIRE=build/eco2/layout/rerouted_shapes.txt

and beside it the same with seeds 61 to 90, 91 to 120 and 121 to 150, one at
a time each, all stopped once the goal was reached. The count below was made
with ``scripts/drc_windows.py --goal 95`` over every finished draw.

::

  windows that hold a listed wire: 13, drawn 13
  PASS drc windows: 369 of 384 drawn (96.1%), runs 72, goal 95%

Seed 0 is the whole sign-off of the release run on the same layout (run 31),
and seeds 1 to 39, 61 to 76, 91 to 103 and 121 to 123 ran alone, up to four
at a time with 4 cores each, at low priority beside the release run. Every
draw passed the drc check. After 21 draws 84.9% of the windows were drawn
and every window of the rerouted wires among them, after 50 draws 93.0%,
and the last 3% took 22 more. The 15 windows never drawn lie at the die's
edges and beside the macros:

::

  not drawn (column, row): (9, 0) (0, 1) (11, 1) (8, 7) (12, 8) (12, 9) (11, 10) (0, 11)
    (1, 12) (8, 12) (11, 12) (23, 13) (1, 14) (20, 14) (23, 14)

Seeds 0 to 7 had first been drawn on the TIEHI layout, which they no longer
count for, and draws stopped while the machine ran other work at a load of
60 were drawn again. Draws still running when the goal was reached were
stopped and count for nothing.
