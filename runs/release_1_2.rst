Release 1.2 build: three databases from a clean checkout
=========================================================

The build ran in a clean checkout (a worktree with an empty build folder)
at 8 threads in every flow stage and round:

#. ``make build/flow/6_final.gds build/eco/eldorado_bac_82.odb`` at commit
   10053a3, which built every base stage from synthesis to the final
   database and its GDS, sign-off's parasitics of it and the 82 MHz round.
#. ``make signoff`` at commit f76e08b, whose base and 82 MHz inputs are
   those of 10053a3. It rebuilt no base stage and not the 82 MHz round (only
   ``stamp: grade_round_1 changed`` and ``stamp: grade_round_2 changed``),
   ran the 100 MHz rounds 1 and 2, then the three whole runs and the own
   checks side by side. It ended with exit 0.

Stage times (``build/flow/logs/times.txt``)::

  synth 40 s
  3_1_global_place 653 s
  4_1_cts 154 s
  5_1_global_route 254 s
  5_2_detail_route 849 s
  6_1_fill 108 s
  6_2_eco 640 s
  6_3_eco 860 s
  6_final 116 s
  eco round_1 618 s
  grade round_1 669 s
  grade round_2 472 s

The base's final DEF is byte for byte the one of the release 1.1 build,
the 82 MHz round printed the figures of release 1.1 line for line, and the
two revisions' rows of ``runs/signoff.csv`` are unchanged: the base and
the 82 MHz revision of release 1.2 are those of release 1.1.

Whole runs
----------

Three runs shared the 15 cores at 5 jobs each (``make signoff``):

=================== ======== ============= ======= ======= ===== ======= ======================
run                 checks   setup at ss   hold    power   IR    drc     verdict
=================== ======== ============= ======= ======= ===== ======= ======================
``signoff_full``    29 pass  +2.084 ns     +0.038  83.0 mW 0.68% 1587 s  SIGNOFF PASS
                             (12.658 ns)                                 ``eldorado_bac``
``signoff_eco``     30 pass  +1.492 ns     +0.050  84.5 mW 0.70% 1673 s  SIGNOFF PASS
                             (12.195 ns)                                 ``eldorado_bac_eco``
``signoff_100``     30 pass  +0.253 ns     +0.054  93.7 mW 0.81% 1667 s  SIGNOFF PASS
                             (10.000 ns)                                 ``eldorado_bac_100``
=================== ======== ============= ======= ======= ===== ======= ======================

Hold is the worst at ff. The last lines of the three runs::

  SIGNOFF PASS eldorado_bac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eldorado_bac_100: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS eldorado_bac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

runs/eco_100.rst has the 100 MHz run's checks and figures.

Own checks
----------

In the same ``make signoff``: ``make check-floorplan-final`` (45.7% of the
core, 8 of 8 targets), ``tests/fourstate.sh``, ``tests/gate_activity.sh``,
``tests/scan_shift.sh`` on each of the three databases (8 of 8 chains each,
and the bad case failing as it must), and ``make capture-timing`` on the
three databases. Each ECO database has the same 417 capture endpoints
from ``cfg_clk`` to ``pix_clk`` as the base.

Hand-off views
--------------

``make -j3 handoff-100`` on the same build, after the whole runs, wrote all
16 views of the 100 MHz database (``handoff: 16 views in
build/handoff/eldorado_bac_100``). None is committed. Its LEF is the same
file as the base's of release 1.1. Excerpts::

  eldorado_bac_100/eldorado_bac_func_ss_100C_1v60.timing.rpt   worst slack max 0.253  min 0.272
  eldorado_bac_100/eldorado_bac_func_ff_n40C_1v95.timing.rpt   worst slack max 2.722  min 0.054
  eldorado_bac_100/eldorado_bac_shift_ff_n40C_1v95.timing.rpt  worst slack max 18.463 min 0.054

The timing models are written one corner a session, so the fast model
carries the fast corner's delays. The base's and the 82 MHz views are
those of release 1.1, from databases that this build rebuilt the same.

Release runs
------------

``make release`` at commit 833fa19, which holds the figures of the three
whole runs in ``runs/signoff.csv`` and an empty ``signoff/pending``, ran
the three configurations with ``--release`` side by side on the same build,
at 5 jobs each::

  SIGNOFF PASS eldorado_bac_100: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eldorado_bac_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eldorado_bac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  release: base exit 0, 82 MHz exit 0, 100 MHz exit 0

The record check held each run's figures to the whole run's: 18 of 18 for
the base, 19 of 19 for the 82 MHz revision and 19 of 19 for the 100 MHz
revision. The frozen check passed on both ECO revisions (7 of 7 items),
and drc took 1,581 to 1,641 s in each. The three revisions are signed off.
