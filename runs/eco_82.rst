82 MHz timing ECO, round 1
==========================

The base's final database of 07:40 meets the 82 MHz pixel period with
room: at 12.195 ns the round's own figures on sign-off's parasitics of the
base give +1.793 ns of setup at ss and +4.560 ns at ff. What the 82 MHz run
still calls for is the base's hold miss at ff (-0.020 ns, four endpoints,
the same at either period) and the slew misses at ss. Round 1
(``eco/round_1.tcl``) runs the base flow's routed repair round on that
database with the 82 MHz functional constraints, sign-off's parasitics of
the base and the clock tree left as it is::

  eco figures: before functional slow.setup_wns 1.793 ... fast.hold_wns -0.020 fast.hold_tns -0.032 slew 23
  eco: repair_design pass 1 left 11 0 0 slew, capacitance and fanout violations
  [INFO RSZ-0032] Inserted 17 hold buffers.
  eco: wires of 177 nets dropped
  eco: 0 violations after detailed routing
  eco figures: changes added 36 removed 0 resized 42 moved 0 diodes 3 cells 35337 touched 78 touched_percent 0.22 drc 0 antennas 0
  eco figures: after functional slow.setup_wns 1.793 ... fast.hold_wns 0.050 fast.hold_tns 0.000 slew 11
  eco: round took 1551 s

The round added 36 cells (17 hold buffers among them) and resized 42, and
moved none; 3 antenna diodes came with the route. No flop was added or
removed. Equivalence with the base's netlist and the ``[frozen]`` check
(ports, logic, pins, pin order, outline, met5 and via4) are part of the
whole run of ``signoff/eldorado_bac_eco.toml`` on the round's database.

The first whole run stopped its power and IR checks because the workload
ran the pixel clock at the base's period. The ECO configuration now runs
the workload at ``+period_ns=12.195``, and ``signoff run
signoff/eldorado_bac_eco.toml --only power,ir`` then passed (84.06 mW, IR
within limits).
