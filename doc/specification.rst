Eldorado-BAC specification
==========================

Eldorado-BAC removes the aliasing that 2x2 same-color binning leaves in a
2048-wide Bayer image. Every output pixel is resampled from its same-color
neighbours with phase-compensating coefficients, and wherever a detector sees
high-frequency energy or green imbalance the resampled value is blended with
the median of the five nearest same-color samples. The block is one flat hard
macro in sky130hd, built with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` line
buffers, and runs at 79 MHz (82 MHz after the timing ECO).

The register port, the status flags and the update handshake are given in
the interface document. This document covers the image processing, the frame rules,
the pipeline and the physical plan.

Image format
------------

You send one word of two 12-bit pixels a cycle. Lane 0 (bits 11:0) is the even
column and lane 1 (bits 23:12) the odd column, so a row of 2048 pixels is 1,024
words. The output word has the same layout.

The color site of a pixel at row ``y`` and column ``x`` is
``site = {y[0] ^ phase[1], x[0] ^ phase[0]}``, where ``phase`` is the Bayer
phase register, which gives the site of pixel (0, 0).

===== =======================
site  color
===== =======================
0     red
1     green on a red row
2     green on a blue row
3     blue
===== =======================

Sites 1 and 2 are the green sites. Positions below are offsets
``(dy, dx)`` from the pixel being computed.

Window and edge replication
---------------------------

Output word ``k`` of row ``r`` is computed from a window of five rows
(``r-2`` to ``r+2``) and six columns (``2k-2`` to ``2k+3``). A missing row or
column takes the nearest sample of the same color:

* columns -2 and -1 take columns 0 and 1, and columns 2048 and 2049 take 2046
  and 2047;
* rows -2 and -1 take rows 0 and 1, and rows ``H`` and ``H+1`` take rows
  ``H-2`` and ``H-1``, where ``H`` is the frame height.

Because a word holds one column pair, column replication means that the word
before word 0 equals word 0 and the word after word 1023 equals word 1023.

Resampler
---------

Each lane computes

    ``r = clip((sum(c[t] * p[t]) + 128) >>> 8, 0, 4095)``

where ``p[t]`` are the taps below, ``c[t]`` the signed 10-bit coefficients
(units of 1/256) of the pixel's site in the active binning mode, and ``>>>``
an arithmetic shift. The sum is exact.

=== ================ ================
tap red and blue     green
=== ================ ================
0   (-2, -2)         (-1, -1)
1   (-2, 0)          (-2, 0)
2   (-2, 2)          (-1, 1)
3   (0, -2)          (0, -2)
4   (0, 0)           (0, 0)
5   (0, 2)           (0, 2)
6   (2, -2)          (1, -1)
7   (2, 0)           (2, 0)
8   (2, 2)           (1, 1)
=== ================ ================

The package parameter ``TAPS`` sets how many taps are built. They are used in
the order 4, 1, 3, 5, 7, 0, 2, 6, 8, so five taps give the plus shape (1, 3,
4, 5, 7). Coefficients of taps that are not built are stored and ignored.
The build uses ``TAPS = 9``.

Alias detector
--------------

Each lane computes, with ``c`` the centre sample:

* high-frequency energy
  ``hf = |2c - p(0,-2) - p(0,2)| + |2c - p(-2,0) - p(2,0)|`` (0 to 16380);
* green imbalance, for red and blue sites
  ``gi = |p(0,-1) + p(0,1) - p(-1,0) - p(1,0)|``, and for green sites
  ``gi = |4c - p(-1,-1) - p(-1,1) - p(1,-1) - p(1,1)| >> 1`` (0 to 8190).

The weight is

    ``w = max(min(16, max(0, hf - HF_THRESHOLD) >> HF_SHIFT),
    min(16, max(0, gi - GI_THRESHOLD) >> GI_SHIFT))``

so it lies between 0 and 16. With the default thresholds (16383 and 8191) the
weight is always 0.

Fallback median
---------------

Each lane takes the median of five same-color samples: for red and blue the
centre and ``(-2,0)``, ``(2,0)``, ``(0,-2)``, ``(0,2)``; for green the centre
and the four diagonal neighbours ``(±1,±1)``. The median is built as a
pipelined compare-exchange network in the manner of *Sorting Network in VHDL
(Core Package)*, sections "Stages of the sorting network" and "Architecture",
with a register stage after each rank of comparators.

Blend
-----

Each lane outputs

    ``out = clip((w * m + (16 - w) * r + 8) >> 4, 0, 4095)``

with ``m`` the median and ``r`` the resampled value.

Because the weight lies between 0 and 16, the output is a weighted mean of
``m`` and ``r``: the sum before the shift lies between 8 and 65,528, and the
clip never acts at the block's ports. ``bac_blend`` still clips, so that it
gives the formula for any 5-bit weight at its own ports. A fault in the clip
(for example an overflow term that stays low) therefore changes no output of
the block in functional mode, and no bench run can catch it. In the netlist
it could show at ``scan_out`` after a capture cycle that loads the blend's
stage-1 registers with an out-of-range pair. The clip's two branches are the
only branches that sign-off's coverage reports as not reached.

``tests/blend_range.sh`` checks these statements. It proves with SymbiYosys,
by k-induction with all of the detector's inputs free and its stage gates
held open, that the detector's weight never exceeds 16 once its last three
stages have loaded. It then simulates ``bac_blend`` alone for every weight
from 0 to 16 and every pair of 12-bit ``m`` and ``r``, and requires the
unclipped formula at the output with neither clip branch taken. For weights
17 to 31 it requires the clipped formula, which the block never needs. It
fails on a detector limit of 17, on a weight of 17 in the unclipped sweep,
and on an overflow term held low in the clipped sweep
(``tests/cases/blend_overflow_removed.patch``).

The proof holds the gates open and leaves out the power-up contents of the
detector's weight registers. In functional mode each detector stage loads
only when the stage before it holds a valid word, so a weight register holds
either its power-up value or a weight computed for a valid word. That a
valid word meets its own weight at the blend rests on the bench, which
compares every valid output word with the reference model.

Frame rules
-----------

The input is valid-qualified and has no back-pressure. A word is taken only
when ``in_valid`` is high. ``in_sol`` and ``in_sof`` count only with
``in_valid``, and ``in_sof`` only together with ``in_sol``.

Normal operation
~~~~~~~~~~~~~~~~

A row starts with a word that carries ``in_sol`` outside a row. From that cycle
the block times the row itself: the row lasts exactly 1,024 cycles, and word ``j`` is
the input of cycle ``j`` of the row. Sent as intended, a row is 1,024
consecutive valid words. Horizontal blanking may be zero cycles. A row with
``in_sof`` is row 0 of a new frame, and the frame has ``H`` rows, where ``H``
is the frame height in force (see the interface document).

The block produces one output row, a *pass*, for every input row from row 2
on: the pass for output row ``r`` starts with input row ``r+2``. The last two
output rows come from two *virtual* passes that start ``T`` and ``2T`` cycles
after the start of row ``H-1``, where ``T`` is the interval between the starts
of rows ``H-2`` and ``H-1``. The interval counter saturates at 16,777,215
cycles (0.21 s at 79 MHz), the longest row period for which the latency
below holds. Rows further apart than that give virtual passes at 16,777,215
and 33,554,430 cycles, so a virtual pass never starts inside a real row.
Output word ``k`` of a real pass leaves ``L`` cycles after input word
``k`` of the row that drives it, and output word ``k`` of a virtual pass leaves
``L`` cycles after word ``k``'s cycle of the pass, where ``L``, the pipeline
latency, is the same for every word. ``L`` is at most 17 cycles. With a steady
row period ``T``, every output row ``r`` therefore leaves ``2T + L`` cycles
after input row ``r``.

Rows are counted across frames, and row ``n`` of this count is written to row
slot ``n mod 4`` of the line buffer, overwriting the row four back. Each word is
written one or more cycles after the running pass has read the same address,
so a pass always reads the old row. The virtual passes run whether or not the
next frame has started, while the next frame's rows 0 and 1 are written behind
their reads. You can therefore send the next frame with no vertical blanking at
all, as long as its rows keep the row period ``T``. A row accepted after row
``H-1`` that starts before a virtual pass is due would overwrite a row that the
pass still needs, so it cancels that pass (see below).

Every output row has exactly 1,024 consecutive valid words. ``out_sol`` marks
word 0 of each output row and ``out_sof`` word 0 of output row 0. ``out_data``
is zero whenever ``out_valid`` is low.

Malformed input
~~~~~~~~~~~~~~~

Whatever the input does, the output keeps its format. Each case below sets a
sticky status bit (see the interface document).

+----------------------------------+---------------------------------------------+--------------------+
| case                             | outcome                                     | status bit         |
+==================================+=============================================+====================+
| ``in_valid`` low inside a row    | the row repeats its last received word in   | ``VALID_GAP``      |
|                                  | that cycle (word 0 cannot be missing)       |                    |
+----------------------------------+---------------------------------------------+--------------------+
| ``in_sol`` inside a row (the     | the new row is ignored and not timed; the   | ``LINE_OVERLAP``   |
| previous row was short), with or | rest of the current row repeats its last    |                    |
| without ``in_sof``               | word received before the ``in_sol``; words  |                    |
|                                  | after the current row ends are stray words; |                    |
|                                  | an ``in_sof`` there is lost, so later rows  |                    |
|                                  | join the current frame                      |                    |
+----------------------------------+---------------------------------------------+--------------------+
| valid word outside a row without | discarded                                   | ``STRAY_WORD``     |
| ``in_sol`` (long row or missing  |                                             |                    |
| start-of-line)                   |                                             |                    |
+----------------------------------+---------------------------------------------+--------------------+
| ``in_sol`` without ``in_sof``    | the row is ignored; its words are then      | ``STRAY_WORD``     |
| after the frame's ``H`` rows     | stray words                                 |                    |
+----------------------------------+---------------------------------------------+--------------------+
| ``in_sof`` before the frame's    | the frame ends there; output rows whose     | ``EARLY_FRAME``    |
| ``H`` rows have arrived          | pass has not started are not sent, and no   |                    |
|                                  | virtual pass is made                        |                    |
+----------------------------------+---------------------------------------------+--------------------+
| first row accepted after row     | both virtual passes are cancelled           | ``SHORT_BLANKING`` |
| ``H-1`` (of any frame) starts    |                                             |                    |
| before the first virtual pass is |                                             |                    |
| due                              |                                             |                    |
+----------------------------------+---------------------------------------------+--------------------+
| second row accepted after row    | the second virtual pass is cancelled        | ``SHORT_BLANKING`` |
| ``H-1`` starts before the second |                                             |                    |
| virtual pass is due, if the      |                                             |                    |
| first row did not already cancel |                                             |                    |
| both                             |                                             |                    |
+----------------------------------+---------------------------------------------+--------------------+
| frame height under 2             | taken as 2                                  | ``HEIGHT_CLAMPED`` |
+----------------------------------+---------------------------------------------+--------------------+

``LINE_OVERLAP`` takes precedence over ``EARLY_FRAME``. A pass that has started
always completes. Before the first ``in_sof`` after a pixel-domain reset the
input is ignored and no flag is set.

Settings and frame start
~~~~~~~~~~~~~~~~~~~~~~~~

The active set (coefficients of the binning mode selected in staging,
thresholds, shifts, binning mode, Bayer phase and frame height) is replaced
from staging only through the update handshake of the interface document. The copy is
made 16 cycles after row 1 of a frame starts, if the synchronized update
request is high in that cycle. By then every pass of the previous frame has
started or been cancelled, and has taken its settings, while no pass of the new
frame has started. The new settings therefore apply to the whole new frame and
to nothing before it. A frame that ends after its row 0 makes no copy, and the
update waits for the next frame.

Each pipeline stage that uses a setting (the coefficients of each lane's site,
the thresholds and shifts, the sites themselves) takes it from the active set
when the first word of a pass reaches that stage, and holds it for the rest of
the pass, or the setting travels down the pipeline with the words. Every stage
does so before the copy cycle, less than 16 cycles after the pass starts. A pass of the previous frame
that is still in the pipeline after the copy keeps its own settings.

Pipeline
--------

The latency is counted from the cycle in which input word ``k`` of row
``r+2`` arrives at the pins to the cycle in which output word ``k`` of row
``r`` leaves. The window for word ``k`` needs input word ``k+1``, so word
1023's window is completed one cycle after word 1023, whether or not a word
arrives then.

======= =====================================================================
stage   work
======= =====================================================================
S1      input register
S2      SRAM read address for the active half; write of the live word lags
        the read of the same address
S3      SRAM read, data captured at the macro's read port on the next rising
        edge
S4      half-row select and column shift
S5      edge replication into the registered 5x6 window, sites of each lane
S6-S10  resampler (partial products, carry-save reduction, final add, round
        and clip), median network and detector in parallel
S11-S12 blend: weight times difference, round and clip
S13     output register
======= =====================================================================

Counted this way, from the input's cycle at the pins to the output's, the
RTL's latency is 14 cycles in every testbench run
(``FIGURE pipeline_latency_cycles``), which leaves three of the 17 cycles
unused. Counted from the edge that samples the input to the edge that loads the
output register, as ``PIPELINE_LATENCY`` in the package does, it is 13.

Memories
--------

Eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros hold four rows, each split
into a left half (words 0 to 511) and a right half (words 512 to 1023). Port 0
only writes and port 1 only reads. A word holds the two pixels of one column
pair in bits 23:0, and bits 31:24 are written as zero.

For each input row the four macros of the active half are read at the current
column, and the macro holding the oldest row is written with the live word one
or more cycles after that address was read, because a read and a write of one
address in the same cycle return undefined data. Port 0 and port 1 are
therefore selected and clock-gated separately: port 1 by the half of the read
column and port 0 by the half of the delayed write column. At each change of
half, and across a row boundary with little blanking, both halves run for the
write lag.

Port 1 of a macro is selected (``csb1`` low) in the S2 cycle of every word of
a pass that lies in the macro's half, and in no other cycle. The S2 cycle of
word ``k`` is the cycle after word ``k``'s cycle of the pass, which for a real
pass is the cycle in which input word ``k`` is at the pins. Every real pass and
the first virtual pass read all four row slots. The second virtual pass leaves
out the slot that the next row is written to, because that slot holds row
``H-4``, which its window does not use. Port 0 of the macro of a row's slot is
selected (``csb0`` low) one cycle after the S2 cycle of each of the row's words
in its half.

The macros' read data leaves after the falling edge (about 0.4 to 0.5 ns in
their typical-only Liberty) and is registered by the next rising edge, right at
the read port, because ``dout1`` may drive only 27.6 fF. All slacks on these
paths rest on a typical-only model and are estimates, timed with a 10% derate.

Clocks and modes
----------------

=========== ============================================ ======================
clock       func                                         shift
=========== ============================================ ======================
``pix_clk`` 12.658 ns (79 MHz); 12.195 ns (82 MHz) and   40 ns
            10.000 ns (100 MHz) in the ECO revisions
``cfg_clk`` 50 ns, asynchronous to ``pix_clk``           40 ns, the same
                                                         waveform as
                                                         ``pix_clk``
=========== ============================================ ======================

Setup uncertainty is 0.37 ns and hold uncertainty 0.05 ns in both modes. In
``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both are 1,
the tester drives both clocks with one 25 MHz waveform, ``scan_mode`` holds the
SRAM selects inactive and bypasses the reset synchronizers, and ``scan_en``
opens every clock gate.

Every flip-flop is a scan flip-flop, in eight chains balanced to within one
flop, stitched by location after global placement and ordered by clock domain,
with a lockup latch where a chain passes from one domain to the other. No chain
ends on the first stage of a synchronizer.

Scan capture runs with ``scan_mode`` at 1 and ``scan_en`` at 0, both clocks
on the tester's one waveform. The two trees don't match: at ss the pixel
clock reaches its registers 4.491 ns after its pin on average and the
configuration clock 2.219 ns after its own, 2.27 ns earlier (0.85 ns at ff).
Which capture paths are timed, measured by ``make capture-timing``
(``scripts/capture_timing.tcl``, ``flow/eldorado_bac_capture.sdc``) on the
base with sign-off's parasitics (runs/release_1_4.rst):

=========================== ================================ ===========================
capture path                timing                           test program
=========================== ================================ ===========================
inside ``pix_clk``          timed; hold +0.017 ns at ff      shared pulse
inside ``cfg_clk``          timed; hold +0.149 ns at ff      shared pulse
``pix_clk`` to ``cfg_clk``  timed; hold +0.901 ns at ff,     shared pulse
                            setup +25.5 ns at ss
``cfg_clk`` to ``pix_clk``  misses hold at 417 endpoints at  mask these endpoints, or
                            ff (416 at ss), -1.599 ns at ss, pulse one clock a cycle
                            -0.703 ns at ff
=========================== ================================ ===========================

The functional mode also times hold inside each clock on the same trees. No
sign-off mode times capture between the clocks: ``func`` has no hold check
between them, and in ``shift`` every functional input is deselected.

Datapath registers of each pipeline stage are clocked through a
``sky130_fd_sc_hd__sdlclkp`` gate enabled by that stage's valid, so every
datapath gate is closed during horizontal and vertical blanking. Words of the
virtual passes count as valid words. Valid and control registers are never
gated.

Spread of the pixel tree
~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder takes each clock gate as one sink of the pixel tree and
builds a tree of its own below it. In the base at ss, the pixel clock
reaches its 3,433 registers and SRAM clock pins 4.491 ns after its pin on
average, from 3.712 ns to 5.236 ns. The earliest sinks are the SRAMs of
macros 0 and 4, at the west end of the south and north rows, whose clock
pins are active on the falling edge in their Liberty; the earliest
flip-flops are the read-capture registers of macros 1 and 2 (3.87 to
3.90 ns). The latest are the lane-1 median's stages 2 and 3 and the
read-capture registers of macro 7 (up to 5.236 ns). Measured by
``eco/grade_timing.tcl`` on sign-off's parasitics of the base (``make
grade-timing``, report ``build/eco100/timing/base.rpt``), by branch:

+---------------------------------+-----------+-------------+---------+------------+
| branch (gate)                   | registers | gate input, | delay   | registers, |
|                                 |           | ns          | buffers | ns         |
|                                 |           |             | above   |            |
+=================================+===========+=============+=========+============+
| SRAM capture 1, 2               | 24 each   | 2.95-2.96   | 0       | 3.87-3.90  |
+---------------------------------+-----------+-------------+---------+------------+
| resampler coefficients          | 270       | 2.784       | 0       | 4.11-4.33  |
+---------------------------------+-----------+-------------+---------+------------+
| lane-0 median stages 1-4, SRAM  | 24-60     | 3.30-3.44   | 0-1     | 4.15-4.37  |
| capture 0, 3, 4, 6, input       |           |             |         |            |
+---------------------------------+-----------+-------------+---------+------------+
| ungated registers               | 737       | (root)      | --      | 4.27-4.48  |
+---------------------------------+-----------+-------------+---------+------------+
| resampler stages 1-3, window,   | 84-360    | 3.02-3.09   | 1       | 4.35-4.63  |
| shift                           |           |             |         |            |
+---------------------------------+-----------+-------------+---------+------------+
| detector stage 1 (both lanes)   | 47 each   | 3.81        | 4       | 4.70-4.75  |
+---------------------------------+-----------+-------------+---------+------------+
| blend, output, median stage 5   | 12-60     | 3.70-3.88   | 3       | 4.54-4.88  |
+---------------------------------+-----------+-------------+---------+------------+
| detector stages 2-5 and         | 5-37      | 4.01-4.10   | 3-4     | 4.81-5.19  |
| settings, resampler stages 4-5  |           |             |         |            |
+---------------------------------+-----------+-------------+---------+------------+
| lane-1 median stages 2-4, SRAM  | 24-36     | 4.32        | 4       | 5.19-5.24  |
| capture 7                       |           |             |         |            |
+---------------------------------+-----------+-------------+---------+------------+

The table gives the main branches; the report lists all 53 branches of the
pixel clock. The large branches take about 1.3 to 1.5 ns below their gate
(three levels of buffers), the small ones 0.8 to 0.9 ns (two levels). To
balance them, the tree builder put the gates at different depths of the
pixel tree and added up to 4 delay buffers (``delaybuf_*``) above the
gates of the small branches, so the gate inputs spread over 1.5 ns and the
registers end 1.5 ns apart. The port registers lie within 0.340 ns of the
mean, which sign-off's check of port registers bounds. The configuration
tree spreads over 0.35 ns (2.011 to 2.364 ns).

At 100 MHz the worst functional path, from the lane-0 detector's stage-1
branch to its hf_excess_q registers, has the skew on its side (capture 0.35 ns
later than launch) and misses by the delay cell on its launching
register's output (see Timing budgets); the 100 MHz revision puts no clock
delay in.

Timing budgets
--------------

The budgets below are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV.

============================== =========================================== ===============================
path                           budget at 79 MHz                            at 100 MHz
============================== =========================================== ===============================
register to register           12.658 - 0.37 = 12.29 ns, less the derate   10.0 - 0.37 = 9.63 ns
input pin to register          12.658 - 5.5 - 0.37 = 6.79 ns               10.0 - 5.5 - 0.37 = 4.13 ns
register to output pin         12.658 - 6.1 - 0.37 = 6.19 ns               10.0 - 6.1 - 0.37 = 3.53 ns
SRAM read to capture register  6.33 - 0.37 - 0.53 x 1.10 = 5.4 ns          5.0 - 0.37 - 0.53 x 1.10 =
                               (estimate)                                  4.05 ns (estimate)
register port                  50 - 20 - 0.37 = 29.6 ns                    the same
============================== =========================================== ===============================

A full adder or a mux4 takes about 1.2 ns at the slow corner, so a stage holds
about eight such levels once the scan mux and the clock gate are counted.

Measured setup margins at ss, each from the whole sign-off run of its
revision in the release 1.4 build (runs/release_1_4.rst), with the worst
path that sign-off names:

+-----------------+--------------------+-----------------------------------------+
| revision        | sign-off setup WNS | worst path                              |
|                 | (whole run)        |                                         |
+=================+====================+=========================================+
| base, 12.658 ns | +2.013 ns          | lane-0 detector ``vertical_q[14]`` to   |
|                 | (``signoff_full``) | ``hf_excess_q[14]``                     |
+-----------------+--------------------+-----------------------------------------+
| 82 MHz,         | +1.551 ns          | the same                                |
| 12.195 ns       | (``signoff_eco``)  |                                         |
+-----------------+--------------------+-----------------------------------------+
| 100 MHz,        | +0.281 ns          | ``linebuf/window[184]`` to the lane-0   |
| 10.000 ns       | (``signoff_100``)  | detector's ``imbalance_q[10]``          |
+-----------------+--------------------+-----------------------------------------+

The base was not closed to a set margin. Its worst path starts with a
shift-mode hold delay cell of 1.136 ns at ss that every functional load
of ``vertical_q[14]`` lies behind. The 82 MHz round needed no setup
repair; at 100 MHz the base misses by 0.645 ns, and the grade's first
round takes the functional loads off that cell and repairs the rest by
sizing and buffering (see Timing ECO). The 100 MHz SDC bounds the two
scan-input paths to one configuration period (see Timing ECO).

Size
----

The planned size is about 25,400 cells with ``TAPS = 9``, from the first
synthesis, and the sign-off ceiling is 51,000 cells, twice that. ORFS
synthesis gives 25,780 cells (25,772 standard cells and the eight SRAMs).
Nine is the largest tap count, so ``TAPS`` stays at 9, and no cell is added
to reach a size. The count depends on the synthesis settings: on an earlier
RTL the stock settings gave 21,499 cells, and an empty adder map with
``-noabc`` gave 45,148 for less than a nanosecond of gain on a pipeline with
4.5 ns of slack (runs/synthesis_and_placement.rst). Scan
flops, the clock tree, repair buffers and tap cells are added in layout.

Floorplan
---------

The die is 3,896.4 x 1,558.56 um, a 2.5:1 rectangle long east-west, with the
core 10.12 um in from the sides and 10.88 um from the top and bottom. The
outline is the one frozen with the RTL (see RTL freeze and outline), in which
standard cells, taps and macros fill 46% of the core:

============================== ==============
item                           area (mm2)
============================== ==============
eight SRAMs (683.10 x 416.54)  2.276
standard cells and taps        0.455
core                           5.957
============================== ==============

The macros stand in two rows of four along the south and north core edges, 40
um in from the edge and 60 um apart, starting at the west. The left-half
macros form the south row (``R0``) and the right-half macros the north row
(``MX``), so the read ports, ``clk1`` and ``dout1`` face the central channel,
which is about 620 um tall. Each macro's top edge sits 0.8 um above a multiple
of 6.9 um, where the routing grid reaches every pin. Soft blockages keep logic
out of the gaps between macros.

The write port's data, mask and low address pins lie on each macro's edge
away from the channel, and the rest of its pins on the edges facing the gaps.
Each SRAM input that logic drives has a buffer of its own beside its pin, and
each clock pin its clock gate. A net between the channel and the strip beyond
a macro row gets a buffer in the gap nearest its pins in the strip, and global
routing gives the macro interiors no capacity, so no signal crosses a macro.

Pixel input and ``pix_clk``, ``pix_rst_n`` are on the west edge, the pixel
output on the east edge, and the register port, ``cfg_clk``, ``cfg_rst_n``
and the scan pins on the south edge. The input registers sit at the west end
of the channel, the read-capture registers at each macro's read port, the
window and the datapath in the channel's eastern part, and the output
registers by the east edge. Signals use met1 to met4.

RTL freeze and outline
----------------------

The RTL in ``rtl/`` is frozen as it stands at commit 311fc5f, which sizes
the row-period counter for the longest row period of Frame rules (review
row C-2, test ``long_period``). A later change to it needs a reason from a
report, a review row or a failing test, named in its commit message, and a
new layout of the base on this outline.

The routed database of the run of 00:10 (runs/final_signoff.rst) holds
2,731,264 um2 of standard cells, taps and macros, 47.1% of the present core
(3,823.76 x 1,515.84 um). The outline that puts that area at 46% in a 2.5:1
rectangle, long east-west, with the same core margins and a whole number of
rows, is:

============================== =====================
item                           value
============================== =====================
die                            3,896.4 x 1,558.56 um
die area                       6,072,773 um2 (6.073 mm2)
core                           3,876.16 x 1,536.8 um (565 rows)
core area                      5,956,883 um2
utilization at the routed area 45.85%
============================== =====================

Timing ECO
----------

The 82 MHz revision is made from the base's final database by rounds of
scripts in ``eco/``. Each round is a settings file for ``eco/round.tcl``,
which repairs on sign-off's parasitics of its input with the 82 MHz
functional constraints that ``make`` patches from the base's (pixel period
12.195 ns and every bound that follows it; port budgets unchanged in ns),
then repairs shift-mode hold with the shift constraints at 25 MHz, routes
what changed and extracts the result. The functional repair holds
``scan_en`` and ``scan_mode`` at 0, as the ``func`` mode does, so that it
repairs only paths that sign-off times. A round may resize, buffer, clone or
move standard cells. It adds or removes no flop, and leaves the SRAMs, pins,
power grid and outline as they are. The latency stays at 14 cycles.

Round 1 runs on the base's final database with these margins:

=============== ========= ====================================================
margin          value     reason
=============== ========= ====================================================
setup           0.10 ns   on the release 1.0 base the round read 71 ps more
                          setup slack at ss than sign-off on the same
                          database and parasitics
hold            0.05 ns   new delay cells are timed on placement estimates
                          until they are routed
slew            20%       on an earlier base estimates read a 705 um net at
                          0.263 ns that the extraction read at 0.617 ns
capacitance     10%       with wires held to 500 um, as in the base's second
                          round, which left no miss at sign-off
=============== ========= ====================================================

The rounds together may touch at most 4% of the base's standard-cell
instances. Standard-cell instances are counted without the SRAMs and
without physical-only cells (fill, decap, tap and antenna diode cells),
which have no logic function. The base's final database holds 36,148 of
them, so the budget is 1,445 instances. Sign-off's ``[frozen]`` check counts
the cells added, removed, resized and moved by the same rule, and a moved
cell is any cell of the base whose place or orientation changed, resized or
not.

The 100 MHz revision is a speed grade made from the same base by the same
rules, with its own rounds, under the same budget of 1,445 instances
counted against the base. Its functional constraints are the base's,
patched by ``eco/eldorado_bac_100_sdc.patch``: the pixel period is
10.000 ns with every bound of one pixel period, and the two paths from
``scan_in[0]`` and ``scan_in[1]`` to the SCD pins of the configuration
registers that start chains 0 and 1 are bounded to one configuration
period (50 ns). Those paths carry no data while ``scan_en`` is 0, and in
``func`` mode the scan ports' budget counts from the pixel clock's mean
while the crossing bound leaves out the configuration clock's latency,
which would leave about 0.8 ns to cross 0.9 to 1.3 mm. No other path has
an exception of the grade. The ``shift`` mode is unchanged.

Each round of the grade is a settings file ``eco/round_100_N.tcl`` for
``eco/grade_round.tcl``, which runs ``eco/grade_repair.tcl``: the
functional repair of ``eco/repair.tcl`` with delay cells put ahead of
named clock gates, functional loads taken off named shift-mode hold delay
cells, and a second slew repair after the setup repair. Round 1 moves the
buffer that leads the lane-0 detector's ``vertical_q[14]`` to
``hf_excess_q`` paths ahead of ``hold14712``, a 1.136 ns delay cell that
the scan input of ``hf_threshold_held[9]`` needs in shift mode, puts no
clock delay in, and repairs at a setup margin of 0.25 ns; round 2 repairs
round 1's result on its own extraction. The margins and their reasons are
in runs/eco_100.rst, and the base's paths at 10.000 ns in
runs/release_1_4.rst.

Power grid
----------

The grid has met4 vertical stripes (1.6 um at a 54.4 um pitch) and met5
horizontal straps over the whole core, which cross the macros and join each
macro's met4 ring. The met1 cell rails follow the rows, which are cut at the
macros, so no rail crosses a macro. The supply pins are the met5 strap ends on the west and
east edges.

The static drop limit is 2.5% of 1.60 V, 40 mV per rail, and the straps are
held to two thirds of it, 26.7 mV. With 30 mW of logic and 5 mW for each of the
eight SRAMs the block draws 70 mW, about 44 mA. A met5 strap 4.0 um wide
(0.0285 ohm per square) across the 3,896.4 um die has 27.8 ohm, and a strap
fed from both ends with evenly spread current drops ``I x R / 8``. With 15
straps per net at a 100 um pitch the mean strap carries 2.93 mA and drops
10.2 mV. The most loaded strap crosses a macro row and carries about 4.4 mA,
which gives 15.3 mV (0.96%). The met4 stripes and met1 rails add under 0.1 mV at five times
the mean logic density.

Compact derivative
------------------

The compact derivative, level ``eldorado_bac_compact``, is the same block in
a smaller outline. It keeps the RTL, the base's synthesized netlist
(``1_synth.v``, not a new synthesis), the SDC of each mode and every target
of this document except the outline and the utilization, and is laid out
anew at 65%. Its build folder is ``build/compact``; its stage scripts are
those of the base where the outline does not enter, run on that folder by
``flow/compact/stage.tcl``, and its own where it does
(``flow/compact/``). Its sign-off configuration is
``signoff/eldorado_bac_compact.toml``, which includes the locked
``signoff/eldorado_bac_compact.limits.toml`` (die area 4,220,000 to
4,350,000 um2).

Outline
~~~~~~~

The routed base holds 2,731,264 um2 of standard cells, taps and macros:
2,276,308 um2 of SRAMs, 60,983 um2 of taps and 393,973 um2 of other cells.
Taps follow the row length outside the macros, which the smaller core
halves: the derivative's floorplan holds 31,041 um2 of them. With the base's
other cells the derivative is expected to hold 2,701,322 um2, which at 65%
needs a core of 4,156,000 um2. With the base's core margins (10.12 um at
the sides, 10.88 um at the top and bottom), a 2.5:1 die and a whole number
of rows:

============================== ==========================================
item                           value
============================== ==========================================
die                            3,264.0 x 1,305.6 um (2.500 to 1)
die area                       4,261,478 um2
core                           3,243.46 x 1,283.84 um (472 rows)
core area                      4,164,084 um2
expected utilization           64.87%; one point is 41,600 um2, so the
                               derivative's cells other than taps may
                               take 388,000 to 471,000 um2
============================== ==========================================

Macro rows, channel and logic column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's height holds two macro rows and a channel: 1,283.84 um less two
macros (833.08 um) less two edge strips of 40 um or a little more leaves a
channel of 363 um. Its width, 3,243.46 um, holds four macros a row (2,732.4
um) with 511 um to spare. In the base the spare width lies east of the rows, and the
logic that reads the westmost macros stands about 2 mm from them. The
derivative puts it in the middle instead: each row is two pairs of macros,
40 um from the west and east core edges and 60 um apart within a pair, with
a logic column of 310.5 um between the pairs. The logic then fills a
cross, the channel (363 x 3,163 um) and the column (310.5 um by the core's
height), and no macro's read data pin is more than 1.63 mm (Manhattan)
from the column's middle, against about 2 mm in the base.

+--------------+--------+-------------+---------------------+-------------------------+
| row          | orient | slots, west | x of the west edges | y of the lower edge     |
|              |        | to east     |                     |                         |
+==============+========+=============+=====================+=========================+
| south (left  | ``R0`` | 0, 1 | 2, 3 | 50.14, 793.50 |     | 53.46 (top 470.00,      |
| half)        |        |             | 1,787.10, 2,530.46  | 0.8 um above 68 x 6.9)  |
+--------------+--------+-------------+---------------------+-------------------------+
| north (right | ``MX`` | 0, 1 | 2, 3 | the same            | 833.16 (top 1,249.70,   |
| half)        |        |             |                     | 0.8 um above 181 x 6.9) |
+--------------+--------+-------------+---------------------+-------------------------+

The orientations are the base's, so each macro's read port (``dout1``,
``clk1``, ``addr1[1:0]``) faces the channel and its read-capture registers
stand on the channel edge at the port, as in the base: the SRAM read path,
which has half a period (5.4 ns, an estimate), stays as short as there. The
write port's data, mask and low address face the edge strips, 42.6 and
45.0 um wide (40 um in the base); the rest of each write port lies on the macro's west side,
which for slots 0 faces the west strip, for slots 1 and 3 the 60 um gap
and for slots 2 the logic column. ``csb1`` and ``addr1[6:2]`` lie on each
macro's east side, which for slots 1 faces the column. A net between the
channel or column and an edge strip is fed through the nearest gap as in
the base (``flow/gaps.tcl``); the column's own cells reach the strips
directly.

Soft blockages cover the four 60 um gaps within the pairs, as in the base.
The column is open to logic. Each SRAM input that logic drives has a buffer
beside its pin and each SRAM clock pin its clock gate, as in the base.

The channel carries the read data of the two outer pairs to the column, 96
nets from each side (two macros a row, 24 bits each, bits 31:24 being
constant), and the read and write addresses, selects and the write data
from the input registers outwards: about 200 nets at the mouth of the
column, against 534 met3 tracks in 363 um, which met1 adds to only between
placed rows. Across the column, at the macro rows, about 480 nets (the
staging-to-active copies and the side pins of slots 1 and 2) meet 675 met2
tracks and about 300 met4 tracks between the stripes. Both cuts are read
in the global-route congestion map before detailed routing. ``addr1[8:7]``
lies on each macro's far edge, so those nets take the strip feeds.

Pins
~~~~

The pins stay on the base's edges. The 29 pixel input ports, ``pix_clk``
and ``pix_rst_n`` are on the west edge and the 27 pixel output ports on the
east edge, centred on the channel at six met3 tracks (4.08 um), as in the
base. The 63 ports of the register port, ``cfg_clk``, ``cfg_rst_n`` and the
scan ports are on the south edge at ten met2 tracks (4.6 um, 285.2 um in
all), centred on the logic column, where the register block stands.

Power grid
~~~~~~~~~~

The base's grid and rules: met4 stripes of 1.6 um at a 54.4 um pitch, met5
straps of 4.0 um at a 100 um pitch across the die, each SRAM's ring joined
from met5, rails cut at the macros, supply pins on the met5 strap ends on
the west and east edges. The derivative's die is 3,264.0 um wide, so a strap
has 23.3 ohm, and with the base's strap offset 13 straps of each net cross
the core. At the base's 44 mA the mean strap carries 3.4 mA and, fed from
both ends with the current spread evenly, drops ``I x R / 8`` = 9.9 mV. The
logic now sits in the middle of the die, where a strap's drop is ``I x R /
4`` for a load at its centre: the 19 mA of logic on the four straps over
the channel alone would give about 27 mV, under the 40 mV limit, and
sign-off's drop map gives the real figure. The derivative's
``power.sources`` are the strap ends: VDD at y = 85.88 + 100k um and VSS at
y = 35.88 + 100k um, at x = 4.0 and 3,260.0 um.

Clock trees
~~~~~~~~~~~

The targets of the derivative's trees, measured by ``scripts/clock_spread.tcl``
on sign-off's parasitics at ss:

- The pixel clock reaches every register clock pin and every SRAM clock pin
  within 0.8 ns of each other (0.8 ns from its earliest to its latest sink).
- The configuration clock's mean arrival at its registers equals the pixel
  clock's mean within 0.2 ns, so that ``make capture-timing`` on the
  derivative shows no hold miss in either direction with both clocks on one
  tester waveform, and the test program masks no endpoint.

The base's spread (1.84 ns at ss, Spread of the pixel tree) comes from
delay buffers that the tree builder stacks above the gates of the small
gated branches to match the large ones, which overshoots by about 1.1 ns;
below their gates the branches differ by only 0.3 to 0.7 ns. The
derivative's pixel tree is built in this order:

1. The SRAM port clock gates stand beside the macros' clock pins, as in the
   base; every other gate stands where the placer put it, among its
   registers.
2. The tree is built by the base's command. In this version of the tree
   builder neither ``-delay_buffer_derate 0`` nor ``-balance_levels``
   (which it reports as obsolete) keeps the delay buffers (``delaybuf_*``)
   off the gates: built on the base's placement with both, the tree still
   had 20 of them and spread over 1.67 ns on placement estimates.
3. ``flow/compact/balance.tcl`` then narrows the tree on placement
   estimates, one step at a time. A step takes out the delay buffer above
   the latest sinks whose removal keeps them clear of the earliest sink,
   or else builds the branch of the earliest sink one level deeper: a
   ``clkbuf_8`` below the highest cell of that branch that has no clock
   gate below it, that is, below a gate or inside the free registers'
   tree. A deeper branch that widens the spread is undone. No cell is
   added above a gate. The steps stop at 0.6 ns, which leaves 0.2 ns of
   the target to routing, or when no step narrows the spread.
4. ``scripts/clock_spread.tcl`` reads each sink's arrival by branch on
   sign-off's parasitics of the final database.

The configuration tree is built by the same command. Its latency is then
brought to the pixel clock's mean by a chain of clock delay cells
(``clkdlybuf4s50_1`` and smaller) between the ``cfg_clk`` pin and the tree,
chosen one at a time as the cell that leaves the smallest difference of
the two trees' mean arrivals at ss on placement estimates. The
padding is at the root of a clock of about 1,000 registers and not above a
gate, so it moves the whole configuration domain together.

Matched trees change the crossings in capture as follows. A
configuration-to-pixel capture path holds when the configuration clock
reaches its launch flop no later than the pixel clock its capture flop, less
the path's own delay; a pixel-to-configuration path holds in the other
direction. With both means equal and the pixel tree spread over 0.8 ns,
the paths from late pixel registers into configuration registers and from
configuration registers into early pixel registers may miss by up to about
0.4 ns less their own delay. The flow therefore repairs hold in the capture
mode (``flow/eldorado_bac_capture.sdc``) with a 0.1 ns margin after the
tree's functional and shift repairs, and ``make capture-timing`` checks the
final database on sign-off's parasitics. The functional crossings have no
hold check, and each cell added on one costs part of its 12.658 ns bound,
which the whole run times.

The functional budget is unchanged by the added latency:

- Every functional crossing is bounded by ``set_max_delay 12.658
  -ignore_clock_latency``, which times the data path alone, so the clock
  latency of either side does not enter it.
- The register port's input and output budgets count from the
  configuration clock's mean arrival (``at_mean_arrival cfg_clk`` in the
  SDC), so the delay at the root moves the launch and capture of the
  budget together with the registers: the 29.6 ns budget stands.
- ``cfg_clk`` is the only clock whose pin the added cells delay; the pixel
  clock and its ports are untouched.

In ``shift`` both clocks share one 25 MHz waveform and the chains pass
between the domains through lockup latches, about twice a chain. The
base's 2,395 shift-mode hold cells follow the pixel tree's spread between
neighbouring flops of a chain, not the offset between the trees, so the
plan counts on no saving there.

The configuration clock's delay at the root moves the register port's
registers about 2 ns later against the ``cfg_clk`` pin. The budgets count
from the mean, so they stand, but the integration notes give the
configuration clock's insertion delay at the pin for the sequencer that
drives the port. Port registers of either clock must lie within 0.5 ns of
their clock's mean, which sign-off's check of port registers holds, so the
tree's 0.8 ns window does not by itself meet that rule: the flow's port
skew repair (``repair_port_skew``) stays in the tree stage.

The SRAM read path launches at the macro's ``clk1`` and is captured by its
read-capture registers half a period later. ``scripts/clock_spread.tcl``
gives each macro's ``clk1`` arrival against its capture registers', since a
capture register clocked before its macro shortens the 5.4 ns estimate by
that much.

Placement, scan and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's scripts place the cells (timing-driven at a target density of
0.5, port buffers, read-capture registers pulled to their ports), stitch
the eight chains by location on the derivative's placement, repair shift
hold, route with the macros closed to signals and the gap feeds, and run the
two routed repair rounds and the fill. The derivative runs at 6 threads of
its own, pinned in ``flow/compact.mk``. The floorplan is judged at placement
and global route (congestion map, layout picture, placed timing at ss with
scan flops, clock gates, OCV and uncertainty in) before detailed routing;
the decisions and figures are in runs/compact.rst.

The project's own checks on the derivative are those of the base with its
targets: ``scripts/check_floorplan.tcl`` with ``CHECK_PLAN=compact``
(utilization 65% within a point, 2.5:1, the macro rows, pairs and
orientations above, keep-outs over the four gaps, pin sides, scan, layers,
rails), the scan shift simulation through every chain, and ``make
capture-timing``.

Three placements of this plan were judged at global route (timing-driven
at a density of 0.5, with routability added, and at 0.35), and none
routes: global routing overflowed 1,994, 1,775 and 1,411 times in the
channel at the mouth of the logic column, where the base's route cleared
60 (runs/compact.rst). The channel's height, which the outline and the two
macro rows fix, is what limits the plan, so the derivative is not signed
off.
