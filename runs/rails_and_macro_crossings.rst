Rails and nets over the macros
==============================

The kit's DRC deck (``sky130A_mr.drc``, front end, back end and grid) was
run by ``signoff run signoff/eldorado_bac.toml --only drc`` on the GDS of
the first final database (placement of 18:52). KLayout took 2,150 s on two
threads and wrote 89,382 markers::

  89118 m1.2    met1 spacing
    217 m2.2    met2 spacing
     39 m1.7
      5 m4.2
      2 m3.2
      1 m2.7

The m1.2 markers lie evenly over all eight SRAMs and nowhere else. The
database showed why: the grid stage drew the met1 cell rails from the rows
as initialize_floorplan made them, and the rows were cut at the macros only
later, by tapcell. 306 rails (1,224 rail segments, as the new ``rails``
target of ``make check-floorplan`` counts them on that database) ran across
the SRAMs, beside the macros' own met1. The same rails explain the LVS
faults at the macro edges that the whole run reported. The other markers lie
at x = 1,820 to 1,893 um, on the nets routed over ``g_macro[2]`` and
``g_macro[6]``.

A second detailed route (placement of 18:52, this round's clock tree and
global route) kept two nets straight across ``g_macro[6]`` on met2, from
y = 1,074 to 1,477 um, even with the macro interiors given no global-route
capacity: 50 violations after 30 rounds, every one on those two nets. Both
join a buffer in the channel to a buffer in the north strip directly above
it, and the global router, allowed overflow, took the straight line rather
than the 600 um round a gap.

Changes for the next run:

- ``flow/grid.tcl`` cuts the rows at the macros before ``pdngen`` and stops
  on a met1 rail over a macro.
- ``flow/gaps.tcl`` gives each net between the channel and a strip a buffer
  in the gap nearest its strip pins, before global routing and after each
  repair. On the global route of this round it placed 188 such buffers, and
  no route guide was left over a macro interior (15 um in from its edges).

In the next run (placement of 23:19, runs/final_signoff.rst) the grid
stage's check found no rail over a macro, the global route placed 190 gap
feeds and left no guide over a macro interior, detailed routing ended at 0
violations, and sign-off's routing and lvs checks passed.

That run also showed a fault of the gap feeds: a tie cell beside a macro's
outer edge counts as a driver in the strip, so 96 of the 190 feeds buffer a
tied SRAM input, among them ``din0[28]`` to ``din0[31]`` of each macro. Such
a pin was fed from a gap through a buf_4 and about 300 um of wire, with 11
antenna diodes on the net, and saw up to 0.78 ns of slew. ``flow/gaps.tcl`` now leaves nets driven by a
tie cell and macro pins alone; that change has not been run yet.

- ``flow/cts.tcl`` gives each SRAM input that logic drives a buffer beside
  its pin (352 pins).
