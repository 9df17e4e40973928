# dsfb: depth-stencil feedback arbiter

`dsfb` lets shaders read the depth-stencil surface of one screen slice while
the render backend is still writing it. It caches the slice's 2,048 tiles of
8x8 pixels in 64 slots, keeps a committed version and a pending-writer count
for every tile, holds each feedback read until the writes it depends on have
landed, and wakes stalled reads as writes retire. One copy serves one of the
chip's 16 slices. It is one flat level on ASAP7 with a seven-layer stack
(M1 to M7), at 900 MHz, with 22 SRAM macros and 58,293 synthesized cells.

![layout](runs/images/09_final.png)

**Status: signed off.** The whole sign-off of run 11 (repository at commit
cc03771, layout of `make final` on the RTL frozen at cc5413a) ended SIGNOFF
PASS, with every check passed and no open item. The project's own checks of the
targets that the sign-off does not measure pass on the same layout (run 09,
identical final DEF by checksum).

The RTL was frozen at commit cc5413a. From the frozen netlist, 58,293 cells
(9,771 um2, scan flops counted) and 22 macros (7,303 um2) enter placement, and
50% starting utilization at 1.5:1 gives a core of 226.8 x 151.2 um
(34,292 um2, 49.8%) and a die of 231.12 x 155.52 um (35,944 um2). The Design
plan derives the outline (Sizes and margins).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +55.1 ps (func), +4.49 ns (shift) | 11 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +32.7, +20.4, +10.6 ps | 11 |
| register-port clock and scan shift | 10 ns | met in both modes | 11 |
| port budgets, uncertainty, derates, driver and load | as specified | sdc check passed | 11 |
| clock insertion delay at SS, every sink and the 28 macro clock pins | <= 350 ps | 278.4 ps worst, 46.3 ps skew | 09 |
| SLVT share of cells | <= 32% | 5.1% of 73,931 | 09 |
| outline | 1.5:1 at 50% starting utilization | 226.8 x 151.2 um, 49.8% | 09 |
| M7 and M6 strap track shares, routed database | <= 25% and <= 15% | 18.3% and 4.0% | 09 |
| static IR drop per rail, all M7 straps fed | <= 3% | 2.35% (16.5 mV) | 11 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | 09 |
| DRC and LVS | no class beyond a stock block's | passed | 11 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.948 and 0.989 | 11 |
| hit latency | <= 7 cycles | 6 | 11 |
| mutants over all modules, in control logic | >= 85%, >= 70% | 90% (27 of 30), 80% (16 of 20) | 11 |
| coverage of lines and branches | >= 90% | passed | 11 |
| cells | about 50,000 | 58,293 synthesized, 73,931 placed | 11 |

Figures for paths, power and drop that involve the SRAM macros are estimates,
because the kit gives the macros a typical timing view only. The run table and
the record of each run are in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the two macro types |
| `tb/` | self-checking testbench, reference model, scan-shift and reset benches |
| `model/` | protocol models (`make model`, outside CI) |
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

It runs the RTL lint, the stack derivation's check on bad inputs, the sign-off
of the RTL and bench with coverage and mutants, the flow through global placement with its
floorplan and scan check, the equivalence of the placed netlist with the RTL,
and the early sign-off of the placed design. Other targets: `make sim`,
`make synth`, `make place`, `make final`, `make views` (the hand-off views,
see the Integration notes), `make model`, and `make signoff`, which builds
everything from a clean checkout to GDS and runs the sign-off command and the
project's own checks.

The design is one flat level, so timing across a hierarchy does not apply.
