Final database and the whole sign-off run
=========================================

Commit e2f586b, from the placement of 23:19 (die 3,844 x 1,537.6 um) to the
final database of 00:38: the clock tree with 352 SRAM input pin buffers, the
shift-mode hold repair (2,395 delay cells), global route with 190 gap feeds
and no route guide over a macro interior, detailed route to 0 violations in
six rounds and two antenna repair rounds, and filler cells. The finish
stage extracted it with the kit's maximum rules for the slow corner and its
minimum rules for the fast one::

  timing: 6_final functional slow setup WNS 1.209 ns TNS 0.000 ns, hold WNS 0.074 ns
  timing: 6_final functional fast setup WNS 4.971 ns TNS 0.000 ns, hold WNS -0.062 ns
  timing: 6_final 411 slew, 0 capacitance, 0 fanout violations
  port skew: pix_clk slow, 67 port registers, farthest 0.687 ns from the mean, 3 over the limit
  Design area 2731264 um^2 47% utilization.

The routed repair stage was not used (runs/routed_repair.rst). The GDS was
streamed by KLayout from the DEF with the kit's cell and SRAM layouts. The
whole run was ``signoff run signoff/eldorado_bac.toml --record --out
build/signoff_full -j 12``.

Its own lines, without the notes. The lines "nothing fails under the
pending row ... remove the row" are rows of the first run's misses that this
run no longer has; they are removed from ``signoff/pending``::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  crossings    11 of 11 items passed, 160 s
  PASS  bench        14 of 14 items passed, 167 s
  FAIL  antenna      1 of 2 items passed, 239 s
          fail pending/nets: nothing fails under the pending row eldorado_bac:antenna:nets: remove the row
  PASS  coverage     3 of 3 items passed, 364 s
  PASS  gatesim      20 of 20 items passed, 372 s
  PASS  grid         7 of 7 items passed, 401 s
  PASS  macros       7 of 7 items passed, 414 s
  PASS  placement    4 of 4 items passed, 442 s
  PASS  parasitics   3 of 3 items passed, 470 s
  OPEN  electrical   15 of 19 items passed, 471 s
          fail slew/func/ss_100C_1v60: 411 pins over; worst ANTENNA_1278/DIODE 0.9126 ns (at most 0.5), ANTENNA_1276/DIODE 0.9126 ns (at most 0.5) [open: 1209 pins over 0.5 ns, worst 0.918 ns at scan_lockup_1/GATE_N; clock-tree trunks, delay-buffer chains and scan_en branches]
          fail slew/func/tt_025C_1v80: 14 pins over; worst ANTENNA_1278/DIODE 0.5256 ns (at most 0.5), ANTENNA_1276/DIODE 0.5256 ns (at most 0.5) [open: 47 pins over 0.5 ns, worst 0.609 ns at scan_lockup_1/GATE_N]
          fail slew/shift/ss_100C_1v60: 411 pins over; worst ANTENNA_1278/DIODE 0.9126 ns (at most 0.5), ANTENNA_1276/DIODE 0.9126 ns (at most 0.5) [open: 1209 pins over 0.5 ns, worst 0.918 ns at scan_lockup_1/GATE_N]
          fail slew/shift/tt_025C_1v80: 14 pins over; worst ANTENNA_1278/DIODE 0.5256 ns (at most 0.5), ANTENNA_1276/DIODE 0.5256 ns (at most 0.5) [open: 47 pins over 0.5 ns, worst 0.609 ns at scan_lockup_1/GATE_N]
  PASS  mutants      2 of 2 items passed, 491 s
  FAIL  slack        38 of 46 items passed, 491 s
          fail hold/func/tt_025C_1v80: -0.043565 ns (at least 0), g_lane[0].median/stage[1].word_q[31]$_DFF_P_/Q to linebuf/window[101]$_DFF_P_/SCD; 3 of 8907 endpoints miss, by 0.08059 ns in all
          fail hold/func/ff_n40C_1v95: -0.06278 ns (at least 0), g_lane[0].median/stage[1].word_q[31]$_DFF_P_/Q to linebuf/window[101]$_DFF_P_/SCD; 10 of 8907 endpoints miss, by 0.267 ns in all
          fail pending/hold/shift/ss_100C_1v60: nothing fails under the pending row eldorado_bac:slack:hold/shift/ss_100C_1v60: remove the row
          fail pending/removal/shift/ss_100C_1v60: nothing fails under the pending row eldorado_bac:slack:removal/shift/ss_100C_1v60: remove the row
          fail pending/removal/shift/tt_025C_1v80: nothing fails under the pending row eldorado_bac:slack:removal/shift/tt_025C_1v80: remove the row
          fail pending/removal/shift/ff_n40C_1v95: nothing fails under the pending row eldorado_bac:slack:removal/shift/ff_n40C_1v95: remove the row
          fail hold/shift/tt_025C_1v80: -0.043565 ns (at least 0), g_lane[0].median/stage[1].word_q[31]$_DFF_P_/Q to linebuf/window[101]$_DFF_P_/SCD; 3 of 8913 endpoints miss, by 0.08059 ns in all [open: -0.599 ns, 407 of 8913 endpoints; crossing paths between the two trees in shift mode]
          fail hold/shift/ff_n40C_1v95: -0.06278 ns (at least 0), g_lane[0].median/stage[1].word_q[31]$_DFF_P_/Q to linebuf/window[101]$_DFF_P_/SCD; 10 of 8913 endpoints miss, by 0.267 ns in all [open: -0.420 ns, 410 of 8913 endpoints; crossing paths between the two trees in shift mode]
  PASS  corners      12 of 12 items passed, 497 s
  PASS  power        4 of 4 items passed, 529 s
  PASS  exceptions   3 of 3 items passed, 590 s
  PASS  constrained  19 of 19 items passed, 590 s
  FAIL  clocks       13 of 16 items passed, 590 s
          fail port_skew/func/ss_100C_1v60/pix_clk: 0.68723 ns (at most 0.5), out_valid$_DFF_PN0_/CLK at 4.929, mean 4.242; 3 of 67 port registers over
          fail slew/func/tt_025C_1v80: 330.05 ps (at most 150), out_sof$_DFF_PN0_/CLK; 15 of 4260 pins over [open: 608.72 ps against 150 ps at scan_lockup_1/GATE_N, 14 of 4260 clock pins over]
          fail slew/shift/tt_025C_1v80: 330.05 ps (at most 150), out_sof$_DFF_PN0_/CLK; 15 of 4260 pins over [open: 608.72 ps against 150 ps at scan_lockup_1/GATE_N, 14 of 4260 clock pins over]
  PASS  sdc          21 of 21 items passed, 592 s
  FAIL  routing      6 of 8 items passed, 672 s
          fail pending/rules/*: nothing fails under the pending row eldorado_bac:routing:rules/*: remove the row
          fail pending/shorts: nothing fails under the pending row eldorado_bac:routing:shorts: remove the row
  PASS  rtl          6 of 6 items passed, 970 s
  FAIL  ir           2 of 4 items passed, 987 s
          fail pending/drop/VDD: nothing fails under the pending row eldorado_bac:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row eldorado_bac:ir:drop/VSS: remove the row
  FAIL  lvs          10 of 12 items passed, 1785 s
          fail pending/macro/sky130_sram_2kbyte_1rw1r_32x512_8: nothing fails under the pending row eldorado_bac:lvs:macro/sky130_sram_2kbyte_1rw1r_32x512_8: remove the row
          fail pending/shorts: nothing fails under the pending row eldorado_bac:lvs:shorts: remove the row
  PASS  drc          3 of 3 items passed, 3168 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_pipeline_latency_cycles=14 bench_pixels_per_cycle=2 synth_cells=25363 die_area_um2=5.9105e+06 core_area_um2=5.7928e+06 cell_area_um2=3.9663e+05 wire_length_um=2.4825e+06 power_mw=81.732 period_ns=12.658 setup_slack_ns=1.2097 hold_slack_ns=-0.06278 timed_endpoints=18740 exceptions=11 excepted_endpoints=888 max_delays_ns=12.658 pipeline_latency_spread_cycles=0
  SIGNOFF FAIL eldorado_bac (not signed off): 22 passed; failed: routing, antenna, ir, lvs, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

After the run, ``signoff/pending`` lists each remaining miss: hold at tt
and ff in both modes, the port registers and clock-pin slew of the pixel
clock, and slew at ss and tt in both modes.

Worst paths (from the run's timing/MODE/CORNER/sta.tsv)::

  setup func ss   +1.210 ns  linebuf/site[1] -> resampler/lane_path[0].digit_q[41]/D
  setup func ff   +4.970 ns  g_macro[6] dout1[23] -> linebuf/g_macro[6].captured[23]/D
  hold  func ff   -0.063 ns  g_lane[0].median/stage[1].word_q[31] -> linebuf/window[101]/SCD
  hold  func tt   -0.044 ns  the same path
  hold  shift ss  +0.073 ns  the same path

The hold misses, 10 endpoints at ff, are all scan links from the first
median stage of lane 0 to line-buffer registers on another gated branch.
``out_sof`` hangs on ``clknet_3_7_0_pix_clk_regs``, a level-three trunk with
17 loads, where the port-skew repair moved it, and sees 330 ps of clock-pin
slew at tt.

The first whole run, on the placement of 18:52, is recorded in this file as
of commit 7903967. Its routing, LVS, antenna, IR, shift-mode hold at ss and
removal misses are gone in this one.

.. image:: eldorado_bac_routed.png
