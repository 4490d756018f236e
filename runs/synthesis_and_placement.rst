Synthesis settings and placement at 79 MHz
==========================================

The first full synthesis of the RTL (``TAPS = 9``) was run with four
settings of ORFS synthesis, and each netlist was timed at the slow corner
after ``repair_design``, before placement:

=============================================== ====== ================ ================
settings                                        cells  cell area (um2)  worst reg to reg
=============================================== ====== ================ ================
stock                                           21,499 about 220,000    -0.16 ns
``ABC_AREA = 1``                                24,939 224,600          -0.09 ns
``ABC_AREA = 1``, ``-noabc``, empty adder map   45,148 273,900          +5.28 ns
``ABC_AREA = 1``, ``-noabc``, kit adder map     25,371 228,800          +4.51 ns
=============================================== ====== ================ ================

The stock and ``ABC_AREA`` rows ran on an earlier RTL snapshot. ``-noabc``
keeps the carry-save trees in shape and gives the speed; the empty adder map
nearly doubled the cells for under a nanosecond on a pipeline that already
had 4.5 ns to spare, so the kit's adder map stays. ``SYNTH_HIERARCHICAL = 1``
keeps each unit's name on its cells. The chosen netlist has 25,371 cells, of
which eight are SRAMs, against the plan's estimate of about 36,000.

Placement
---------

The first die (3,880 x 1,552 um) gave 45.2% utilization, so the outline was
recomputed to 3,844 x 1,537.6 um (2.500:1), which gives 46.0%. The first
global placement left the 192 read-capture registers about 2.7 ns of buffers
away from their macros, which eats most of the half cycle that the read data
has. The global placement stage now moves each capture register to its
macro's read port and removes the buffers ahead of it. A first version of
that edit used ``remove_buffers`` with a list of names and stripped 6,187
buffers in one run; it was replaced by direct database edits.

Figures from the slow corner with ideal clocks, functional mode
(``scan_en`` and ``scan_mode`` at 0), last full run of ``make place``:

=========================== ========= ===== =====================================
stage                       WNS       TNS   WNS with the scan controls left free
=========================== ========= ===== =====================================
global placement            +2.288 ns 0     -1.139 ns
scan chains stitched        +0.688 ns 0     -1.139 ns
detailed placement          +2.772 ns 0     +2.327 ns
=========================== ========= ===== =====================================

The -1.139 ns path is ``scan_en`` reaching the read-capture registers after
they are moved; detailed placement repairs it. A global-route estimate on the
placed database shows no overflow on the routing layers, with met1 at 21.7%
and 13.9% overall. The worst register paths at detailed placement are:

* ``linebuf/window[169]`` to ``g_lane[0].detector/imbalance_q[13]``: the
  detector's green-imbalance stage, about 22 logic levels, +2.77 ns;
* ``linebuf/site[1]`` to ``resampler/lane_path[0].digit_q[*]``: the
  resampler's coefficient select, whose site register drives a 12-deep
  buffer tree, +2.96 ns.

Global placement takes about 20 minutes, mostly in the timing-driven repair
inside it. A placement without timing-driven rounds took 1.5 minutes but left
-3.1 ns before repair, so the timing-driven placement stays, and CI takes
about 25 minutes to reach detailed placement.

Not checked at this stage: hold, IR drop (only the derivation in the
specification), and clock skew, since the clocks are ideal.
