# Eldorado-BAC

Eldorado-BAC is the binned-readout alias corrector of a 12.6-MP industrial
image sensor's digital back end. It takes the 2048-wide Bayer image that 2x2
same-color binning leaves, resamples every pixel from nine same-color
neighbours with phase-compensating coefficients, and blends in a five-sample
median wherever a detector sees aliasing. It is one flat sky130hd block with
eight `sky130_sram_2kbyte_1rw1r_32x512_8` line buffers, built for a 79 MHz
pixel clock and a 20 MHz register port, with an 82 MHz revision and a
100 MHz speed grade, each made by timing ECO rounds on the routed database.
A compact derivative of the same netlist at 65% utilization is in work
and not yet routed.

![routed layout](runs/eldorado_bac_routed.png)

## Release 1.3

Release 1.3 rebuilds the three signed-off revisions on a new machine from
an empty build folder and adds the compact derivative, a layout of the same
netlist at 65% in a 3,264.0 x 1,305.6 um die (runs/release_1_3.rst,
runs/compact.rst). The derivative is not signed off: its global route
overflows and its detailed route does not converge (Open), so `make
release` judges the three revisions and `make release-compact` waits for
the derivative. `make release` ran at commit c170b6c; the commits after it
change only the records and the documents.

| revision | database | `signoff run --release` |
|---|---|---|
| base, 79 MHz | `build/flow/6_final.odb` | SIGNOFF PASS `eldorado_bac`, 30 checks passed, record 18 of 18 |
| 82 MHz | `build/eco/eldorado_bac_82.odb`, ECO round 1 | SIGNOFF PASS `eldorado_bac_eco`, 31 checks passed, record 19 of 19 |
| 100 MHz | `build/eco100/eldorado_bac_100.odb`, grade rounds 1 and 2 | SIGNOFF PASS `eldorado_bac_100`, 31 checks passed, record 19 of 19 |
| compact derivative, 79 MHz | `build/compact/6_final.odb` | not built: detailed routing did not converge |

`signoff/pending` is empty. The base's stage scripts, the ECO scripts and
their settings are those of release 1.2 (commit 833fa19): no file that a
base, 82 MHz or 100 MHz stage reads has changed since, and the release 1.2
and 1.1 builds gave byte-identical final DEFs at a fixed thread count. The
release 1.2 DEF was not at hand on the new machine, so the DEF itself was
not compared; the figures are held to the record by each release run.

## Status

The figures of the three revisions come from the release 1.3 build, a new
machine's empty build folder at 8 threads: every base stage, the 82 MHz
round and the 100 MHz rounds, then the whole runs `signoff_full`,
`signoff_eco` and `signoff_100` with `--record`, which gave SIGNOFF PASS
with 29, 30 and 30 checks and left `runs/signoff.csv` unchanged: the same
figures as releases 1.1 and 1.2 (runs/release_1_3.rst). The derivative's
figures come from its three attempts in runs/compact.rst.

Closed:

- The three revisions rebuild on a new machine with the figures of
  release 1.2: every stage from synthesis, the 82 MHz round (84 cells
  touched, +1.570 ns on its own extraction) and the 100 MHz rounds (139
  and 16 cells, +0.253 ns), and SIGNOFF PASS in each whole run.
- The compact derivative's plan is in the specification (Compact
  derivative): outline, macro pairs and logic column, pins, grid with its
  `power.sources`, and the tree plan. A review of the plan found D-1 to
  D-10 (doc/design_review.rst); the outline was cut from 474 to 472 rows
  on its row D-2, since taps shrink with the core.
- Base sign-off at 79 MHz on the frozen outline of 3,896.4 x 1,558.56 um:
  every check passes, among them slack at every corner in both modes
  (+2.084 ns setup at ss, +0.038 ns hold at ff), electrical (0 slew misses),
  clocks (port registers within 0.405 ns of the mean at ss, clock-pin slew
  at tt 136 ps), ir, grid, drc, lvs, routing, antenna, equiv, gatesim,
  crossings, bench, coverage, mutants and goals.
- 82 MHz sign-off of ECO round 1's output (runs/eco_82.rst): +1.492 ns
  setup at ss at 12.195 ns, +0.050 ns hold at ff, 84 cells touched (0.23%).
- 100 MHz sign-off of the grade's two rounds (runs/eco_100.rst): +0.253 ns
  setup at ss at 10.000 ns, +0.054 ns hold at ff and +0.103 ns at tt, 0
  slew misses, port registers within 0.365 ns of the mean, equiv, and the
  frozen check passing with 92 cells added, 0 removed, 44 resized and 18
  moved (0.43%), no flop added or removed, latency 14 cycles.
- The base missed 10.000 ns by 0.399 ns on functional paths. The
  resampler's misses came from the pixel tree's skew (capture 0.49 to
  0.64 ns before launch), and round 1 moves that gated branch 0.36 ns later
  with one delay cell; the lane-0 detector's branch gets one more. The
  rest is sizing and buffering at a setup margin of 0.25 ns, and round 2
  repairs slew on round 1's extraction.
- The worst setup path of the base and the 82 MHz revision runs from
  `scan_in[0]` to the SCD pin of a configuration register. It carries no
  data in the `func` mode and meets the pixel-period bound there. The
  100 MHz SDC bounds it, and its twin from `scan_in[1]`, to one
  configuration period, with the reason in the constraints and the
  specification (Timing ECO).
- The specification describes the pixel tree's spread by branch (Clocks
  and modes) and each revision's measured setup margins (Timing budgets).
- Scan capture is timed by `make capture-timing` on the three databases:
  inside each clock and from `pix_clk` to `cfg_clk` a shared capture pulse
  is safe; from `cfg_clk` to `pix_clk` the same 417 endpoints miss hold in
  each revision (up to 1.496 ns at ss), because the pixel tree is 2.2 ns
  slower. The test program must mask them or pulse one clock per capture
  cycle (runs/scan_capture.rst).
- The own checks pass in `make signoff`: `tests/fourstate.sh`,
  `tests/gate_activity.sh`, `make check-floorplan-final` (45.7%
  utilization) and `tests/scan_shift.sh` on each of the three databases;
  `make check-floorplan` passes on the placed database with its tree in
  `make ci`. Each is also shown failing on its bad input.
- `make handoff` builds all 16 views of each database (not committed;
  excerpts in runs/release_1_1.rst and runs/release_1_2.rst).

Open:

- The compact derivative is not signed off and has no final database. Its
  plan, review (rows D-1 to D-10), floorplan, pins, grid and placement are
  built by `make compact-place`, and `make compact-check-floorplan` passes
  on its placed database with its trees (64.0% of the core, target 65%
  within one point). Its global route overflows in the 363 um channel at
  the mouth of the logic column: 1,994, 1,775 and 1,411 times on three
  placements (timing-driven; with routability; at density 0.35), and the
  detailed route of the first stalled at 940 violations. The outline's
  two macro rows leave the channel only met1 and met3 for its east-west
  wiring (runs/compact.rst).
- The derivative's tree targets were not measured on sign-off's
  parasitics. On placement estimates the pixel tree spread over 0.818 ns
  at best (1.84 ns in the base), with the configuration tree's mean within
  0.063 ns of the pixel tree's; `flow/compact/balance.tcl` narrows the tree
  without padding above a gate. On global-route parasitics 2 to 4 pixel
  port registers of each attempt lay more than 0.5 ns from the mean.
- Its timing at 12.195 and 10.000 ns (`make compact-grade-timing`), its
  scan shift simulation, capture timing and hand-off views wait for its
  final database.
- The scan chains are stitched by location and were not reordered to keep
  links inside one gated clock branch. Hold passes without it.
- No capture pattern set ships, so the masking of the 417 capture
  endpoints is stated for the test program but not checked.
- The drc check leaves density out and treats the SRAMs as black boxes, as
  does lvs.
- The `[frozen]` table holds met5 and via4 but not the met4 power stripes,
  since met4 also carries the signal routes that the rounds change; the
  rounds edit no supply net, and the grid check passes (design review row
  G-11).
- Each content stamp is now written through a file of its own process, so
  the failed `rm` of release 1.2 cannot recur, but two `make` commands
  that build the same stage in one build folder still race, so run one at
  a time per build.

## Targets and results

Figures of the whole runs `signoff_full`, `signoff_eco` and `signoff_100`
in the release 1.3 build (runs/release_1_3.rst), equal to those of
releases 1.1 and 1.2. The compact derivative has no whole run; its
column gives the figures that its attempts reached (runs/compact.rst).

| target | specification | base, 79 MHz | 82 MHz revision | 100 MHz revision | compact derivative |
|---|---|---|---|---|---|
| throughput | 2 pixels a cycle | 2 | 2 | 2 | the same netlist |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | 14 in every run | 14 in every run | the same netlist |
| line and branch coverage | 90% | 99.3% and 99.1% | the same bench | the same bench | the same bench |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same bench | the same bench | the same bench |
| cells | about 25,400 planned, 51,000 at most | 25,363 after synthesis | the same netlist | the same netlist | the same netlist |
| die area | 6,070,000 to 6,075,000 um2 | 6,072,773 um2 (3,896.4 x 1,558.56 um) | unchanged | unchanged | 4,261,478 um2 (3,264.0 x 1,305.6 um), locked 4,220,000 to 4,350,000 |
| utilization | 46% within 1 point | 45.7% routed | 45.7% | 45.7% | 64.0% placed with trees (target 65%) |
| setup at ss 1.60 V 100 C | no negative slack | +2.084 ns at 12.658 ns | +1.492 ns at 12.195 ns | +0.253 ns at 10.000 ns | +0.656 ns at global route (attempt 3), not routed |
| hold, func and shift | no negative slack | +0.038 ns at ff, +0.089 ns at tt | +0.050 ns at ff, +0.087 ns at tt | +0.054 ns at ff, +0.103 ns at tt | not routed |
| port registers against the mean | 0.5 ns at ss | 0.405 ns | 0.406 ns | 0.365 ns | 0.658 to 0.697 ns at global route |
| clock-pin slew at tt | 150 ps | 136 ps | 136 ps | 136 ps | not routed |
| pixel tree, earliest to latest sink at ss | 0.8 ns, the derivative only | 1.836 ns (3.735 to 5.571) | | | 0.818 ns at best, on placement estimates only |
| configuration tree's mean against the pixel tree's | within 0.2 ns, the derivative only | 2.19 ns earlier | | | within 0.063 ns on placement estimates |
| slew at ss | 0.5 ns | 0 pins over | 0 pins over | 0 pins over | not routed |
| power, workload at ss (estimate) | | 83.0 mW | 84.5 mW | 93.7 mW | not routed |
| static IR drop (estimate) | 2.5% per rail | 0.68% (10.9 mV) | 0.70% (11.2 mV) | 0.81% (13.0 mV) | not routed |
| routing, DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | clean (the same) | clean (the same) | global route overflows (1,411 at best) |
| ECO cells touched | at most 4% of 35,773 | | 84 (0.23%) in 1 round | 154 (0.43%) in 2 rounds | |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with record in the release run) | SIGNOFF PASS, 30 checks (31 in the release run) | SIGNOFF PASS, 30 checks (31 in the release run) | not signed off |

Power and IR rest on the SRAMs' typical-only model, and so does every path
through an SRAM: they are estimates.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own checks: four-state, clock-gate activity, scan shift; their bad inputs in `tests/cases/` |
| `flow/` | ORFS synthesis settings, constraints and one Tcl script per stage, the routed repair rounds and the hand-off sessions; `flow/compact/` the derivative's own stages and `flow/compact.mk` its build |
| `eco/` | the 82 MHz and 100 MHz constraint patches, the ECO round scripts, the grade's round scripts and each round's settings, and the grade's timing report |
| `scripts/` | run-time SRAM views, the floorplan and scan target check, the scan capture timing and the tree spread check |
| `signoff/` | sign-off configurations of the three revisions and the derivative, the locked limits and the open items (`pending`) |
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
threads (`NUM_THREADS` in the Makefile) and every stage of the derivative
at 6 (`COMPACT_THREADS` in `flow/compact.mk`), since results repeat
exactly only at a fixed thread count. A stage is rebuilt when the content of one of its
inputs changes (`build/flow/stamps/`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, the flow through the clock tree, the floorplan check, the early sign-off run and the own checks |
| `make synth`, `make floorplan`, `make place` | ORFS synthesis, then the project's stages through detailed placement |
| `make cts`, `make route` | clock tree with shift-mode hold repair, global and detailed routing |
| `make eco`, `make eco-2`, `make finish`, `make gds` | fill and sign-off's extraction, the two routed repair rounds, the final database and its GDS |
| `make signoff` | every stage from a clean checkout, the three databases, the whole sign-off runs of the base, the 82 MHz and the 100 MHz database with `--record`, the own checks, and the compact derivative's build, whole run and own checks (`make compact-all`) |
| `make signoff-base`, `make signoff-eco` | one of the two whole runs; `signoff-eco` first builds the 82 MHz constraints, the ECO rounds of `ECO_ROUNDS` (round 1 by default) and the ECO database's GDS |
| `make signoff-100`, `make grade-timing` | the 100 MHz whole run (after the grade's SDC, rounds 1 and 2 of `GRADE_ROUNDS` and its GDS), and the grade's timing report of the base and the grade database (`eco/grade_timing.tcl`, into `build/eco100/timing/`) |
| `make release` | `signoff run --release` on the three signed-off configurations, side by side, against the recorded figures |
| `make compact-place`, `make compact-cts`, `make compact` | the compact derivative at 6 threads in `build/compact`: placement, trees with scan capture hold, then routing, the repair rounds, the final database and its GDS |
| `make compact-check-floorplan`, `make compact-clock-spread`, `make compact-grade-timing`, `make compact-signoff`, `make release-compact` | the derivative's floorplan targets with their bad case, its tree targets (`scripts/clock_spread.tcl`), its timing at 12.195 and 10.000 ns, its whole run and its release run |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, timing and IR reports of the three databases (`make handoff-base`, `make handoff-eco`, `make handoff-100` for one) |
| `make check-floorplan`, `make check-floorplan-final` | utilization, outline, keep-outs, pin sides, macro orientation, scan, layers and cell rails |
| `make capture-timing` | scan capture timing of the three databases with one tester waveform, into `build/capture/` |
| `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. It runs the flow through the clock tree,
since the floorplan check reads the placed database with its tree; on
commit 904cc3a `.ci/run` passed in 19 minutes from a clean clone with an
empty HOME, on 15 cores with nothing else running. `make signoff` writes
`runs/signoff.csv`, the figures that the `record` check of a release run
holds the three databases to.
