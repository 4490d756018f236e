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
and outline). The figures below come from commit e2f586b: the flow as
committed there, from the placement of 23:19 to the final database of 00:38,
and the whole run `signoff run signoff/eldorado_bac.toml --record` on it
(runs/final_signoff.rst). Every miss of that run is listed in
`signoff/pending` with its figure and cause.

Closed:

- `signoff run --only lock,design,bench,coverage,mutants` passes: ten bench
  runs, 99.3% of lines and 99.1% of branches, 30 of 30 drawn mutants and 19 of
  20 in control logic caught.
- `signoff run --early` on the placed database passes lock, constrained,
  exceptions, sdc and placement.
- In the whole run 22 checks pass: drc, lvs, routing (no marker, no short),
  antenna, ir, grid, macros, placement, parasitics, gatesim, size, structure,
  equiv, rtl, crossings, corners, power, sdc, constrained, exceptions, bench,
  coverage, mutants and goals; setup passes at every corner (+1.210 ns at ss).
- The project's own checks pass: `tests/fourstate.sh`, `tests/gate_activity.sh`,
  `tests/scan_shift.sh` and `make check-floorplan` (now with a rails target),
  each also shown failing on its bad input.

Open:

- Hold: 10 endpoints miss by up to 0.063 ns at ff and 3 at tt, in both
  modes, all scan links from lane 0's first median stage to line-buffer
  registers on another gated branch.
- Clocks: three port registers of the pixel clock lie beyond 0.5 ns of its
  mean at ss (`out_valid` 0.687 ns after it, two median registers on scan
  ports 0.63 ns before it), and 15 clock pins have more than 150 ps of
  slew at tt (330 ps at `out_sof`, which the port-skew repair hung on a
  clock trunk).
- Slew: 411 pins over 0.5 ns at ss and 14 at tt (electrical). Most lie on
  96 tied SRAM inputs that this run's gap feeds buffered through a gap, with
  their antenna diodes; `flow/gaps.tcl` leaves tied nets alone since the run,
  and that change has not been run. The routed repair stage that was to mend
  the rest (`make eco`) does not converge yet (runs/routed_repair.rst).
- The whole run's verdict was SIGNOFF FAIL: slack, clocks and electrical
  fail on the misses above, and routing, antenna, ir, lvs and slack also
  named pending rows of the first run that nothing failed any more. Those
  rows are removed, and each remaining miss is a row of `signoff/pending`.
- The 82 MHz ECO and the hand-off views (LEF, Liberty, SPEF).
- The cell count is 25,371 against the plan's 36,000 with `TAPS = 9`, the
  largest tap count (see the specification's Size section).
- One mutant in control logic survives: a read-port select of one SRAM stuck
  on, which no port shows; `tests/gate_activity.sh` catches it.
- Row intervals over 65,535 cycles (design review C-2) are not simulated.
- The shift-mode hold repair adds 2,395 delay cells on crossing paths, since
  the pixel tree's insertion delay exceeds the configuration tree's by about
  2 ns at ss; balancing the two trees would need far fewer.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| throughput | 2 pixels a cycle | 2.000 | bench `workload`, signoff bench check |
| latency beyond two row periods | at most 17 cycles, constant | 14 in every run | signoff bench check |
| line and branch coverage | 90% | 99.3% and 99.1% | signoff coverage check |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff mutants check |
| cells | about 36,000 | 25,371 after synthesis | `make synth` |
| utilization | 46% | 46.0% placed, 47.1% routed | `make check-floorplan`; `6_final` log (`report_design_area`) |
| aspect ratio | 2.5:1, long east-west | 3,844 x 1,537.6 um (2.500) | `make check-floorplan` |
| outline for 46% of the routed area | 2.5:1 | 3,896.4 x 1,558.56 um, 6.073 mm2 | specification, RTL freeze and outline |
| setup, 79 MHz, ss 1.60 V 100 C | no negative slack | +2.772 ns placed; +1.210 ns routed | `make place`; whole run |
| hold, func and shift | no negative slack | -0.063 ns ff, 10 endpoints | whole run, signoff/pending |
| port registers against the mean | 0.5 ns at ss | 0.687 ns, 3 of 67 | whole run, signoff/pending |
| clock-pin slew at tt | 150 ps | 330 ps, 15 of 4,260 pins | whole run, signoff/pending |
| static IR drop | 2.5% per rail | passes, 30 feed points a rail | whole run |
| routing, DRC and LVS | clean | routing, DRC and LVS clean (SRAMs as black boxes; density not checked) | whole run |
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
| `make cts`, `make route`, `make finish`, `make gds` | clock tree with shift-mode hold repair, routing, fill, the final database and the GDS |
| `make eco` | repair on the extracted routed database (not converging yet, not in the path to the final database) |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the own checks on the final database |
| `make check-floorplan` | utilization, outline, keep-outs, pin sides, macro orientation, scan, layers and cell rails |
| `tests/fourstate.sh`, `tests/gate_activity.sh`, `tests/scan_shift.sh` | the project's own checks |

The test command is `make ci`. From a clean checkout of commit e2f586b,
with an empty HOME, `.ci/run` passed in 53 minutes on 8 threads beside a
whole sign-off run (about 35 on an idle machine), most of it in global
placement. `make signoff` writes `runs/signoff.csv`, the figures that the
sign-off check `record` holds later runs to.
