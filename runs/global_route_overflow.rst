Global route: overflow at three SRAM pins
=========================================

The first global route of the clock-tree database stopped after the
router's 50 extra rounds::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met2            646962         90715           14.02%             0 /  1 /  3
  met3            678918        104883           15.45%             1 /  1 / 34
  Total          2378932        326124           13.71%             1 /  2 / 37
  [ERROR GRT-0116] Global routing finished with congestion.

Usage is under 16% on every layer, and the congestion report names three
gcells, each with one net over a capacity of zero::

  srcs: net:net13921                                  bbox = (496.8000, 469.2000) - (503.7000, 476.1000)
  srcs: net:linebuf/g_macro\[1\].line_sram/read_clk   bbox = (1449.0000, 469.2000) - (1455.9000, 476.1000)
  srcs: net:linebuf/g_macro\[7\].line_sram/net10285   bbox = (2118.3000, 1497.3000) - (2125.2000, 1504.2000)

Each is the gcell on a macro's top edge, whose lower edge lies inside
the macro and has no vertical capacity. The stage was first read as a pin
access problem: the edges sit 0.8 um above a gcell boundary, so a pin on
them seemed to fall in a gcell without a way down. The stage was then
routed with ``-allow_congestion`` and five extra rounds, and the pins were
left to the detailed router.

That reading was wrong. The full sign-off run of the final database
found its shorts on four nets of the line buffer (``linebuf/net5921``,
``net5941``, ``net12861``, ``net13181``), each a buffered wire from the
channel to a buffer or diode in the strip beyond a macro row, routed
straight across ``g_macro[2]`` or ``g_macro[6]`` near x = 1,850 um. The
overflow marks nets that cross a macro row instead of going round it
through the 60 um gaps, and allowing it let the router push them through
the macros.

===========================  ===========  ===========
First database, 17:55        before       after
===========================  ===========  ===========
total overflow               37           37
congested gcells             3            3
global route result          GRT-0116     routed
setup WNS, slow corner       not reached  0.062 ns
hold WNS, fast corner        not reached  0.026 ns
===========================  ===========  ===========

The timing figures are from the first global route with the
``-allow_congestion`` run on the same database, before repair at global
route. That run was stopped once the placement was redone, and the stage
was run again on the new database.

On the placement of 18:52 (a smaller die) the same stage overflowed by 105
in 62 gcells (91 on the placement of 18:28). Most are again gcells on the macros' top edges (y = 469.2
and 1,483.5 um), and three lie in the resampler and register logic near
x = 2,712 um, where 15 nets cross each gcell. The detailed router kept
ripping up exactly there (see the detailed route record), so this overflow
was not harmless, and the macro rows and the logic's density near the
resampler need another look in the floorplan.
