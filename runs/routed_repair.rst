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

Third trial: a second round on the first round's result
--------------------------------------------------------

The final database of 07:40 (the first round's result, finished) was given
a second round by hand, on sign-off's parasitics of that database
(``build/eco/base_signoff``), with the clock tree left as it was
(``ECO_CLOCK_SLEW=0``), at 3 threads, twice side by side: once with the
round's settings as they were (A), and once with wires between buffers
held to 500 um (B, ``ECO_MAX_WIRE_LENGTH=500``). Figures are the round's
own, on its own extraction of the result.

In A, repair_design found the 99 nets over its target (0.4 ns at ss) and
resized 42 drivers, but left the nets of the five worst: their drivers are
already ``buf_16``, and repair_design buffers a wire only past its own
bound, which it printed in B as 4,206 um. The estimates read the 705 um
net into ``sram4_addr0_6_pin_buffer`` at 0.263 ns of slew and 0.152 pF; the
extraction reads 0.617 ns, 0.213 pF and 1,847 ohm, against 0.5 ohm/um of
the estimates' layers. B buffered the 403 wires over 500 um::

  A: [INFO RSZ-0034] Found 99 slew violations.
  A: [INFO RSZ-0038] Inserted 19 buffers in 57 nets.
  B: [WARNING RSZ-0065] max wire length less than 4206u increases wire delays.
  B: [INFO RSZ-0037] Found 403 long wires.
  B: [INFO RSZ-0038] Inserted 421 buffers in 437 nets.

=========================  ===============  ==============  ===============
Database of 07:40          input            A: as before    B: 500 um wires
=========================  ===============  ==============  ===============
setup WNS at ss            2.256 ns         2.256 ns        2.160 ns
hold WNS at ss / ff        0.124 / -0.020   0.300 / 0.050   0.275 / 0.038
slew misses at ss          23               11              0
cells added / resized      --               36 / 42         438 / 42
nets rerouted              --               177             571
new antenna diodes         --               3               46
DRC after route, antennas  0, 0             0, 0            0, 0
run time (3 threads)       --               40 min          57 min
=========================  ===============  ==============  ===============

Both close hold, since neither edits a clock net. Only B closes slew. The
flow therefore runs a second round after the first (``make eco-2``,
settings in ``flow/eco_round_2.tcl``): sign-off's parasitics of the first
round's result, the clock tree as it stands, and wires held to 500 um. The
first round stays as it was, since its clock repair is what keeps the
clock-pin slew at tt within its limit.

Trial B, finished and signed off whole as a preview (``signoff run
signoff/eldorado_bac.toml --out build/signoff_preview -j 6``, in a build
folder of its own), failed routing on one open net::

  fail opens: 1 of 38520 signal nets open: net15120 (input_gate/gate_cell/SCE on li1 at 86.233 782.050 um does not reach place12639/A)

``net15120`` is a scan-enable branch of 27 pins that repair_design had
buffered (``wire15121``). The round's database after the functional repair
held it without wires and without guides, the only such net among 997
nets without wires: the incremental global route had not routed it, and
the detailed router left it open with 0 violations. Taking one of its pins
off and back did not make the incremental route see it (``rerouting 0
nets``); rebuilt as a new net of the same name and pins, it got 52 guides.
The round now does this for every net that the incremental route leaves
without guides (``eco_route_unguided`` in ``flow/eco_session.tcl``), and
the route session stops if a net has neither wires nor guides before the
route (FLW-83), or no wires after it (FLW-84). Both conditions were seen
on trial B's databases: the edited database of the round lists
``net15120`` as the one net without guides, and its result as the one net
without wires.
