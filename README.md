# dsfb: depth-stencil feedback arbiter

`dsfb` lets shaders read the depth-stencil surface of one screen slice while
the render backend is still writing it. It caches the slice's 2,048 tiles of
8x8 pixels in 64 slots, keeps a committed version and a pending-writer count
for every tile, holds each feedback read until the writes it depends on have
landed, and wakes stalled reads as writes retire. One copy serves one of the
chip's 16 slices. It is one flat level on ASAP7 with a seven-layer stack
(M1 to M7), at 900 MHz, with 22 SRAM macros and 58,293 synthesized cells,
in a 1.0 GHz grade of the same function and slot, and in a stepping with
spare cells for changes in metal alone.

![floorplan](runs/images/floorplan.png)

**Status: signed off, release 1.3.** Four layouts stand:

- Release 1.0 is commit 198802c: the block as first laid out, from the RTL
  frozen at commit cc5413a, at 900 MHz.
- Release 1.1 is commit 72c1a1e: release 1.0 with ECO 1, which adds
  CONTROL.FREEZE to stop every counter while software reads them (Interface,
  Registers and Counters). ECO 1 is a patch to a copy of the frozen RTL
  (`eco/`) and three scripted stages on release 1.0's routed database, which
  add 21 cells and reroute 46 nets, and move or remove none.
- Release 1.2 is commit e40de1f: the 1.0 GHz grade of release 1.1, the same
  RTL and bench synthesized at 1,000 ps and laid out anew in `build/1g/` on
  release 1.1's floorplan, with the same die, core, macros, ports, pin shapes
  and pin order, so that the chip can swap the abstract into release 1.1's
  slot. It needed no RTL change: synthesis at the shorter period and the
  flow's own repair closed every path class (run 22).
- Release 1.2.1 is commit 4f3ca30: the same three layouts (final DEF md5
  f3f6c857, a5ac7a94 and 34ae3a33) with timing models whose setup, hold and
  clock-to-output tables come from flat timing of the routed layout. The
  router's model writer, which the models came from before, leaves out every
  path through a cell arc that starts at an output pin (a full adder's carry
  output into its sum output), so release 1.2's FF model was 2.21 ps
  optimistic on the setup of `l2_evict_ready`, and a few arcs of every
  release's models were optimistic by up to 4.4 ps (run 25).
- Release 1.3 is commit 5245515: release 1.1's function and netlist
  laid out anew at 900 MHz in `build/spare/` on release 1.1's floorplan,
  with 69 groups of spare cells (1,311 cells, 160 um2, 1.39% of the cell
  area) placed and fixed before global placement, so that a later register
  or control fix can be made in metal alone. It is pin-compatible with
  release 1.1 (ports, pin shapes, pin order, outline and macros unchanged)
  and changes no function. Every standard cell lies within 25 um of a spare
  of each kind, the distance at which a change still keeps 100 ps of setup
  slack at SS on the control paths (Design plan, Spare cells; run 27).

From a clean clone of 5245515 with an empty build folder and home, `make
signoff` rebuilt all four layouts (final DEF md5 f3f6c857, a5ac7a94,
34ae3a33 and, for the stepping, 32f62008) and ended SIGNOFF PASS under the
release bars for `dsfb`, `dsfb_eco1`, `dsfb_1g` and `dsfb_spare`, with the
project's own checks passing on all four layouts, the spare check among
them, and the view checks passing on every release's views, and `make
check-cases` rejecting every bad input (run 28, 6,883 s). CI passed 15 of
15 steps in 1,180 s on the release with its records. `signoff/pending`
holds no open row. The timing-model check compares each port group's worst
figure, model against flat timing, at SS and FF; port by port, every port of
the stepping is within 0.33 ps and every port of the grade within 0.36 ps
optimistic and 0.49 ps pessimistic, while releases 1.0 and 1.1 keep one port,
`rast_data[17]`, 3.27 ps optimistic on hold (release note, Known limits of
release 1.2.1). The stepping gives every port a buffer of its own beside
its pin and has no such port (run 27). The release note (`doc/release.rst`)
lists the views, how each was checked, the path classes before and after, and the known limits. The main
limit of every release: the block meets its drop limit only if the chip
feeds every M7 strap along its length, which M7 being the top layer of the
stack allows only through a via layer that the chip adds above it
(Integration notes, Supplies).

The sign-off's drc check draws 77 of the die's 384 windows in a run. On
release 1.1's layout, 72 seeded draws, every one clean, checked 367 of the
384 windows (95.6%) at least once (run 20). On the grade's layout, 53
draws, every one clean, checked 369 windows (96.1%) (run 24). On the
stepping's layout only the sign-off's own 77 windows were drawn (run 28).

The RTL of release 1.0 was frozen at commit cc5413a. From the frozen netlist,
58,293 cells (9,771 um2, scan flops counted) and 22 macros (7,303 um2) enter
placement, and 50% starting utilization at 1.5:1 gives a core of 226.8 x
151.2 um (34,292 um2, 49.8%) and a die of 231.12 x 155.52 um (35,944 um2).
The Design plan derives the outline (Sizes and margins), which all four
layouts keep.

Release 1.3's targets, measured in run 27 on the stepping's layout and
again, with the same layout, in run 28 on commit 5245515:

| target | limit | measured (release 1.3) | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +44.1 ps (func), +4.51 ns (shift) | 27 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +31.1, +21.6, +13.3 ps | 27 |
| register-port clock and scan shift | 10 ns | met in both modes | 27 |
| port budgets (445, 610, 555 ps, 4.5 ns), uncertainty, derates, driver and load | as specified | sdc check passed | 27 |
| clock insertion delay at SS, every sink (138 spare flops among them) and the 28 macro clock pins | <= 350 ps | 271.7 ps worst, 33.8 ps spread | 27 |
| SLVT share of cells | <= 32% | 3.5% of 74,216 | 27 |
| die area, and ports, pins, pin order, outline against release 1.1 | <= 35,944 um2, unchanged | 35,943.8 um2, unchanged; every macro in place | 27 |
| M7 and M6 strap track shares, routed database | <= 25% and <= 15% | 18.3% and 4.0% | 27 |
| static IR drop per rail at SS, workload, all M7 straps fed | <= 3% | 2.22% VDD (14.0 mV), 1.98% VSS | 27 |
| power at SS on the workload (estimate) | reported | 141.1 mW | 27 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | 27 |
| DRC and LVS | no class beyond a stock block's | passed | 27 |
| read and write throughput on the workload | >= 0.9 quads a cycle (4.0 Gsample/s peak each way) | 0.948 and 0.989 (3.79 and 3.96 Gsample/s) | 27 |
| hit latency | <= 7 cycles | 6 | 27 |
| mutants over all modules, in control logic, patched RTL | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20) | 27 |
| coverage of lines and branches, patched RTL | >= 90% | 100% and 99.7% | 27 |
| cells | about 50,000 | 57,393 synthesized, 74,216 placed, 1,311 of them spares | 27 |
| spare reach (Design plan, Spare cells) | every cell within 25 um of a spare of each kind | 24.1 um worst | 27 |
| timing models against flat timing, every port | within 2 ps or 1% | within 0.33 ps | 27 |

Release 1.2's figures at 1.0 GHz (setup +27.9 ps, hold +25.5, +20.7 and
+9.9 ps, clock insertion 274.4 ps, SLVT 5.8% of 73,687, drop 2.38% and
2.03%, 150.6 mW) are in runs 23 and 26.

Release 1.1's figures at 900 MHz (setup +38.8 ps, hold +32.8, +20.2 and
+11.0 ps, clock insertion 273.2 ps, SLVT 3.8% of 73,469, drop 2.24% and
2.02%, 141.0 mW; ECO 1 added 21 cells, removed and moved none, rerouted 46
nets, and kept ports, pins, pin order, outline and placement) are in run 21
and again in run 23, and release 1.0's (setup +68.0 ps, the same hold, drop
and power) in runs 17, 21 and 23.

Figures for paths, power and drop that involve the SRAM macros are estimates,
because the kit gives the macros a typical timing view only. The run table and
the record of each run are in `runs/`, with the routed layouts' pictures:
`runs/images/16_final.png` (run 16, release 1.0's layout, which ECO 1
changes only in 21 cells, marked in `runs/images/19_eco1_cells.png`) and
`runs/images/22_grade_final.png` (run 22, the grade's layout, written by
`make grade-final`) and `runs/images/27_spare_groups.png` (run 27, the
stepping's layout with its 69 spare groups marked, written by `make
spare-image`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the two macro types |
| `tb/` | self-checking testbench, reference model, scan-shift and reset benches |
| `model/` | protocol models (`make model`, outside CI) |
| `eco/` | the RTL and bench patch of ECO 1 (release 1.1 and the 1.2 grade), applied to a copy |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the stack derivation and one Tcl script a layout stage, with its settings, the 1.0 GHz grade's (`settings_1g.tcl`) and the spare-cell stepping's (`settings_spare.tcl`, with the spare stage `spares.tcl`) |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `tests/` | bad inputs of the project's checks (`cases/`) and the probe of the model writer (`probes/`) |
| `signoff/` | the sign-off configuration of each release, the locked limits and the list of open items (`pending`) |
| `doc/` | specification (`plan.rst`, `interface.rst`), review record, integration notes |
| `runs/` | run table, run records and pictures |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the machine's EDA tools: the sign-off command `signoff`,
OpenROAD, Yosys, Verilator, KLayout, and the four tools listed with their
versions in `tools/README.rst`. The ASAP7 kit is read where it is installed
(`$FLOW_HOME/platforms/asap7`); the seven-layer technology is derived from it
at build time into `build/tech/`.

The test command, which CI runs, is:

    make test

It runs the RTL lint, the stack derivation's check on bad inputs, the search of
the bank arbiter's wait bound and its bad case, the sign-off of the RTL and
bench with coverage and mutants, the same on ECO 1's patched copy, the lock
checks of the 1.0 GHz grade's and the spare-cell stepping's configurations,
the flow through global placement with its floorplan and scan check, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed design, the grade's synthesis and placement with the same floorplan
and scan check and its early sign-off, and the stepping's placed base with
its floorplan, scan and spare checks and its early sign-off (which needs
release 1.1's routed layout, for its register places).
Other targets: `make sim`, `make synth`, `make place`, `make final`, `make
model`, and:

- `make signoff` builds all four layouts from a clean checkout to GDS, runs
  the sign-off command with the release bars on each configuration
  (`signoff/dsfb.toml` for release 1.0, `signoff/dsfb_eco1.toml` for ECO 1,
  `signoff/dsfb_1g.toml` for the grade, `signoff/dsfb_spare.toml` for the
  spare-cell stepping), the project's own checks on the four layouts, `make
  views-eco`, `make views-grade` and `make views-spare`. It fails if any of
  them fails, unless `signoff/pending` lists the check as open.
- `make spare-final` lays out the spare-cell stepping (release 1.3) in
  `build/spare/`; `make spare-plan` prints the spare plan's figures from
  release 1.1, `make check-spares-placed` and `make check-spares-final`
  check the spares against the plan, `make spare-hold-buffers` counts its
  hold buffers by class, `make spare-image` draws the spare groups on the
  routed layout, and `make equiv-spare` proves its routed netlist equal to
  release 1.1's synthesized netlist.
- `make eco-final` makes ECO 1 on release 1.0's routed database, and
  `make equiv-eco` proves its netlist equal to the patched RTL as
  synthesized.
- `make grade-final` synthesizes and lays out the 1.0 GHz grade in
  `build/1g/`; `make grade-classes`, `make grade-classes-routed` and
  `make grade-classes-release` sort the setup paths of the grade's placed and
  routed layouts, and of release 1.1 timed at 1.0 GHz, into classes;
  `make grade-hold-buffers` counts its hold buffers by class; `make
  equiv-grade` proves its routed netlist equal to its synthesized netlist.
- `make views-eco`, `make views-grade`, `make views-spare` and `make views`
  write the hand-off views of release 1.1, 1.2, 1.3 and 1.0 and check them as the chip will (see the
  Integration notes). Each timing model's setup, hold and clock-to-output
  tables are filled from flat timing of the routed layout
  (`flow/views_tables.tcl`). `make model-differences` lists a views folder's
  model check port by port, `make model-arc-facts-grade` prints one arc's
  tables against flat timing per endpoint, and `make probe-model-writer`
  shows the model writer's fault on one full adder (run 25).
- `make drc-coverage` runs the sign-off's drc check under further seeds on
  release 1.1's layout (or the grade's, given its configuration and folders,
  as run 24 shows) and counts the windows drawn.
- `make check-cases` shows each of the project's layout and view checks
  failing on its bad inputs.
- `make chip-feed-ir`, `make hold-buffers` and `make floorplan-image` write the
  reports and the picture that the run records quote.

The design is one flat level, so timing across a hierarchy does not apply.
