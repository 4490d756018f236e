82 MHz timing ECO
=================

This record is of the base of releases 1.0 to 1.3, with the 16-bit
row-period counter. Round 1 on the present base is in
runs/release_1_4.rst.

Release 1.1: round 1 on the released base
------------------------------------------

The 82 MHz database is the output of round 1 (``eco/round_1.tcl``, run by
``eco/round.tcl``) on the released base's final database, with sign-off's
parasitics of it (``build/eco/base_signoff``) and the 82 MHz functional
constraints. ``ECO_ROUNDS`` is 1 by default, so ``make signoff``, ``make
signoff-eco`` and ``make release`` build it. Two faults of the round as
release 1.0 shipped it were fixed first.

What the round repairs
~~~~~~~~~~~~~~~~~~~~~~

The round timed the flow's SDC, in which the flow leaves ``scan_en`` and
``scan_mode`` free, and took a path into the scan enable of an SRAM write
clock gate for a setup miss at 12.195 ns (-0.088 ns). No sign-off mode
times that path. The functional repair (``eco/repair.tcl``) now holds both
controls at 0, as the ``func`` mode does; the shift-mode hold repair
(``flow/eco_shift.tcl``) times the shift constraints at 25 MHz. With the
controls held, the base has +1.692 ns of setup at ss in the round's
reading, and repair_timing finds no setup violation.

GRT-0703
~~~~~~~~

The old round was run again with the controls free, under gdb with
breakpoints in the global router. The stop comes from the first move of
the setup repair, which removes the buffer ``place12645`` (``buf_4``) between
the scan-enable net ``net13956`` and ``net12645``::

  gdb: removeBuffer place12645
  gdb: connectRouting net1 net13956 net2 net12645
  #0  grt::GlobalRouter::connectRouting(odb::dbNet*, odb::dbNet*) ()
  #1  grt::GlobalRouter::mergeNetsRouting(odb::dbNet*, odb::dbNet*) ()
  #2  odb::dbNet::mergeNet(odb::dbNet*) ()
  #3  rsz::UnbufferMove::removeBuffer(sta::Instance*) ()
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With the incremental global route open, which the round opened for the
whole repair, removing a buffer makes the router join the routes of its
input and output nets at the buffer's pins. Neither net had been edited in
the session, and both have guides over their pins. The buffer's input pin
lies in gcell column 203 and its output pin in column 204 (gcells of
6.9 um), and the router finds no segment that joins the two. A session
that opens the incremental route on the base and removes one buffer at a
time (``remove_buffers``) shows the same rule on ten buffers: the three whose
pins lie in two gcells (``place12645``, ``linebuf/wire13319``,
``resampler/place9465``) stop with GRT-0703, and the seven whose pins lie
in one gcell are removed.

The functional repair therefore keeps no incremental route open while the
resizer edits; its estimates come from placement for every edited net
either way. After legalization it finds the nets whose pins changed, drops
their wires, and routes them globally, each rebuilt as a new net with the
same name, pins and rule, which the incremental route takes as a net to
route (as ``eco_route_unguided`` does in the base flow). With the controls
left free, the same repair now removes ``place12645`` and goes on::

  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0059] Removed 1 buffers.
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  eco: 76 nets changed, their wires dropped
  eco: 76 nets routed globally

No repair was dropped: the move sequence is repair_timing's own
(``UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove``).

Margins
~~~~~~~

The margins are set in ``eco/round_1.tcl`` and printed by the round:

=============== ========= ===================================================
margin          value     derived from
=============== ========= ===================================================
setup           0.10 ns   the round reads +1.692 ns at ss on the released
                          base, sign-off +1.621 ns, on the same parasitics
hold            0.05 ns   rounds that left the tree alone read their target
                          at sign-off within 1 ps (database of 07:40: round
                          +0.050 ns, sign-off +0.0503 ns)
slew            20%       estimates read a 705 um net at 0.263 ns, the
                          extraction 0.617 ns (runs/routed_repair.rst)
capacitance     10%       with wires held to 500 um; the base's second round
                          at these settings left no miss at sign-off
=============== ========= ===================================================

Round 1
~~~~~~~

Round 1 as ``make signoff`` ran it in the release 1.1 build
(runs/release_1_1.rst), 576 s at 8 threads (``build/eco/round_1/round.log``)::

  eco: scan_en and scan_mode held at 0
  eco: margins setup 0.10 ns, hold 0.05 ns, slew 20%, capacitance 10%, wires 500 um
  [INFO RSZ-0034] Found 47 slew violations.
  [INFO RSZ-0037] Found 49 long wires.
  [INFO RSZ-0039] Resized 12 instances.
  [INFO RSZ-0038] Inserted 58 buffers in 83 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 8 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8 hold buffers.
  eco: 171 nets changed, their wires dropped
  eco: 171 nets routed globally
  [INFO RSZ-0033] No hold violations found.
  eco: 0 violations after detailed routing
  eco figures: after functional slow.setup_wns 1.570 ... fast.hold_wns 0.049 fast.hold_tns 0.000 slew 0 capacitance 0 fanout 0
  eco figures: touched start 35773 added 66 removed 0 resized 12 moved 6 touched 84 touched_percent 0.23 flops_added 0 flops_removed 0

The slew violations are pins within 20% of the 0.5 ns limit, and the long
wires are nets over 500 um; no pin was over the limit itself. The 8 hold
endpoints had less than 0.05 ns at ff. The shift mode needed nothing. The
route placed 4 antenna diodes, which the budget does not count. The round's
own count of moves (6) takes every cell of the base whose place changed,
resized or not, as the frozen check does.

Whole run
~~~~~~~~~

``make signoff-eco`` in the same build, that is ``signoff run
signoff/eldorado_bac_eco.toml --record --out build/signoff_eco -j 7`` on the
round's output, with ``signoff/pending`` empty (items from
``build/signoff_eco/report.json``)::

  PASS  equiv        6 of 6 items passed, 29 s
  PASS  frozen       7 of 7 items passed, 170 s
  PASS  electrical   19 of 19 items passed, 276 s
  PASS  slack        42 of 42 items passed, 279 s
  PASS  clocks       16 of 16 items passed, 345 s
  PASS  ir           2 of 2 items passed, 457 s
  PASS  drc          3 of 3 items passed, 1201 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS eldorado_bac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

  frozen: ports, logic, pins, pin_order, outline, layer/met5, layer/via4: 0 changes
  frozen figures: cells_added 66, cells_removed 0, cells_resized 12, cells_moved 6, nets_rerouted 251
  eco_touched_pct: 0.23481 (at most 4)
  setup/func/ss_100C_1v60: 1.4918 ns (at least 0), scan_in[0] to regs/staging_coef[11][5]$_SDFFCE_PN0P_/SCD
  hold/func/ff_n40C_1v95: 0.05001 ns (at least 0), regs/hf_shift[0]$_DFFE_PN0P_/Q to g_lane[0].detector/gi_shift_held...
  equiv: 4275 of 4275 registers' next states proved equal to the synthesised netlist

The frozen check's figures are the round's own: 66 added, 12 resized and
6 moved, the 6 being resized cells that legalization shifted, so 84
touched of 35,773 (0.23%). The equiv check proves every register, so no
flop was added or removed, and the latency goals read 14 cycles. The
round costs 0.129 ns of setup at ss on the worst path, a scan input port
path whose net it buffered for slew; the round's own extraction reads 78
ps more than sign-off there, within its setup margin.

=================================  ===============  ===============  ===============
Figure, whole run                  base, 79 MHz     base at 82 MHz   round 1, 82 MHz
=================================  ===============  ===============  ===============
period                             12.658 ns        12.195 ns        12.195 ns
setup WNS at ss / tt / ff          +2.084 / +4.433  +1.621 / +4.202  +1.492 / +4.202
                                   / +4.791 ns      / +4.559 ns      / +4.560 ns
hold WNS at ff / tt                +0.038 / +0.089  +0.038 / +0.089  +0.050 / +0.087
port registers, pix_clk at ss      0.405 ns         0.405 ns         0.406 ns
clock-pin slew at tt               136 ps           136 ps           136 ps
slew misses at ss                  0                0                0
power, workload at ss              83.0 mW          84.5 mW          84.5 mW
static IR drop, worse rail         0.68% (10.9 mV)  0.70% (11.2 mV)  0.70% (11.2 mV)
cell area                          384,307 um2      384,307 um2      385,226 um2
cells touched                                       0                84 (0.23%)
verdict                            SIGNOFF PASS     SIGNOFF FAIL     SIGNOFF PASS
=================================  ===============  ===============  ===============

The middle column is release 1.0's copy of the base (section below).
Not run: a second round, since the first leaves no miss at sign-off.

Release 1.0: no round
---------------------

This section and those below it are superseded by round 1 above. The
stand-in script ``tests/eco_touched.sh`` that they name was removed in
release 1.1, since the frozen check now gives the figures.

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
