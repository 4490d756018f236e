# Eldorado-BAC

Eldorado-BAC is the binned-readout alias corrector of a 12.6-MP industrial
image sensor's digital back end. It takes the 2048-wide Bayer image that 2x2
same-color binning leaves, resamples every pixel from nine same-color
neighbours with phase-compensating coefficients, and blends in a five-sample
median wherever a detector sees aliasing. It is one flat sky130hd block with
eight `sky130_sram_2kbyte_1rw1r_32x512_8` line buffers, built for a 79 MHz
pixel clock and a 20 MHz register port.

![routed layout](runs/eldorado_bac_routed.png)

## Status

The block is not signed off. The RTL, the testbench and the flow through
detailed placement pass their checks in CI. The clock tree, routing and GDS
stages have made a first final database, and the first whole `signoff run` on
it (runs/final_signoff.rst) leaves antenna, electrical, slack, clocks, ir,
routing and lvs open, each listed in `signoff/pending`; drc had not reported
when this README was written. The figures come from commit 7359e60 and later
commits of the same RTL; the final database is that of the placement of the
flow as committed, before the last changes to the routing stages.

Closed:

- `signoff run --only lock,design,bench,coverage,mutants` passes: ten bench
  runs, 99.3% of lines and 99.1% of branches, 30 of 30 drawn mutants and 19 of
  20 in control logic caught.
- `signoff run --early` on the placed database passes lock, constrained,
  exceptions, sdc and placement.
- In the whole run, size, structure, equiv, rtl, crossings, gatesim, grid,
  placement, macros, constrained, exceptions, sdc, corners, parasitics and
  power pass, and functional setup and hold pass at every corner.
- The project's own checks pass: `tests/fourstate.sh`, `tests/gate_activity.sh`,
  `tests/scan_shift.sh` and `make check-floorplan`, each also shown failing on
  its bad input.

Open:

- Routing: 316 router markers and 12 shorts on four line-buffer nets routed
  across two macros, which also give the lvs faults.
- Antennas on ten long SRAM address nets, slew on 1,209 pins at the slow
  corner, clock-pin slew at the lockup latch, and hold and removal in the
  shift mode, which the flow does not repair yet.
- IR drop was not judged: the sources named the first die's east edge.
- RTL freeze, the 82 MHz ECO and the hand-off views (LEF, Liberty, SPEF).
- The cell count is 25,371 against the plan's 36,000 with `TAPS = 9`, the
  largest tap count (see the specification's Size section).
- One mutant in control logic survives: a read-port select of one SRAM stuck
  on, which no port shows; `tests/gate_activity.sh` catches it.
- Row intervals over 65,535 cycles (design review C-2) are not simulated.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2.000 | bench `workload`, signoff bench check |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | signoff bench check |
| line and branch coverage | 90% | 99.3% and 99.1% | signoff coverage check |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants check |
| cells | about 36,000 | 25,371 after synthesis | `make synth` |
| utilization | 46% | 46.0% | `make check-floorplan` |
| aspect ratio | 2.5:1, long east-west | 3,844 x 1,537.6 um (2.500) | `make check-floorplan` |
| setup, 79 MHz, ss 1.60 V 100 C | no negative slack | +2.772 ns placed, ideal clocks | `make place`, runs/synthesis_and_placement.rst |
| setup and hold with parasitics, func | no negative slack | setup +1.597 ns ss, hold +0.008 ns ff | whole run, runs/final_signoff.rst |
| hold and removal, shift | no negative slack | hold -0.902 ns ss, open | whole run, signoff/pending |
| static IR drop | 2.5% per rail | 0.94% derived; not judged yet | specification, Power grid |
| routing, DRC and LVS | clean | 316 router markers, 12 shorts; LVS fails at two macros; DRC not reported | whole run, signoff/pending |
| 82 MHz after ECO | no negative slack | not started | |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/` | the project's own checks: four-state, clock-gate activity, scan shift |
| `flow/` | ORFS synthesis settings, constraints and one Tcl script per stage |
| `scripts/` | run-time SRAM views and the floorplan and scan target check |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The build needs these installed tools: `signoff` (the sign-off command, which
judges every result), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, and the sky130A PDK with its SRAM macros under
`$PDK_ROOT`. Make `build/` a link to a folder of your own outside the checkout
before the first build, for example
`ln -s /var/cache/eldorado_bac/build build`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, flow through placement and the placement checks |
| `make synth`, `make floorplan`, `make place` | ORFS synthesis, then the project's stages through detailed placement |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and the final database and GDS |
| `make signoff` | every stage from a clean checkout and the whole sign-off run |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan and layers |
| `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. From a clean checkout it takes about 35
minutes on 8 threads, most of it in global placement.
