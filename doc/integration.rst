=================
Integration notes
=================

The block is one flat level on ASAP7 with a seven-layer stack (M1 to M7).
Release 1.1 is handed to chip integration as the views that ``make
views-eco`` writes into ``build/eco1/views/``, from the routed database of ECO
1 (``make eco-final``). Release 1.0's views come from ``make views`` into
``build/views/``, from the routed database of ``make final``, and differ only
where these notes say so. ECO 1 adds CONTROL.FREEZE and changes nothing at the
ports, pins or outline. Release 1.2 is the same function at 1.0 GHz, laid
out anew in the same slot: its views come from ``make views-grade`` into
``build/1g/views/``, and the section on release 1.2 below gives what differs
for the chip. Release 1.3 is release 1.1's function laid out anew with spare
cells, in the same slot: its views come from ``make views-spare`` into
``build/spare/views/``, and the section on release 1.3 gives what differs.
Release 1.4 is release 1.3 with ECO 2, CONTROL.HOLD, made in metal alone: its
views come from ``make views-eco2`` into ``build/eco2/views/``, with release
1.3's abstract, and the section on release 1.4 gives what differs. Release
1.5 is release 1.4's function laid out anew on a die 20% smaller for the
chip's cost-down slot, and release 1.5.1 is release 1.5 with four defects of
the RTL fixed, laid out anew in the same slot (release 1.5's views at commit
227ec87).
Release 1.6 is release 1.5.1's RTL with parity in the tile cache, on release
1.4's die. Releases 1.5.2 and 1.6.1 add a fifth fix to releases 1.5.1 and
1.6 and replace them: their views come from ``make views-compact`` into
``build/compact/views/`` and from ``make views-parity`` into
``build/parity/views/`` (those of releases 1.5.1 and 1.6 at commit 6c1a905),
and the sections from release 1.5 on give what differs.
Behaviour
at the ports is given in the Interface of the depth-stencil feedback
arbiter, and the design itself in the Design plan.
Figures below name the run of the run table that measured them.

Release 1.2 at 1.0 GHz
======================

Release 1.2 runs ``clk`` at 1.0 ns (1.0 GHz) and is a drop-in for release
1.1: the sign-off's frozen check holds its ports, pin shapes, pin order and
outline to release 1.1's final DEF, and every macro stands where release 1.1
has it (``grade-check-macros``). The abstract therefore has release 1.1's
size, pins and supply straps, and the chip's floorplan and its routes to the
pins stay as they are. What the chip gets at 1.0 GHz (run 23):

- Port budgets: the specification's, in nanoseconds, unchanged: 445 ps for
  ``rast_`` and ``be_``, 610 ps for ``tex_``, 555 ps for ``l2_`` and 4.5 ns
  for ``reg_``, counted from the mean clock arrival at the port registers.
  The neighbours keep their own budgets; at 1.0 GHz each has 111 ps less of
  the period than at 900 MHz. ``rst_n`` and the core scan ports keep 40% of
  the period (400 ps).
- Timing models: ``dsfb_SS.lib``, ``dsfb_TT.lib`` and ``dsfb_FF.lib`` at the
  grade's timing, with the standalone ``dsfb_func.sdc`` at 1,000 ps. Since
  release 1.2.1 their setup, hold and clock-to-output tables come from flat
  timing of the routed layout (Timing models, below): at SS and FF every
  port's figures are within 0.36 ps optimistic and 0.49 ps pessimistic of
  flat timing (run 25). Release 1.2's FF model was 2.21 ps optimistic on the
  setup of ``l2_evict_ready``; that model is withdrawn.
- Clock: insertion delay at SS with OCV 274.4 ps at the worst of 13,919 sinks,
  mean arrival 236.3 ps, skew 35.5 ps, and 240.8 to 273.1 ps at the 28 macro
  clock pins; the cap is 350 ps. Mean arrival at FF 157.2 ps.
- Power at SS on the workload at 1.0 GHz: 150.6 mW (estimate), 128.4 mW of
  it in the macros and 4.5 mW of leakage, against 141.0 mW for release 1.1
  at 900 MHz.
- Static drop at SS with every M7 strap fed along its length: 2.38% on VDD
  (15.0 mV) and 2.03% on VSS. The grid is release 1.1's, so the feed that
  the Supplies section asks for is the same, with 0.14 points less margin.
- Scan: 16 chains and 13,958 flops as before, but the chains are new: 910 to
  940 flops on the core chains and 67 on chain 15 (``reg_clk``); chains 1,
  3, 6, 11, 13 and 15 invert. Patterns for release 1.1 do not apply.
- Hold: +9.9 ps at FF, +20.7 ps at TT and +25.5 ps at SS inside the block,
  with 6,374 hold buffers.

Release 1.3 with spare cells
============================

Release 1.3 is a drop-in for release 1.1 at 900 MHz. The sign-off's frozen
check holds its ports, pin shapes, pin order and outline to release 1.1's
final DEF, and every macro stands where release 1.1 has it
(``spare-check-macros``). The abstract has release 1.1's size, pins and
supply straps, and the chip's floorplan and routes stay as they are. What
the chip gets (run 27):

- Port budgets, clocks and constraints: release 1.1's, unchanged.
- Timing models: ``dsfb_SS.lib``, ``dsfb_TT.lib`` and ``dsfb_FF.lib`` by
  release 1.2.1's procedure. Every port is within 0.33 ps of flat timing at
  SS and FF, since every port but the two clocks has a buffer of its own
  within 15 um of its pin. Release 1.1's ``rast_data[17]`` exception does not
  occur.
- Clock: insertion delay at SS with OCV 271.7 ps at the worst of 14,057
  sinks (138 of them spare flops), and 248.0 to 271.7 ps at the 28 macro
  clock pins; mean arrival 233.7 ps at SS and 155.9 ps at FF.
- Power at SS on the workload: 141.1 mW (estimate), as release 1.1's within
  0.1 mW. Static drop with every M7 strap fed along its length: 2.22% on VDD
  and 1.98% on VSS, so the feed that the Supplies section asks for is the
  same.
- Scan: 16 chains and 14,096 flops, 138 more than release 1.1 (the spare
  flops): 920 to 948 flops on the core chains and 67 on chain 15
  (``reg_clk``). Chains 0, 4, 6, 7, 8, 13, 14 and 15 invert. Patterns for
  release 1.1 do not apply.
- Hold: +13.3 ps at FF, +21.6 ps at TT and +31.1 ps at SS inside the block.

Metal-only changes on this base
-------------------------------

A later change keeps the base layers of release 1.3 and adds, moves or
removes no cell. It is made as ECO 1 was, as scripted stages on the routed
database, with the spares in place of new cells:

- Find the spares near the logic to change by name (``spare_gNN_KIND_K``) and
  place, nearest first. Every standard cell has a spare of every kind within
  25 um, and a spare at that distance costs a control path at most 93 ps of
  setup slack at SS.
- Take each spare input used off its group's tie net (``spare_gNN_lo``) onto
  the new net, and leave unused inputs tied. A spare flop's D comes off the
  tie the same way. Its clock, scan enable and scan connections stay, so the
  flop stays on the tree and in its chain, and its reset is made with the
  group's NOR2 from the core's synchronized reset.
- The spares, their tie nets and the port nets carry the do-not-touch mark.
  Lift it on exactly the cells and nets that the change rewires.
- Route only the nets that changed, and sign off with a ``[frozen]`` table
  that keeps ``base_layers`` and ``placement`` against release 1.3's final
  DEF, with goals of no cell added, moved or removed.
- Use no spare whose pins are all open in release 1.3 (the TIEHI cells): the
  sign-off counts such a cell as added once it is connected (run 29). An
  AO22 with each input pair on one net makes an OR without a constant.

ECO 2 (release 1.4) was made this way, from 7 spares (run 29).

Release 1.4 with CONTROL.HOLD
=============================

Release 1.4 is release 1.3 with ECO 2, made in metal alone: every cell,
filler included, stands where release 1.3 has it, and only 15 nets were
routed again. The abstract (``dsfb.lef``) is release 1.3's, byte for byte
(``make eco2-check-lef``), so the chip's floorplan, pins and routes stay as
they are. The timing models, the netlist and the SPEF are new and replace
release 1.3's (run 29):

- Function: CONTROL bit 2 is HOLD (Interface, Registers, Registration hold).
  While it is 1, ``rast_ready`` stays low and no registration is accepted;
  every other port works as before. It is 0 after a core reset and until
  INIT_DONE reads 1, and a register-port reset leaves it as it is.
- Software: every write of CONTROL loads HOLD from bit 2. Software written
  for releases 1.0 to 1.3 that writes ones above bit 1 of CONTROL (0x5 to
  start a flush, say) now stops the rasterizer, and must write 0 there.
  Software tells release 1.4 from earlier ones by writing HOLD and reading
  CONTROL back.
- Timing models: every port within 0.33 ps of flat timing at SS and FF.
  ``rast_ready`` leaves the same register as before, so its
  clock-to-output arc is as in release 1.3 within 0.26 ps.
- Timing inside the block: setup +37.1 ps at SS, now on ``rast_ready``'s
  input through the new gate, and hold +13.3 ps at FF.
- Clock, power, drop and scan: as release 1.3. The new register is a spare
  flop that was already on the tree and in a scan chain, so the sinks, the
  chains, their order and their lengths are release 1.3's. Scan patterns must
  be generated again, since the changed logic captures other values.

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
     - the abstract: signal pins on M4 and M5 at their edges, VDD and VSS on
       the M7 straps, obstructions over M1 to M7
   * - ``dsfb_SS.lib``, ``dsfb_TT.lib``, ``dsfb_FF.lib``
     - a timing model for each corner, each made in a session of its own
       from the functional constraints without a driving cell, its setup,
       hold and clock-to-output tables filled from flat timing (Timing
       models)
   * - ``dsfb.v``
     - the routed netlist, scan chains stitched, without fill and tap cells
   * - ``dsfb.spef``
     - the parasitics of the routed layout
   * - ``dsfb_func.sdc``, ``dsfb_shift.sdc``
     - the constraints of the two modes, standing alone: no sourced file, and
       each port delay counts from a named register clock pin, the one nearest
       the mean clock arrival on the routed layout
   * - ``derive_stack.tcl``
     - the script that derives the seven-layer technology from the installed
       kit

``make views`` writes the views and then reads them as the chip will:

- ``check-abstract`` compares the abstract with the GDS, the routed DEF, the
  netlist and every model: size, pin names, directions and widths, each pin
  on its edge, layer and routing track, VDD and VSS on M7 alone, the
  obstructions on M1 to M7, and no shape on M8, M9 or V7 to V9.
- ``check-timing-models`` finds an arc to ``clk`` or ``reg_clk`` for every
  constrained port in each model, checks that the stand-alone constraints give
  the same port slacks as the block's own, and compares each port group's worst
  setup, hold and clock-to-output in the SS and FF models with flat timing of
  the routed netlist and SPEF. The largest difference was 0.8 ps for
  release 1.1 (run 21) and 0.8 ps for release 1.0 (run 17). For release 1.2
  it was 2.21 ps, one port's setup arc at FF, which the check counts as a
  miss (run 23, and the section on release 1.2).
- ``check-chip-trial`` places the abstract in a small chip of the same stack
  in each legal orientation and routes every signal pin to the die's edge.

The macros have a typical timing view only. Their paths carry a 10% derate,
and every figure that rests on them (their timing, the power and the drop) is
an estimate.

Release 1.5, the compact derivative
===================================

Release 1.5 has release 1.4's function, registers and software interface,
laid out anew on a die of 207.36 x 138.24 um (28,665 um2, 1.5:1) for the
chip's cost-down slot of 28,755 um2. Everything the chip places and routes to
is new and replaces release 1.4's views (run 33):

- Abstract: ``dsfb.lef`` gives the new SIZE and the pins' new places. The
  core is 203.04 x 133.92 um, 2.16 um inside the die on every edge.
- Pins: every port is on release 1.4's edge and in release 1.4's order along
  it, which the sign-off's frozen check holds (pin_order) and ``make
  check-pin-order`` ties to release 1.4's DEF. The places are spread over the
  shorter edges: the north edge keeps its 540 pins over the bank span, at
  release 1.4's pitch, 11.88 um further west; the west pins run from 2.84 to
  132.44 um and the east pins from 2.80 to 101.34 um; the south pins from
  5.53 to 201.80 um, with ``clk`` at the middle. Layers and tracks are as in
  Pins and placement, so a chip that routed to release 1.4 must route its
  wires to the new places.
- Supplies: 26 VDD and 26 VSS M7 straps, 0.544 um wide, a VDD and VSS pair
  every 7.68 um, from the south edge of the die to the north edge. Fed along
  every strap's length, as the sign-off feeds them, the drop is 2.80% on
  both rails at SS (run 33), against 2.22% on release 1.4, since the same
  power is drawn from a core 21% smaller. ``make compact-chip-feed-ir``
  solves the derivative's grid with other feeds, on the sign-off run's
  powers; fed over every strap it reads 2.67% (4.8% under the sign-off).
  With a 10 um opening every 15.36 um along each VSS strap (the 7.68 um
  checkerboard of Supplies) VSS reads 3.23%, over the limit, where release
  1.0 read 2.55%. On this die the same checkerboard puts its VDD openings on
  too few VDD straps (84% of drop), so a chip must run its own bump places
  through the analysis (``CHIP_FEED_SOURCES``) and feed every strap at
  openings closer than 15.36 um, or along its length.
- Timing models: new for each corner, written and checked by the procedure
  of release 1.2.1. Hold inside the block is kept at 10 ps in the flow, not
  15 ps, so the block signs off with less hold slack at FF than release 1.4,
  and the chip's flat timing of the block's ports must be run again.
- Clock and scan: the tree is built anew on the smaller die, 16 chains as
  before (chain 15 the ``reg_clk`` domain alone), with new lengths and order,
  so scan patterns must be generated again.
- Spare cells: 55 groups of 19 for changes in metal alone, as in release 1.3;
  each group's NAND2 spares have their inputs on its TIEHI.

Release 1.5.1, the defect fixes
===============================

Release 1.5.1 is a drop-in for release 1.5: the outline, the ports, their
order and every signal pin's layer and shape are release 1.5's (``make
check-compact-pin-places`` against release 1.5's pins, the sign-off's frozen
check against release 1.0's ports and order). The registers and the software
interface are unchanged. What differs for the chip (run 38):

- Read misses and registrations: a read miss that finds fewer than 4 slots
  free now waits its turn on the overflow list, and while one waits
  ``rast_ready`` falls after a registration of a new tile has allocated, until
  a read miss has allocated (Interface, Registration and Texture read and
  return). A rasterizer that streams registrations of new tiles therefore
  sees ``rast_ready`` low more often under read misses, and a read miss no
  longer waits for the stream to pause.
- A read that waits on the overflow list is served from the fill that it
  waited for, so a tile is no longer fetched from the L2 a second time for it.
  FILLS and the L2 traffic fall by those fills.
- The bank arbiter's netlist gives an aged or full write buffer its turn at
  the bank, as the Interface states, so ``be_ready`` stays high more often
  under fill and eviction traffic on one bank.
- Timing models, netlist and SPEF: new, written and checked by the procedure
  of release 1.2.1, and they replace release 1.5's. The chip's flat timing of
  the block's ports must be run again.
- Clock and scan: the tree is built anew (262.7 ps worst insertion at SS), 16
  chains as before with new lengths and order, so scan patterns must be
  generated again. The spare groups are placed as in release 1.5.
- Supplies: release 1.5's grid. Fed along every M7 strap, the drop at SS is
  2.80% on both rails, against 3%, and the power on the workload 140.4 mW
  (estimates). Release 1.5's limits on the chip's feed (section above) apply.

Release 1.6, the parity derivative
==================================

Release 1.6 has release 1.5.1's RTL with two parity bits on every tile-cache
sample, and is laid out anew on release 1.4's die (run 38).

- Abstract: ``dsfb.lef`` has the outline and the pins of release 1.0, which
  releases 1.1 to 1.4 kept, byte for byte (``make parity-check-lef``), so the
  slot, the pins, the supply straps and the chip's routes to the block stay as
  they are. Each signal pin has release 1.4's layer and shape (``make
  check-pin-places``).
- Function: release 1.5.1's, with its changes to read misses, registrations
  and the bank arbiter (section above), and parity.
- Timing models, netlist and SPEF: new, written and checked by the procedure
  of release 1.2.1, and they replace release 1.4's. The chip's flat timing of
  the block's ports must be run again.
- Registers (Interface, Registers and Tile-cache parity): CONFIG [24] PARITY
  reads 1, which tells the derivative from releases 1.0 to 1.5.1. ERROR bit 5
  (CACHE_PARITY) is set for a tile-cache word read out with a parity group in
  error. ERROR_INFO then holds the tile, the RAM word (bank row), the lane,
  the bank, the groups in error and whether an eviction or a texture return
  read the word. PARITY_ERRORS at 0x0F counts every such word.
- Software: parity detects and reports, and corrects nothing. The data of a
  texture return or an eviction leave as stored, so a word in error has
  already gone to the shader or to the L2 when the bit is seen. On CACHE_PARITY,
  software reads ERROR_INFO, treats the tile it names as corrupt (the
  surface content of that tile in the L2, if the report is for an eviction,
  and the returned quad for a texture read), writes 1 to bit 5 to clear it,
  and reads PARITY_ERRORS to learn whether more words were found than the
  one that ERROR_INFO holds. A word in error is found again at each read-out
  until it is written again, so a flush or a rewrite of the tile ends the
  reports. The version table and ordering queue have no parity.
- Clock, scan and spares: the tree is built anew (266.8 ps worst
  insertion at SS), 16 chains as before with new lengths and order, so scan
  patterns must be generated again. The parity trees lie between RAM pins and
  flops and are not reached by scan. 68 spare groups are placed as in
  release 1.3.
- Power and drop: with the 256x34 RAM counted at 2.125 mW, the workload
  takes 143.1 mW at SS and the drop is 2.79% on VDD and 2.81% on VSS, fed along every M7
  strap (estimates, from the sign-off).

Releases 1.5.2 and 1.6.1, waiting misses in order
=================================================

Release 1.5.2 is release 1.5.1 with the fifth defect fix (Design plan, Defect
fixes), laid out anew as a drop-in for release 1.5.1: the outline, the ports,
their order and every signal pin's layer and shape are release 1.5's, as
before. Release 1.6.1 is release 1.6 with the same fix, laid out anew on
release 1.4's die with release 1.0's abstract outline and pins. The
registers and the software interface are unchanged. What differs for the
chip (run 39):

- Read misses: a miss that waits for a slot is passed by no miss that began
  to wait after it, so read misses get their slots, and request their fills,
  in the order in which their reads were accepted (Interface, Texture read
  and return, and L2 fill and eviction). A miss still has no bound in
  cycles, but it waits only for the misses ahead of it and the
  registrations' turns.
- Texture input: while read misses wait for a slot, new reads stay in the
  input buffer from the moment the overflow list is due for a replay until
  its last read has left for the lookup, so ``tex_req_ready`` is low a few
  cycles more under read misses (Interface, Latency and throughput).
- Timing models, netlist and SPEF: new, written and checked by the procedure
  of release 1.2.1, and they replace those of releases 1.5.1 and 1.6. The
  chip's flat timing of the block's ports must be run again.
- Clock and scan: both trees are built anew (257.8 ps and 273.4 ps worst
  insertion at SS), 16 chains as before with new lengths and order, so scan
  patterns must be generated again. The spare groups are placed as before.
  Release 1.6.1's control units have 12 D pins under the spares' 100 ps of
  setup slack, the worst 58.5 ps.
- Supplies: the grids of releases 1.5.1 and 1.6. Fed along every M7 strap,
  the drop at SS is 2.80% on both rails of release 1.5.2 and 2.88% (VDD) and
  2.81% (VSS) on release 1.6.1, against 3%, and the power on the workload
  140.6 and 143.1 mW (estimates). Release 1.5's limits on the chip's feed
  apply to release 1.5.2.

Stack
=====

The technology is the kit's with M8, M9, V7, V8 and V9 removed from the
technology LEF, the tracks, the RC data, the extraction rules and the layer
map, and nothing else changed, so the kit's DRC and LVS decks apply unchanged.
The chip must run ``derive_stack.tcl`` against its own installation of the kit
to get the same files. No shape of the block lies on M8, M9 or their vias.

Pins and placement
==================

- West edge: ``rast_`` and ``be_``. East edge: ``tex_``. North edge: ``l2_``,
  with bits 127:0 of each 256-bit data bus over banks 0 and 1 and bits 255:128
  over banks 2 and 3. South edge: ``reg_``, ``scan_``, clocks and resets, with
  ``clk`` at the middle.
- Signal pins are on M4 (west and east) and M5 (north and south), centred on
  the routing tracks of the block's origin (0.048 um pitch from 0.012 um).
- Routing inside the block uses M1 to M7. The chip may route over the block
  on no layer, since M7 is the top layer of the stack, so every wire must reach
  its pin from outside the outline.
- The block may be placed in R0, MX, MY or R180. The block is a whole number
  of track pitches wide and tall, so a mirrored axis puts the pins 0.024 um
  off the chip's tracks: a mirrored copy must sit half a pitch (0.024 um)
  further along that axis. A 90 degree turn would put the M4 pins on the north
  and south edges, along their layer's direction, and is not allowed.
- In the trial chip (``make check-chip-trial``), all 1,017 signal pins routed
  to the die's edge in each of the four orientations with no violation and no
  wire inside the block's outline.

Supplies
========

VDD and VSS are the M7 straps, 30 for VDD and 29 for VSS, 0.544 um wide, a
VDD and VSS pair every 7.68 um. They run from the south edge of the die to the
north edge, so the chip's own M7 straps can abut their ends there. The M6
straps and M1 rails below them stop at the macros and the tile cache, so one
strap hardly feeds its neighbours.

The sign-off feeds every strap over its whole length. At SS, with the
workload's power and the macros' 2 mW and 3 mW added, the drop was 2.24% on
VDD and 2.02% on VSS (run 21, both releases). ``make chip-feed-ir`` solves the
same grid with the feeds that the chip can give (run 13, on release 1.0's
layout, whose grid ECO 1 left as it was):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - feed
     - VDD
     - VSS
     - limit
   * - every strap over its whole length (the sign-off's feed)
     - 2.25%
     - 2.03%
     - 3%
   * - an opening on every strap every 15.36 um, each over 10 um of strap
     - 2.64%
     - 2.55%
     - 3%
   * - openings on a 40 um checkerboard
     - over the supply
     - over the supply
     - 3%
   * - both ends of every strap, at the north and south die edges
     - 42.5%
     - 41.4%
     - 3%

The derived stack ends at M7 for routing. It keeps the kit's Pad layer in
the technology LEF, but no cut layer joins M7 to it, since V7 to V9 went out
with M8 and M9. Within this stack nothing above M7 can reach the straps, so a
feed from above needs a via layer over M7 that the derived technology does not
contain, and the chip's technology must add it. The sign-off models the feed
as every strap fed along its whole length, which stands for such a via layer
with openings at every point of every strap.

The block stays within 3% only when every M7 strap is fed from above, with an
opening at least every 15.36 um along it. Fed at the strap ends alone, it
misses the limit by a factor of 14, and the release note lists this as a known
limit.

Clocks, resets and test
=======================

- ``clk`` (1.111 ns) enters at the middle of the south edge. Its insertion
  delay at SS with OCV was 273.2 ps at the worst of 13,919 sinks, with 31.7 ps
  of skew, and 247.7 to 272.0 ps at the 28 macro clock pins (run 21, release
  1.1; release 1.0 has the same figures over 13,918 sinks). The cap
  is 350 ps. The timing models carry the latency.
- ``reg_clk`` (10 ns) is asynchronous to ``clk``. Only the register port's
  four-phase handshake crosses between them, through two-flop synchronizers.
- ``rst_n`` and ``reg_rst_n`` are active low and are synchronized inside.
  The minimum lengths, with both clocks running, and what each reset does
  alone, are in the Interface's section on resets. The units on the core
  ports must be reset with ``rst_n``, because transfers outstanding at a core
  reset are discarded on both sides.
- Scan: 16 chains, ``scan_in[i]`` to ``scan_out[i]``, 13,958 flops in
  release 1.1. Chain 15 holds the ``reg_clk`` domain alone, and chains 0 to 14
  the core, balanced within 10%. The scan flops have only an inverting output,
  so a chain of odd length inverts. ECO 1 put the FREEZE register into chain
  11, which has 937 flops and inverts in release 1.1 (936, not inverting, in
  release 1.0). ``scan_en`` is also the test enable of every clock gate, and must
  be 0 in functional mode.

Port budgets
============

The block meets the specification's budgets, counted from the mean clock
arrival at its port registers: 445 ps for ``rast_`` and ``be_``, 610 ps for
``tex_``, 555 ps for ``l2_`` and 4.5 ns for ``reg_``. Every port has a buffer
next to its pin. The chip must leave the rest of the period to its side.

The timing models' setup and hold arcs carry the block's derates, but their
clock-to-output arcs carry none. The chip's timer must apply its own 5% early
and late derates to the model's cells and nets, as the model check does.
The crossing bounds between ``clk`` and ``reg_clk`` are not in the models,
since no path from a port crosses between the clocks.

Timing models
=============

Each model is one Liberty cell. The router's model writer gives the frame:
the templates and their index points, the pins with their capacitances and
limits, and on the clock pins the minimum pulse width, the minimum period and
the clock tree's latency. Since release 1.2.1 every setup, hold and
clock-to-output table in it is filled again from flat timing of the routed
layout and its parasitics, at the table's own index points, in the same
session of one corner (``flow/views_tables.tcl``):

- setup and hold of each input against the clock's slew and the input's
  slew, from the worst path of each data edge, with the block's derates and
  without clock uncertainty, which the chip applies;
- clock-to-output of each output, latest and earliest, against the clock's
  slew and the load (the index point less the pin's own capacitance), and
  the output's transition against the load, without derates, as before.

The writer alone left out every path through a cell arc that starts at an
output pin, such as a full adder's carry output into its sum output, which
flat timing follows (run 25). Its models, released up to 1.2, were
optimistic on a few arcs: the setup of ``l2_evict_ready`` (2.2 ps) and the
hold of ``tex_req_valid`` (up to 4.4 ps) and ``l2_req_ready`` (3.3 ps) in the
grade, the setup of ``rast_data[17]`` (3.3 ps) and the hold of
``tex_req_valid`` (2.8 to 3.8 ps) in releases 1.0 and 1.1. Release 1.2.1
replaces the models of all three releases; the index points are unchanged,
and the content of those arcs changed. The late clock-to-output tables are
0.04 to 1.01 ps lower than the writer's, which lay above flat timing at
every point.

Between index points the chip's timer interpolates. Against flat timing with
the specification's drivers and loads, every port of the grade is within
0.36 ps optimistic and 0.49 ps pessimistic at SS and FF. Releases 1.0 and 1.1
have one exception: ``rast_data[17]``, whose model pin carries 9.7 fF, reads
3.27 ps more hold slack (SS; 2.93 at FF) and 5.6 ps less setup slack in the
model than flat, because a timer sees a model pin as a lumped capacitance
and its driver drives it slower than the same driver into the real net. The
model check, which compares each port group's worst figure, passes on every
release (run 25).

Power
=====

On the testbench's workload the block drew 141.0 mW at SS (0.63 V, 100 C),
120.9 mW of it in the macros and 4.4 mW of leakage (run 21, both releases). It is an
estimate, because the macros' power is what their typical views give plus the
2 mW for each tile-cache macro and 3 mW for each register file that the drop
analysis counts.
