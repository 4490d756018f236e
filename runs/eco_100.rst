100 MHz speed grade
===================

This record is of the base of releases 1.2 and 1.3, with the 16-bit
row-period counter; its round 1 is now
``eco/retired/round_100_1_release_1_3.tcl``. The grade's rounds on the
present base are in runs/release_1_4.rst.

The 100 MHz revision (``eldorado_bac_100``) is made from the released base
in the way that the 82 MHz revision is: rounds of scripts in ``eco/`` on
the base's final database (``build/flow/6_final.odb``) and sign-off's
parasitics of it (``build/eco/base_signoff``), at a pixel period of
10.000 ns. The base and the 82 MHz revision are left as released; their
scripts (``eco/round.tcl``, ``eco/repair.tcl``) are unchanged, so their
content stamps are too.

Starting point
--------------

``eco/grade_timing.tcl`` on the released base at 10.000 ns, with sign-off's
parasitics of it at ss, tt and ff and the base's functional SDC with every
12.658 replaced by 10.000 (``build/eco100/timing/base_period_only.rpt``,
written by ``make grade-timing``); the SDC's case analysis holds
``scan_en`` and ``scan_mode`` at 0::

  setup slow WNS -0.503 ns TNS -2.823 ns, endpoints below 0: 15, below 0.2: 42, below 0.5: 130
  group from scan_in[*] to regs/staging_coef[*][*]$_SDFFCE_PN0P_ SCD: 1 endpoints, worst -0.503 ns
  group from resampler to resampler/lane_path[*].early_q[*]$_DFF_P_ D: 49 endpoints, worst -0.399 ns
  group from linebuf to g_lane[*].detector/imbalance_q[*]$_DFF_P_ D: 8 endpoints, worst -0.333 ns
  group from scan_in[*] to regs/staging_hf_threshold[*]$_SDFFE_PP1P_ SCD: 1 endpoints, worst -0.063 ns
  hold fast WNS 0.038 ns TNS 0.000 ns
  hold typical WNS 0.089 ns TNS 0.000 ns
  electrical slow: 0 slew, 0 capacitance, 0 fanout misses

These are the figures of the quick report that the grade started from.
The groups hold the endpoints within 0.3 ns of failing. The 15 failing
paths, with the clock latency at ss of their launch and capture registers
and the skew between them (capture less launch, so that a negative skew
works against setup):

+------------------------------------------------+-----------+---------------+------------+
| path (launch to capture)                       | slack, ns | latencies, ns | skew, ns   |
+================================================+===========+===============+============+
| ``scan_in[0]`` to ``regs/staging_coef[11][5]`` | -0.503    | port, 2.284   | --         |
| SCD                                            |           |               |            |
+------------------------------------------------+-----------+---------------+------------+
| ``scan_in[1]`` to                              | -0.063    | port, 2.324   | --         |
| ``regs/staging_hf_threshold[5]`` SCD           |           |               |            |
+------------------------------------------------+-----------+---------------+------------+
| resampler ``digit_q`` to ``early_q``, 8 paths  | -0.399 to | 4.65-4.74,    | -0.490 to  |
| in both lanes                                  | -0.010    | 4.10-4.16     | -0.636     |
+------------------------------------------------+-----------+---------------+------------+
| ``linebuf/window[170]``, ``window[158]`` to    | -0.333 to | 4.30-4.34,    | +0.089 to  |
| detector ``imbalance_q``, 5 paths              | -0.064    | 4.43-4.48     | +0.138     |
+------------------------------------------------+-----------+---------------+------------+

Hold at ff and tt, slew, capacitance and fanout are met at 10.000 ns.

The scan-input paths
--------------------

The first and the last group each hold one path from a scan input to the
SCD pin of a configuration register, the first register of chain 0 and of
chain 1. Each is
the only path from its port. In the ``func`` mode ``scan_en`` is 0, so the
scan multiplexer of every flop selects its functional input and these
paths carry no data; the SCD setup check in the cell's Liberty has no
condition on SCE, so the timer times them anyway. What they are held to
comes from three lines of the base's SDC: the scan ports' 4.0 ns budget
counts from ``pix_clk``'s mean arrival (4.617 ns at the reference
register), the crossing bound from ``pix_clk`` to ``cfg_clk`` is one pixel
period with ``-ignore_clock_latency``, and the capture register's own
latency (2.3 ns) is left out. At 10.000 ns that leaves about 0.8 ns to
reach a register 1.3 mm (``scan_in[0]``) and 0.9 mm (``scan_in[1]``) from
the pin. The other six chains start on pixel-clock registers, are timed
against the whole period, and have 2.17 to 3.46 ns of slack. In the
``shift`` mode all eight are timed at 25 MHz with the scan budgets of
10 ns, and pass.

The 100 MHz SDC therefore bounds each of the two paths, by port and pin,
to one period of its register's own clock (``set_max_delay 50.0
-ignore_clock_latency``), with the reason in the comment above the two
lines; no other path is given an exception, and no path that carries
functional data. The base and the 82 MHz revision keep their constraints:
the path from ``scan_in[0]`` is their worst setup path (+2.084 and
+1.492 ns at sign-off) and meets the pixel-period bound there.

``make`` builds the SDC by ``eco/eldorado_bac_100_sdc.patch``. A first,
hand-edited patch had one hunk a line short, and ``patch`` dropped the
second exception without an error. The patch is now written by ``diff``,
and the SDC rule compares the lines that the patch adds with the lines
that the file gains. On a copy of the patch with one hunk a line short it
stops the build::

  grade: the patch adds 17 lines but build/eco100/eldorado_bac_100.sdc grew by 16: a hunk's line count is wrong

With both bounds, the base reads WNS -0.399 ns, TNS -2.258 ns and 13
failing endpoints at 10.000 ns (``build/eco100/timing/base.rpt``).

Skew on the failing paths
-------------------------

The resampler's paths launch on the coefficient branch (its gate's clock
at 3.286 ns, registers at 4.63 to 4.74 ns) and capture on the stage-2
branch (gate at 2.598 ns, 352 registers at 4.05 to 4.17 ns): the skew of
-0.49 to -0.64 ns is most of their miss. The detector's paths have the
skew with them. The specification's clocking section (Spread of the pixel
tree) says where the tree's earliest and latest sinks are and why.

Before the rounds, every register of the two branches that the rounds
delay was checked at 10.000 ns on sign-off's parasitics (paths in and out
of each register):

================================== ======== ========= =========== ============
branch                             sinks    setup out hold in, ff hold in, tt
================================== ======== ========= =========== ============
resampler stage 2                  376      1.354 ns  0.179 ns    0.307 ns
lane-0 detector stage 1            49       1.254 ns  0.120 ns    0.262 ns
================================== ======== ========= =========== ============

The count of sinks includes the branch's clock buffers. A delay cell ahead
of a gate, tried in one session on sign-off's parasitics:

======================== ============== ============== ========== =================
cell ahead of stage 2    latency at ss  latency at ff  WNS, ns    hold below 0.05 ns
                                                                  at ff
======================== ============== ============== ========== =================
none                     2.598 ns       0.985 ns       -0.399     not counted
clkbuf_4                 +0.241 ns      +0.089 ns      -0.334     not counted
clkdlybuf4s15_1          +0.362 ns      +0.131 ns      -0.334     11 endpoints
clkdlybuf4s25_1          +0.499 ns      +0.177 ns      -0.334     32 endpoints
two clkdlybuf4s15_1      +0.686 ns      +0.244 ns      -0.334     70 endpoints
======================== ============== ============== ========== =================

With any of them the detector group is the worst (-0.334 ns). The round
takes ``clkdlybuf4s15_1`` at stage 2, which leaves the resampler group at
about -0.04 ns for the resizer and asks for few hold cells, and
``clkbuf_4`` at the lane-0 detector's stage 1.

Attempts
--------

Each attempt is one round from the base in the trial build, judged on its
own extraction (``flow/extract_spef.tcl``) before sign-off. Attempts 1 and
2 ran at 8 threads, attempt 3 at 6 beside attempt 2, and the trial rounds 1
and 2 at 7 beside the release build's base stages:

======= ========================== ===================== ============== ================
attempt change                     repair estimate       own extraction left
======= ========================== ===================== ============== ================
1       ``eco/round.tcl`` as at    +0.104 ns             -0.005 ns      3 slew misses;
        82 MHz, margin 0.10 ns,                                         148 cells
        ``scan_in[0]`` bounded
2       ``eco/grade_round.tcl``,   +0.128 ns; stopped at -0.033 ns at   detector +0.161,
        delay at resampler stage   +0.146 on             ``scan_in[1]`` resampler +0.188;
        2, margin 0.25 ns          ``imbalance_q[14]``                  3 slew misses
3       as 2, and a delay at the   +0.134 ns             -0.297 ns at   detector +0.287;
        lane-0 detector's stage 1                        ``scan_in[1]`` 3 slew misses
round 1 as 3, ``scan_in[1]``       +0.134 ns             +0.187 ns      3 slew misses;
        bounded too                                                     139 cells
round 2 round 1's result on its    +0.253 ns             +0.253 ns      none; 16 cells
        own extraction
======= ========================== ===================== ============== ================

In attempt 1 the resizer met its margin on placement estimates and lost
0.109 ns to routing, and three pins of the 350 um net from ``place6263``
to ``resampler/lane_path[0].digit_q[105]``, whose load the setup repair had
resized, read 0.60 ns of slew on the extraction. In attempt 2 the setup
repair stopped at +0.146 ns on the lane-0 detector (RSZ-0062), which the
second delay cell of attempt 3 answers. In attempt 3 it stopped on the path
from ``scan_in[1]`` to its configuration register, which read -0.297 ns
once routed; that is the path that the second bound covers (see above). The three slew
misses come back in each attempt, because the placement estimates of that
net read under the margin; round 2 repairs them on round 1's extraction.

Margins
-------

The margins are set in ``eco/round_100_1.tcl`` and ``eco/round_100_2.tcl``
and printed by each round:

=============== ========= ===================================================
margin          value     derived from
=============== ========= ===================================================
setup           0.25 ns   attempt 1 lost 0.109 ns from its repair estimate to
                          its own extraction, and at 82 MHz sign-off read
                          0.078 ns less than the round's own extraction
                          (+1.570 and +1.492 ns); 0.25 ns leaves about
                          0.06 ns over both
hold            0.05 ns   as at 82 MHz (runs/eco_82.rst)
slew            20%       as at 82 MHz
capacitance     10%       as at 82 MHz, with wires held to 500 um
=============== ========= ===================================================

Rounds
------

Round 1 (``eco/round_100_1.tcl``, run by ``eco/grade_round.tcl``) on the
base, 677 s at 7 threads in the trial build (``build/eco100/round_1/round.log``).
The release 1.2 build ran both rounds again at 8 threads (669 s and 472 s)
with the same figures line for line, and its grade database gives the same
DEF as the trial's::

  eco: scan_en and scan_mode held at 0
  eco: margins setup 0.25 ns, hold 0.05 ns, slew 20%, capacitance 10%, wires 500 um
  eco: sky130_fd_sc_hd__clkdlybuf4s15_1 resampler/gate\[2\].stage_gate/eco_skew_115200 ahead of
       resampler/gate[2].stage_gate/gate_cell/CLK, latency at the pin from slow 2.598, fast 0.985 ns to slow 2.960, fast 1.116 ns
  eco: sky130_fd_sc_hd__clkbuf_4 g_lane\[0\].detector/gate\[1\].stage_gate/eco_skew_215201 ahead of
       g_lane[0].detector/gate[1].stage_gate/gate_cell/CLK, latency at the pin from slow 3.531, fast 1.342 ns to slow 3.768, fast 1.430 ns
  [INFO RSZ-0034] Found 47 slew violations.
  [INFO RSZ-0037] Found 49 long wires.
  [INFO RSZ-0039] Resized 12 instances.
  [INFO RSZ-0038] Inserted 58 buffers in 83 nets.
  [INFO RSZ-0094] Found 11 endpoints with setup violations.
  [INFO RSZ-0040] Inserted 9 buffers.
  [INFO RSZ-0051] Resized 25 instances: 25 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 2 instances.
  [INFO RSZ-0034] Found 25 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 27 nets.
  [INFO RSZ-0046] Found 17 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco: 295 nets changed, their wires dropped
  eco: 0 violations after detailed routing
  eco figures: after functional slow.setup_wns 0.187 ... fast.hold_wns 0.049 ... slew 3 capacitance 0 fanout 0
  eco figures: touched start 35773 added 88 removed 0 resized 36 moved 15 touched 139 touched_percent 0.39 flops_added 0 flops_removed 0

insert_buffer adds a number to the cell names that it is given, so the
delay cells are ``eco_skew_115200`` and ``eco_skew_215201``. Each drives only
its gate's clock pin, which sees 0.09 ns of slew at ss at the stage-2 gate
and 0.06 ns at the detector's, under the 150 ps that sign-off allows at tt. The first
``repair_design`` pass is the 82 MHz round's: 47 pins within 20% of the
slew limit and 49 nets over 500 um, none over a limit.

Round 2 (``eco/round_100_2.tcl``) on round 1's result and its own
extraction, 426 s::

  eco: 3 0 0 slew, capacitance and fanout violations before repair
  [INFO RSZ-0034] Found 33 slew violations.
  [INFO RSZ-0039] Resized 7 instances.
  [INFO RSZ-0038] Inserted 2 buffers in 28 nets.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 38 nets changed, their wires dropped
  eco: 0 violations after detailed routing
  eco figures: after functional slow.setup_wns 0.253 ... fast.hold_wns 0.054 ... slew 0 capacitance 0 fanout 0
  eco figures: touched start 35861 added 4 removed 0 resized 9 moved 3 touched 16 touched_percent 0.04 flops_added 0 flops_removed 0

Before and after, at 10.000 ns (``eco/grade_timing.tcl``; the base on
sign-off's parasitics, the rounds on their own extraction):

============================== ============= ============= ============= ============
figure                         base          round 1       round 2       sign-off
============================== ============= ============= ============= ============
setup WNS at ss                -0.399 ns     +0.187 ns     +0.253 ns     +0.253 ns
endpoints below 0.5 ns         128           --            32
resampler ``early_q`` group    -0.399 ns     --            +0.253 ns
detector ``imbalance_q`` group -0.333 ns     --            +0.286 ns
hold WNS at ff                 +0.038 ns     +0.049 ns     +0.054 ns     +0.054 ns
slew misses at ss              0             3             0             0
pixel tree mean latency at ss  4.466 ns      --            4.503 ns
port registers from the mean   0.405 ns      --            0.365 ns
============================== ============= ============= ============= ============

The base column holds both scan bounds. Round 1's groups were not measured
on their own.

Whole run
---------

``make signoff-100`` in the release 1.2 build (runs/release_1_2.rst), that
is ``signoff run signoff/eldorado_bac_100.toml --record --out
build/signoff_100 -j 5``::

  PASS  equiv        6 of 6 items passed, 222 s
  PASS  frozen       7 of 7 items passed, 252 s
  PASS  slack        42 of 42 items passed, 646 s
  PASS  clocks       16 of 16 items passed, 750 s
  PASS  ir           2 of 2 items passed, 870 s
  PASS  drc          3 of 3 items passed, 1667 s
  figures: ... power_mw=93.71 period_ns=10 setup_slack_ns=0.2526 hold_slack_ns=0.054252 ... eco_touched_pct=0.43049
  SIGNOFF PASS eldorado_bac_100: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks passed too: lock, design, bench, coverage, mutants,
gatesim, size, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, corners, parasitics, electrical, sdc,
constrained, exceptions, lvs and goals. Sign-off's +0.253 ns equals
round 2's own extraction on the same resampler endpoint. The 0.078 ns offset
of the 82 MHz record, which the setup margin allowed for, was measured on
the scan path and does not appear on this functional path (design review
row G-8).

The frozen check counts 92 cells added, 0 removed, 44 resized and 18 moved
(a moved cell is a cell of the base whose place changed, resized or not),
154 of 35,773, 0.43% against at most 4%, with 437 nets rerouted and no flop
added or removed. By kind, the 92 added cells are 63 buffers for slew and
long wires, 9 setup buffers, 18 hold delay cells and the 2 clock delay
cells; the 5 antenna diodes that the route placed are not counted. Hold is
+0.054 ns at ff and +0.103 ns at tt, the port registers lie within 0.365 ns
of the pixel clock's mean (4.505 ns at ss), the clock-pin slew at tt is
136 ps, the workload at 10.000 ns draws 93.7 mW at ss, and the static IR
drop is 0.81% (13.0 mV) on the worse rail. The power and IR figures rest on
the SRAMs' typical-only model and are estimates.

On the same database the scan shift simulation passes through all eight
chains (``tests/scan_shift.sh``), and ``make capture-timing`` finds capture
hold inside ``pix_clk`` at +0.054 ns at ff and the same 417 endpoints from
``cfg_clk`` to ``pix_clk`` as the base (-1.493 ns at ss, -0.664 ns at ff),
which the test program masks as for the other revisions.
