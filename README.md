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

## Release 1.1

Release 1.1 is commit f84208b, built from a clean checkout by `make
signoff` at commit 5d61b7f and judged by `make release` at f84208b
(runs/release_1_1.rst):

| revision | database | `signoff run --release` |
|---|---|---|
| base, 79 MHz | `build/flow/6_final.odb` | SIGNOFF PASS `eldorado_bac`, 30 checks passed, figures equal to the record |
| 82 MHz | `build/eco/eldorado_bac_82.odb`, the output of ECO round 1 | SIGNOFF PASS `eldorado_bac_eco`, 31 checks passed, figures equal to the record |

Both revisions are signed off.

`signoff/pending` is empty. The base is the database of release 1.0,
rebuilt from the same stage inputs with the same figures. The 82 MHz
revision is now the output of ECO round 1 on it, which touches 84 of the
35,773 standard cells (0.23% against at most 4%). The commits after
f84208b change only the run records and the documents.

## Status

The figures come from `make signoff` at commit 5d61b7f in the release 1.1
build (runs/release_1_1.rst): the whole run `signoff run
signoff/eldorado_bac.toml --record` gives SIGNOFF PASS for `eldorado_bac`
with 29 checks, and the whole run of `signoff/eldorado_bac_eco.toml` gives
SIGNOFF PASS for `eldorado_bac_eco` with 30 checks.

Closed:

- Base sign-off at 79 MHz on the frozen outline of 3,896.4 x 1,558.56 um:
  every check passes, among them slack at every corner in both modes
  (+2.084 ns setup at ss, +0.038 ns hold at ff), electrical (0 slew misses),
  clocks (port registers within 0.405 ns of the mean at ss, clock-pin slew
  at tt 136 ps), ir, grid, drc, lvs, routing, antenna, equiv, gatesim,
  crossings, bench, coverage, mutants and goals.
- 82 MHz sign-off of ECO round 1's output (runs/eco_82.rst): +1.492 ns
  setup at ss at 12.195 ns, +0.050 ns hold at ff, 0 slew misses, equiv, and
  the frozen check passing on ports, logic, pins, pin order, outline, met5
  and via4. It counts 66 cells added, 0 removed, 12 resized and 6 moved,
  84 touched (0.23%), with no flop added or removed and the latency at 14
  cycles.
- ECO round 1 holds the scan controls as the `func` mode does, and keeps
  no incremental global route open while the resizer edits: removing a
  buffer whose two pins lie in different gcells stopped the router with
  GRT-0703. The changed nets are routed globally after legalization.
- Scan capture is timed by `make capture-timing`: inside each clock and
  from `pix_clk` to `cfg_clk` a shared capture pulse is safe; from `cfg_clk`
  to `pix_clk` 417 endpoints miss hold by up to 1.496 ns at ss, because the
  pixel tree is 2.19 ns slower. The test program must mask them or pulse
  one clock per capture cycle (runs/scan_capture.rst).
- Shift-mode hold needs 115 delay cells, against 2,395 before: the shift
  SDC gives the functional D inputs of paths between the two clocks no hold
  check, and every scan link keeps its own (runs/frozen_outline.rst).
- The routed repair converges in two rounds on sign-off's parasitics
  (runs/routed_repair.rst, runs/release_1_0.rst).
- The second bench binds a checker to every SRAM, which catches the read
  select stuck on (mutant 101): 20 of 20 control mutants are caught. Review
  case C-2 has its bench run (`long_interval`).
- The project's own checks pass in `make signoff`: `tests/fourstate.sh`,
  `tests/gate_activity.sh`, `tests/scan_shift.sh` and `make
  check-floorplan-final` (45.7% utilization) on the final database; `make
  check-floorplan` passes on the placed database with its tree in `make
  ci`. Each is also shown failing on its bad input.
- `make handoff` builds all 16 views of each database (not committed;
  excerpts in runs/release_1_1.rst).

Open:

- The scan chains are stitched by location and were not reordered to keep
  links inside one gated clock branch. Hold passes without it.
- No capture pattern set ships, so the masking of the 417 capture
  endpoints is stated for the test program but not checked.
- The drc check leaves density out and treats the SRAMs as black boxes, as
  does lvs.

## Targets and results

Base figures: whole run `signoff_full`; 82 MHz figures: whole run
`signoff_eco`; both in the release 1.1 build at commit 5d61b7f
(runs/release_1_1.rst).

| target | specification | base, 79 MHz | 82 MHz revision |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2 | 2 |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | 14 in every run |
| line and branch coverage | 90% | 99.3% and 99.1% | the same bench |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same bench |
| cells | about 25,400 planned, 51,000 at most | 25,363 after synthesis | the same netlist |
| die area | 6,070,000 to 6,075,000 um2 | 6,072,773 um2 (3,896.4 x 1,558.56 um) | unchanged |
| utilization | 46% within 1 point | 45.7% routed | 45.7% |
| setup at ss 1.60 V 100 C | no negative slack | +2.084 ns at 12.658 ns | +1.492 ns at 12.195 ns |
| hold, func and shift | no negative slack | +0.038 ns at ff, +0.089 ns at tt | +0.050 ns at ff, +0.087 ns at tt |
| port registers against the mean | 0.5 ns at ss | 0.405 ns | 0.406 ns |
| clock-pin slew at tt | 150 ps | 136 ps | 136 ps |
| slew at ss | 0.5 ns | 0 pins over | 0 pins over |
| power, workload at ss (estimate) | | 83.0 mW | 84.5 mW |
| static IR drop (estimate) | 2.5% per rail | 0.68% (10.9 mV) | 0.70% (11.2 mV) |
| routing, DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | clean (the same) |
| ECO cells touched | at most 4% of 35,773 | | 84 (0.23%) in 1 round, frozen check |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with record in the release run) | SIGNOFF PASS, 30 checks (31 in the release run) |

Power and IR rest on the SRAMs' typical-only model, and so does every path
through an SRAM: they are estimates.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own checks: four-state, clock-gate activity, scan shift; their bad inputs in `tests/cases/` |
| `flow/` | ORFS synthesis settings, constraints and one Tcl script per stage, the routed repair rounds and the hand-off sessions |
| `eco/` | the 82 MHz constraint patch, the ECO round scripts and round 1's settings |
| `scripts/` | run-time SRAM views, the floorplan and scan target check and the scan capture timing |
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
| `make signoff-base`, `make signoff-eco` | one of the two whole runs; `signoff-eco` first builds the 82 MHz constraints, the ECO rounds of `ECO_ROUNDS` (round 1 by default) and the ECO database's GDS |
| `make release` | `signoff run --release` on both configurations, side by side, against the recorded figures |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, timing and IR reports of both databases (`make handoff-base`, `make handoff-eco` for one) |
| `make check-floorplan`, `make check-floorplan-final` | utilization, outline, keep-outs, pin sides, macro orientation, scan, layers and cell rails |
| `make capture-timing` | scan capture timing of both databases with one tester waveform, into `build/capture/` |
| `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. It runs the flow through the clock tree,
since the floorplan check reads the placed database with its tree; on
commit f84208b `.ci/run` passed in 20 minutes from a clean clone with an
empty HOME, on 15 cores beside the two release runs. `make signoff` writes
`runs/signoff.csv`, the figures that the `record` check of a release run
holds both databases to.
