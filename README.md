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

**Status: release 1.5** (commit 227ec87). Every release below
rebuilds from a clean clone and ends SIGNOFF PASS under the release bars,
with the project's own and view checks passing (run 33). The release note
(`doc/release.rst`) gives each release's story, figures and known limits,
and the Integration notes (`doc/integration.rst`) what the chip gets. The
main limit of every release: the block meets its drop limit only if the chip
feeds every M7 strap along its length (Integration notes, Supplies).
The parity derivative (release 1.6) is laid out and checked but is not
signed off and not released (Parity derivative below).

## Release 1.5

Release 1.5 is release 1.4's function laid out anew at 900 MHz for the
chip's cost-down slot: a die of 207.36 x 138.24 um (1.5:1), 28,665 um2
against the slot's 28,755 um2 and 80% of release 1.4's 35,944 um2, with the
same ports on the same edges in the same order (Design plan, Compact
derivative). The abstract, models, netlist and SPEF are new.

![release 1.4 and release 1.5 at one scale](runs/images/32_compact_beside_1_4.png)

| target | limit | release 1.5 | release 1.4 | run |
|---|---|---|---|---|
| die area (the slot) | <= 28,755 um2 | 28,665 um2, 207.36 x 138.24 um | 35,944 um2 | 32 |
| core, starting and final utilization | | 203.04 x 133.92 um, 63.1% and 68.3% | 226.80 x 151.20 um, 49.7% and 54.9% | 32 |
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +34.7 ps (func), +4.44 ns (shift) | +37.1 ps, +4.51 ns | 33 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +33.8, +18.7, +11.7 ps | +31.2, +21.6, +13.3 ps | 33 |
| ports and pin order against release 1.4 | unchanged | unchanged | | 33 |
| clock insertion delay at SS, every sink and the 28 macro clock pins | <= 350 ps | 255.1 ps worst, 33.2 ps spread (14,030 sinks) | 271.7 ps | 33 |
| SLVT share of cells | <= 32% | 3.3% of 74,221 | 3.5% of 74,216 | 33 |
| M7 and M6 strap track shares | <= 25% and <= 15% | 18.0% and 3.6% | 18.3% and 4.0% | 33 |
| static IR drop per rail at SS, workload, all M7 straps fed | <= 3% | 2.80% VDD, 2.80% VSS | 2.22%, 1.98% | 33 |
| power at SS on the workload (estimate) | reported | 140.3 mW | 141.1 mW | 33 |
| standard-cell area, hold cells | | 11,272 um2; 5,155 cells, 328 um2 | 11,508 um2; 6,991 cells, 568 um2 | 32 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | none | 33 |
| DRC and LVS | no class beyond a stock block's | passed; 280 of 294 drc windows drawn over 79 clean draws (95.2%) | passed; 369 of 384 (96.1%) | 33 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.948 and 0.989 | same | 33 |
| registration, write and read throughput after a hold is released | >= 0.9 | 0.988, 0.979, 0.943 | same | 33 |
| hit latency | <= 7 cycles | 6 | 6 | 33 |
| mutants over all modules, in control logic, patched RTL | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20) | same | 33 |
| coverage of lines and branches, patched RTL | >= 90% | 100% and 99.7% | same | 33 |
| equivalence of the routed netlist with the patched RTL as synthesized | proved | proved | proved | 33 |
| timing models against flat timing, every port | within 2 ps or 1% | within 0.55 ps | 0.33 ps | 33 |
| chip trial in R0, MX, MY and R180 | every pin routed | 1,017 of 1,017, no violation | same | 33 |

Figures for paths, power and drop that involve the SRAM macros are
estimates, because the kit gives the macros a typical timing view only.
The requirements' 50% starting utilization cannot hold in the slot, which the
Design plan states; the derivative's outline is held to the slot instead.

## Parity derivative (release 1.6, not signed off)

Release 1.6 is to be release 1.4's function with two parity bits on every
tile-cache sample, in the kit's 256x34 RAMs, laid out anew at 900 MHz on
release 1.4's die with its ports, pins and abstract (Design plan, Parity
derivative; Interface, Tile-cache parity). Its layout passes every check of
the sign-off but power and drop, which cannot run under its locked limits:
they include the block's power table, which lists the 256x32 RAM that this
layout no longer has, and an included file cannot be overridden
(`signoff/pending`). With the 256x34's locked power in that entry's place,
the sign-off's own power and drop checks read 142.7 mW and 2.81% (`make
parity-power-ir`, run 35). The derivative is therefore not signed off.
Seeded drc draws have drawn 360 of its 384 windows (93.8%), short of the 95%
asked, and no clean-clone release run has been made on it yet.

![release 1.4 and release 1.6 at one scale](runs/images/35_parity_beside_1_4.png)

| target | limit | release 1.6 | release 1.4 | run |
|---|---|---|---|---|
| die, ports, pins, pin order and outline against release 1.4 | unchanged | unchanged, abstract byte for byte | | 35 |
| core, starting and final utilization | | 226.80 x 151.20 um, 52.1% and 56.6% | 49.7% and 54.9% | 34 |
| tile-cache RAMs | | 16 fakeram7_256x34, 6,001 um2 | 16 fakeram7_256x32, 5,618 um2 | 34 |
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +83.2 ps (func), +4.50 ns (shift) | +37.1 ps, +4.51 ns | 35 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +30.6, +18.1, +11.0 ps | +31.2, +21.6, +13.3 ps | 35 |
| clock insertion delay at SS, every sink and macro clock pin | <= 350 ps | 275.0 ps worst | 271.7 ps | 34 |
| SLVT share of cells | <= 32% | 3.2% of 75,670 | 3.5% of 74,216 | 35 |
| M7 and M6 strap track shares | <= 25% and <= 15% | 18.3% and 4.0% | 18.3% and 4.0% | 35 |
| static IR drop per rail at SS, workload | <= 3% | not signed off (open); 2.79% VDD, 2.81% VSS with the 256x34's power in place | 2.22%, 1.98% | 35 |
| power at SS on the workload (estimate) | reported | not signed off (open); 142.7 mW the same way | 141.1 mW | 35 |
| standard-cell area, hold cells | | 11,724 um2; 4,862 cells, 309 um2 | 11,508 um2; 6,991 cells, 568 um2 | 34, 35 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | none | 35 |
| DRC and LVS | no class beyond a stock block's | passed; 360 of 384 drc windows drawn over 50 clean draws (93.8%), short of 95% | passed; 369 of 384 (96.1%) | 35 |
| flipped bits, each read back | >= 544 injected, 0 missed | 544 injected, 0 missed | | 35 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.948 and 0.989 | same | 35 |
| registration, write and read throughput after a hold is released | >= 0.9 | 0.985, 0.932, 0.929 | 0.988, 0.979, 0.943 | 35 |
| hit latency | <= 7 cycles | 6 | 6 | 35 |
| mutants over all modules, in control logic | >= 85%, >= 70% | 90% (27 of 30), 85% (17 of 20) | same | 35 |
| coverage of lines and branches | >= 90% | 100% and 99.75% | 100% and 99.7% | 35 |
| equivalence of the routed netlist with the patched RTL as synthesized | proved | proved | proved | 35 |
| timing models against flat timing, every port | within 2 ps or 1% | within 0.58 ps | 0.33 ps | 35 |
| chip trial in R0, MX, MY and R180 | every pin routed | 1,017 of 1,017, no violation | same | 35 |

## Releases

| release | commit | what it is | run |
|---|---|---|---|
| 1.0 | 198802c | the block as first laid out at 900 MHz, from the RTL frozen at commit cc5413a | 17 |
| 1.1 | 72c1a1e | release 1.0 with ECO 1, CONTROL.FREEZE, made with 21 new cells on release 1.0's routed database | 21 |
| 1.2 | e40de1f | the 1.0 GHz grade of release 1.1, synthesized at 1,000 ps and laid out anew on release 1.1's floorplan, a drop-in for its slot | 23 |
| 1.2.1 | 4f3ca30 | releases 1.0, 1.1 and 1.2 with timing models whose tables come from flat timing | 26 |
| 1.3 | 5245515 | release 1.1's netlist laid out anew with 69 groups of spare cells for changes in metal alone, a drop-in for release 1.1 | 28 |
| 1.4 | 07eeccc | release 1.3 with ECO 2, CONTROL.HOLD, made in metal alone from 7 spares | 31 |
| 1.5 | 227ec87 | release 1.4's function laid out anew on a die 20% smaller (207.36 x 138.24 um) for the chip's cost-down slot, the same ports on the same edges in the same order | 33 |

The run table and the record of each run are in `runs/` (`runs/runs.rst`),
with the pictures: `runs/images/16_final.png` (release 1.0's layout),
`runs/images/19_eco1_cells.png` (ECO 1's cells), `runs/images/22_grade_final.png`
(the grade's layout), `runs/images/27_spare_groups.png` (the stepping's spare
groups), `runs/images/29_eco2_spares.png` (ECO 2's spares and rerouted
nets, written by `make eco2-image`) and `runs/images/32_compact_beside_1_4.png`
(the compact derivative beside release 1.4 at one scale, written by `make
compact-image`) and `runs/images/35_parity_beside_1_4.png` (the parity
derivative beside release 1.4, written by `make parity-image`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the three macro types, the 256x34 RAM's with a bench-only way to flip a stored bit |
| `tb/` | self-checking testbench, reference model, scan-shift and reset benches |
| `model/` | protocol models (`make model`, outside CI) |
| `eco/` | the RTL and bench patches of ECO 1 (`freeze.patch`, releases 1.1 to 1.3), ECO 2 (`hold.patch`, release 1.4, applied after ECO 1's) and the parity derivative (`parity.patch`, release 1.6, applied after both), each applied to a copy |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the stack derivation and one Tcl script a layout stage, with its settings, the 1.0 GHz grade's (`settings_1g.tcl`), the spare-cell stepping's (`settings_spare.tcl`, with the spare stage `spares.tcl` and release 1.1's register places `register_places_1_1.txt`), the compact derivative's (`settings_compact.tcl`, with release 1.4's pin order `pin_order_1_4.txt`), the parity derivative's (`settings_parity.tcl`, with release 1.4's pin shapes `pin_places_1_4.txt`) and the ECO stages (`eco1_*.tcl`, `eco2_*.tcl`) |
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

It builds the derived stack and the three patched copies first, and then runs
groups of steps side by side, each step's output in `build/ci/` and printed
whole in a fixed order at the end: the RTL lint and the stack derivation's
check on bad inputs, the search of the bank arbiter's wait bound and its bad
case, the sign-off of the RTL and bench with coverage and mutants and the
same on the three patched copies, the mutants of ECO 2's new logic and 12
of the parity derivative's 30 in two sets side by side, the lock checks of the grade's, the stepping's,
ECO 2's and both derivatives' configurations, the flow
through global placement with its floorplan and scan check, the equivalence
of the placed netlist with the RTL and the early sign-off, the grade's
synthesis and placement with its early sign-off, the stepping's placed
base, started from the committed register places, with its spare check and
early sign-off, and the compact and parity derivatives' placed bases, each
with its floorplan, scan and spare checks and its early sign-off.
From a clean clone on this machine it took 908 s (run 36).
Other targets: `make sim`, `make synth`, `make place`, `make final`, `make
model`, and:

- `make signoff` builds all seven layouts from a clean checkout to GDS, runs
  the sign-off command with the release bars on each configuration
  (`signoff/dsfb.toml` for release 1.0, `signoff/dsfb_eco1.toml` for ECO 1,
  `signoff/dsfb_1g.toml` for the grade, `signoff/dsfb_spare.toml` for the
  spare-cell stepping, `signoff/dsfb_eco2.toml` for ECO 2,
  `signoff/dsfb_compact.toml` for the compact derivative,
  `signoff/dsfb_parity.toml` for the parity derivative), the project's
  own checks on the seven layouts, the register places', pin order's and
  pin shapes' checks, the parity derivative's power and drop stand-in, and
  the views of releases 1.1 to 1.6. It fails if any of them fails, unless
  `signoff/pending` lists the check as open; under the release bars an
  open item of the sign-off fails too, so it fails on the parity
  derivative's power and drop (Parity derivative above).
- `make parity-final` synthesizes the patched copy and lays out the parity
  derivative (release 1.6) in `build/parity/`; `make parity-own-checks`,
  `make views-parity` (with the abstract's outline and pins compared with
  release 1.4's), `make equiv-parity`, `make check-pin-places`, `make
  parity-power-ir`, `make parity-hold-buffers`, `make parity-spare-slack`,
  `make parity-image` and `make parity-mutants` check, measure and draw it.
- `make compact-final` lays out the compact derivative (release 1.5) in
  `build/compact/`; `make compact-own-checks`, `make views-compact`, `make
  equiv-compact`, `make check-pin-order`, `make compact-hold-buffers`, `make
  compact-spare-slack`, `make compact-chip-feed-ir` and `make compact-image`
  check, measure and draw it.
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
  views-eco2`, `make views-compact` and `make views` write the hand-off
  views of releases 1.1, 1.2, 1.3, 1.4, 1.5 and 1.0 and check them as the
  chip will (see the
  Integration notes). Each timing model's setup, hold and clock-to-output
  tables are filled from flat timing of the routed layout
  (`flow/views_tables.tcl`). `make model-differences` lists a views folder's
  model check port by port, `make model-arc-facts-grade` prints one arc's
  tables against flat timing per endpoint, and `make probe-model-writer`
  shows the model writer's fault on one full adder (run 25).
- `make drc-coverage` runs the sign-off's drc check under further seeds on
  release 1.1's layout (or another's, given its configuration and folders,
  as runs 24, 29 and 33 show) and counts the windows drawn, and those that hold
  a listed wire (`DRC_REQUIRE`). Each draw leaves a record of its windows and
  its folder is then deleted.
- `make check-cases` shows each of the project's layout and view checks
  failing on its bad inputs.
- `make chip-feed-ir`, `make hold-buffers` and `make floorplan-image` write the
  reports and the picture that the run records quote.

The design is one flat level, so timing across a hierarchy does not apply.
