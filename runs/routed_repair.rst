Repair on the routed database
=============================

``make eco`` runs one repair round (``flow/eco.tcl``) on the filled routed
database, with the parasitics that sign-off extracted from it
(``signoff run --only parasitics -D stage=6_1_fill``). Each step runs in an
openroad session of its own: the functional repair (slew and capacitance,
setup, then hold), the shift-mode hold repair, and the route. Cells that
keep their master stay locked through legalization, only nets whose pins
changed or moved lose their wires, and the route is incremental, with
antenna repair and fill after it. Where detailed routing stops on a pin
without an access point (DRT-1231), the round drops those nets' wires too
and routes again.

The first version of the stage, on the database of 00:10, stopped twice on
DRT-1231 and then stayed above 42,000 violations, and its resizer used
wire-load models. The round was rebuilt as above and first run on the
database of 06:16 (commit 9e6e6bf, whose whole sign-off run passed 25
checks and failed clock-pin slew at tt, signal slew at ss and the form of
two shift-mode exceptions).

First round: clock nets split among their sinks
-----------------------------------------------

The round also took the 53 registers and clock gates that the tree builder
had left on trunks onto the nearest leaf buffer, and split 40 clock nets
whose slowest sink saw more than 0.20 ns at ss (about 140 ps at tt) by a
copy of their buffer placed among the far sinks::

  clock repair: 53 registers and gates moved from trunks to leaf buffers
  clock repair: 40 clock nets split
  eco: repair_design pass 1 left 0 0 0 slew, capacitance and fanout violations
  [INFO RSZ-0032] Inserted 125 hold buffers.
  eco: wires of 1322 nets dropped
  eco figures: changes added 276 removed 0 resized 322 moved 0 diodes 32 cells 35170 touched 598 touched_percent 1.70 drc 0 antennas 0

It routed to 0 violations and 0 antenna faults in 20 minutes, but the
extracted result missed hold by 0.470 ns at ss and 0.232 ns at ff, and the
port registers came within 10 ps of their limit::

  timing: 6_final functional slow setup WNS 1.455 ns TNS 0.000 ns, hold WNS -0.470 ns
  clkbuf_0_resampler/stage_clk[3]_split/A    0.50    1.04   -0.54 (VIOLATED)

Three of the split nets were the first nets behind a clock gate. The
copies stood among their far sinks, so a ``sdlclkp_1`` drove two buffers
through a long wire, at 1.04 ns of slew. The split now leaves nets behind
a clock gate alone and places the copy beside the buffer it copies.

Second round: splits beside their buffer, and a round without them
------------------------------------------------------------------

The same input was repaired twice side by side, once with the corrected
clock repair (``ECO_CLOCK_SLEW`` 0.20, the default) and once with the clock
tree left alone (``ECO_CLOCK_SLEW=0``). Both routed to 0 violations and 0
antenna faults. Figures are the round's own, on its own extraction of the
result (``flow/extract_spef.tcl``)::

  clock repair: 53 registers and gates moved from trunks to leaf buffers
  clock repair: 33 clock nets split
  eco figures: changes added 167 removed 0 resized 322 moved 0 diodes 38 cells 35170 touched 489 touched_percent 1.39 drc 0 antennas 0
  eco figures: after functional slow.setup_wns 2.256 ... fast.hold_wns -0.020 fast.hold_tns -0.032 slew 23

=========================  ===========  ==============  ==============
Database of 06:16          input        clock repair    tree unchanged
=========================  ===========  ==============  ==============
setup WNS at ss            2.416 ns     2.256 ns        2.382 ns
hold WNS at ss / ff        0.182/0.044  0.124/-0.020    0.357/0.054
slew misses at ss          102          23              33
cells added / resized      0 / 0        167 / 322       85 / 322
nets rerouted              0            1,238           1,092
DRC after route, antennas  0, 0         0, 0            0, 0
run time (8 threads)       --           27 min          32 min
=========================  ===========  ==============  ==============

The round with the clock repair was taken as the base's final database
(07:40), since it also takes the registers off the trunks that broke the
clock-pin slew limit at tt. Its hold miss at ff (two endpoints, 32 ps in
all) is left to the first 82 MHz round, which repairs hold on sign-off's
parasitics of that database. The sign-off figures of the final database
are in runs/final_signoff.rst.

Open: the first round of this stage repairs with the placement estimate on
every edited net, so the clock nets that it edits are timed on estimates
until the route. A second round would repair them on their extracted
wires; none was run on the base.
