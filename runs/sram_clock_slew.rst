Global route: SRAM clock pins at several ns of slew
===================================================

The global route of the placement of 18:28 closed timing at the routed
estimate (setup WNS 0.052 ns at the slow corner, hold WNS 0.026 ns at the
fast corner), but its slew report held 574 pins over the SDC's 0.5 ns::

  Pin                                    Limit    Slew   Slack
  linebuf/g_macro[0].line_sram/macro/clk0    0.50    4.10   -3.60 (VIOLATED)
  ANTENNA_1532/DIODE                      0.50    3.08   -2.58 (VIOLATED)
  linebuf/g_macro[4].line_sram/macro/clk1    0.50    1.84   -1.34 (VIOLATED)
  regs/reg_rdata[2]$_DFF_PN0_/CLK            0.50    1.28   -0.78 (VIOLATED)

Every SRAM clock pin was over the limit. Each is driven by its port's
``sdlclkp_1``, which the placer had put beside its enable logic in the
channel, while ``clk0`` lies on the macro's west face in the gap to the
next macro. The write clock of ``g_macro[0]`` ran about 800 um around the
macro, and antenna repair then hung 33 diodes on it. The tree builder
skips these nets, since each has one sink, and ``repair_design`` does not
touch clock nets, so nothing in the flow repaired them.

The register port's read-data registers were a second, self-made case:
the port-skew repair had moved them up to a trunk of the configuration
clock's tree that spans 3 mm, because it held every clock to the pixel
clock's 350 ps.

The clock-tree stage now moves each SRAM port's clock gate beside its
macro clock pin and sizes it to ``sdlclkp_4`` before the tree is built, so
that the tree reaches the gate and the gated net is a few um long. The
port-skew repair holds each clock to 70% of its own limit and never moves
a clock pin to a driver more than 300 um away.

=================================  =================  =================
figure                             placement 18:28    placement 18:52
=================================  =================  =================
worst SRAM clock pin slew (slow)   4.10 ns            see the final run
slew violations at global route    574                see the final run
port registers over the limit      0                  3 (0.603 ns)
=================================  =================  =================

The three port registers over the limit on the newer placement are
``out_valid``, ``out_sol`` and ``out_sof``, 350 um from the driver one
level up, so the 300 um guard left them in place.
