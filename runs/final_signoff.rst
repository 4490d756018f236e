Final database and the first full sign-off run
==============================================

The final database comes from the placement of 18:52 (die 3,844 x
1,537.6 um), through the clock tree with the SRAM clock gates beside their
pins, global route with 105 overflow allowed, 20 rounds of detailed
routing, one antenna repair and 6 more rounds, and filler cells. The
finish stage extracted it with the kit's nominal rules and timed both
corners::

  timing: 6_final functional slow setup WNS 1.597 ns TNS 0.000 ns, hold WNS 0.263 ns
  timing: 6_final functional fast setup WNS 5.218 ns TNS 0.000 ns, hold WNS 0.008 ns
  timing: 6_final free slow setup WNS 0.034 ns TNS 0.000 ns, hold WNS 0.263 ns
  timing: 6_final 1127 slew, 0 capacitance, 0 fanout violations
  port skew: pix_clk slow, 67 port registers, farthest 0.472 ns from the mean, 0 over the limit
  Design area 2695626 um^2 47% utilization.

The GDS was streamed by KLayout from the DEF, with the kit's cell and
SRAM layouts merged in and no metal fill. Then the whole run was started
(``signoff run signoff/eldorado_bac.toml --out build/signoff_full -j 8``).

=============  =======  ===========================================================
check          result   item and figure
=============  =======  ===========================================================
lock           PASS
design         PASS
size           PASS
structure      PASS     1 lockup latch, 2 constant outputs and 2 unread inputs listed
equiv          PASS     compared with ``scan_en`` at 0
bench          PASS
crossings      PASS     11 items; the scan output of chain 0 listed as ``other``
coverage       PASS
grid           PASS
placement      PASS
macros         PASS
gatesim        PASS
constrained    PASS
exceptions     PASS
sdc            PASS
corners        PASS
parasitics     PASS
power          PASS
mutants        PASS
antenna        FAIL     10 nets, worst ratio 13,812 against 5,582 at ``g_macro[0]`` ``addr1[6]``
electrical     FAIL     slew, 1,209 pins over 0.5 ns at ss (worst 0.918 ns), 47 at tt
slack          FAIL     shift mode only: hold -0.902 ns (405 endpoints), removal -0.598 ns
clocks         FAIL     clock-pin slew 608.72 ps against 150 ps at ``scan_lockup_1/GATE_N``
ir             ERROR    the power sources named the earlier die's east edge
routing        FAIL     316 markers and 12 shorts, on four nets crossing two macros
rtl            PASS
lvs            FAIL     771,209 faults at the SRAM edge and 1 short, from the same four nets
=============  =======  ===========================================================

Functional setup and hold pass at every corner, and the port registers
are within their limit after extraction. What fails is routing across
the macro rows, clock-tree slew, antennas on long SRAM nets, and hold in
the shift mode, which the flow never times: there the two clocks share
one waveform, and the crossings between the pixel and configuration trees
(mean arrivals of about 4.8 and 3.2 ns at the slow corner) become hold
paths. drc, goals, faults, levels and record had not reported when this
record was written.
