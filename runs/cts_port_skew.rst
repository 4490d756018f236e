Clock tree: port registers far from the mean arrival
=====================================================

The first clock tree was built on the placed database with the tree
builder's own clustering and latency balancing. The pixel clock reaches
its registers between 3.7 and 5.6 ns at the slow corner, because the
gated branches (45 datapath gates and 16 SRAM port gates) are balanced
only coarsely against the free branch. The registers at ports lie within
that spread, and the scan chains, which are stitched by location, begin
and end on registers in any branch. The tree step reported::

  port skew: pix_clk slow, 66 port registers, farthest 0.708 ns from the mean, 7 over the limit
  port skew: pix_clk fast, 66 port registers, farthest 0.283 ns from the mean, 0 over the limit

The limit is 3% of the period or 500 ps, whichever is larger, because the
block holds macros. The registers over it were chain heads in the
resampler's first stage (0.7 ns early) and chain ends in the median and
read-capture branches (0.5 to 0.56 ns late).

Two other clusterings were tried on the same placement (10 sinks within
40 um, and the tool's automatic choice). Both left the same spread (3.6 to
5.5 ns and 4.0 to 5.5 ns) and 12 to 13 port registers over the limit, so
the tree settings were kept and the port registers are repaired after the
tree is built. A late register is moved up to the input of its leaf
buffer, and an early one gets a ``clkbuf_1`` on its own clock pin, until
every port register lies within 350 ps of the mean at the slow corner.

==========================  ===========  ============
Placement of 17:55          tree alone   after repair
==========================  ===========  ============
farthest, slow corner       0.716 ns     0.296 ns
farthest, fast corner       0.273 ns     0.118 ns
registers over the limit    3            0
setup WNS, slow corner      -0.775 ns    0.160 ns
hold WNS, both corners      not judged   0.037 ns
==========================  ===========  ============

The setup misses before repair were all paths from ``scan_en``, which the
flow leaves free and times at the pixel period (the signoff modes hold it
by case analysis). The typical corner, which signoff also judges for the
port rule, was not timed in the flow.
