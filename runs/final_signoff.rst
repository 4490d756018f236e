Final database and the whole sign-off run
=========================================

Commit d2870e9, on the frozen outline (3,896.4 x 1,558.56 um). The
placement of 04:11 and the clock tree, shift-mode hold repair and routing
repeated from the tree at commit 9e6e6bf (0 violations after detailed
routing, runs/frozen_outline.rst), filled and extracted by sign-off as the
database of 06:16; then the routed repair round on those parasitics
(runs/routed_repair.rst), finished as the final database of 07:40. The
finish stage ran at 7 threads, the others at 8. The shift SDC of the
commit names each clock's data pins where the tree and routing stages read
the same exceptions written with ``-through``: on the tree of 04:11 both
forms give the same shift-mode hold (-0.639 ns at ss, -0.327 ns at ff
before repair), and a rebuild with the new form was not run.

The whole run was ``signoff run signoff/eldorado_bac.toml --record --out
build/signoff_full -j 8`` with ``signoff/pending`` empty. Its lines,
without the notes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  equiv        6 of 6 items passed, 67 s
  PASS  bench        15 of 15 items passed, 324 s
  PASS  crossings    11 of 11 items passed, 404 s
  PASS  placement    4 of 4 items passed, 437 s
  PASS  antenna      1 of 1 items passed, 562 s
  PASS  gatesim      22 of 22 items passed, 665 s
  PASS  grid         7 of 7 items passed, 674 s
  PASS  coverage     3 of 3 items passed, 702 s
  PASS  macros       7 of 7 items passed, 731 s
  FAIL  electrical   17 of 19 items passed, 805 s
  PASS  parasitics   3 of 3 items passed, 806 s
  PASS  corners      12 of 12 items passed, 811 s
  FAIL  slack        40 of 42 items passed, 812 s
  PASS  routing      6 of 6 items passed, 822 s
  PASS  power        4 of 4 items passed, 823 s
  PASS  mutants      2 of 2 items passed, 921 s
  PASS  constrained  19 of 19 items passed, 934 s
  PASS  clocks       16 of 16 items passed, 934 s
  PASS  exceptions   3 of 3 items passed, 934 s
  PASS  sdc          21 of 21 items passed, 934 s
  PASS  rtl          6 of 6 items passed, 950 s
  PASS  ir           2 of 2 items passed, 988 s
  PASS  lvs          10 of 10 items passed, 1691 s
  PASS  drc          3 of 3 items passed, 2993 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_pipeline_latency_cycles=14 bench_pixels_per_cycle=2 
  synth_cells=25363 die_area_um2=6.0728e+06 core_area_um2=5.9566e+06 
  cell_area_um2=3.7574e+05 wire_length_um=2.3444e+06 power_mw=82.525 
  period_ns=12.658 setup_slack_ns=2.2559 hold_slack_ns=-0.020246 
  timed_endpoints=18741 exceptions=13 excepted_endpoints=1324 
  max_delays_ns=12.658 pipeline_latency_spread_cycles=0
  SIGNOFF FAIL eldorado_bac (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

What failed::

  fail hold/func/ff_n40C_1v95: -0.020246 ns (at least 0), regs/gi_threshold[9]$_DFFE_PN1P_/Q to g_lane[0].detector/hf_weight_q[3]$_SDFF_PN0_/SCD; 4 of 8907 endpoints miss, by 0.03234 ns in all
  fail slew/func/ss_100C_1v60: 23 pins over; worst sram4_addr0_6_pin_buffer/A 0.6172 ns (at most 0.5), ANTENNA_1592/DIODE 0.6172 ns (at most 0.5)

The shift mode fails on the same endpoints and pins. The four hold misses
are scan links and functional paths from configuration registers into the
pixel registers of ``g_lane[0]`` and the resampler, whose launching leaves
the repair round had moved off trunks; the round timed those clock nets on
estimates until the route. The 23 slew misses lie on five long nets, into
the pin buffers of ``g_macro[4]`` and ``g_macro[5]``, into one buffer of
``g_macro[4]``'s port and into a configuration decoder, and 18 of the
pins are antenna diodes that the repairs added to those nets.

Worst paths
-----------

The worst setup path at ss is +2.256 ns and the worst hold path at ff
-0.020 ns (timing/func/ff_n40C_1v95/hold.rpt of the run)::

  Startpoint: regs/coefs[54]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by pix_clk)
  Endpoint: resampler/lane_path[0].digit_q[91]$_DFF_P_ (rising edge-triggered flip-flop clocked by pix_clk)
     14   67.6911    0.0654    0.1203    1.5354 ^ clkbuf_leaf_76_pix_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                      0.0654    0.0015    1.5369 ^ regs/coefs[54]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
       3   22.7241    0.0887    0.2418    1.7787 ^ regs/coefs[54]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
                      0.0887    0.0008    1.7795 ^ resampler/lane_path[0].digit_q[91]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)
                                         -0.0067   slack (VIOLATED)

Figures against the first whole run
-----------------------------------

==================================  ==================  ==================
Figure                              first whole run     this run
==================================  ==================  ==================
die                                 3,844 x 1,537.6 um  3,896.4 x 1,558.56
utilization, routed                 47.1%               45.5%
setup WNS at ss                     +1.210 ns           +2.256 ns
hold WNS at ff                      -0.063 ns, 10       -0.020 ns, 4
hold WNS at tt                      -0.044 ns, 3        +0.015 ns
port registers, pix_clk at ss       0.687 ns            0.403 ns
clock-pin slew at tt                330 ps, 15 pins     136 ps
slew misses at ss                   411                 23
static IR drop, worse rail          passed              0.68% (10.9 mV)
power, workload at ss               81.7 mW             82.5 mW
checks passed                       22                  27
==================================  ==================  ==================

The project's own checks on this database passed: ``tests/fourstate.sh``
(41 s), ``tests/gate_activity.sh`` (53 s), ``tests/scan_shift.sh
build/flow/6_final.odb`` (171 s, each also failing on its bad case) and
``scripts/check_floorplan.tcl`` on the final database (45.5%, 8 of 8).

Both misses are rows of ``signoff/pending``, and ``signoff run
--only slack,electrical`` with those rows in place is recorded below.

With the two misses as rows of ``signoff/pending``, ``signoff run
signoff/eldorado_bac.toml --only slack,electrical --out
build/signoff_pending_check -j 4`` gave::

  SIGNOFF PARTIAL eldorado_bac (not signed off): 0 passed; open: slack, electrical; ...
