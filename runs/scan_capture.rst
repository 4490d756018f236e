Scan capture timing
===================

The sign-off modes leave scan capture between the two clocks untimed. The
``func`` mode has no hold check between ``pix_clk`` and ``cfg_clk``, which are
asynchronous there, and the ``shift`` mode deselects every functional D
input, so that it gives those inputs no hold check between the clocks
either. A capture pulse that the tester gives both clocks at once meets
two trees of different insertion delay.

``make capture-timing`` (``scripts/capture_timing.tcl``) times capture with
``flow/eldorado_bac_capture.sdc``: both clocks on one 40 ns waveform,
``scan_mode`` at 1, ``scan_en`` at 0, both resets held released. It was run on
the base's final database of the release 1.1 build, which is the released
base, with sign-off's parasitics of it (``build/eco/base_signoff``). Its
report, ``build/capture/base.rpt``::

  latency pix_clk slow registers 3417 min 3.735 mean 4.467 max 5.571 ns
  latency pix_clk fast registers 3417 min 1.426 mean 1.681 max 2.087 ns
  latency cfg_clk slow registers 859 min 2.010 mean 2.274 max 2.384 ns
  latency cfg_clk fast registers 859 min 0.749 mean 0.856 max 0.910 ns
  paths pix_clk to pix_clk fast ... hold 0.038 ns at resampler/gate[5].stage_gate/gate_cell/GATE hold_misses 0
  paths cfg_clk to cfg_clk fast ... hold 0.073 ns at regs/request_data[0]$_DFF_P_/D hold_misses 0
  paths pix_clk to cfg_clk slow setup 25.297 ns ... hold 2.539 ns ... hold_misses 0
  paths pix_clk to cfg_clk fast setup 28.023 ns ... hold 0.864 ns ... hold_misses 0
  paths cfg_clk to pix_clk slow ... hold -1.496 ns at regs/clear_request_synchronizer/first_stage$_DFF_PN0_/D hold_misses 417
  paths cfg_clk to pix_clk fast ... hold -0.665 ns at regs/clear_request_synchronizer/first_stage$_DFF_PN0_/D hold_misses 417

The pixel tree reaches its registers 2.19 ns later than the configuration
tree at ss on average (0.83 ns at ff). Data that a configuration register
launches on a shared pulse therefore reaches 417 pixel-domain flops before
their own clock edge has passed: the synchronizers' first stages and the
active register set that the update handshake loads from staging. Each of
those flops would capture the new value, not the one before the pulse.
In the other direction the pixel registers launch late, which adds to hold
and leaves 25 ns of setup at ss.

============================  ============  ============  ===========
capture path                  hold at ss    hold at ff    misses
============================  ============  ============  ===========
inside ``pix_clk``            +0.275 ns     +0.038 ns     0
inside ``cfg_clk``            +0.322 ns     +0.073 ns     0
``pix_clk`` to ``cfg_clk``    +2.539 ns     +0.864 ns     0
``cfg_clk`` to ``pix_clk``    -1.496 ns     -0.665 ns     417
============================  ============  ============  ===========

The test program must mask the 417 endpoints, which the report lists
(``hold_miss`` lines), in any capture cycle that pulses both clocks, or
pulse one clock per capture cycle. The specification (Clocks and modes)
and the integration notes (Test) say so. Capture inside each clock runs
on the same trees as the functional mode, whose hold sign-off judges.

Not run: a capture simulation of the netlist, and a check that an ATPG
pattern set masks these endpoints; the block ships without patterns.

100 MHz revision
----------------

``make capture-timing`` on the 100 MHz database with round 2's own
extraction (release 1.2 build, ``build/capture/grade_100.rpt``)::

  latency pix_clk slow registers 3417 min 3.735 mean 4.504 max 5.568 ns
  paths pix_clk to pix_clk fast setup 18.463 ns at linebuf/g_macro[6].captured[1]$_DFF_P_/D hold 0.054 ns at g_lane[0].detector/gate[5].stage_gate/gate_cell/GATE hold_misses 0
  paths cfg_clk to pix_clk slow setup 16.476 ns at linebuf/g_macro[0].captured[0]$_DFF_P_/SCD hold -1.493 ns at regs/clear_request_synchronizer/first_stage$_DFF_PN0_/D hold_misses 417

The clock delay cells of round 1 move the pixel tree's mean 0.037 ns later
at ss. Capture inside each clock and from ``pix_clk`` to ``cfg_clk`` stays
safe, and the 417 endpoints from ``cfg_clk`` to ``pix_clk`` are the same
endpoints as in the base at both corners, so one mask serves the three
revisions.
