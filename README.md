# Eldorado-BAC

Eldorado-BAC is the binned-readout alias corrector of a 12.6-MP industrial
image sensor's digital back end. It takes the 2048-wide Bayer image that 2x2
same-color binning leaves, resamples every pixel from nine same-color
neighbours with phase-compensating coefficients, and blends in a five-sample
median wherever a detector sees aliasing. It is one flat sky130hd block with
eight `sky130_sram_2kbyte_1rw1r_32x512_8` line buffers, built for a 79 MHz
pixel clock and a 20 MHz register port, with an 82 MHz revision made by a
timing ECO on the routed database.

![routed layout](runs/eldorado_bac_routed.png)

## Release 1.0

Release 1.0 is commit e023e87, built from a clean checkout by `make
signoff` and judged by `make release` (runs/release_1_0.rst):

| revision | database | `signoff run --release` |
|---|---|---|
| base, 79 MHz | `build/flow/6_final.odb` | SIGNOFF PASS `eldorado_bac`, 30 checks passed, figures equal to the record |
| 82 MHz | `build/eco/eldorado_bac_82.odb`, the base's own layout | SIGNOFF FAIL `eldorado_bac_eco`, 29 checks passed; failed frozen and goals |

The base is signed off. The 82 MHz revision meets every limit at
12.195 ns and is released as not signed off: sign-off's frozen check
refuses to compare the ECO database with the base's, because the two are
the same layout, and the goal on cells touched has no figures without it
(see Open). The commits after e023e87 change only the run records, this
file, one sentence of the specification and the wording of one test case's
messages.

## Status

The base figures come from `make signoff` on a clean checkout at commit
608148b (runs/release_1_0.rst), whose stages are those of commit 3dadead:
the whole run `signoff run signoff/eldorado_bac.toml --record` gives
SIGNOFF PASS for `eldorado_bac`, 29 checks passed. The 82 MHz figures come
from the whole run of `signoff/eldorado_bac_eco.toml` in the same build.

Closed:

- Base sign-off at 79 MHz on the frozen outline of 3,896.4 x 1,558.56 um:
  every check passes, among them slack at every corner in both modes
  (+2.084 ns setup at ss, +0.038 ns hold at ff), electrical (0 slew misses),
  clocks (port registers within 0.405 ns of the mean at ss, clock-pin slew
  at tt 136 ps), ir, grid, drc, lvs, routing, antenna, equiv, gatesim,
  crossings, bench, coverage, mutants and goals.
- Shift-mode hold needs 115 delay cells, against 2,395 before: the shift
  SDC gives the functional D inputs of paths between the two clocks no hold
  check, and every scan link keeps its own (runs/frozen_outline.rst).
- The routed repair converges in two rounds on sign-off's parasitics: the
  first touched 489 cells and left hold -0.020 ns at ff and 23 slew misses,
  the second, with wires between buffers held to 500 um, touched 482 and
  left none (runs/routed_repair.rst, runs/release_1_0.rst).
- The 82 MHz revision needs no ECO round: the base meets 12.195 ns at every
  corner (+1.621 ns setup at ss, +0.038 ns hold at ff), so the ECO database
  is the base's own and 0 of the 1,430 cells of the 4% budget are touched,
  with no flop changed and the latency at 14 cycles (runs/eco_82.rst).
- The second bench binds a checker to every SRAM, which catches the read
  select stuck on (mutant 101): 20 of 20 control mutants are caught. Review
  case C-2 has its bench run (`long_interval`).
- The project's own checks pass on the final database in `make signoff`:
  `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` and
  `make check-floorplan-final` (45.7% utilization); `tests/eco_touched.sh`,
  added to `make signoff` after that run, passed when run by hand on the
  same build; `make check-floorplan` passes on the placed database with its
  tree in `make ci`. Each is also shown failing on its bad input.
- `make handoff` builds all 16 views of each database (not committed;
  excerpts in runs/release_1_0.rst).

Open:

- The ECO run fails `frozen` (`frozen.start is the final layout itself`)
  and the goal `eco_touched_pct`, which takes its figures from that check.
  The sign-off command can't compare an ECO database that is the base's own
  layout, so both are 'tool:' rows of `signoff/pending`, and
  `tests/eco_touched.sh` stands in (0 of 35,773 cells touched). The 82 MHz
  revision is therefore not signed off, and its release run fails on the
  same two checks alone.
- ECO round 1 (`eco/round_1.tcl`, `ECO_ROUNDS=1`), run by hand on the
  release base, stops with GRT-0703 inside `repair_timing`, while it
  repairs a scan-enable path (-0.088 ns with `scan_en` free) that no
  sign-off mode times (runs/eco_82.rst). It is not in the path to either
  database.
- The scan chains are stitched by location and were not reordered to keep
  links inside one gated clock branch. Hold passes without it.
- The drc check leaves density out and treats the SRAMs as black boxes, as
  does lvs.

## Targets and results

Base figures: whole run `signoff_full`; 82 MHz figures: whole run
`signoff_eco`; both in the build at commit 608148b (runs/release_1_0.rst).

| target | specification | base, 79 MHz | 82 MHz revision |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2 | 2 |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | 14 in every run |
| line and branch coverage | 90% | 99.3% and 99.1% | the same bench |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same bench |
| cells | about 25,400 planned, 51,000 at most | 25,363 after synthesis | the same netlist |
| die area | 6,070,000 to 6,075,000 um2 | 6,072,773 um2 (3,896.4 x 1,558.56 um) | unchanged |
| utilization | 46% within 1 point | 45.7% routed | 45.7% |
| setup at ss 1.60 V 100 C | no negative slack | +2.084 ns at 12.658 ns | +1.621 ns at 12.195 ns |
| hold, func and shift | no negative slack | +0.038 ns at ff, +0.089 ns at tt | +0.038 ns at ff, +0.089 ns at tt |
| port registers against the mean | 0.5 ns at ss | 0.405 ns | 0.405 ns |
| clock-pin slew at tt | 150 ps | 136 ps | 136 ps |
| slew at ss | 0.5 ns | 0 pins over | 0 pins over |
| power, workload at ss (estimate) | | 83.0 mW | 84.5 mW |
| static IR drop (estimate) | 2.5% per rail | 0.68% (10.9 mV) | 0.70% (11.2 mV) |
| routing, DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | clean (the same) |
| ECO cells touched | at most 4% of 35,773 | | 0 in 0 rounds (`tests/eco_touched.sh`; frozen check open, tool) |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with record in the release run) | SIGNOFF FAIL on frozen and goals alone, 'tool:' rows (28 checks pass, 29 in the release run) |

Power and IR rest on the SRAMs' typical-only model, and so does every path
through an SRAM: they are estimates.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own checks: four-state, clock-gate activity, scan shift; their bad inputs in `tests/cases/` |
| `flow/` | ORFS synthesis settings, constraints and one Tcl script per stage, the routed repair rounds and the hand-off sessions |
| `eco/` | the 82 MHz constraint patch and the ECO round scripts |
| `scripts/` | run-time SRAM views and the floorplan and scan target check |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Tools

The build needs these installed tools: `signoff` (the sign-off command, which
judges every result; only its SIGNOFF PASS signs a database off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, GNU patch, and the sky130A PDK with its SRAM macros under
`$PDK_ROOT`. Make `build/` a link to a folder of your own outside the
checkout before the first build, for example
`ln -s /var/cache/eldorado_bac/build build`. Every flow stage runs at 8
threads (`NUM_THREADS` in the Makefile), since results repeat exactly only
at a fixed thread count. A stage is rebuilt when the content of one of its
inputs changes (`build/flow/stamps/`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, the flow through the clock tree, the floorplan check, the early sign-off run and the own checks |
| `make synth`, `make floorplan`, `make place` | ORFS synthesis, then the project's stages through detailed placement |
| `make cts`, `make route` | clock tree with shift-mode hold repair, global and detailed routing |
| `make eco`, `make eco-2`, `make finish`, `make gds` | fill and sign-off's extraction, the two routed repair rounds, the final database and its GDS |
| `make signoff` | every stage from a clean checkout, the whole sign-off runs of the base and the 82 MHz database with `--record`, and the own checks on the final database |
| `make signoff-base`, `make signoff-eco` | one of the two whole runs; `signoff-eco` first builds the 82 MHz constraints, the ECO rounds of `ECO_ROUNDS` (none by default) and the ECO database's GDS |
| `make release` | `signoff run --release` on both configurations, side by side, against the recorded figures |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, timing and IR reports of both databases (`make handoff-base`, `make handoff-eco` for one) |
| `make check-floorplan`, `make check-floorplan-final` | utilization, outline, keep-outs, pin sides, macro orientation, scan, layers and cell rails |
| `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. It runs the flow through the clock tree,
since the floorplan check reads the placed database with its tree; on
commit 3dadead `.ci/run` took 31 minutes from a clean checkout with an
empty HOME, on 15 cores beside another build. `make signoff` writes
`runs/signoff.csv`, the figures that the `record` check of a release run
holds both databases to.
