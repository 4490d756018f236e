Compact derivative: floorplan, placement and trees
==================================================

The derivative (``eldorado_bac_compact``) lays out the base's synthesized
netlist in a 2.5:1 outline at 65%, with each macro row split into two pairs
and a logic column between them (specification, Compact derivative). Its
stages run at 6 threads in ``build/compact`` (``flow/compact.mk``) beside
the base's build.

Outline
-------

The first floorplan used 474 rows (die 3,277.6 x 1,311.04 um). After its
tap stage it held 255,533 um2 of cells, 31,762 um2 of taps and the SRAMs,
61.05% of the core, where the base's floorplan held 60,983 um2 of taps: the
taps follow the row length outside the macros, which the smaller core
halves. With the base's layout additions (the base grows from 255,533 to
393,973 um2 of cells from its floorplan to its final database) that
outline would have ended near 64.3%, within the point but at its edge, as
the review (row D-2) predicted. The outline was cut to 472 rows:

=================== ====================== ======================
item                474 rows (first)       472 rows (used)
=================== ====================== ======================
die                 3,277.6 x 1,311.04 um  3,264.0 x 1,305.6 um
core area           4,199,520 um2          4,164,084 um2
taps                31,762 um2             31,041 um2
after taps          61.05%                 61.55%
expected at the end 64.34%                 64.87%
logic column        324.3 um               310.5 um
channel             370.06 um              363.16 um
=================== ====================== ======================

Floorplan, pins (29 west, 27 east, 63 south in the column from 1,476.60 to
1,787.10 um), grid, taps and scan ran in under 40 s.

First placement
---------------

Global placement, timing-driven at a target density of 0.5 as in the base,
took 1,061 s. The 192 read-capture registers were pulled to their read
ports, and the scan chains were stitched on the placement: 4,259 flops in
eight chains of 532 or 533, with one lockup latch. Placed timing at ss in
``func`` (scan flops, clock gates, OCV and uncertainty in, ideal clocks):

====================== =============== ===============
stage                  base            derivative
====================== =============== ===============
``3_1_global_place``   --              +1.928 ns
``3_3_detail_place``   +2.558 ns       +2.214 ns
====================== =============== ===============

The logic sits in the cross that the plan gives it (``compact_placed.png``):
the column and the middle of the channel, with the read-capture registers
along the macro edges and the input registers at the west end.

First global route
------------------

The first global route (``5_1_global_route``) overflowed 1,994 times
(1,429 horizontally, 463 vertically), against 60 in the base, and left 417
slew misses before repair::

  Total          1247304        362257           29.04%            12 / 10 / 1994
  timing: 5_1_global_route_first functional slow setup WNS 0.611 ns TNS 0.000 ns, hold WNS -0.711 ns

By region of the congestion report, the horizontal overflow lies in the
channel west of the column (563), over the west macro rows' edges (493)
and in the channel east of the column (270). The channel is 363 um tall,
against about 620 um in the base, and its only horizontal layers are met1,
which the cell pins take, and met3. A second placement therefore adds
routability to the timing-driven placement
(``flow/compact/global_place.tcl``, ``-routability_driven``), which inflates
cells where the router's estimate is crowded.

The first placement's database was routed anyway, to learn whether
detailed routing would clear that overflow. It did not converge: the
violations after each of the router's iterations were 23,649, 9,615,
8,277, 1,616, 1,194, 1,112, 1,038 and 940, where the base's own route,
from 60 overflows, went 15,466, 5,465, 4,845, 550, 19 and 0. The run was
stopped there.

Trees of the first attempt
--------------------------

On the first placement the tree builder gave a pixel tree from 4.175 to
5.576 ns on placement estimates at ss (1.402 ns), with the configuration
tree 2.667 ns earlier. ``flow/compact/balance.tcl`` took out four delay
buffers above the latest branches and built the earliest branches deeper
until no step narrowed the tree further, at 0.876 ns; three delay cells
(two ``clkdlybuf4s50_1`` and a ``clkbuf_2``) at the configuration root
then left the means 0.063 ns apart. After the tree stage's repairs,
``scripts/clock_spread.tcl`` on placement estimates read:

::

  FAIL pixel_spread: 0.851 ns from regs/coefs[174]$_DFFE_PN0P_/CLK (4.275) to linebuf/g_macro[5].captured[23]$_DFF_P_/CLK (5.126)
  PASS mean_match: cfg_clk mean 4.725 ns, pix_clk mean 4.686 ns, difference +0.039 ns, limit 0.2 ns

Capture hold between the clocks, which missed by up to 1.5 ns at ss in
the base, missed by 0.01 ns at ff at one endpoint before the capture-mode
repair and by none after it. On global-route parasitics the port registers
spread again: 4 of the 67 pixel port registers lay more than 0.5 ns from
the mean at ss (``g_lane[1].median/stage[0].word_q[39]`` at +0.679 ns,
``regs/coefs[153]`` at -0.609 ns), where placement estimates had read
0.331 ns. The late ones lie in the congested channel, whose clock routes
the global router detours.

Second placement: routability
-----------------------------

With ``-routability_driven`` the placer inflated the cells in crowded
regions by 2.93% in all and took 672 routability iterations; placed timing
at ss improved to +2.337 ns after detailed placement. The tree stage
reached 0.818 ns on placement estimates, with the means 0.015 ns apart.
Global routing still overflowed 1,775 times (1,994 on the first
placement)::

  Total          1247304        369840           29.65%            11 / 11 / 1775

683 of those overflows are gcells without capacity, over the macro
interiors that global routing closes. The rest lie in the channel between
x = 1,200 and 1,476 um, at the mouth of the logic column, and over the
edges of the two macros beside the column. The routability mode did not
change the cause: the logic fills a cross whose channel arm is 363 um
tall, so its wiring runs mostly east-west on the two horizontal layers.

Third placement: lower density
------------------------------

The nets in the overflowed gcells at the column's mouth are mostly the
resampler's own nets (partial products, reduction results, digits) and the
register block's (``staging_coef``, ``coefs``), not the SRAM buses: the two
units packed the mouth at the timing-driven density of 0.55. The third
placement lowers the target density to 0.35, with routability kept on, so
that they spread over the cross, which holds about 1.4 mm2 for 0.29 mm2 of
cells. The logic then filled most of the channel's length
(``compact_placed_3.png``); placed timing at ss was +2.058 ns. Global
routing overflowed 1,411 times, 621 of them in gcells without capacity::

  Total          1247131        406047           32.56%            10 / 12 / 1411
  timing: 5_1_global_route functional slow setup WNS 0.656 ns TNS 0.000 ns, hold WNS 0.405 ns
  port skew: pix_clk slow, 67 port registers, farthest 0.658 ns from the mean, 2 over the limit

The tree stage of this placement did worse: the balance stopped after six
steps at 1.883 ns on placement estimates (2.508 ns as built), because the
earliest sinks' branches had no cell left that could be built deeper
without reaching the latest sinks.

Where it stands
---------------

+---------------------+-------------+---------------+-------------+
| figure              | attempt 1   | attempt 2     | attempt 3   |
+=====================+=============+===============+=============+
| placement           | timing, 0.5 | \+ routability| \+ density  |
|                     |             |               | 0.35        |
+---------------------+-------------+---------------+-------------+
| placed WNS at ss    | +2.214 ns   | +2.337 ns     | +2.058 ns   |
+---------------------+-------------+---------------+-------------+
| pixel tree, placed  | 0.851 ns    | 0.818 ns      | 1.883 ns    |
| estimates           |             |               |             |
+---------------------+-------------+---------------+-------------+
| global-route        | 1,994       | 1,775         | 1,411       |
| overflow            |             |               |             |
+---------------------+-------------+---------------+-------------+
| detailed route      | 940 after 8 | not run       | not run     |
|                     | passes,     |               |             |
|                     | stopped     |               |             |
+---------------------+-------------+---------------+-------------+

None of the three placements routes. Each attempt cut the overflow by 10
to 20%, far short of the base's 60, which its detailed route cleared. What
limits the derivative is the outline: two macro rows of 416.54 um in a core
1,283.84 um tall leave a channel of 363 um, and the logic's wiring in that
channel runs east-west on met1 and met3 only. The next steps that the
figures point to are a wider logic column (pairs with narrower gaps), a
fence that keeps the resampler and the register block in the column, and
the base's global-route layer adjustments measured against detailed
routing on this layout. The tree targets were not measured on sign-off's
parasitics, since no final database exists; the best figure on placement
estimates is 0.818 ns (attempt 2), with the configuration tree's mean
within 0.063 ns of the pixel tree's in every attempt.

``make compact-check-floorplan`` passes on attempt 1's placed database with
its trees (64.0%, target 65% within one point) and fails its bad case on
all eight targets. ``scripts/clock_spread.tcl`` fails the base's trees on
both targets (1.747 ns spread, means 2.007 ns apart on sign-off's
parasitics of ``6_1_fill``), which is its failing case.
