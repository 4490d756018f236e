Release 1.3 build: the three revisions on a new machine
=======================================================

The build ran on a new machine in an empty build folder, at 8 threads in
every base stage and round, beside the compact derivative's stages at 6:

#. ``make synth`` and ``make build/flow/6_final.gds`` from commit 0310a3a,
   the head of release 1.2's documents, with the derivative's files not yet
   written. Every base stage ran from synthesis.
#. ``make`` of the 82 MHz and 100 MHz databases and their GDS and SDC, at
   commit 9e5c47c, whose changes add only the derivative's files, the
   stamp writing and the make targets. No file that a base, 82 MHz or
   100 MHz stage reads changed (``git diff 833fa19`` lists only new files
   under ``flow/compact/``, ``flow/compact.mk``, the two scripts and the
   derivative's configuration).
#. The three whole runs with ``--record`` side by side at 4 jobs each
   (``make -k -j3 signoff-base signoff-eco signoff-100 SIGNOFF_JOBS=4``),
   also at commit 9e5c47c.
#. ``make own-final`` and ``make release`` at commit c170b6c.

Stage times (``build/flow/logs/times.txt``), with the derivative's runs on
the same cores::

  synth 75 s
  3_1_global_place 1049 s
  4_1_cts 262 s
  5_1_global_route 474 s
  5_2_detail_route 1663 s
  6_2_eco 1279 s
  6_3_eco 1602 s
  6_final 189 s
  eco round_1 1147 s
  grade round_1 1382 s
  grade round_2 845 s

The 82 MHz round printed the figures of releases 1.1 and 1.2 (84 cells
touched, +1.570 ns functional setup at ss on its own extraction), and the
grade's rounds theirs (139 and 16 cells touched, +0.187 ns and +0.253 ns).

Whole runs
----------

The last lines of the three runs::

  SIGNOFF PASS eldorado_bac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS eldorado_bac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS eldorado_bac_100: 30 passed; not applicable: rebuilt, levels, faults, record

Each wrote its figures to ``runs/signoff.csv`` with ``--record``, and the
file did not change: every recorded figure equals that of release 1.2. drc
took 2,688 to 2,732 s of each run.

The release 1.2 final DEF was not on the new machine, so the base's DEF was
not compared byte for byte. The base's stage inputs are those of release
1.2 by content, and the whole run reproduced every recorded figure.

Own checks and release runs
---------------------------

``make own-final`` passed at commit c170b6c: ``make check-floorplan-final``
(45.7% of the core, every target), ``tests/fourstate.sh``,
``tests/gate_activity.sh``, ``tests/scan_shift.sh`` through all eight
chains of the base, the 82 MHz and the 100 MHz databases (each chain's
scan output follows its input after 532 or 533 cycles), and ``make
capture-timing``, which gives the same 417 endpoints from ``cfg_clk`` to
``pix_clk`` to mask in each revision as release 1.2 (-1.496 ns at ss on
the base)::

  paths cfg_clk to pix_clk slow setup 16.473 ns at linebuf/g_macro[0].captured[0]$_DFF_P_/SCD hold -1.496 ns at regs/clear_request_synchronizer/first_stage$_DFF_PN0_/D hold_misses 417

``make release`` at commit c170b6c ran the three release runs side by side
at 4 jobs each and ended with exit 0::

  SIGNOFF PASS eldorado_bac: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS eldorado_bac_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS eldorado_bac_100: 31 passed; not applicable: rebuilt, levels, faults
  release: base exit 0, 82 MHz exit 0, 100 MHz exit 0

The record check held the base to 18 of 18 recorded figures and each ECO
revision to 19 of 19. The compact derivative has no release run, since it
has no final database (runs/compact.rst).
