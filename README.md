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

The block is not signed off. The RTL is frozen (specification, RTL freeze
and outline), and the layout is built on the frozen outline of 3,896.4 x
1,558.56 um. The base figures below come from commit d2870e9: the flow
from the placement of 04:11 (the clock tree and routing were repeated from
the tree at commit 9e6e6bf) through the routed repair round to the final
database of 07:40, and the whole run `signoff run signoff/eldorado_bac.toml
--record` on it (runs/final_signoff.rst). The 82 MHz figures come from the
first ECO round on that database and the whole run of
`signoff/eldorado_bac_eco.toml` on its result (runs/eco_82.rst). Every miss
is a row of `signoff/pending` with its figure and cause.

Closed:

- In the base's whole run 27 checks pass, among them drc, lvs, routing,
  antenna, ir, grid, macros, clocks (port registers within 0.403 ns of the
  mean at ss, clock-pin slew at tt 136 ps), constrained, exceptions, sdc,
  equiv, gatesim, crossings, bench, coverage, mutants and goals (the die
  area of the frozen outline). Setup passes at every corner, with +2.256 ns
  at ss.
- The 82 MHz revision: round 1 touched 97 standard cells (0.27% of the
  4% budget) with no flop added or removed, and its whole run passes 27
  checks, among them slack at every corner in both modes (+1.793 ns setup
  at ss, +0.050 ns hold at ff), equiv, frozen, clocks, drc, lvs and goals
  (period 12.195 ns, latency 14 cycles, cells touched). Its power and IR
  checks stopped because the workload ran at the base's period; with the
  workload at 12.195 ns, `--only power,ir` passes (runs/eco_82.rst).
- Shift-mode hold needs 115 delay cells, against 2,395 before: the shift
  SDC gives the functional D inputs of paths between the two clocks no hold
  check, and every scan link keeps its own (runs/frozen_outline.rst).
- The routed repair round (`make eco`) converges: on the database of 06:16
  it touched 489 cells and routed to 0 violations and 0 antenna faults in
  27 minutes (runs/routed_repair.rst).
- The second bench binds a checker to every SRAM, which catches the read
  select stuck on (mutant 101): 20 of 20 control mutants are caught. Review
  case C-2 has its bench run (`long_interval`).
- The project's own checks pass on the final database: `tests/fourstate.sh`,
  `tests/gate_activity.sh`, `tests/scan_shift.sh` and `make
  check-floorplan-final` (45.5% utilization), and `make check-floorplan`
  on the placed database with its tree (45.3%), each also shown failing on
  its bad input.

Open:

- Hold at ff, both modes: 4 endpoints miss by up to 0.020 ns (32 ps in
  all), scan links into `g_lane[0].detector`. The repair round timed the
  clock nets that it had just edited on estimates, and only a second round
  sees their routed wires. The first 82 MHz round repairs them.
- Slew at ss, both modes: 23 pins over 0.5 ns (worst 0.617 ns) on five
  long nets into SRAM pin buffers and a configuration decoder, 18 of the
  pins being the nets' own antenna diodes, and 11 of them on the 82 MHz
  database. The repair round's estimates read about half the extracted
  capacitance of such nets.
- `make handoff` and `make handoff-eco` built all 16 views of each
  database (not committed). `signoff run --release` was not run and release
  1.0 is not named, since neither database passes sign-off.

## Targets and results

Base figures come from the whole run on the final database of 07:40
(commit d2870e9), 82 MHz figures from the whole run on the first ECO
round's database (runs/eco_82.rst).

| target | specification | base, 79 MHz | 82 MHz revision |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2.000 | same netlist |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | 14 (goal) |
| line and branch coverage | 90% | 99.3% and 99.1% | same bench |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same bench |
| cells | about 25,400 planned, 51,000 at most | 25,371 after synthesis | 25,371 |
| die area | 6,070,000 to 6,075,000 um2 | 6,072,773 um2 (3,896.4 x 1,558.56 um) | unchanged |
| utilization | 46% within 1 point | 45.3% placed with the tree, 45.5% routed | 45.6% |
| setup at ss 1.60 V 100 C | no negative slack | +2.256 ns at 12.658 ns | +1.793 ns at 12.195 ns |
| hold, func and shift | no negative slack | -0.020 ns at ff, 4 endpoints (pending) | +0.050 ns at ff |
| port registers against the mean | 0.5 ns at ss | 0.403 ns | 0.399 ns |
| clock-pin slew at tt | 150 ps | 136 ps | 136 ps |
| slew at ss | 0.5 ns | 23 pins over, worst 0.617 ns (pending) | 11 pins over, worst 0.617 ns (pending) |
| static IR drop | 2.5% per rail | 0.68% (10.9 mV) | passes (`--only power,ir`) |
| routing, DRC and LVS | clean | clean (SRAMs as black boxes; density not checked) | clean (the same) |
| ECO cells touched | at most 4% of 35,337 | | 97 (36 added, 42 resized, 19 moved), 0.27% |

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
Icarus Verilog, KLayout, GNU patch, and the sky130A PDK with its SRAM macros under
`$PDK_ROOT`. Make `build/` a link to a folder of your own outside the checkout
before the first build, for example
`ln -s /var/cache/eldorado_bac/build build`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: RTL checks, the flow through the clock tree, the floorplan check, the early sign-off run and the own checks |
| `make synth`, `make floorplan`, `make place` | ORFS synthesis, then the project's stages through detailed placement |
| `make cts`, `make route` | clock tree with shift-mode hold repair, global and detailed routing |
| `make eco`, `make finish`, `make gds` | fill, sign-off's extraction, the routed repair round, the final database and the GDS |
| `make signoff` | every stage from a clean checkout, the whole sign-off runs of the base and the 82 MHz database, and the own checks |
| `make signoff-eco` | the 82 MHz constraints, the ECO rounds in `eco/`, the ECO database's GDS and its whole sign-off run |
| `make handoff`, `make handoff-eco` | GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, timing and IR reports of each database |
| `make check-floorplan`, `make check-floorplan-final` | utilization, outline, keep-outs, pin sides, macro orientation, scan, layers and cell rails |
| `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. It now runs the flow through the clock tree,
since the floorplan check reads the placed database with its tree; on
commit e2f586b, which stopped at placement, `.ci/run` took 53 minutes from
a clean checkout with an empty HOME. `make signoff` writes
`runs/signoff.csv`, the figures that the sign-off check `record` holds
later runs to.
