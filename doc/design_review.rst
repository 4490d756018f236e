Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements, and again after the architecture changed. Each row below is a
fault that was shown with a failing case, the fix that the plan took, and the
test or run that covers it. Test names are runs of ``tb/eldorado_bac_tb.sv``
(``+test=NAME``).

First review
------------

===== ============================================ ======== ============================================ ====================
id    failing case                                 severity fix                                          covered by
===== ============================================ ======== ============================================ ====================
DR-1  With a write lag of one cycle, words 511 and high     Port 0 and port 1 of each macro are          ``edges``;
      1023 were written after their half had been           selected and clock-gated separately: port 1  ``bac_sram``
      deselected, so output columns 1020 to 1025            by the read column's half, port 0 by the     assertion
      and 2044 to 2047 were wrong in every row.             delayed write column's half. An assertion in
                                                            ``bac_sram`` checks every write.
DR-2  Row -1 was filled from row 0, which has the  high     Missing rows and columns take the nearest    ``flat_field``
      other row's colors, so green took red taps            same-color sample: rows -2 and -1 from rows
      and the median mixed colors.                          0 and 1, rows H and H+1 from H-2 and H-1.
DR-3  After a pixel-domain reset the active set    high     A pixel-domain reset loads the pass-through  ``pixel_reset``
      was reloaded from staging at the next frame           set and sets ``RESET_DEFAULTS``; staging is
      start with no request, so an uncommitted or           read only under the update handshake.
      half-written set could be applied.
DR-4  A configuration reset cleared staging while  high     Staging has no asynchronous reset; its       ``config_reset``
      the pixel domain could still copy it, so a            defaults load only after the request has
      frame could get a mix of old and default              been low for two cycles and the synchronized
      bits.                                                 acknowledge is low.
DR-5  The SRAM address and mask pins' 40 ps slew   high     The flow reads a run-time copy of the        ``make early``;
      limit is met by no cell at the slow corner,           Liberty without that limit, the SDC sets a   timing in
      and the read port's pins are not all on the           maximum transition on those pins, and they   the whole run
      channel face.                                         are listed under ``[[timing.macro_pin]]``.
DR-6  ``out_data`` held the last word or X while   medium   The output data register has a reset, loads  every run;
      ``out_valid`` was low.                                zero when no valid word arrives, and its     ``tests/fourstate.sh``
                                                            gate also opens on ``out_valid``.
DR-7  With zero horizontal blanking the next       medium   Start-of-line travels with the data, and     ``edges``
      row's start-of-line switched coefficients             each lane loads its coefficients when the
      under the last words of the previous row.             row's first window reaches the multipliers.
DR-8  At minimum vertical blanking a copy tested   medium   Replaced in the second review: the copy is   ``update``
      only at start-of-frame never happened.                made 16 cycles after row 1 starts.
DR-9  A frame height of 1 gives no row period for  medium   Heights under 2 are taken as 2 and flagged.  ``height``
      the virtual rows.
===== ============================================ ======== ============================================ ====================

Second review
-------------

===== ============================================ ======== ============================================ ====================
id    failing case                                 severity fix                                          covered by
===== ============================================ ======== ============================================ ====================
R2-1  A write held through a configuration reset   high     The configuration reset ends when the        ``config_reset``
      was acknowledged in the first cycle after             staging defaults are loaded; until then the
      release and then overwritten by the late              port takes no request and gives no
      default load, with no flag.                           ``reg_ack``.
R2-2  With vertical blanking under two row         high     The virtual passes run concurrently with the ``height``,
      periods, the next start-of-frame cut the              next frame's rows 0 and 1, which are written ``workload``
      virtual rows and one or two output rows were          behind the passes' reads; a virtual pass is
      lost in every frame.                                  cancelled only if the next frame's row
                                                            arrives before it is due.
R2-3  Sticky status bits had no clear, and a       medium   Flags are held in the pixel domain and       ``handshake``,
      pixel-domain pulse could fall between                 cleared by a write-one-to-clear handshake; a ``malformed``
      ``cfg_clk`` edges.                                    new event wins over a clear.
===== ============================================ ======== ============================================ ====================

Review of the changed plan
--------------------------

The plan changed to settle the second review's cases (concurrent virtual
passes, the copy after row 1, the clear handshake, the end of a configuration
reset, and self-timed rows). The changed plan was reviewed by reading it
against the requirements.

===== ============================================ ======== ============================================ ====================
id    failing case                                 severity fix                                          covered by
===== ============================================ ======== ============================================ ====================
C-1   With a row period of 3,000 cycles, a frame   high     Cancellation counts rows accepted after row  ``height``
      that ends after its row 0 left the previous           ``H-1`` of any frame, not rows of the next
      frame's second virtual pass standing, which           frame.
      then read overwritten rows and overlapped
      the following frame's first pass.
C-2   A row interval beyond the range of the       medium   The 24-bit interval counter saturates at     ``long_interval``,
      row-period counter wrapped it and started a           16,777,215 cycles, the longest row period    ``long_period``,
      virtual pass inside a real one.                       for which the latency holds, and the         saturation test of
                                                            specification states the outcome of a        ``make own-final``
                                                            longer interval. The bench times every
                                                            output row at periods of 65,540 and 70,000
                                                            cycles. The saturation, 33.6 million
                                                            cycles, runs in
                                                            ``tests/row_period_saturation.sh``
                                                            (``+test=saturation``), not in sign-off's
                                                            bench.
C-3   ``in_sof`` inside a row matched both         medium   ``LINE_OVERLAP`` takes precedence; the       ``malformed``
      ``LINE_OVERLAP`` and ``EARLY_FRAME``.                 frame start is lost.
C-4   An ignored row's own timing, and whether     medium   An ignored row is not timed, and its words   ``malformed``
      its later words were stray, was undefined.            after the current row ends are stray words.
C-5   One settings register per unit could not     medium   Each stage takes a setting when a pass's     ``height``,
      serve the last words of a pass and the first          first word reaches it, or the setting        ``edges``
      words of the next at zero blanking.                   travels with the words.
C-6   Status bits 1 to 6 had no reset and read as  medium   A pixel-domain reset clears them and sets    ``pixel_reset``
      unknown after power-on.                               ``RESET_DEFAULTS``.
C-7   "A clear already up when the reset ended"    medium   Only a clear request seen low after the      ``pixel_reset``
      cannot be told apart through a synchronizer           reset ended and then high can clear
      from one raised just after.                           ``RESET_DEFAULTS``.
C-8   The cycle at which a pixel reset ends was    medium   The specification gives the edge from which  ``pixel_reset``
      not defined, so a start-of-frame right after          input is taken.
      release could be kept or lost.
C-9   A Gray count cleared by reset changes        low      A read within three ``cfg_clk`` cycles of a  none needed
      several bits at once.                                 pixel reset may return any value.
C-10  Reserved addresses lay inside the staging    low      Staging registers are listed by name.        none needed
      address range.
C-11  A write of 0 to ``UPDATE`` was undefined.    low      It has no effect.                            ``update``
C-12  The text said new rows go to a buffer "the   low      The text gives the slot rule and the write   ``height``,
      pass has finished with", which would need a           lag behind the running pass's read.          ``scan_mode``
      fifth slot.
C-13  ``2T + L`` holds only for a steady row       low      Latency is defined per pass.                 every run
      period.
C-14  A configuration reset during a clear         low      Added to the table: the order is free.       none needed
      handshake was missing from the table.
===== ============================================ ======== ============================================ ====================

Points that were suspected but not shown: a clear raised before the previous
one's acknowledge fell (now excluded by the interface), the depth of the median
network against five stages, reads while the pixel domain is in reset (now
defined), a port blocked by a ``STATUS`` write during a long pixel reset, and
unreset synchronizers at power-on.

Review of the 100 MHz grade
---------------------------

The plan of the 100 MHz speed grade (the changed sections of the
specification, the constraint patch, the round settings and the grade's
sign-off configuration) was read against the requirements before its
release build. Rows marked "no change" were answered from figures that the
plan did not hold.

===== ============================================ ======== ============================================ ====================
id    failing case                                 severity fix                                          covered by
===== ============================================ ======== ============================================ ====================
G-1   The requirements name a 79 MHz base and an   low      No change. The grade is a third revision     ``signoff_full``,
      82 MHz revision only.                                 beside the two, which stay as released.      ``signoff_eco``
G-2   The plan gave no 100 MHz result or count of  high     The record gives WNS, hold, slew and cells   ``signoff_100``;
      cells touched, so closure was unsupported.            touched for each round and the whole run.    runs/eco_100.rst
G-3   The 50 ns bound hides a path that reads      high     Kept as a bound, since sign-off's            ``signoff_100``
      -0.503 ns at 10 ns; shift, capture and the            constrained check needs crossings bounded.   (shift mode),
      match of each pin pattern were not shown.             The shift mode times both paths at 25 MHz,   ``make
                                                            capture mode has no hold check between the   capture-timing``,
                                                            clocks there, and each pattern names one     sdc and exceptions
                                                            pin (slack +39.5 and +39.9 ns on the base).  checks
G-4   Hold into the delayed branches at ff falls   high     The round repairs hold at ff with a 0.05 ns  ``signoff_100``
      to 0.048 and 0.031 ns, under the margin.              margin after the delays (17 cells in         hold at ff and tt
                                                            round 1).
G-5   Shift hold and capture were not rechecked    high     Each round repairs shift-mode hold; capture  ``signoff_100``
      after the delays; capture hold inside                 timing is run on the grade database: inside  (shift mode),
      ``pix_clk`` was +0.038 ns at ff.                      ``pix_clk`` +0.054 ns at ff, and the same    ``make
                                                            417 endpoints from ``cfg_clk`` to            capture-timing``
                                                            ``pix_clk`` to mask as in the base.
G-6   Port budgets and port-register skew were     medium   The budget table gives the 10.000 ns         ``signoff_100``
      not given at 10.000 ns; the delays move the           budgets; port registers lie within 0.365 ns  clocks check
      pixel mean by about 40 ps.                            of the moved mean (bound 0.5 ns).
G-7   The SRAM read path had no 100 MHz budget.    medium   The table gives 4.05 ns, as an estimate.     ``signoff_100``
                                                                                                         slack
G-8   The 71 and 78 ps offsets of the setup        medium   The record compares sign-off with the        ``signoff_100``
      margin were measured on the scan path, which          round's own extraction on the repaired
      the grade bounds.                                     functional endpoint.
G-9   A 20% slew margin does not cover the         medium   Round 2 repairs on round 1's extraction, and ``signoff_100``
      estimate's error; the slew at the delayed             the record gives the slew at both gate       electrical and
      gates' clock pins was not given.                      pins.                                        clocks checks
G-10  Equivalence is proved with ``scan_en`` at 0, medium   The scan shift simulation runs through every ``tests/scan_shift.sh``
      so a broken chain would pass.                         chain of each ECO database in ``make         in ``make signoff``
                                                            signoff``.
G-11  ``[frozen]`` holds neither the met4 power    low      No change. met4 carries signal routes that   ``signoff_100``
      stripes nor the SRAM places directly.                 the rounds edit; the rounds edit no special  grid and macros
                                                            net, and a moved SRAM or stripe breaks the   checks
                                                            grid check through the held via4 cuts.
G-12  The count of 35,773 cites release 1.0 while  low      The count names the build of its base        ``signoff_100``
      the figures come from later builds; a                 (36,148 since release 1.4); a cell both      frozen check
      resized and moved cell may count twice.               resized and moved counts under both, as the
                                                            frozen check counts it.
G-13  The mean latency reads 4.467 ns in one place low      Each figure names the script that made it.   none needed
      and 4.466 ns in another.
===== ============================================ ======== ============================================ ====================

Review of the compact derivative
--------------------------------

The plan of the compact derivative (Compact derivative in the
specification, in its first form with a die of 3,277.6 x 1,311.04 um) was
read against the requirements before the derivative's first placement.
The reviewer worked cases from the SRAM's LEF and the specification's
figures; where a row marks a figure as assumed, it was not measured.

===== ============================================ ======== ============================================ ====================
id    failing case                                 severity fix                                          covered by
===== ============================================ ======== ============================================ ====================
D-1   The requirements fix 46% and the outline at  low      No change. The derivative is a fourth        the derivative's own
      RTL freeze; the derivative changes both,              revision beside the three, with its own      lock check and
      and has no 82 MHz revision of its own.                locked limits file; the released revisions   ``die_area_um2``
                                                            stay as they are.                            goal
D-2   Taps scale with the row length outside the   high     Measured: the derivative's floorplan holds   ``make
      macros (about 29,000 um2 less), and fewer             31,041 um2 of taps against 60,983. The       compact-check-floorplan``
      shift-hold cells may follow, which leaves             outline was cut from 474 to 472 rows         and its final form
      about 63.8% at 474 rows.                              (3,264.0 x 1,305.6 um), 64.87% expected.
D-3   Matching the means cannot clear capture      high     The tree stage repairs hold in the capture   ``make
      hold in both directions: OCV between two              mode at both corners with a 0.1 ns margin,   capture-timing`` on
      unshared roots (about 0.45 ns at ss), the             and the final database is checked by         the derivative
      0.2 ns tolerance and each tree's spread               ``make capture-timing``.
      leave up to 1.3 to 1.7 ns exposed.
D-4   The base's 2,395 shift-hold cells follow     medium   Text corrected; no saving is counted on.     ``4_2_shift_hold``
      the pixel tree's spread, not the offset                                                            log
      between the trees.
D-5   The root delay moves the register port's     medium   The integration notes give the insertion     sign-off's clocks
      registers about 2 ns later against the pin;           delay at the pin; port registers stay        check (port
      a 0.8 ns window does not keep port registers          under sign-off's 0.5 ns rule, with the       registers)
      within 0.5 ns of the mean.                            flow's port skew repair in the tree stage.
D-6   SRAM clock pins in an undirected 0.8 ns      medium   ``scripts/clock_spread.tcl`` gives each      ``make
      window can put a capture register before its          ``clk1`` against its capture registers; the  compact-clock-spread``,
      ``clk1`` and shorten the half-period path.            whole run times the path.                    sign-off's slack
D-7   The routing budget counted met1 in the       medium   Text corrected (534 met3 tracks in the       global-route
      channel and left out the column: about 480            channel; about 675 met2 and 300 met4 across  congestion map in
      nets cross it at the macro rows.                      the column); both cuts are read in the       runs/compact.rst
                                                            congestion map.
D-8   The edge strips are 42.58 and 43.56 um, not  low      Text corrected (42.6 and 45.0 um at 472      ``make
      40 um.                                                rows); the check allows 40 to 50 um.         compact-check-floorplan``
D-9   With the logic in the middle, a strap drops  low      Estimate corrected (about 27 mV with all     sign-off's ir check
      ``I x R / 4`` for a load at its centre.               logic current on four straps); under the
                                                            40 mV limit.
D-10  Full-cycle paths grow to about 3.4 mm from   low      No change; the placed timing at ss names     ``3_1_global_place``
      the input registers to slot 3's write pins.           the worst paths.                             timing report
===== ============================================ ======== ============================================ ====================

The reviewer found the macro and pin fit, the IR arithmetic and the
full-cycle budgets sound (rows 8 to 10 of its report).

Rows D-3, D-5, D-6 and D-9 name checks of the derivative's final database:
``make capture-timing``, sign-off's clocks and ir checks and ``make
compact-clock-spread``. The derivative did not route (runs/compact.rst), so
none of them has run on it, and those rows are not covered yet. Rows D-2
and D-8 are covered by ``make compact-check-floorplan`` on the first
attempt's placed database with its trees (64.0%, 4 of 4 keep-outs), and
row D-7 by the global-route congestion reports in runs/compact.rst.
