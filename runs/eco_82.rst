82 MHz timing ECO
=================

Release build: no round
-----------------------

The base's final database of the release build (runs/release_1_0.rst)
meets the 82 MHz period at every corner in both modes as it stands, so the
ECO runs no round: ``ECO_ROUNDS`` is empty in ``flow/eco_release.mk``, and
``build/eco/eldorado_bac_82.odb`` is a copy of ``build/flow/6_final.odb``.
The 82 MHz revision is the base's layout and netlist under the 82 MHz
functional SDC (``eco/eldorado_bac_82_sdc.patch``), and the base RTL,
scripts and SDC are unchanged.

The whole run of ``signoff/eldorado_bac_eco.toml`` on that copy
(runs/release_1_0.rst) passes every check that judges the database at
12.195 ns, at every corner in both modes:

==============================  ===============  ===============
Figure, whole run               base, 79 MHz     ECO database, 82 MHz
==============================  ===============  ===============
period                          12.658 ns        12.195 ns
setup WNS at ss / tt / ff       +2.084 / +4.433  +1.621 / +4.202
                                / +4.791 ns      / +4.559 ns
hold WNS at ff / tt             +0.038 / +0.089  +0.038 / +0.089
port registers, pix_clk at ss   0.405 ns         0.405 ns
clock-pin slew at tt            136 ps           136 ps
slew misses at ss               0                0
power, workload at ss           83.0 mW          84.5 mW
static IR drop, worse rail      0.68% (10.9 mV)  0.70% (11.2 mV)
latency                         14 cycles        14 cycles
cells touched                                    0 of 35,773
checks passed                   29               28
==============================  ===============  ===============

The ECO run fails only two checks, and neither on a figure of the
database. The frozen check stops with ``frozen.start is the final layout
itself``, since the ECO database is the base's own, and the goal on the
cells touched has no figures without it. Both stand in
``signoff/pending`` as 'tool:' rows, and ``tests/eco_touched.sh`` counts
the changes in their place: 0 added, 0 removed, 0 resized and 0 moved of
35,773 standard cells, with no flop, latch or clock gate changed and the
eight SRAMs in place. The script fails as it must on a cell list with one
sequential cell (a clock gate) removed and 1,500 cells resized. The
touched count of the release is therefore 0 in all, from 0 rounds.

With ``scan_en`` and ``scan_mode`` left free, as the flow times them, the
final database reads +0.375 ns of setup at ss at 79 MHz
(``build/flow/logs/6_final.log``), on a path into a scan enable pin. At
12.195 ns that path would miss by about 0.09 ns, but no mode runs it: the
functional mode holds both scan controls at 0, and the shift mode runs at
25 MHz.

Round 1 on this base
~~~~~~~~~~~~~~~~~~~~

``make build/eco/round_1/eldorado_bac_82.odb`` (round 1 alone, as
``ECO_ROUNDS=1`` would run it) was run on the release base after the
release runs, on sign-off's parasitics of the base. It stopped inside
``repair_timing`` (``build/eco/round_1/round.log``)::

  eco figures: before functional slow.setup_wns 1.692 ... fast.setup_wns 4.559 ... fast.hold_wns 0.038 fast.hold_tns 0.000 slew 0 capacitance 0 fanout 0
  timing: eldorado_bac_82_before free slow setup WNS -0.088 ns TNS -0.088 ns, hold WNS 0.241 ns
  [INFO RSZ-0034] Found 47 slew violations.
  [INFO RSZ-0038] Inserted 9 buffers in 35 nets.
  eco: repair_design pass 1 left 0 0 0 slew, capacitance and fanout violations
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.088 |      -44.9 |       -0.1 |      1 | linebuf/g_macro\[4\].line_sram/write_gate/gate_cell/SCE
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round times the flow's SDC, in which ``scan_en`` is left free, so it
takes the scan enable pin of an SRAM write clock gate as a setup miss at
12.195 ns. No sign-off mode has that path: the functional mode holds the
scan controls at 0, and the shift mode runs at 25 MHz. The incremental
global route then stops with GRT-0703, and the round with it; the pin was
not traced. Since the base passes without it, the
round is not in the path to the ECO database. The stop stays a listed
weakness of ``eco/round_1.tcl``: a round that the 82 MHz run called for on
this base would need the scan controls held in its repair and the GRT-0703
stop found first.

Round 1 on the database of 07:40
--------------------------------

The base's final database of 07:40 meets the 82 MHz pixel period with
room: at 12.195 ns the round's own figures on sign-off's parasitics of the
base give +1.793 ns of setup at ss and +4.560 ns at ff. What the 82 MHz run
still calls for is the base's hold miss at ff (-0.020 ns, four endpoints,
the same at either period) and the slew misses at ss. Round 1
(``eco/round_1.tcl``) runs the base flow's routed repair round on that
database with the 82 MHz functional constraints, sign-off's parasitics of
the base and the clock tree left as it is::

  eco figures: before functional slow.setup_wns 1.793 ... fast.hold_wns -0.020 fast.hold_tns -0.032 slew 23
  eco: repair_design pass 1 left 11 0 0 slew, capacitance and fanout violations
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco: wires of 177 nets dropped
  eco: 0 violations after detailed routing
  eco figures: changes added 36 removed 0 resized 42 moved 0 diodes 3 cells 35337 touched 78 touched_percent 0.22 drc 0 antennas 0
  eco figures: after functional slow.setup_wns 1.793 ... fast.hold_wns 0.050 fast.hold_tns 0.000 slew 11
  eco: round took 1551 s

The round added 36 cells (17 hold buffers among them) and resized 42, and
moved none; 3 antenna diodes came with the route. No flop was added or
removed. Equivalence with the base's netlist and the ``[frozen]`` check
(ports, logic, pins, pin order, outline, met5 and via4) are part of the
whole run of ``signoff/eldorado_bac_eco.toml`` on the round's database.

The first whole run stopped its power and IR checks because the workload
ran the pixel clock at the base's period. The ECO configuration now runs
the workload at ``+period_ns=12.195``, and ``signoff run
signoff/eldorado_bac_eco.toml --only power,ir`` then passed (84.06 mW, IR
within limits).

Whole run
---------

``signoff run signoff/eldorado_bac_eco.toml --record --out build/signoff_eco
-j 8`` on the round's database, before the workload's period was set. Its
lines, without the notes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    7 of 7 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 68 s
  PASS  bench        15 of 15 items passed, 232 s
  PASS  crossings    11 of 11 items passed, 250 s
  PASS  grid         7 of 7 items passed, 424 s
  PASS  antenna      1 of 1 items passed, 452 s
  PASS  placement    4 of 4 items passed, 458 s
  PASS  coverage     3 of 3 items passed, 562 s
  PASS  frozen       7 of 7 items passed, 564 s
  PASS  parasitics   3 of 3 items passed, 593 s
  FAIL  electrical   17 of 19 items passed, 594 s
  PASS  slack        42 of 42 items passed, 596 s
  PASS  corners      12 of 12 items passed, 597 s
  FAIL  power        3 of 4 items passed, 604 s
  ERROR ir           0 of 1 items passed, 604 s
  PASS  routing      6 of 6 items passed, 723 s
  PASS  macros       7 of 7 items passed, 730 s
  PASS  constrained  19 of 19 items passed, 743 s
  PASS  clocks       16 of 16 items passed, 757 s
  PASS  exceptions   3 of 3 items passed, 767 s
  PASS  sdc          21 of 21 items passed, 773 s
  PASS  gatesim      22 of 22 items passed, 774 s
  PASS  mutants      2 of 2 items passed, 848 s
  PASS  rtl          6 of 6 items passed, 942 s
  PASS  lvs          10 of 10 items passed, 1497 s
  PASS  drc          3 of 3 items passed, 2493 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_pipeline_latency_cycles=14 bench_pixels_per_cycle=2 
  synth_cells=25363 die_area_um2=6.0728e+06 core_area_um2=5.9566e+06 
  cell_area_um2=3.7639e+05 wire_length_um=2.344e+06 period_ns=12.195 
  setup_slack_ns=1.7931 hold_slack_ns=0.050256 timed_endpoints=18741 
  exceptions=13 excepted_endpoints=1324 max_delays_ns=12.195 
  pipeline_latency_spread_cycles=0 eco_touched_pct=0.2745
  SIGNOFF FAIL eldorado_bac_eco (not signed off): 27 passed; failed: power, ir, electrical; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` check found no change to ports, logic, pins, pin order,
outline, met5 or via4, and counted 36 cells added, 0 removed, 42 resized
and 19 moved: 97 of the base's 35,337 standard cells, 0.27% against the
4% budget (the round's own count of moves, 0, leaves out the neighbours
that legalization shifted). Besides power and IR, which the workload's
period stopped, the run failed only slew at ss::

  fail slew/func/ss_100C_1v60: 11 pins over; worst sram4_addr0_6_pin_buffer/A 0.6172 ns (at most 0.5), ANTENNA_1592/DIODE 0.6172 ns (at most 0.5)

These are the base's long nets into the pin buffers of ``g_macro[4]`` and
``g_macro[5]``, which the round's estimates did not see as over the
limit. They are rows of ``signoff/pending``.

==============================  ===============  ===============
Figure, whole run               base, 79 MHz     round 1, 82 MHz
==============================  ===============  ===============
period                          12.658 ns        12.195 ns
setup WNS at ss                 +2.256 ns        +1.793 ns
hold WNS at ff / tt             -0.020 / +0.015  +0.050 / +0.109
port registers, pix_clk at ss   0.403 ns         0.399 ns
clock-pin slew at tt            136 ps           136 ps
slew misses at ss               23               11
utilization                     45.5%            45.6%
checks passed                   27               27
==============================  ===============  ===============

Not run: a second round for the 11 slew misses, and ``signoff run
--release`` on either configuration.
