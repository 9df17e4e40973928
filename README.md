# dsfb: depth-stencil feedback arbiter

`dsfb` lets shaders read the depth-stencil surface of one screen slice while
the render backend is still writing it. It caches the slice's 2,048 tiles of
8x8 pixels in 64 slots, keeps a committed version and a pending-writer count
for every tile, holds each feedback read until the writes it depends on have
landed, and wakes stalled reads as writes retire. One copy serves one of the
chip's 16 slices. It is one flat level on ASAP7 with a seven-layer stack
(M1 to M7), at 900 MHz, with 22 SRAM macros and about 58,000 cells.

![layout](runs/images/04_final.png)

**Status: not signed off.** The figures below come from the first whole
sign-off (run 05, layout of commit cf72779). The RTL is not frozen yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (both modes) | 1.111 ns, slack >= 0 | +65.8 ps | 05 |
| hold at every corner, FF included | slack >= 0 | +7.7 ps | 05 |
| register-port clock and scan shift | 10 ns, asynchronous | met in both modes | 05 |
| port budgets, uncertainty, derates | as specified | sdc check passed | 05 |
| clock insertion delay at SS | <= 350 ps | 283.8 ps worst, 40.3 ps skew | 04 |
| SLVT share of cells | <= 32% | see run 04 | 04 |
| outline | 1.5:1 at 50% starting utilization | 226.8 x 151.2 um core, 50.2% | 02 |
| M7 and M6 strap track shares | <= 25% and <= 15% | see run 04 | 04 |
| static IR drop per rail | <= 3% | 6.14% VDD, 6.16% VSS (missed) | 05 |
| no shape on M8, M9 or their vias in the GDS | none | none | 04 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.948 and 0.989 | 05 |
| hit latency | <= 7 cycles | 6 | 05 |
| cells | about 50,000 | 57,526 (SB_DEPTH = 32) | 05 |

Open items stand in `signoff/pending` and `tb/pending`, each with its figure.
The run table and the records of each run are in `runs/`.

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
of the RTL and bench with mutants, the flow through global placement with its
floorplan and scan check, the equivalence of the placed netlist with the RTL,
and the early sign-off of the placed design. Other targets: `make sim`,
`make synth`, `make place`, `make final`, `make model`, `make signoff`.

The design is one flat level, so timing across a hierarchy does not apply.
