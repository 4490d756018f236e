Integration notes
=================

Eldorado-BAC is delivered as one hard block with its own clock trees, power
grid and scan chains. You place it in the sensor's digital back end between the
column readout, which drives its pixel input on the west edge, and the output
formatter, which takes its pixel output on the east edge. The register port and
the scan pins are on the south edge.

Hand-off views
--------------

Three revisions ship. The base database is signed off at 79 MHz. The 82 MHz
revision is the base after ECO round 1 (``eco/round_1.tcl``), which may only
resize, buffer, clone or move standard cells; its registers, pins, SRAMs,
power grid and outline are those of the base, so you can exchange the
revisions in the floorplan of the chip. The base already meets 12.195 ns at
every corner, so the round repairs only what its margins ask for. It adds 67
cells (62 buffers for slew and long wires, 4 for hold among them) and 9
antenna diodes, resizes 20 cells and removes none. Nine cells moved, so
sign-off's frozen check counts 96 of the 36,148 standard cells touched
(0.27%).

The 100 MHz speed grade is the base after two rounds of its own
(``eco/round_100_1.tcl`` and ``eco/round_100_2.tcl``) under the same rules.
Its first round drives the functional loads of the lane-0 detector's
``vertical_q[14]`` from the register itself instead of from behind the
shift-mode hold delay cell that its scan neighbour needs, and puts no
clock delay in. The two rounds add 81 cells and 9 antenna diodes,
resize 27 cells and remove none; sign-off's frozen check counts
119 of the 36,148 standard cells touched (0.33%).

Each ECO revision's functional SDC has its own pixel period (12.195 ns and
10.000 ns) and every bound that follows from the period with it; the
100 MHz SDC also bounds the paths from ``scan_in[0]`` and ``scan_in[1]`` to
the first registers of chains 0 and 1 to one configuration period, since
they carry no data in functional mode. The port budgets in ns and the shift
SDC are the same in all three revisions. All three are signed off (README).

``make handoff`` builds the views of the three revisions, the base's under
``build/handoff/eldorado_bac/``, those of the 82 MHz database under
``build/handoff/eldorado_bac_82/`` and those of the 100 MHz database under
``build/handoff/eldorado_bac_100/``:

========================================  ===========================================
file                                      content
========================================  ===========================================
``eldorado_bac.gds``                      layout with the cell and SRAM layouts merged
``eldorado_bac.lef``                      abstract: pins on met2 to met4 at the die
                                          edges, supplies on met5 at the west and east
                                          edges, met1 to met5 blocked over the core
``eldorado_bac.v``                        final netlist
``eldorado_bac_<corner>.spef``            parasitics: ss with the kit's maximum rules,
                                          tt with its nominal and ff with its minimum
``eldorado_bac_<corner>.lib``             timing model at ss, tt and ff, one corner a
                                          session, functional mode only
``*_func.sdc``, ``*_shift.sdc``           constraints of each mode as the timer read them
``*.timing.rpt``, ``*_ir.rpt``            slow- and fast-corner timing, static IR drop
========================================  ===========================================

The timing models are written from the functional constraints without their
driving cells, so that the chip's own drivers are counted once, and hold
``scan_en`` and ``scan_mode`` at 0, so that they carry no scan arcs. Time the
scan ports from the shift SDC. The SRAMs have typical views only: every path
through an SRAM, at every corner, is an estimate that rests on the typical
model with 10% of derate each way. The LEF carries no antenna values.

The block draws 83.0 mW on the bench's workload at ss (84.6 mW at 82 MHz
and 93.8 mW at 100 MHz), and its static IR drop from the met5 pins at its
west and east edges is 0.69% of the supply on the worse rail (11.0 mV;
0.70% (11.3 mV) at 82 MHz, 0.82% (13.1 mV) at 100 MHz), against a 2.5%
limit (whole sign-off runs of runs/release_1_4.rst). Your grid's drop to those pins adds to it, so leave
the block that share of your own budget. Both figures are estimates, since
the SRAMs' power comes from their typical view. Fill the block's area with
your own metal fill; the block's GDS holds fill cells only.

The port budgets count from the mean arrival of each clock at the block's
registers, which the top must allow for:

==================== ========= ========= =========
clock                ss        tt        ff
==================== ========= ========= =========
``pix_clk``          4.49 ns   2.54 ns   1.69 ns
``cfg_clk``          2.22 ns   1.25 ns   0.84 ns
==================== ========= ========= =========

These arrivals are the same in all three revisions, within 0.003 ns, and
in both modes (ss and ff over all registers by ``make capture-timing``, tt
over the port registers by sign-off's clocks check); no round adds a clock
cell.

Compact derivative
------------------

The compact derivative (``eldorado_bac_compact``) is the same netlist in a
die of 3,264.0 x 1,305.6 um (4,261,478 um2, 2.5:1) at 65% utilization,
against 3,896.4 x 1,558.56 um for the three revisions above. It is not
signed off: its layout does not route yet (README, Open), so it ships no
views, and ``make handoff-compact`` builds them only once it has a final
database. What differs for you:

+-----------------------------+--------------------------------------------+
| item                        | derivative                                 |
+=============================+============================================+
| macros                      | two rows of two pairs, with a logic column |
|                             | 310.5 um wide between the pairs            |
+-----------------------------+--------------------------------------------+
| pixel input, ``pix_clk``,   | west edge, y from 594.66 to 708.90 um      |
| ``pix_rst_n``               | (``pix_clk`` at 655.86 um)                 |
+-----------------------------+--------------------------------------------+
| pixel output                | east edge, y from 598.74 to 704.82 um      |
+-----------------------------+--------------------------------------------+
| register port, ``cfg_clk``, | south edge, x from 1,489.25 to 1,774.45 um |
| ``cfg_rst_n``, scan         | (``cfg_clk`` at 1,590.45 um)               |
+-----------------------------+--------------------------------------------+
| supply pins                 | met5 strap ends at x = 4.0 and 3,260.0 um, |
|                             | VDD at y = 85.88 + 100k um, VSS at         |
|                             | y = 35.88 + 100k um                        |
+-----------------------------+--------------------------------------------+
| configuration clock         | delayed at its root to the pixel clock's   |
|                             | mean, about 4.7 to 4.9 ns after the pin at |
|                             | ss on placement estimates (about 2.3 ns in |
|                             | the base)                                  |
+-----------------------------+--------------------------------------------+

The port budgets count from each clock's mean arrival in both layouts, so
they stand. The sequencer that drives the register port sees the later
configuration clock: the registers sample about 2.5 ns later against the
``cfg_clk`` pin than in the base.

Clocks and resets
-----------------

Drive ``pix_clk`` at 79 MHz (82 MHz or 100 MHz for the faster speed grades,
from their ECO databases) and ``cfg_clk`` at 20 MHz, from the sensor sequencer, with no phase
relation between them. The block's timing assumes a ``clkbuf_8`` driving each
clock pin and a ``buf_4`` driving every other input.

Assert each reset asynchronously, low, for at least two cycles of its clock.
The block releases each domain through its own synchronizer. You can reset
either domain alone while the other runs (see the interface document).

Port budgets
------------

The budgets count from the mean arrival of the clock at the block's registers.

=============== ============== ============================================
ports           clock          budget
=============== ============== ============================================
``in_*``        ``pix_clk``    the column readout's data arrives at most
                               5.5 ns after the clock edge
``out_*``       ``pix_clk``    the output formatter needs 6.1 ns, and sees
                               at most 30 fF at each pin
``reg_*``       ``cfg_clk``    20 ns each way
=============== ============== ============================================

Every port is registered right behind its pin, so the budgets hold for any
logic that you put outside the block within them.

Programming
-----------

After both resets, or after you see ``RESET_DEFAULTS``:

#. Write 1 to ``RESET_DEFAULTS`` in ``STATUS`` to clear it.
#. Write the staging registers (``COEF``, ``CONTROL``, ``HEIGHT``, the
   thresholds and the shifts).
#. Write 1 to ``UPDATE``.
#. Read ``UPDATE`` until it returns 0. The new set applies from the first frame
   that copies it (see the interface document, Update handshake).
#. Read ``STATUS``. If ``RESET_DEFAULTS`` is set again, start over, because a
   pixel-domain reset may have returned the active set to the pass-through set.

The pixel input needs no set-up beyond that. Send frames of ``HEIGHT`` rows,
each row 1,024 consecutive valid words, and keep the row period steady across
the frame boundary. The output rows of a frame leave two row periods and ``L``
cycles after their input rows, including the last two, which the block makes
itself after the frame's last row.

Test
----

``scan_mode`` and ``scan_en`` must be 0 in functional use. In shift mode drive
both clocks with one 25 MHz waveform, hold ``scan_mode`` at 1, and hold
``pix_rst_n`` and ``cfg_rst_n`` high for the whole shift: the shift mode's
timing has no recovery or removal check on either reset. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]`` and are balanced to within one
flop.

Capture with ``scan_mode`` at 1 and ``scan_en`` at 0. A capture pulse that
both clocks share is timed inside each clock and from ``pix_clk`` to
``cfg_clk``, but not from ``cfg_clk`` to ``pix_clk``: the pixel tree is
2.27 ns slower than the configuration tree at ss (0.85 ns at ff), so 417
pixel-domain flops that take configuration data miss hold by up to 1.6 ns
(416 of them at ss, all 417 at ff).
Mask those flops in a shared-pulse capture, or pulse one clock per capture
cycle. ``make capture-timing`` writes the endpoints to
``build/capture/base.rpt``, ``eco.rpt`` and ``grade_100.rpt`` (figures of
the release 1.4 base, with sign-off's parasitics; the specification, Clocks
and modes). The three revisions have the same 417 endpoints, so one mask
serves them all.
