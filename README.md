# dsfb: depth-stencil feedback arbiter

`dsfb` lets shaders read the depth-stencil surface of one screen slice while
the render backend is still writing it. It caches the slice's 2,048 tiles of
8x8 pixels in 64 slots, keeps a committed version and a pending-writer count
for every tile, holds each feedback read until the writes it depends on have
landed, and wakes stalled reads as writes retire. One copy serves one of the
chip's 16 slices. It is one flat level on ASAP7 with a seven-layer stack
(M1 to M7), at 900 MHz, with 22 SRAM macros and about 57,000 synthesized
cells.

![floorplan](runs/images/floorplan.png)

**Status: signed off, release 1.4** (commit 07eeccc). Every release below
rebuilds from a clean clone and ends SIGNOFF PASS under the release bars,
with the project's own and view checks passing (run 31). The release note
(`doc/release.rst`) gives each release's story, figures and known limits,
and the Integration notes (`doc/integration.rst`) what the chip gets. The
main limit of every release: the block meets its drop limit only if the chip
feeds every M7 strap along its length (Integration notes, Supplies).

## Release 1.4

Release 1.4 is release 1.3 with ECO 2, CONTROL.HOLD, which stops new
registrations so that software can write a complete surface back to the L2
(Interface, Registers, Registration hold). The change is made in metal
alone on release 1.3's routed database from 7 of its spare cells: no cell is
added, moved, removed or resized, and 15 nets are routed again. The abstract
is release 1.3's; the models, netlist and SPEF are new.

| target | limit | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +37.1 ps (func), +4.51 ns (shift) | +44.1 ps, +4.51 ns | 29 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +31.2, +21.6, +13.3 ps | +31.1, +21.6, +13.3 ps | 29 |
| new paths on routed wires, setup at SS (Design plan, ECO 2) | slack >= 0 | +20.6 ps at `rast_ready` (cost 48.1 ps), +604.0 ps at the read-back (cost 45.4 ps), router's timer | | 29 |
| cells added, removed, moved, resized against release 1.3 | 0 | 0, 0, 0, 0 | | 29 |
| base layers, placement, clock tree, ports, pins, pin order, outline | unchanged | unchanged | | 29 |
| clock insertion delay at SS, every sink and the 28 macro clock pins | <= 350 ps | 271.7 ps worst, 33.8 ps spread (14,057 sinks, as release 1.3) | 271.7 ps | 29 |
| SLVT share of cells | <= 32% | 3.5% of 74,216 | 3.5% | 29 |
| M7 and M6 strap track shares | <= 25% and <= 15% | 18.3% and 4.0% | same | 29 |
| static IR drop per rail at SS, workload, all M7 straps fed | <= 3% | 2.22% VDD, 1.98% VSS | 2.22%, 1.98% | 29 |
| power at SS on the workload (estimate) | reported | 141.1 mW | 141.1 mW | 29 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | none | 29 |
| DRC and LVS | no class beyond a stock block's | passed; 369 of 384 drc windows drawn over 72 clean draws (96.1%), every window of the rerouted wires among them | passed | 29 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.948 and 0.989 | same | 29 |
| registration, write and read throughput after a hold is released | >= 0.9 | 0.988, 0.979, 0.943 | | 29 |
| hit latency | <= 7 cycles | 6 | 6 | 29 |
| mutants over all modules, in control logic, patched RTL | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20); 11 of 11 of the new logic | 90%, 85% | 29 |
| coverage of lines and branches, patched RTL | >= 90% | 100% and 99.7% | same | 29 |
| timing models against flat timing, every port | within 2 ps or 1% | within 0.33 ps | 0.33 ps | 29 |
| abstract (LEF) against release 1.3 | identical | identical | | 29 |

Figures for paths, power and drop that involve the SRAM macros are
estimates, because the kit gives the macros a typical timing view only.

## Releases

| release | commit | what it is | run |
|---|---|---|---|
| 1.0 | 198802c | the block as first laid out at 900 MHz, from the RTL frozen at commit cc5413a | 17 |
| 1.1 | 72c1a1e | release 1.0 with ECO 1, CONTROL.FREEZE, made with 21 new cells on release 1.0's routed database | 21 |
| 1.2 | e40de1f | the 1.0 GHz grade of release 1.1, synthesized at 1,000 ps and laid out anew on release 1.1's floorplan, a drop-in for its slot | 23 |
| 1.2.1 | 4f3ca30 | releases 1.0, 1.1 and 1.2 with timing models whose tables come from flat timing | 26 |
| 1.3 | 5245515 | release 1.1's netlist laid out anew with 69 groups of spare cells for changes in metal alone, a drop-in for release 1.1 | 28 |
| 1.4 | 07eeccc | release 1.3 with ECO 2, CONTROL.HOLD, made in metal alone from 7 spares | 31 |

The run table and the record of each run are in `runs/` (`runs/runs.rst`),
with the pictures: `runs/images/16_final.png` (release 1.0's layout),
`runs/images/19_eco1_cells.png` (ECO 1's cells), `runs/images/22_grade_final.png`
(the grade's layout), `runs/images/27_spare_groups.png` (the stepping's spare
groups) and `runs/images/29_eco2_spares.png` (ECO 2's spares and rerouted
nets, written by `make eco2-image`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the two macro types |
| `tb/` | self-checking testbench, reference model, scan-shift and reset benches |
| `model/` | protocol models (`make model`, outside CI) |
| `eco/` | the RTL and bench patches of ECO 1 (`freeze.patch`, releases 1.1 to 1.3) and ECO 2 (`hold.patch`, release 1.4, applied after ECO 1's), each applied to a copy |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the stack derivation and one Tcl script a layout stage, with its settings, the 1.0 GHz grade's (`settings_1g.tcl`), the spare-cell stepping's (`settings_spare.tcl`, with the spare stage `spares.tcl` and release 1.1's register places `register_places_1_1.txt`) and the ECO stages (`eco1_*.tcl`, `eco2_*.tcl`) |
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

It builds the derived stack and both patched copies first, and then runs
groups of steps side by side, each step's output in `build/ci/` and printed
whole in a fixed order at the end: the RTL lint and the stack derivation's
check on bad inputs, the search of the bank arbiter's wait bound and its bad
case, the sign-off of the RTL and bench with coverage and mutants and the
same on both patched copies, the mutants of ECO 2's new logic, the lock
checks of the grade's, the stepping's and ECO 2's configurations, the flow
through global placement with its floorplan and scan check, the equivalence
of the placed netlist with the RTL and the early sign-off, the grade's
synthesis and placement with its early sign-off, and the stepping's placed
base, started from the committed register places, with its spare check and
early sign-off.
Other targets: `make sim`, `make synth`, `make place`, `make final`, `make
model`, and:

- `make signoff` builds all five layouts from a clean checkout to GDS, runs
  the sign-off command with the release bars on each configuration
  (`signoff/dsfb.toml` for release 1.0, `signoff/dsfb_eco1.toml` for ECO 1,
  `signoff/dsfb_1g.toml` for the grade, `signoff/dsfb_spare.toml` for the
  spare-cell stepping, `signoff/dsfb_eco2.toml` for ECO 2), the project's
  own checks on the five layouts, the register places' check, and the views
  of releases 1.1 to 1.4. It fails if any of them fails, unless
  `signoff/pending` lists the check as open.
- `make eco2-final` makes ECO 2 on release 1.3's routed database in
  `build/eco2/`; `make eco2-own-checks`, `make views-eco2` (with the LEF
  compared with release 1.3's), `make equiv-eco2`, `make eco2-image` and
  `make eco2-mutants` check and draw it.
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
- `make views-eco`, `make views-grade`, `make views-spare`, `make
  views-eco2` and `make views` write the hand-off views of releases 1.1,
  1.2, 1.3, 1.4 and 1.0 and check them as the chip will (see the
  Integration notes). Each timing model's setup, hold and clock-to-output
  tables are filled from flat timing of the routed layout
  (`flow/views_tables.tcl`). `make model-differences` lists a views folder's
  model check port by port, `make model-arc-facts-grade` prints one arc's
  tables against flat timing per endpoint, and `make probe-model-writer`
  shows the model writer's fault on one full adder (run 25).
- `make drc-coverage` runs the sign-off's drc check under further seeds on
  release 1.1's layout (or another's, given its configuration and folders,
  as runs 24 and 29 show) and counts the windows drawn, and those that hold
  a listed wire (`DRC_REQUIRE`).
- `make check-cases` shows each of the project's layout and view checks
  failing on its bad inputs.
- `make chip-feed-ir`, `make hold-buffers` and `make floorplan-image` write the
  reports and the picture that the run records quote.

The design is one flat level, so timing across a hierarchy does not apply.
