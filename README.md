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

**Status: releases 1.5.2 and 1.6.1** (commit 29e81cd). Release 1.5.2 is
release 1.5 with five defects of the RTL fixed, laid out anew in release
1.5's slot, and release 1.6.1 adds tile-cache parity to the same RTL on
release 1.4's die. They replace releases 1.5.1 and 1.6, whose read misses
could be passed without bound by misses that began to wait after them. From
a clean clone, one `make signoff` rebuilt both and ended SIGNOFF PASS under
the release bars on both, with the project's own and view checks passing
(run 40). Releases 1.0 to 1.6 rebuild and sign off at their own commits. The
release note (`doc/release.rst`) gives each release's story, figures and
known limits, and the Integration notes (`doc/integration.rst`) what the
chip gets. The main limit of every release: the block meets its drop limit
only if the chip feeds every M7 strap along its length (Integration notes,
Supplies).

## Release 1.5.2

Release 1.5.2 is release 1.5's function with the defect fixes
(`eco/fixes.patch`, Design plan, Defect fixes): a read miss is no longer
starved by registrations of new tiles, waiting misses get their slots in the
order in which they began to wait, a read that waits on the overflow list
keeps its slot until it is served, the bank arbiter's netlist gives an aged
write its turn, and the RTL's invariant checks stay off in scan shift. It is
laid out anew on release 1.5's die of 207.36 x 138.24 um with release 1.5's
pins, a drop-in for its slot.

![release 1.0 and release 1.5.2 at one scale](runs/images/39_compact_beside_1_0.png)

| target | limit | release 1.5.2 | release 1.5.1 | run |
|---|---|---|---|---|
| die area (the slot) | <= 28,755 um2 | 28,665 um2, 207.36 x 138.24 um | same | 39 |
| ports, pin order and pin shapes against release 1.5 | unchanged | unchanged | unchanged | 39 |
| core, starting utilization | | 203.04 x 133.92 um, 63.0% | 62.9% | 39 |
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +51.1 ps (func), +4.45 ns (shift) | +66.8 ps, +4.43 ns | 39 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +30.2, +18.5, +12.0 ps | +32.6, +19.6, +12.1 ps | 39 |
| clock insertion delay at SS, every sink and the 28 macro clock pins | <= 350 ps | 257.8 ps worst, 33.0 ps spread (14,069 sinks) | 262.7 ps | 39 |
| SLVT share of cells | <= 32% | 9.8% of 73,787 | 6.3% of 73,626 | 39 |
| M7 and M6 strap track shares | <= 25% and <= 15% | 18.0% and 3.6% | same | 39 |
| static IR drop per rail at SS, workload, all M7 straps fed | <= 3% | 2.80% VDD, 2.80% VSS | same | 39 |
| power at SS on the workload (estimate) | reported | 140.6 mW | 140.4 mW | 39 |
| standard-cell area, hold cells | | 11,295 um2; 5,305 cells | 11,316 um2; 5,051 cells | 39 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | none | 39 |
| DRC and LVS | no class beyond a stock block's | passed; 59 of 294 drc windows drawn | passed; 59 of 294 | 39 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.928 and 0.990 | 0.947 and 0.983 | 39 |
| registration, write and read throughput after a hold is released | >= 0.9 | 0.987, 0.951, 0.948 | 0.991, 0.974, 0.954 | 39 |
| hit latency | <= 7 cycles | 6 | 6 | 39 |
| mutants over all modules, in control logic, patched RTL | >= 85%, >= 70% | 86.7% (26 of 30), 90% (18 of 20) | 90%, 90% | 39 |
| coverage of lines and branches, patched RTL | >= 90% | 100% and 99.76% | 100% and 99.76% | 39 |
| equivalence of the routed netlist with the patched RTL as synthesized | proved | proved | proved | 39 |
| timing models against flat timing, every port | within 2 ps or 1% | within 0.86 ps | within 0.36 ps | 39 |
| chip trial in R0, MX, MY and R180 | every pin routed | 1,017 of 1,017, no violation | 1,017 of 1,017 | 39 |

Release 1.5.1's figures are run 38's. Figures for paths, power and drop that
involve the SRAM macros are estimates, because the kit gives the macros a
typical timing view only. The
requirements' 50% starting utilization cannot hold in the slot, which the
Design plan states. The hold cells are the flow's hold repair's (``make
compact-hold-buffers``).

## Release 1.6.1

Release 1.6.1 is release 1.5.2's RTL with two parity bits on every tile-cache
sample, in the kit's 256x34 RAMs, laid out anew at 900 MHz on release 1.4's
die with its ports, pins and abstract (Design plan, Parity derivative;
Interface, Tile-cache parity).

![release 1.0 and release 1.6.1 at one scale](runs/images/39_parity_beside_1_0.png)

| target | limit | release 1.6.1 | release 1.6 | run |
|---|---|---|---|---|
| die, ports, pins, pin order and outline against release 1.4 | unchanged | unchanged, abstract's pins and outline equal to release 1.0's, which release 1.4 kept | unchanged | 39 |
| core, starting utilization | | 226.80 x 151.20 um, 52.0% | 52.0% | 39 |
| tile-cache RAMs | | 16 fakeram7_256x34, 6,001 um2 | same | 39 |
| core clock, setup at SS with 5% OCV and 33 ps | 1.111 ns, slack >= 0 | +66.5 ps (func), +4.48 ns (shift) | +31.7 ps, +4.44 ns | 39 |
| hold at SS, TT and FF with 8 ps | slack >= 0 | +31.2, +19.3, +12.2 ps | +35.9, +19.7, +11.9 ps | 39 |
| clock insertion delay at SS, every sink and macro clock pin | <= 350 ps | 273.4 ps worst, 36.0 ps spread (14,447 sinks) | 266.8 ps | 39 |
| SLVT share of cells | <= 32% | 5.2% of 76,258 | 3.9% of 76,599 | 39 |
| M7 and M6 strap track shares | <= 25% and <= 15% | 18.3% and 4.0% | same | 39 |
| static IR drop per rail at SS, workload, all M7 straps fed | <= 3% | 2.88% VDD, 2.81% VSS | 2.79%, 2.81% | 39 |
| power at SS on the workload (estimate) | reported | 143.1 mW | 143.1 mW | 39 |
| standard-cell area, hold cells | | 11,713 um2; 5,395 cells | 11,738 um2; 5,248 cells | 39 |
| no shape on M8, M9, V7, V8 or V9 in the GDS | none | none | none | 39 |
| DRC and LVS | no class beyond a stock block's | passed; 77 of 384 drc windows drawn | passed; 77 of 384 | 39 |
| flipped bits, each read back | >= 544 injected, 0 missed | 544 injected, 0 missed | same | 39 |
| read and write throughput on the workload | >= 0.9 quads a cycle | 0.928 and 0.990 | 0.947 and 0.983 | 39 |
| registration, write and read throughput after a hold is released | >= 0.9 | 0.979, 0.951, 0.921 | 0.985, 0.914, 0.950 | 39 |
| hit latency | <= 7 cycles | 6 | 6 | 39 |
| mutants over all modules, in control logic | >= 85%, >= 70% | 86.7% (26 of 30), 90% (18 of 20) | 90%, 90% | 39 |
| coverage of lines and branches | >= 90% | 100% and 99.77% | 100% and 99.77% | 39 |
| equivalence of the routed netlist with the patched RTL as synthesized | proved | proved | proved | 39 |
| timing models against flat timing, every port | within 2 ps or 1% | within 0.36 ps | within 0.59 ps | 39 |
| chip trial in R0, MX, MY and R180 | every pin routed | 1,017 of 1,017, no violation | same | 39 |

Release 1.6's figures are run 38's. The derivative's power and drop are
estimates, as for release 1.5.2.

## Open points

- DRC windows: each whole sign-off run drew the deck on its own sample of
  windows, 59 of release 1.5.2's 294 and 77 of release 1.6.1's 384.
  The further seeded draws that reached 95% for release 1.5 (run 33) were
  not made on these layouts.
- The model's hang (Protocol models, Findings) has no bench test. A trial
  test queued a miss behind a slotless one at full size but never hit the
  window, with or without the replay that the RTL now makes (run 37).
- The review's case F2 (a candidate kept for a read in the input buffer) has
  no test that drives it. The bank arbiter's fix is shown by the X check on a
  generic netlist; no two-state bench test fails on the old netlist.
- A read miss has no bound in cycles. The bench holds its fill request to 400
  cycles on one input, a registration stream with an L2 that answers in 4 to
  20 cycles, and holds the order of the fills of misses in a burst and in a
  stream of misses (run 39), not the wait in cycles. In that stream a miss
  waited up to 27,309 edges for its fill, behind the misses ahead of it.
- The drop is 2.80% on release 1.5.2 and 2.88% on release 1.6.1 (VDD),
  0.2 and 0.12 points under the 3% limit, and rests on every M7 strap being
  fed.
- Six mutants survive on release 1.5.2: the five of release 1.5 (the turn of
  bank 2's arbiter, a register file's write clock, the victim search's start,
  and two control terms, runs 15 and 18) and the reset value of bank 0's
  arbiter ages, drawn anew with the changed netlist. The last gives the same
  port transfers as the RTL in all 12 bench runs, because no requester of a
  bank is up in the first cycle after a core reset, and no test was added
  (run 39). The draw over all modules stands at 86.7%, against the 85% bar.
  Release 1.6.1 has the same six survivors.
- Release 1.6.1: the parity trees cannot be reached by scan. The control
  units have 12 D pins under the spares' 100 ps of setup slack, the worst
  58.5 ps (release 1.5.2: 2, the worst 63.0 ps). Release 1.6's write
  throughput after a hold is released read 0.914 on the parity bench,
  against 0.974 on release 1.5.1's, and its cause in the bench was not
  traced; release 1.6.1 reads 0.951. Its VDD drop rose from 2.79% to 2.88%
  at the same power, which was not traced either.
- The bench's L2 model and its clock block raced for the reference's edge,
  which a gate-level run of release 1.6.1 exposed (run 39). The patched
  copies' bench is mended; release 1.0's frozen bench keeps the race, and its
  runs pass as built.
- Read throughput on the workload fell from 0.947 to 0.928 (run 39). New
  reads waited in the input buffer during walks of the overflow list in 78
  cycles of that run, and its one-tile phase fell from 0.999 to 0.971 with
  no such wait in it. Neither drop was traced further.
- Synthesis warns on every copy that from power-up the cells can give x at
  ``u_csr.freeze`` and 12 more places where the RTL has a value. The X check
  finds no unknown control output after reset, and the warning was not
  examined further.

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
| 1.5.1 | 6c1a905 | release 1.5 with four defects of the RTL fixed (`eco/fixes.patch`), laid out anew in release 1.5's slot with its pins | 38 |
| 1.6 | 6c1a905 | release 1.5.1's RTL with parity in the tile cache's 256x34 RAMs, laid out anew on release 1.4's die with its pins and abstract | 38 |
| 1.5.2 | 29e81cd | release 1.5.1 with waiting misses served in the order in which they began to wait, laid out anew in release 1.5's slot with its pins | 39, 40 |
| 1.6.1 | 29e81cd | release 1.5.2's RTL with release 1.6's parity, laid out anew on release 1.4's die with its pins and abstract | 39, 40 |

The run table and the record of each run are in `runs/` (`runs/runs.rst`),
with the pictures: `runs/images/16_final.png` (release 1.0's layout),
`runs/images/19_eco1_cells.png` (ECO 1's cells), `runs/images/22_grade_final.png`
(the grade's layout), `runs/images/27_spare_groups.png` (the stepping's spare
groups), `runs/images/29_eco2_spares.png` (ECO 2's spares and rerouted
nets), `runs/images/32_compact_beside_1_4.png` (release 1.5 beside release
1.4 at one scale), `runs/images/35_parity_beside_1_4.png` (an earlier layout
of the parity derivative beside release 1.4),
`runs/images/38_compact_beside_1_0.png` and
`runs/images/38_parity_beside_1_0.png` (releases 1.5.1 and 1.6 beside
release 1.0), and `runs/images/39_compact_beside_1_0.png` and
`runs/images/39_parity_beside_1_0.png` (releases 1.5.2 and 1.6.1 beside
release 1.0, written by `make compact-image` and `make parity-image`).
Releases 1.0 to 1.5 are built and signed off by `make signoff` at their own
commits, the last of them at 227ec87, and releases 1.5.1 and 1.6 at
6c1a905.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `models/` | behavioural models of the three macro types, the 256x34 RAM's with a bench-only way to flip a stored bit |
| `tb/` | self-checking testbench, reference model, scan-shift and reset benches |
| `model/` | protocol models (`make model`, outside CI) |
| `eco/` | the RTL and bench patches of ECO 1 (`freeze.patch`, releases 1.1 to 1.3), ECO 2 (`hold.patch`, release 1.4, applied after ECO 1's), the defect fixes (`fixes.patch`, releases 1.5.2 and 1.6.1, applied after both) and the parity derivative (`parity.patch`, release 1.6.1, applied last), each applied to a copy |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the stack derivation and one Tcl script a layout stage, with its settings, the 1.0 GHz grade's (`settings_1g.tcl`), the spare-cell stepping's (`settings_spare.tcl`, with the spare stage `spares.tcl` and release 1.1's register places `register_places_1_1.txt`), the compact derivative's (`settings_compact.tcl`, with release 1.4's pin order `pin_order_1_4.txt` and release 1.5's pin shapes `pin_places_1_5.txt`), the parity derivative's (`settings_parity.tcl`, with release 1.4's pin shapes `pin_places_1_4.txt`) and the ECO stages (`eco1_*.tcl`, `eco2_*.tcl`) |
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

It builds the derived stack and the patched copies first, and then runs
groups of steps side by side, each step's output in `build/ci/` and printed
whole in a fixed order at the end: the RTL lint and the stack derivation's
check on bad inputs, the search of the bank arbiter's wait bound and its bad
case, the sign-off of the frozen RTL and bench with coverage and mutants and
the same on the copies of releases 1.5.2 and 1.6.1, the mutants of ECO 2's
logic and 12 of the parity derivative's 30 in two sets side by side, the lock
checks of both releases' configurations, the flow of release 1.0 through
global placement with its floorplan and scan check, the equivalence of the
placed netlist with the RTL and the early sign-off, and the placed bases of
releases 1.5.2 and 1.6.1, each with its floorplan, scan and spare checks, the
check that synthesis warns of no index that can name no place, and its early
sign-off. From a clean clone on this machine it took 1,045 s (run 40).
Other targets: `make sim`, `make synth`, `make place`, `make final`, `make
model`, and:

- `make signoff` builds release 1.0 (the frozen design, whose DEF and
  abstract both releases are compared with) and releases 1.5.2 and 1.6.1 from
  a clean checkout to GDS, runs the sign-off command with the release bars on
  `signoff/dsfb_compact.toml` (release 1.5.2) and `signoff/dsfb_parity.toml`
  (release 1.6.1), the project's own checks on both layouts, the synthesis index
  check, the pin order and pin shape checks, and the views of both releases.
  It fails if any of them fails, unless `signoff/pending` lists the check as
  open.
- `make compact-final` synthesizes the compact copy and lays out release 1.5.2
  in `build/compact/`; `make compact-own-checks`, `make views-compact`, `make
  equiv-compact`, `make check-pin-order`, `make check-compact-pin-places`,
  `make compact-synth-warnings`, `make compact-hold-buffers`, `make
  compact-spare-slack`, `make compact-chip-feed-ir` and `make compact-image`
  check, measure and draw it.
- `make parity-final` synthesizes the parity copy and lays out release 1.6.1 in
  `build/parity/`; `make parity-own-checks`, `make views-parity` (with the
  abstract's outline and pins compared with release 1.0's), `make
  equiv-parity`, `make check-pin-places`, `make parity-synth-warnings`, `make
  parity-hold-buffers`, `make parity-spare-slack`, `make parity-image` and
  `make parity-mutants` check, measure and draw it.
- `make final` and `make views` build release 1.0 and its hand-off views,
  each timing model's tables filled from flat timing of the routed layout
  (`flow/views_tables.tcl`). `make model-differences` lists a views folder's
  model check port by port, and `make probe-model-writer` shows the model
  writer's fault on one full adder (run 25). The
  ECOs and the older layouts (`make eco-final`, `make grade-final`, `make
  spare-final`, `make eco2-final` and their checks and views) are no longer
  part of `make signoff` or CI. Their scripts and patches stay in the tree,
  and `make signoff` at commit 227ec87 (release 1.5) builds and signs off
  releases 1.0 to 1.5 with them. At commit 6c1a905 it builds and signs off
  releases 1.5.1 and 1.6, from the defect fixes as they were then.
- `make drc-coverage` runs the sign-off's drc check under further seeds on
  release 1.5.2's layout (or another's, given its configuration and folders,
  as runs 24, 29 and 33 show) and counts the windows drawn, and those that hold
  a listed wire (`DRC_REQUIRE`). Each draw leaves a record of its windows and
  its folder is then deleted.
- `make check-cases` shows each of the project's layout and view checks
  failing on its bad inputs.
- `make chip-feed-ir`, `make hold-buffers` and `make floorplan-image` write the
  reports and the picture that the run records quote.

The design is one flat level, so timing across a hierarchy does not apply.
