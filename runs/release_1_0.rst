Release build: both databases from a clean checkout
====================================================

The build ran in a clean checkout (a worktree with an empty build folder,
on a newly installed machine of 15 cores) at 8 threads in every flow stage:

#. ``make signoff`` at commit 3dadead, which built every stage from
   synthesis to the final database and stopped at the GDS: the KLayout
   technology file needs the SRAM's run-time LEF, which no rule named
   (``No rule to make target
   'build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef'``). Its own
   checks on the final database ran and passed.
#. ``make signoff`` at commit 608148b, which names that LEF as a product
   of the views rule. It rebuilt no stage (the content stamps are
   unchanged), streamed both GDS files and ran the two whole runs and the
   own checks side by side.

The same commits had been built once before on another machine of the same
kind, at the same thread count; every round figure and every figure of the
base's whole run below came out the same in both builds.

Stage times (``build/flow/logs/times.txt``)::

  synth 46 s
  3_1_global_place 810 s
  3_2_scan_chains 15 s
  3_3_detail_place 62 s
  4_1_cts 210 s
  4_2_shift_hold 34 s
  5_1_global_route 349 s
  5_2_detail_route 1201 s
  6_1_fill 142 s
  6_2_eco 881 s
  6_3_eco 1070 s
  6_final 134 s

Repair rounds
-------------

The first round (``6_2_eco``) gave the same figures as the round on the
database of 06:16 (runs/routed_repair.rst): 489 cells touched, 33 clock
nets split, and on its own extraction +2.256 ns of setup at ss, hold
-0.020 ns at ff (4 endpoints, -0.032 ns in all) and 23 slew misses at ss.
The second round (``6_3_eco``, ``flow/eco_round_2.tcl``) then ran on
sign-off's parasitics of that result (``build/flow/logs/6_3_eco.log``)::

  [INFO RSZ-0037] Found 403 long wires.
  [INFO RSZ-0038] Inserted 421 buffers in 437 nets.
  [INFO RSZ-0059] Removed 2 buffers.
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco: the incremental global route left 1 nets without guides: net15120
  eco: 1 nets rebuilt and routed globally
  eco: 0 violations after detailed routing
  eco: every net of two pins or more has its wires
  eco figures: changes added 438 removed 2 resized 42 moved 0 diodes 46 cells 35337 touched 482 touched_percent 1.36 drc 0 antennas 0
  eco figures: after functional slow.setup_wns 2.159 ... fast.hold_wns 0.038 fast.hold_tns 0.000 slew 0 capacitance 0 fanout 0
  eco figures: after shift slow.setup_wns 16.474 ... fast.hold_wns 0.038 fast.hold_tns 0.000 slew 0 capacitance 0 fanout 0

The final database holds 35,773 standard cells without its SRAMs and
physical-only cells (35,337 + 438 - 2), the count that the ECO
configuration divides by.

Base: whole run
---------------

``make signoff-base``, that is ``signoff run signoff/eldorado_bac.toml
--record --out build/signoff_full -j 7``, with ``signoff/pending``
empty. Its lines, in the order of the configuration, without the
notes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        15 of 15 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 231 s
  PASS  mutants      2 of 2 items passed, 695 s
  PASS  gatesim      22 of 22 items passed, 629 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  equiv        6 of 6 items passed, 54 s
  PASS  rtl          6 of 6 items passed, 655 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  crossings    11 of 11 items passed, 175 s
  N/A   frozen       the configuration freezes nothing
  PASS  placement    4 of 4 items passed, 239 s
  PASS  macros       7 of 7 items passed, 441 s
  PASS  grid         7 of 7 items passed, 375 s
  PASS  routing      6 of 6 items passed, 552 s
  PASS  antenna      1 of 1 items passed, 223 s
  PASS  power        4 of 4 items passed, 517 s
  PASS  ir           2 of 2 items passed, 680 s
  PASS  drc          3 of 3 items passed, 2074 s
  PASS  lvs          10 of 10 items passed, 1081 s
  PASS  corners      12 of 12 items passed, 490 s
  PASS  parasitics   3 of 3 items passed, 489 s
  PASS  slack        42 of 42 items passed, 491 s
  PASS  clocks       16 of 16 items passed, 590 s
  PASS  electrical   19 of 19 items passed, 490 s
  PASS  sdc          21 of 21 items passed, 590 s
  PASS  constrained  19 of 19 items passed, 590 s
  PASS  exceptions   3 of 3 items passed, 590 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_pipeline_latency_cycles=14 bench_pixels_per_cycle=2 synth_cells=25363 die_area_um2=6.0728e+06 core_area_um2=5.9566e+06 cell_area_um2=3.8431e+05 wire_length_um=2.3548e+06 power_mw=82.967 period_ns=12.658 setup_slack_ns=2.0842 hold_slack_ns=0.038106 timed_endpoints=18741 exceptions=13 excepted_endpoints=1324 max_delays_ns=12.658 pipeline_latency_spread_cycles=0
  SIGNOFF PASS eldorado_bac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drc and lvs checks note that the SRAMs are black boxes, not checked
inside, and drc that density was not checked.

Items of the run (report.json)::

  slew/func/ss_100C_1v60: 0 pins over; worst linebuf/g_macro[5].line_sram/macro/addr1[8] 0.09099 ns (at most 0.5)
  port_skew/func/ss_100C_1v60/pix_clk: 0.40455 ns (at most 0.5), out_data[2]$_DFF_PN0_/CLK at 4.871, mean 4.466; 0 of 67 port registers over
  port_skew/func/ss_100C_1v60/cfg_clk: 0.26333 ns (at most 1.5), regs/request_data[3]$_DFF_P_/CLK at 2.01, mean 2.274; 0 of 39 port registers over
  slew/func/tt_025C_1v80: 136.2 ps (at most 150), linebuf/virtual_wait[3]$_DFFE_PN0P_/CLK; 0 of 4260 pins over
  drop/VDD: 0.6585 % (at most 2.5), 10.5 mV at linebuf/g_macro[2].line_sram/macro (1878.41, 261.73)
  drop/VSS: 0.68106 % (at most 2.5), 10.9 mV at clkbuf_1_1__f_linebuf/window_clk (2279.3, 924.8)
  total: 82.97 mW on the run test=workload, mode func, corner ss_100C_1v60

Worst paths (``timing/func/*/setup.rpt`` and ``hold.rpt`` of the run)::

  ss, setup
  Startpoint: scan_in[0] (input port clocked by pix_clk)
  Endpoint: regs/staging_coef[11][5]$_SDFFCE_PN0P_
                                         10.0093   data arrival time
                                         12.0935   data required time
                                          2.0842   slack (MET)
  ff, hold
  Startpoint: resampler/valid_stage[3]$_DFF_PN0_
  Endpoint: resampler/gate[5].stage_gate/gate_cell
                                          1.8440   data arrival time
                                          1.8059   data required time
                                          0.0381   slack (MET)

The project's own checks on this database passed in the same ``make
signoff``: ``make check-floorplan-final`` (45.7% utilization, 8 of 8
targets), ``tests/fourstate.sh``, ``tests/gate_activity.sh`` and
``tests/scan_shift.sh build/flow/6_final.odb`` (83 s), each also failing
on its bad case as it must.

==================================  ==================  ==================
Figure                              database of 07:40   release build
==================================  ==================  ==================
utilization, routed                 45.5%               45.7%
setup WNS at ss                     +2.256 ns           +2.084 ns
hold WNS at ff                      -0.020 ns, 4        +0.038 ns
hold WNS at tt                      +0.015 ns           +0.089 ns
port registers, pix_clk at ss       0.403 ns            0.405 ns
clock-pin slew at tt                136 ps              136 ps
slew misses at ss                   23                  0
static IR drop, worse rail          0.68% (10.9 mV)     0.68% (10.9 mV)
power, workload at ss               82.5 mW             83.0 mW
cell area                           375,735 um2         384,307 um2
checks passed                       27                  29
==================================  ==================  ==================


82 MHz: whole run
-----------------

``make signoff-eco``, that is ``signoff run signoff/eldorado_bac_eco.toml
--record --out build/signoff_eco -j 7``, on ``build/eco/eldorado_bac_82.odb``,
which is a copy of the base's final database, since the ECO runs no round
(runs/eco_82.rst). Its lines, without the notes::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        15 of 15 items passed, 223 s
  PASS  coverage     3 of 3 items passed, 257 s
  PASS  mutants      2 of 2 items passed, 766 s
  PASS  gatesim      22 of 22 items passed, 740 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  equiv        6 of 6 items passed, 55 s
  PASS  rtl          6 of 6 items passed, 690 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  crossings    11 of 11 items passed, 168 s
  ERROR frozen       0 of 1 items passed, 18 s
          error run: frozen.start is the final layout itself
  PASS  placement    4 of 4 items passed, 250 s
  PASS  macros       7 of 7 items passed, 563 s
  PASS  grid         7 of 7 items passed, 371 s
  PASS  routing      6 of 6 items passed, 534 s
  PASS  antenna      1 of 1 items passed, 262 s
  PASS  power        4 of 4 items passed, 465 s
  PASS  ir           2 of 2 items passed, 689 s
  PASS  drc          3 of 3 items passed, 1911 s
  PASS  lvs          10 of 10 items passed, 1052 s
  PASS  corners      12 of 12 items passed, 520 s
  PASS  parasitics   3 of 3 items passed, 519 s
  PASS  slack        42 of 42 items passed, 520 s
  PASS  clocks       16 of 16 items passed, 626 s
  PASS  electrical   19 of 19 items passed, 518 s
  PASS  sdc          21 of 21 items passed, 626 s
  PASS  constrained  19 of 19 items passed, 626 s
  PASS  exceptions   3 of 3 items passed, 626 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  ERROR goals        8 of 9 items passed, 0 s
          error eco_touched_pct: this run measured no figure cells_added; it has all_levels_cells, ...
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_pipeline_latency_cycles=14 bench_pixels_per_cycle=2 synth_cells=25363 die_area_um2=6.0728e+06 core_area_um2=5.9566e+06 cell_area_um2=3.8431e+05 wire_length_um=2.3548e+06 power_mw=84.499 period_ns=12.195 setup_slack_ns=1.6212 hold_slack_ns=0.038106 timed_endpoints=18741 exceptions=13 excepted_endpoints=1324 max_delays_ns=12.195 pipeline_latency_spread_cycles=0
  SIGNOFF FAIL eldorado_bac_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record

Every check that judges the database passes at 82 MHz: slack at every
corner in both modes (+1.621 ns setup at ss, +0.038 ns hold at ff),
electrical, clocks, power (84.5 mW on the workload at 12.195 ns), IR (0.70%
on VSS, 11.2 mV), equiv, drc, lvs and the goals of period and latency. The
frozen check refuses to compare the ECO database with the base's, because
the two are the same layout, and the change-budget goal then has no
figures. Both are rows of ``signoff/pending`` whose reason starts with
'tool:'. ``tests/eco_touched.sh``, which lists the standard cells of both
databases and counts the changes by the rule of the specification, stands
in::

  cell_list: 498038 instances of build/flow/6_final.odb in build/checks/eco_touched/start.txt
  cell_list: 498038 instances of build/eco/eldorado_bac_82.odb in build/checks/eco_touched/final.txt
  eco_touched: 35773 standard cells at the start, added 0 removed 0 resized 0 moved 0, touched 0 (0.00%, at most 4.0%)
  eco_touched: PASS, no flop, latch or clock gate added or removed, 8 SRAMs unchanged
    eco_touched: 35773 standard cells at the start, added 0 removed 1 resized 1500 moved 0, touched 1501 (4.20%, at most 4.0%)
    eco_touched: FAIL sequential cells added 0 removed 1, first blend/gate\[1\].stage_gate/gate_cell
    eco_touched: FAIL 1501 cells touched, over 4.0% of 35773
  eco_touched: tests/cases/eco_bad_changes.py fails as it must

On the second repair round's own input and output (``tests/eco_touched.sh
build/flow/6_2_eco.odb build/flow/6_3_eco.odb``) the script counts added
438, removed 2, resized 42 and moved 0 of 35,337, the round's own figures.
The whole run was not repeated with the two rows listed. ``signoff run
signoff/eldorado_bac_eco.toml --only frozen,goals`` with the list reads
``open: frozen`` and marks ``eco_touched_pct`` open.

Worst paths at 12.195 ns::

  ss, setup
  Startpoint: scan_in[0] (input port clocked by pix_clk)
  Endpoint: regs/staging_coef[11][5]$_SDFFCE_PN0P_
                                         10.0093   data arrival time
                                         11.6305   data required time
                                          1.6212   slack (MET)
  ff, hold
  Startpoint: resampler/valid_stage[3]$_DFF_PN0_
  Endpoint: resampler/gate[5].stage_gate/gate_cell
                                          1.8440   data arrival time
                                          1.8059   data required time
                                          0.0381   slack (MET)

Hand-off views
--------------

``make -j3 handoff`` on the same build wrote all 16 views of each database
under ``build/handoff/eldorado_bac/`` and ``build/handoff/eldorado_bac_82/``
(``handoff: 16 views in ...`` for both), one corner a session for each
extraction, timing model and timing report; every session took 13 to 26 s,
the IR report 112 s. None of them is committed. The GDS, netlist, LEF and
the three timing models of the two revisions are the same files, since the
model's arcs do not depend on the period. Excerpts::

  eldorado_bac/eldorado_bac_func_ss_100C_1v60.timing.rpt      worst slack max 2.087  min 0.274
  eldorado_bac/eldorado_bac_func_ff_n40C_1v95.timing.rpt      worst slack max 4.792  min 0.038
  eldorado_bac/eldorado_bac_shift_ss_100C_1v60.timing.rpt     worst slack max 16.474 min 0.274
  eldorado_bac/eldorado_bac_shift_ff_n40C_1v95.timing.rpt     worst slack max 18.463 min 0.038
  eldorado_bac_82/eldorado_bac_func_ss_100C_1v60.timing.rpt   worst slack max 1.624  min 0.274
  eldorado_bac_82/eldorado_bac_func_ff_n40C_1v95.timing.rpt   worst slack max 4.560  min 0.038
  eldorado_bac_82/eldorado_bac_func.sdc                       create_clock -name pix_clk -period 12.1950 [get_ports {pix_clk}]

  eldorado_bac static IR drop at ss_100C_1v60, 1.60 V, from build/flow/6_final.odb
  Vectorless, input activity 0.1. The solve counts the 8 SRAMs at 5.0 mW each in place of their Liberty power (Macro below).
  Net              : VDD
  Worstcase IR drop: 1.37e-02 V
  Percentage drop  : 0.85 %
  Net              : VSS
  Worstcase IR drop: 1.45e-02 V
  Percentage drop  : 0.90 %

The hand-off timing reports read the flow's own extraction (OpenRCX with
the kit's rules) and agree with sign-off's slack within 3 ps. The hand-off
IR report is vectorless at an input activity of 0.1, so it reads more drop
than sign-off's run on the bench's workload (0.68%); both are estimates.


Release runs
------------

``make release`` at commit e023e87, which holds the figures of both whole
runs in ``runs/signoff.csv`` and the two 'tool:' rows in
``signoff/pending``, ran both configurations with ``--release`` side by
side on the same build. Base, ``build/release_base``::

  PASS  drc          3 of 3 items passed, 1960 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS eldorado_bac: 30 passed; not applicable: frozen, rebuilt, levels, faults

82 MHz, ``build/release_eco``::

  ERROR frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself [open: tool: frozen stops with ...]
  ERROR goals        8 of 9 items passed, 0 s
          error eco_touched_pct: this run measured no figure cells_added; ... [open: tool: the goal's figures come from the frozen check, ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL eldorado_bac_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
  release: base exit 0, 82 MHz exit 1

Every other check of both release runs passed, coverage and mutants among
them on the design's own bench alone (lines 99.3%, branches 99.1%, all
mutants 96.7%, control mutants 95.0%). A release run counts open rows as
failures, so the 82 MHz revision is released as not signed off.
