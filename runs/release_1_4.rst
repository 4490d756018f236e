Release 1.4 build: the 24-bit row-period counter, laid out again
================================================================

Cause
-----

With a steady row period above 65,535 cycles the latency was no longer
2T + L for the last two output rows of a frame. ``PERIOD_BITS = 16`` in
``rtl/bac_pkg.sv`` sized the row-interval counter and the virtual-pass
wait in ``rtl/bac_linebuf.sv``; the counter stopped at 65,535, and the two
virtual passes were timed from it. In a three-row frame at T = 70,000
cycles, output rows 1 and 2 left 135,549 and 131,084 cycles after their
input rows instead of 140,014. The reference model and the bench's
``long_interval`` run encoded the same limit, so the bench passed.

Commit 311fc5f widens the counter to 24 bits: it saturates at 16,777,215
cycles (0.21 s at 79 MHz), the longest row period for which the latency
holds, and a longer interval still gives virtual passes at 16,777,215 and
33,554,430 cycles, outside any real row. The specification states the
limit once, in Frame rules; design review row C-2 names the runs that
cover it.

Tests before and after
----------------------

Runs of the bench (``tb/eldorado_bac_tb.sv`` with ``tb/bac_model.sv``):

+-----------------------------+------------------------------------+-----------------------------+
| run                         | 16-bit RTL (before)                | 24-bit RTL (311fc5f)        |
+=============================+====================================+=============================+
| ``long_period``: T = 70,000,| BENCH FAIL: output row 1 starts    | BENCH PASS                  |
| every output row timed at   | 135,549 cycles after input row 1   |                             |
| 2T + L                      |                                    |                             |
+-----------------------------+------------------------------------+-----------------------------+
| ``long_interval``: rows 0   | BENCH FAIL: output row 1 starts    | BENCH PASS                  |
| to 2 at T = 65,540, timed   | 65,549 cycles after input row 2    |                             |
| at T + 14 from row 2        |                                    |                             |
+-----------------------------+------------------------------------+-----------------------------+
| ``saturation``              | BENCH FAIL: output row 1 starts    | BENCH PASS in 730 s, with   |
| (``tests/row_period_``      | 65,549 cycles after input row 2;   | virtual passes at           |
| ``saturation.sh``): rows 1  | expected T + 14 with               | 16,777,215 and 33,554,430   |
| and 2 16,777,316 cycles     | T = 16,777,215                     | cycles after row 2          |
| apart                       |                                    |                             |
+-----------------------------+------------------------------------+-----------------------------+

The 16-bit RTL is ``tests/cases/row_period_16_bits.patch`` applied to the
present RTL. ``signoff run signoff/eldorado_bac.toml --only bench`` on it
(35 s at 4 jobs) passed 14 of the bench's 16 items and failed the first
two rows above::

  fail run/test=long_interval: BENCH FAIL: output row 1 starts at cycle 132759, 65549 cycles after input row 2 at cycle 67210; expected cycle 132764, T + 14 with T = 65540
  fail run/test=long_period: BENCH FAIL: output row 1 starts at cycle 206179, 135549 cycles after input row 1 at cycle 70630; expected cycle 210644, 2T + 14 with T = 70000

Layout
------

The base was laid out again from synthesis on the frozen outline, in an
empty build folder on a new machine, at 8 threads in every stage. ORFS
synthesis gives 25,780 cells, 25,772 standard cells and the eight SRAMs
(25,363 and eight with the 16-bit counter).

First base: a clock net left on a clkbuf_1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make build/flow/6_final.gds`` at commit 53a9a77 took 58 minutes. Global
routing overflowed 82 times (3 on met1, 45 on met2, 23 on met3, 13 on
met4), and detailed routing ended with no violation. Stage times
(``build/flow/logs/times.txt``)::

  synth 27 s
  3_1_global_place 490 s
  3_3_detail_place 36 s
  4_1_cts 117 s
  5_1_global_route 166 s
  5_2_detail_route 678 s
  6_1_fill 83 s
  6_2_eco 740 s
  6_3_eco 583 s
  6_final 85 s

The whole run ``signoff_full`` of that base failed two checks and was
stopped once they had failed::

  FAIL  electrical   17 of 19 items passed, 566 s
        fail slew/func/ss_100C_1v60: 10 pins over; worst clkload134/A 0.5781 ns (at most 0.5), resampler/lane_path[0].digit_q[82]$_DFF_P_/CLK 0.5781 ns (at most 0.5)
  FAIL  clocks       14 of 16 items passed, 652 s
        fail slew/func/tt_025C_1v80: 355.78 ps (at most 150), resampler/lane_path[0].digit_q[82]$_DFF_P_/CLK; 6 of 4284 pins over

The net was ``port_skew_clock_113946``: ``port_skew_delay_113947``, a
``clkbuf_1`` that the tree step had put ahead of one port register to
delay it, drove two resampler registers and ``clkload134``, the tree's
``clkinv_8`` dummy load. The first routed round (``6_2_eco``) had taken
``clknet_leaf_4_resampler/coef_clk``, which drives that buffer, for a
trunk, moved the net's registers and dummy load onto the buffer as if it
were a leaf, and then split it (``clock repair:
port_skew_clock_113946 split, 4 of 7 sinks moved, worst slew 0.606 ns``).
Commit 9a60052 keeps ``port_skew_delay_*`` buffers out of the leaves of
``move_trunk_sinks`` (``flow/clock_repair.tcl``), and the base was built
again from ``6_2_eco``.

Second base
~~~~~~~~~~~

With the mend, the base's ``6_3_eco`` still left six pins at 0.516 to
0.518 ns of slew at ss, all on the net of
``resampler/lane_path[1].digit_q[41]``: its ``sdfxtp_4`` drives
0.113 pF, 0.103 pF of it wire, to five loads within 120 um, since the
route detours, and ``repair_design``, which sizes from placement
estimates, left the six in both of its passes. The whole run was stopped
before it judged them. Commit 7a2b1e8 adds a ``driver_buffers`` setting to
``flow/eco_repair.tcl`` and gives that net a ``buf_8`` beside its driver
in ``flow/eco_round_2.tcl``. ``6_2_eco`` reran with its earlier result,
and the base took 31 minutes from ``6_2_eco``::

  6_2_eco 846 s
  6_3_eco 662 s
  6_final 98 s

``6_3_eco`` put the buffer in (``eco: sky130_fd_sc_hd__buf_8 beside
resampler/lane_path[1].digit_q[41]$_DFF_P_/Q for its 5 loads, slew at the
pin 0.513 ns on the input's parasitics``), and the final database's own
report shows 0 slew, capacitance and fanout misses, setup +2.013 ns at ss
and hold +0.016 ns at ff. Its 36,148 standard cells, without the SRAMs and
the physical-only cells, are the count that the ECO budget counts against
(4%, 1,445 instances).

82 MHz round
~~~~~~~~~~~~

``eco/round_1.tcl`` runs unchanged on the new base. At 12.195 ns the base
reads +1.550 ns at ss on sign-off's parasitics, so the round repaired no
setup; in 539 s it added 67 cells for slew, long wires and hold, resized 20 and
moved 9, 96 cells touched (0.27%), and its own extraction reads +1.550 ns
at ss and +0.025 ns of hold at ff.

100 MHz rounds
~~~~~~~~~~~~~~

``eco/grade_timing.tcl`` on the new base at 10.000 ns, with sign-off's
parasitics and the base's SDC with every 12.658 replaced by 10.000
(``build/eco100/timing/base_period_only.rpt``, before the clock-net mend;
the mend touched one leaf of the coefficient branch)::

  setup slow WNS -0.645 ns TNS -1.141 ns, endpoints below 0: 4, below 0.2: 10, below 0.5: 30
  group from g_lane[0].detector to g_lane[*].detector/hf_excess_q[*]$_DFF_P_ D: 6 endpoints, worst -0.645 ns
  group from scan_in[*] to regs/staging_coef[*][*]$_SDFFCE_PN0P_ SCD: 1 endpoints, worst -0.222 ns
  group from scan_in[*] to regs/staging_shift[*]$_SDFFE_PP0P_ SCD: 1 endpoints, worst -0.099 ns
  group from resampler to resampler/lane_path[*].early_q[*]$_DFF_P_ D: 3 endpoints, worst 0.200 ns

The resampler's ``early_q`` paths, which round 1 of releases 1.2 and 1.3
served with a clock delay on the stage-2 branch, meet here. The worst path
starts with ``hold14712``, a ``dlygate4sd3_1`` of 1.136 ns at ss that the
shift-mode hold repair put on ``vertical_q[14]``'s output for the scan
input of ``hf_threshold_held[9]`` (+0.46 ns of hold at ff behind it);
every functional load lies behind it too. The old round's second delay, on
the lane-0 detector's stage-1 branch, would have moved that path's launch
0.24 ns later. The new round 1 (commit 68edbaa) moves ``place11436``, the
buffer that leads to the functional loads, onto ``vertical_q[14]``'s own
net and puts no clock delay in; the old round is kept as
``eco/retired/round_100_1_release_1_3.tcl``.

The first ``signoff_100`` of the grade failed two checks, since the
100 MHz SDC bounded the scan-input paths to the chain heads of the 16-bit
base by name::

  FAIL  slack        41 of 42 items passed, 316 s
        fail setup/func/ss_100C_1v60: -0.25411 ns (at least 0), scan_in[0] to regs/staging_coef[47][6]$_SDFFCE_PN0P_/SCD; 2 of 8980 endpoints miss, by 0.4111 ns in all
  FAIL  exceptions   2 of 3 items passed, 534 s
        fail paths: 2 of 15 exceptions match no path in any mode: set_max_delay at .../eldorado_bac_100.sdc:95, set_max_delay at .../eldorado_bac_100.sdc:96

Each bound now names only its port, whose one path it is (commit 57d7daa),
and both rounds ran again:

========== ===== ======= ======= ===== ======= =========== ==========
round      added removed resized moved touched setup at ss hold at ff
========== ===== ======= ======= ===== ======= =========== ==========
1 (658 s)  72    0       23      10    105     +0.282 ns   +0.025 ns
2 (358 s)  9     0       4       1     14      +0.282 ns   +0.042 ns
========== ===== ======= ======= ===== ======= =========== ==========

Slack is each round's own extraction; cells are counted against the
round's input.

Whole runs
----------

``make signoff-base`` ran at commit 7a2b1e8 beside the rounds,
``signoff-eco`` and ``signoff-100`` at commit 74d4701, each with
``--record``:

=================== ======== ============= ======= ======= ===== ======= ======================
run                 checks   setup at ss   hold at power   IR    drc     verdict
                                           ff
=================== ======== ============= ======= ======= ===== ======= ======================
``signoff_full``    29 pass  +2.013 ns     +0.017  83.0 mW 0.69% 1202 s  SIGNOFF PASS
                             (12.658 ns)                                 ``eldorado_bac``
``signoff_eco``     30 pass  +1.551 ns     +0.025  84.6 mW 0.70% 1191 s  SIGNOFF PASS
                             (12.195 ns)                                 ``eldorado_bac_eco``
``signoff_100``     30 pass  +0.281 ns     +0.042  93.8 mW 0.82% 1267 s  SIGNOFF PASS
                             (10.000 ns)                                 ``eldorado_bac_100``
=================== ======== ============= ======= ======= ===== ======= ======================

The last lines of the three runs::

  SIGNOFF PASS eldorado_bac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eldorado_bac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS eldorado_bac_100: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is the lane-0 detector's ``vertical_q[14]`` to
``hf_excess_q[14]`` in the base and the 82 MHz revision, and
``linebuf/window[184]`` to the lane-0 detector's ``imbalance_q[10]`` at
100 MHz. Port registers lie within 0.340 ns of the pixel clock's mean at
ss in all three, and the clock-pin slew at tt is 136 ps. The frozen check
counts 67 cells added, 20 resized and 9 moved at 82 MHz (96, 0.27% of
36,148) and 81 added, 27 resized and 11 moved at 100 MHz (119, 0.33%);
neither removes a cell or changes a port, pin, the logic, the outline or
met5.

An earlier ``signoff-eco`` at commit 7a2b1e8, with the budget still
counted against 35,773 cells, also passed; it was run again once the
count was that of this base. Its only other figure that changed is
``eco_touched_pct``.

Own checks
----------

``make own-final`` ran at commit 7a2b1e8 on the base and 82 MHz databases
that were signed off, and on the first grade database, whose SDC bounded
the scan paths by pin: ``make check-floorplan-final`` (45.8% of the core,
every target), ``tests/fourstate.sh``, ``tests/row_period_saturation.sh``
(PASS in 804 s; the patch fails as it must), ``tests/gate_activity.sh``,
``tests/scan_shift.sh`` on the three databases and ``make
capture-timing``. On the signed-off grade database ``tests/scan_shift.sh``
and its capture timing ran again by hand (the commands of ``make
own-final`` and ``make capture-timing``) and passed; each chain's scan
output follows its input, and the same 417 endpoints from ``cfg_clk`` to
``pix_clk`` miss capture hold at ff in all three revisions (416 at ss)::

  paths cfg_clk to pix_clk slow setup 16.595 ns at linebuf/g_macro[0].captured[0]$_DFF_P_/SCD hold -1.599 ns at regs/clear_request_synchronizer/first_stage$_DFF_PN0_/D hold_misses 416
  paths cfg_clk to pix_clk fast setup 18.670 ns at linebuf/g_macro[0].captured[0]$_DFF_P_/SCD hold -0.703 ns at regs/clear_request_synchronizer/first_stage$_DFF_PN0_/D hold_misses 417

``make grade-timing`` was not run as a target; its two base reports ran
by hand with the same commands (``build/eco100/timing/base.rpt``, which
the specification's branch table quotes). ``make handoff`` was not run.

Release runs
------------

``make release`` runs ``signoff run --release`` on the three
configurations side by side. Here each of its three commands ran as soon
as its revision's whole run had written its figures to
``runs/signoff.csv``: the base's at commit 57d7daa, the 82 MHz and
100 MHz ones at commit 74d4701 (no file that any of the three reads
changed between those commits but the ECO configurations' cell count).
Each ended with SIGNOFF PASS::

  SIGNOFF PASS eldorado_bac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS eldorado_bac_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eldorado_bac_100: 31 passed; not applicable: rebuilt, levels, faults

The record check held the base to 18 of 18 recorded figures and each ECO
revision to 19 of 19.

Not run
-------

- ``make handoff`` on the three databases.
- ``make grade-timing`` as a target, and its report of the grade database.
- ``make release`` as one command; its three runs ran as above.
- The compact derivative, which is deferred.
