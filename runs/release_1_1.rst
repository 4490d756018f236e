Release 1.1 build: both databases from a clean checkout
=======================================================

The build ran in a clean checkout (a worktree with an empty build folder,
on a newly installed machine of 15 cores) at 8 threads in every flow stage:

#. ``make build/flow/6_final.gds`` at commit 786b7ef, which built every
   base stage from synthesis to the final database and its GDS in 58
   minutes, and then sign-off's parasitics of the final database
   (``build/eco/base_signoff``).
#. ``make signoff`` at commit 5d61b7f, whose base stage inputs are those of
   786b7ef. It rebuilt no base stage (only ``stamp: eco_round_1 changed``),
   ran ECO round 1, then the two whole runs and the own checks side by side.
   It ended with exit 0.

Stage times (``build/flow/logs/times.txt``)::

  synth 32 s
  3_1_global_place 487 s
  4_1_cts 113 s
  5_1_global_route 201 s
  5_2_detail_route 769 s
  6_1_fill 91 s
  6_2_eco 581 s
  6_3_eco 703 s
  6_final 100 s
  eco round_1 576 s

The base's second repair round gave the figures of release 1.0's build
(runs/release_1_0.rst), line for line::

  eco figures: changes added 438 removed 2 resized 42 moved 0 diodes 46 cells 35337 touched 482 touched_percent 1.36 drc 0 antennas 0
  eco figures: after functional slow.setup_wns 2.159 ... fast.hold_wns 0.038 fast.hold_tns 0.000 slew 0 capacitance 0 fanout 0

and the base's whole run the same figures as release 1.0 (``runs/signoff.csv``
is unchanged in every ``eldorado_bac`` row), so the base of release 1.1 is
the released base.

Base: whole run
---------------

``make signoff-base``, that is ``signoff run signoff/eldorado_bac.toml
--record --out build/signoff_full -j 7``::

  PASS  equiv        6 of 6 items passed, 28 s
  PASS  slack        42 of 42 items passed, 279 s
  PASS  electrical   19 of 19 items passed, 272 s
  PASS  clocks       16 of 16 items passed, 351 s
  PASS  ir           2 of 2 items passed, 468 s
  PASS  drc          3 of 3 items passed, 1169 s
  PASS  lvs          10 of 10 items passed, 692 s
  figures: ... power_mw=82.967 period_ns=12.658 setup_slack_ns=2.0842 hold_slack_ns=0.038106 ...
  SIGNOFF PASS eldorado_bac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as well: lock, design, bench, coverage, mutants,
gatesim, size, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, corners, parasitics, sdc, constrained, exceptions
and goals.

82 MHz: whole run
-----------------

``make signoff-eco`` on the output of round 1 (runs/eco_82.rst)::

  PASS  frozen       7 of 7 items passed, 170 s
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... power_mw=84.521 period_ns=12.195 setup_slack_ns=1.4918 hold_slack_ns=0.05001 ... eco_touched_pct=0.23481
  SIGNOFF PASS eldorado_bac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

In the same ``make signoff``: ``make check-floorplan-final`` (45.7% of the
core, 8 of 8 targets), ``tests/fourstate.sh``, ``tests/gate_activity.sh``
and ``tests/scan_shift.sh build/flow/6_final.odb``, each failing on its bad
case as it must, and ``make capture-timing`` on both databases
(runs/scan_capture.rst). The 82 MHz database, on its round's own
extraction, has the same 417 capture endpoints from ``cfg_clk`` to
``pix_clk`` with the same worst hold (-1.496 ns at ss, -0.665 ns at ff),
tree latencies within 3 ps of the base's, and +0.049 ns of capture hold
inside ``pix_clk`` at ff.

Hand-off views
--------------

``make -j3 handoff`` on the same build, after the release runs, wrote all
16 views of each database (``handoff: 16 views in
build/handoff/eldorado_bac`` and ``build/handoff/eldorado_bac_82``). None is
committed. The LEF of the two revisions is the same file; the netlist,
GDS, parasitics and timing models differ by the round's cells. Excerpts::

  eldorado_bac/eldorado_bac_func_ss_100C_1v60.timing.rpt      worst slack max 2.087  min 0.274
  eldorado_bac/eldorado_bac_func_ff_n40C_1v95.timing.rpt      worst slack max 4.792  min 0.038
  eldorado_bac_82/eldorado_bac_func_ss_100C_1v60.timing.rpt   worst slack max 1.493  min 0.271
  eldorado_bac_82/eldorado_bac_func_ff_n40C_1v95.timing.rpt   worst slack max 4.560  min 0.049
  eldorado_bac_82/eldorado_bac_shift_ff_n40C_1v95.timing.rpt  worst slack max 18.463 min 0.049

The hand-off reports read the flow's own extraction and agree with
sign-off's slack within 3 ps at ss.

Release runs
------------

``make release`` at commit f84208b, which holds the figures of both whole
runs in ``runs/signoff.csv`` and an empty ``signoff/pending``, ran both
configurations with ``--release`` side by side on the same build. Base,
``build/release_base``::

  PASS  drc          3 of 3 items passed, 1256 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS eldorado_bac: 30 passed; not applicable: frozen, rebuilt, levels, faults

82 MHz, ``build/release_eco``::

  PASS  frozen       7 of 7 items passed, 259 s
  PASS  drc          3 of 3 items passed, 1292 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS eldorado_bac_eco: 31 passed; not applicable: rebuilt, levels, faults
  release: base exit 0, 82 MHz exit 0

Every check of both release runs passed, coverage and mutants among them
on the design's own bench alone, and each record check held the run's
figures to the whole run's. Both revisions are signed off.
