Repair on the routed database: stopped
======================================

``flow/eco.tcl`` (``make eco``) opens the routed database, takes the
parasitics that ``flow/extract_spef.tcl`` extracts in a session of its own
with the kit's maximum and minimum rules, repairs slew, setup and hold,
drops the wires of each net whose pins changed, and routes again.

Extraction had to leave the session: in the first trial, on the routed
database of 18:52, ``extract_parasitics`` reordered the wires in the
database, and the detailed route that followed stopped at once on 68 wires
that it read as bent (DRT-1010). With the extraction in its own session
and the wires of resized cells dropped too, the same trial routed to 0
violations in six rounds, then stopped in its antenna repair, whose
legalization moved 1,980 cells under routed wires (DRT-0352).

On the routed database of 00:10 (placement of 23:19)::

  timing: 5_3_eco_before functional slow setup WNS 1.209 ns TNS 0.000 ns, hold WNS 0.074 ns
  timing: 5_3_eco_before functional fast setup WNS 4.971 ns TNS 0.000 ns, hold WNS -0.062 ns
  timing: 5_3_eco_before 411 slew, 0 capacitance, 0 fanout violations
  [INFO RSZ-0034] Found 92 slew violations.
  [INFO RSZ-0039] Resized 67 instances.
  [INFO RSZ-0038] Inserted 9 buffers in 43 nets.
  [INFO RSZ-0032] Inserted 18 hold buffers.
  eco: wires of 228 nets dropped

The resizer saw 92 of the 411 slew violations that the timer reported on
the same parasitics: it warned that it had no estimated parasitics and used
wire-load models (EST-0027). The detailed route then stopped twice on pins
without access points (DRT-1231: ``resampler/_10574_/CIN``,
``resampler/_10068_/CIN``, then ``place11695/X``). Each time the stage
dropped those nets' wires and started again, and the third start began at
42,803 violations and stood at 42,209 after three rounds, so it was stopped.
The stage is kept as ``make eco`` and is not in the path to the final
database, which is the detailed route of 00:10 with fill.

Open: the slew misses that this stage was to repair, and the way to repair
a routed database without rerouting it whole. The 82 MHz ECO needs the same
stage.
