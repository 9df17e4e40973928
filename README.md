# dsfb: depth-stencil feedback arbiter

`dsfb` lets shaders read the depth-stencil surface of one screen slice while
the render backend is still writing it. It caches the slice's 2,048 tiles of
8x8 pixels in 64 slots, keeps a committed version and a pending-writer count
for every tile, holds each feedback read until the writes it depends on have
landed, and wakes stalled reads as writes retire. One copy serves one of the
chip's 16 slices. It is one flat level on ASAP7 with a seven-layer stack
(M1 to M7), at 900 MHz, with 22 SRAM macros and 58,293 synthesized cells.

![floorplan](runs/images/floorplan.png)

**Status: signed off, release 1.1.** Two releases stand:

- Release 1.0 is commit 198802c: the block as first laid out, from the RTL
  frozen at commit cc5413a.
- Release 1.1 is commit 72c1a1e: release 1.0 with ECO 1, which adds
  CONTROL.FREEZE to stop every counter while software reads them (Interface,
  Registers and Counters). ECO 1 is a patch to a copy of the frozen RTL
  (`eco/`) and three scripted stages on release 1.0's routed database, which
  add 21 cells and reroute 46 nets, and move or remove none.

From a clean clone of 72c1a1e with an empty build folder, `make signoff`
rebuilt both releases and ended SIGNOFF PASS under the release bars
for each, with every check passed and no open item, and the project's own
checks on both layouts and the view checks on release 1.1's views passed
(run 21). The release note (`doc/release.rst`) lists the views, how each was
checked, the ECO's figures and the known limits. The main limit: the block
meets its drop limit only if the chip feeds every M7 strap along its length,
which M7 being the top layer of the stack allows only through a via layer
that the chip adds above it (Integration notes, Supplies).

The sign-off's drc check draws 77 of the die's 384 windows in a run. On
release 1.1's layout, 72 seeded draws, every one clean, checked 367 of the
384 windows (95.6%) at least once (run 20).

The RTL of release 1.0 was frozen at commit cc5413a. From the frozen netlist,
58,293 cells (9,771 um2, scan flops counted) and 22 macros (7,303 um2) enter
placement, and 50% starting utilization at 1.5:1 gives a core of 226.8 x
151.2 um (34,292 um2, 49.8%) and a die of 231.12 x 155.52 um (35,944 um2).
The Design plan derives the outline (Sizes and margins).

| target | limit | measured (release 1.1, commit 72c1a1e) | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +38.8 ps (func), +4.51 ns (shift) | 21 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +32.8, +20.2, +11.0 ps | 21 |
| register-port clock and scan shift | 10 ns | met in both modes | 21 |
| port budgets, uncertainty, derates, driver and load | as specified | sdc check passed | 21 |
| clock insertion delay at SS, every sink and the 28 macro clock pins | <= 350 ps | 273.2 ps worst, 31.7 ps skew | 21 |
| SLVT share of cells | <= 32% | 3.8% of 73,469 | 21 |
| die area, fixed at RTL freeze | <= 35,944 um2 | 35,943.8 um2, outline unchanged | 21 |
| M7 and M6 strap track shares, routed database | <= 25% and <= 15% | 18.3% and 4.0% | 21 |
| static IR drop per rail at SS, all M7 straps fed | <= 3% | 2.24% VDD (14.1 mV), 2.02% VSS | 21 |
| power at SS on the workload (estimate) | reported | 141.0 mW | 21 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | 21 |
| DRC and LVS | no class beyond a stock block's | passed | 21 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.948 and 0.989 | 21 |
| hit latency | <= 7 cycles | 6 | 21 |
| mutants over all modules, in control logic, patched RTL | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20) | 21 |
| coverage of lines and branches, patched RTL | >= 90% | 100% and 99.7% | 21 |
| ECO: cells added, removed, moved; nets rerouted | <= 40, 0, 0; <= 120 | 21, 0, 0; 46 | 21 |
| ECO: ports, pins, pin order, outline, placement against release 1.0 | unchanged | unchanged | 21 |
| cells | about 50,000 | 58,293 synthesized for release 1.0 and 21 added by ECO 1, 73,469 placed | 21 |

Release 1.0's own figures (setup +68.0 ps, the same hold, drop and power)
are in run 17 and again in run 21, whose sign-off of release 1.0 ended the
same way.

Figures for paths, power and drop that involve the SRAM macros are estimates,
because the kit gives the macros a typical timing view only. The run table and
the record of each run are in `runs/`, with the routed layout's picture
(`runs/images/16_final.png`, run 16, release 1.0's layout, which ECO 1
changes only in 21 cells, marked in `runs/images/19_eco1_cells.png`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the two macro types |
| `tb/` | self-checking testbench, reference model, scan-shift and reset benches |
| `model/` | protocol models (`make model`, outside CI) |
| `eco/` | the RTL and bench patch of ECO 1 (release 1.1), applied to a copy |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the stack derivation and one Tcl script a layout stage, with its settings |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration and the locked limits |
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
bench with coverage and mutants, the same on ECO 1's patched copy, the flow
through global placement with its floorplan and scan check, the equivalence of
the placed netlist with the RTL, and the early sign-off of the placed design.
Other targets: `make sim`, `make synth`, `make place`, `make final`, `make
model`, and:

- `make signoff` builds both releases from a clean checkout to GDS, runs the
  sign-off command with the release bars on each configuration
  (`signoff/dsfb.toml` for release 1.0, `signoff/dsfb_eco1.toml` for ECO 1),
  the project's own checks on both layouts, and `make views-eco`. It fails
  if any of them fails.
- `make eco-final` makes ECO 1 on release 1.0's routed database, and
  `make equiv-eco` proves its netlist equal to the patched RTL as
  synthesized.
- `make views-eco` and `make views` write the hand-off views of release 1.1
  and 1.0 and check them as the chip will (see the Integration notes).
- `make drc-coverage` runs the sign-off's drc check under further seeds on
  release 1.1's layout and counts the windows drawn.
- `make check-cases` shows each of the project's layout and view checks
  failing on its bad inputs.
- `make chip-feed-ir`, `make hold-buffers` and `make floorplan-image` write the
  reports and the picture that the run records quote.

The design is one flat level, so timing across a hierarchy does not apply.
