Rebuild on the frozen outline
=============================

The flow was run from the floorplan on the outline frozen with the RTL
(3,896.4 x 1,558.56 um), with the gap feeds that leave tied nets alone.
Three classes of the first whole sign-off run were fixed at their cause
before it, and the run was judged by ``signoff run --only
parasitics,slack,clocks,electrical,antenna,routing`` on its final database
(placement of 04:11, final database of 05:18, commit 51eb5b3 with the
changes of d448d11).

Shift-mode hold
---------------

In shift mode both clocks run from one tester waveform, so the paths
between the pixel and configuration trees are timed as synchronous paths.
The pixel tree reaches its registers about 2 ns after the configuration
tree at ss, because the tree builder delays the register tree to meet the
SRAM branches. Every endpoint that the repair fixed was a functional D or
GATE input, which samples nothing while ``scan_en`` and ``scan_mode`` are
high. The shift SDC now gives those inputs no hold check between the two
clocks, and keeps the check on every scan input and lockup latch::

  timing: 4_2_shift_hold_before shift slow setup WNS 16.547 ns, hold WNS -0.639 ns
  timing: 4_2_shift_hold_before shift fast setup WNS 18.595 ns, hold WNS -0.327 ns
  [INFO RSZ-0032] Inserted 115 hold buffers.

=====================================  ================  ================
Shift-mode hold repair                 run of 23:19      run of 04:11
=====================================  ================  ================
hold WNS before repair, ss / ff        -2.476 / -1.109   -0.639 / -0.327
delay cells inserted                   2,395             115
=====================================  ================  ================

Port registers
--------------

The pixel tree's free branch reaches its port registers late: the level-3
trunks of the register tree each drive up to 17 leaf buffers over long
wires. The earlier repair hung a late register on the trunk itself, which
left it with 330 ps of clock slew at tt. A late register, or the clock gate
above it, now gets a ``clkbuf_8`` leaf of its own, driven from the tree
level whose arrival plus one buffer comes nearest the mean and placed by
the registers it drives. The clock pins' long wires to the roots are
buffered (``repair_clock_nets -max_wire_length 600``), which took the
pixel clock pin's 1,700 um wire to the macro tree's root from 0.6 ns of
slew at ss to under 0.5 ns::

  port skew: pix_clk slow, 67 port registers, farthest 0.892 ns from the mean, 2 over the limit
  port skew: round 1 gave late registers 1 leaf buffers and delayed 0 early ones
  port skew: pix_clk slow, 67 port registers, farthest 0.341 ns from the mean, 0 over the limit

Sign-off read 0.335 ns at ss (limit 0.5 ns), against 0.687 ns in the first
whole run.

Detailed route
--------------

Global routing left 58 overflowed gcells, all at macro edges, and the
detailed route ended 30 rounds on one spacing fault::

  violation type: Metal Spacing
	srcs: net:VDD net:sram7_addr1_0_pin
	bbox = (2878.9200, 1085.8600) - (2878.9600, 1086.1500) on Layer met4

A VDD met4 stripe of the core grid ends 2.6 um below ``g_macro[7]``'s
``addr1[0]`` pin, and the pin's buffer stood right beneath it, so the
route from the buffer had to pass the stripe's end. The clock-tree stage
now places a pin buffer whose way to a pin on a macro's top or bottom edge
crosses a stripe end west of the stripe (commit 9e6e6bf), and the run was
repeated from the clock tree.

What this run left
------------------

=================================  =======================  ======================
Class                              first whole run          run of 04:11
=================================  =======================  ======================
hold, func and shift, tt and ff    -0.063 ns, 10 endpoints  +0.056 ns
port registers, pix_clk at ss      0.687 ns                 0.335 ns
clock-pin slew at tt               330 ps, 15 pins          351 ps, 14 pins
signal slew at ss                  411 pins                 127 pins
routing faults                     0                        1 (met4 spacing)
setup WNS at ss                    +1.210 ns                +2.268 ns
=================================  =======================  ======================

The 14 clock pins over 150 ps at tt are registers that the tree builder
left on the level-3 trunks of the pixel register tree, and leaves that
drive 10 to 17 sinks over long wires. The 127 slew misses at ss lie on
antenna diodes at the ends of long nets, the nets into the SRAM pin
buffers, ``scan_en`` branches into the configuration registers and the
trunks of the pixel register tree. Both classes are repaired on the
routed database (runs/routed_repair.rst).
