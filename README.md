# Eldorado-BAC

Eldorado-BAC is the binned-readout alias corrector of a 12.6-MP industrial
image sensor's digital back end. It takes the 2048-wide Bayer image that 2x2
same-color binning leaves, resamples every pixel from nine same-color
neighbours with phase-compensating coefficients, and blends in a five-sample
median wherever a detector sees aliasing. It is one flat sky130hd block with
eight `sky130_sram_2kbyte_1rw1r_32x512_8` line buffers, built for a 79 MHz
pixel clock and a 20 MHz register port, with an 82 MHz revision and a
100 MHz speed grade, each made by timing ECO rounds on the routed database.
A compact derivative at 65% utilization is planned and not routed; its
work is deferred.

![routed layout](runs/eldorado_bac_routed.png)

## Release 1.4

Release 1.4 widens the row-period counter to 24 bits (commit 311fc5f), so
that the latency stays two row periods plus 14 cycles for row periods up
to 16,777,215 cycles, and lays the block out again for it: the base from
synthesis on the frozen outline, then the 82 MHz and 100 MHz revisions by
their ECO rounds on the new base (runs/release_1_4.rst). The figures below
come from that build, at commit 74d4701 and later commits that change only
records and documents; `make release` was run as its three `signoff run
--release` commands, each once its revision's whole run had recorded its
figures (runs/release_1_4.rst).

| revision | database | `signoff run --release` |
|---|---|---|
| base, 79 MHz | `build/flow/6_final.odb` | SIGNOFF PASS `eldorado_bac`, 30 checks passed, record 18 of 18 |
| 82 MHz | `build/eco/eldorado_bac_82.odb`, ECO round 1 | SIGNOFF PASS `eldorado_bac_eco`, 31 checks passed, record 19 of 19 |
| 100 MHz | `build/eco100/eldorado_bac_100.odb`, grade rounds 1 and 2 | SIGNOFF PASS `eldorado_bac_100`, 31 checks passed, record 19 of 19 |
| compact derivative, 79 MHz | `build/compact/6_final.odb` | not built: deferred |

`signoff/pending` is empty.

Rounds that the new layout no longer needs stay in the tree, outside the
build and CI: `eco/retired/round_100_1_release_1_3.tcl` is the 100 MHz
round 1 of releases 1.2 and 1.3 (clock delay cells ahead of the
resampler's stage-2 gate and the lane-0 detector's stage-1 gate), which
runs as `eco/round_100_1.tcl` at commit 1f3532d, on the base of the 16-bit
counter.

## Status

Closed:

- The latency holds for row periods above 65,535 cycles. The bench's
  `long_period` run times every output row of a frame at T = 70,000
  against 2T + 14, and `long_interval` rows 0 to 2 at T = 65,540; both
  fail on the 16-bit counter (`tests/cases/row_period_16_bits.patch`).
  `tests/row_period_saturation.sh`, in `make own-final`, runs rows
  16,777,316 cycles apart and sees the virtual passes start at the
  saturated interval (730 to 804 s); the patch fails it.
- Base sign-off at 79 MHz on the frozen outline of 3,896.4 x 1,558.56 um
  (whole run `signoff_full`, SIGNOFF PASS, 29 checks): +2.013 ns setup at
  ss, +0.017 ns hold at ff and +0.047 ns at tt, 0 slew misses, port
  registers within 0.340 ns of the mean at ss, clock-pin slew at tt
  136 ps, IR 0.69%, utilization 45.8%, and drc, lvs, routing, antenna,
  equiv, gatesim, crossings, bench, coverage, mutants and goals.
- 82 MHz sign-off of ECO round 1's output (`signoff_eco`): +1.551 ns setup
  at ss at 12.195 ns, +0.025 ns hold at ff, 96 cells touched (0.27% of
  36,148).
- 100 MHz sign-off of the grade's two rounds (`signoff_100`): +0.281 ns
  setup at ss at 10.000 ns, +0.042 ns hold at ff, 0 slew misses, 119 cells
  touched (0.33% of 36,148), no flop added or removed, latency 14 cycles.
  The base misses 10.000 ns by 0.645 ns on the lane-0 detector's path from
  `vertical_q[14]` through a 1.136 ns shift-mode hold delay cell; round 1
  moves the functional loads ahead of that cell and repairs the rest.
- Two faults of the flow found by this layout are mended: the routed
  repair took a port-skew delay buffer for a clock leaf and hung a
  resampler leaf and a dummy load on a `clkbuf_1` (clock-pin slew
  356 ps at tt), and one net detoured past the slew limit where
  `repair_design` could not see it (runs/release_1_4.rst).
- Scan capture is timed by `make capture-timing` on the three databases:
  inside each clock and from `pix_clk` to `cfg_clk` a shared capture pulse
  is safe; from `cfg_clk` to `pix_clk` 417 endpoints miss hold at ff in
  each revision (416 at ss on the base, up to 1.599 ns), because the pixel
  tree is 2.3 ns slower. The test program must mask them or pulse one
  clock per capture cycle (runs/scan_capture.rst).
- The own checks pass: `tests/fourstate.sh`, `tests/row_period_saturation.sh`,
  `tests/gate_activity.sh`, `make check-floorplan-final` (45.8%
  utilization) and `tests/scan_shift.sh` on each of the three databases;
  `make check-floorplan` passes on the placed database with its tree in
  `make ci`. Each is also shown failing on its bad input.
- The blend's clip never acts at the block's ports, since the detector's
  weight is at most 16 (specification, Blend). `tests/blend_range.sh`, in
  `make ci` and `make own-final`, proves the weight bound on the detector
  and simulates the blend for every weight and every pair of inputs; it
  passed in 99 s on the release 1.4 RTL, and it fails on each of its three
  bad inputs.

Open:

- The saturation itself (33.6 million cycles) is simulated only by
  `tests/row_period_saturation.sh`, not by sign-off's bench, so counter
  bits 17 to 23 and the saturation are not among the bench's mutants or
  coverage.
- The row-timing check of the bench holds the latency to at most 17
  cycles and constant, not to exactly 14; the long-period runs do not
  start a next frame at zero blanking.
- The interface gives no bound on the wait of a staging write while the
  previous update's acknowledge is high.
- The compact derivative is deferred and not signed off. Its figures in
  runs/compact.rst come from the 16-bit netlist at commit 1f3532d; its
  global route overflowed 1,994, 1,775 and 1,411 times on three
  placements, and it has no final database.
- `make handoff` was not run on the release 1.4 databases.
- The scan chains are stitched by location and were not reordered to keep
  links inside one gated clock branch. Hold passes without it, but the
  shift-mode hold repair puts delay cells on register outputs that also
  drive functional paths; at 100 MHz one of them set the worst path.
- No capture pattern set ships, so the masking of the 417 capture
  endpoints is stated for the test program but not checked.
- A fault in the blend's clip, such as an overflow term that stays low
  (`tests/cases/blend_overflow_removed.patch`), passes every bench run,
  because no output of the block shows it in functional mode. Only
  `tests/blend_range.sh`, at the blend's own ports, catches it. In the
  netlist it could show at `scan_out` after a capture cycle, which no
  pattern set tests.
- The drc check leaves density out and treats the SRAMs as black boxes, as
  does lvs.
- The `[frozen]` table holds met5 and via4 but not the met4 power stripes,
  since met4 also carries the signal routes that the rounds change; the
  rounds edit no supply net, and the grid check passes (design review row
  G-11).
- Two `make` commands that build the same stage in one build folder race,
  so run one at a time per build.

## Targets and results

Figures of the whole runs `signoff_full`, `signoff_eco` and `signoff_100`
in the release 1.4 build (runs/release_1_4.rst). The compact derivative's
column gives what its attempts reached on the 16-bit netlist
(runs/compact.rst).

| target | specification | base, 79 MHz | 82 MHz revision | 100 MHz revision | compact derivative |
|---|---|---|---|---|---|
| throughput | 2 pixels a cycle | 2 | 2 | 2 | the same netlist |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | 14 in every run | 14 in every run | -- |
| line and branch coverage | 90% | 99.3% and 99.1% | the same bench | the same bench | -- |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | the same bench | the same bench | -- |
| cells | about 25,400 planned, 51,000 at most | 25,772 after synthesis | the same netlist | the same netlist | 25,363 (16-bit netlist) |
| die area | 6,070,000 to 6,075,000 um2 | 6,072,773 um2 (3,896.4 x 1,558.56 um) | unchanged | unchanged | 4,261,478 um2 (3,264.0 x 1,305.6 um), locked 4,220,000 to 4,350,000 |
| utilization | 46% within 1 point | 45.8% routed | 45.8% | 45.8% | 64.0% placed with trees (target 65%) |
| setup at ss 1.60 V 100 C | no negative slack | +2.013 ns at 12.658 ns | +1.551 ns at 12.195 ns | +0.281 ns at 10.000 ns | +0.656 ns at global route (attempt 3), not routed |
| hold, func and shift | no negative slack | +0.017 ns at ff, +0.047 ns at tt | +0.025 ns at ff | +0.042 ns at ff | not routed |
| port registers against the mean | 0.5 ns at ss | 0.340 ns | 0.340 ns | 0.340 ns | 0.658 to 0.697 ns at global route |
| clock-pin slew at tt | 150 ps | 136 ps | 136 ps | 136 ps | not routed |
| pixel tree, earliest to latest sink at ss | 0.8 ns, the derivative only | 1.524 ns (3.712 to 5.236) | | | 0.818 ns at best, on placement estimates only |
| configuration tree's mean against the pixel tree's | within 0.2 ns, the derivative only | 2.27 ns earlier | | | within 0.063 ns on placement estimates |
| slew at ss | 0.5 ns | 0 pins over | 0 pins over | 0 pins over | not routed |
| power, workload at ss (estimate) | | 83.0 mW | 84.6 mW | 93.8 mW | not routed |
| static IR drop (estimate) | 2.5% per rail | 0.69% (11.0 mV) | 0.70% (11.3 mV) | 0.82% (13.1 mV) | not routed |
| routing, DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | clean (the same) | clean (the same) | global route overflows (1,411 at best) |
| ECO cells touched | at most 4% of 36,148 | | 96 (0.27%) in 1 round | 119 (0.33%) in 2 rounds | |
| verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with record in the release run) | SIGNOFF PASS, 30 checks (31 in the release run) | SIGNOFF PASS, 30 checks (31 in the release run) | not signed off |

Power and IR rest on the SRAMs' typical-only model, and so does every path
through an SRAM: they are estimates.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own checks: four-state, row-period saturation, clock-gate activity, blend range, scan shift; their bad inputs in `tests/cases/` |
| `flow/` | ORFS synthesis settings, constraints and one Tcl script per stage, the routed repair rounds and the hand-off sessions; `flow/compact/` the derivative's own stages and `flow/compact.mk` its build |
| `eco/` | the 82 MHz and 100 MHz constraint patches, the ECO round scripts, the grade's round scripts and each round's settings, and the grade's timing report; `eco/retired/` rounds that the present base does not use |
| `scripts/` | run-time SRAM views, the floorplan and scan target check, the scan capture timing and the tree spread check |
| `signoff/` | sign-off configurations of the three revisions and the derivative, the locked limits and the open items (`pending`) |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something |

## Tools

The build needs these installed tools: `signoff` (the sign-off command, which
judges every result; only its SIGNOFF PASS signs a database off),
OpenROAD-flow-scripts with OpenROAD and Yosys, SymbiYosys with Yices,
Verilator, Icarus Verilog, KLayout, GNU patch, and the sky130A PDK with its SRAM macros under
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
| `make signoff` | every stage from a clean checkout: the base, sign-off's parasitics of it, the 82 MHz and 100 MHz rounds side by side, then the whole sign-off runs of the three databases with `--record` and the own checks (`make own-final`); the compact derivative builds on its own (`make compact-all`) |
| `make signoff-base`, `make signoff-eco` | one of the two whole runs; `signoff-eco` first builds the 82 MHz constraints, the ECO rounds of `ECO_ROUNDS` (round 1 by default) and the ECO database's GDS |
| `make signoff-100`, `make grade-timing` | the 100 MHz whole run (after the grade's SDC, rounds 1 and 2 of `GRADE_ROUNDS` and its GDS), and the grade's timing report of the base and the grade database (`eco/grade_timing.tcl`, into `build/eco100/timing/`) |
| `make release` | `signoff run --release` on the three signed-off configurations, side by side, against the recorded figures |
| `make compact-place`, `make compact-cts`, `make compact` | the compact derivative at 6 threads in `build/compact`: placement, trees with scan capture hold, then routing, the repair rounds, the final database and its GDS |
| `make compact-check-floorplan`, `make compact-clock-spread`, `make compact-grade-timing`, `make compact-signoff`, `make release-compact` | the derivative's floorplan targets with their bad case, its tree targets (`scripts/clock_spread.tcl`), its timing at 12.195 and 10.000 ns, its whole run and its release run |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, timing and IR reports of the three databases (`make handoff-base`, `make handoff-eco`, `make handoff-100` for one) |
| `make check-floorplan`, `make check-floorplan-final` | utilization, outline, keep-outs, pin sides, macro orientation, scan, layers and cell rails |
| `make capture-timing` | scan capture timing of the three databases with one tester waveform, into `build/capture/` |
| `tests/fourstate.sh`, `tests/row_period_saturation.sh`, `tests/gate_activity.sh`, `tests/blend_range.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. It runs the flow through the clock tree,
since the floorplan check reads the placed database with its tree; on
commit 65536f7 `.ci/run` passed in 36 minutes from a clean clone with an
empty HOME, on 15 cores with nothing else running, of which global
placement took 18 minutes. `make signoff` writes
`runs/signoff.csv`, the figures that the `record` check of a release run
holds the three databases to.
