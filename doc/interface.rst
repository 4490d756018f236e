Eldorado-BAC interface
======================

The block has two clock domains. The pixel stream runs on ``pix_clk`` and the
register port on ``cfg_clk``, which is asynchronous to it. Every input is
registered right behind its pin and every output comes straight from a
register.

Ports
-----

============== ===== ====== ======= ===================================================
port           dir   width  clock   use
============== ===== ====== ======= ===================================================
``pix_clk``    in    1              pixel clock, 79 MHz
``pix_rst_n``  in    1      async   pixel-domain reset, active low
``in_valid``   in    1      pix     input word valid
``in_sol``     in    1      pix     start of line, with ``in_valid``
``in_sof``     in    1      pix     start of frame, with ``in_valid`` and ``in_sol``
``in_data``    in    24     pix     lane 1 in bits 23:12, lane 0 in bits 11:0
``out_valid``  out   1      pix     output word valid
``out_sol``    out   1      pix     start of line, 0 while ``out_valid`` is low
``out_sof``    out   1      pix     start of frame, 0 while ``out_valid`` is low
``out_data``   out   24     pix     as ``in_data``; zero while ``out_valid`` is low
``cfg_clk``    in    1              configuration clock, 20 MHz
``cfg_rst_n``  in    1      async   configuration-domain reset, active low
``reg_req``    in    1      cfg     request, held until ``reg_ack``
``reg_we``     in    1      cfg     1 for a write
``reg_addr``   in    8      cfg     register address
``reg_wdata``  in    16     cfg     write data
``reg_ack``    out   1      cfg     one-cycle acknowledge
``reg_rdata``  out   16     cfg     read data, valid with ``reg_ack``
``scan_en``    in    1      both    scan shift enable
``scan_mode``  in    1      both    test mode
``scan_in``    in    8      both    scan chain inputs
``scan_out``   out   8      both    scan chain outputs
============== ===== ====== ======= ===================================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0. While scan
chains shift, ``scan_mode`` and ``scan_en`` are 1 and both resets are held high.

Register port
-------------

You hold ``reg_req`` high, with ``reg_we``, ``reg_addr`` and ``reg_wdata``
steady, until you see ``reg_ack``. The block samples the request on each rising
edge of ``cfg_clk`` and answers with ``reg_ack`` high for exactly one cycle.
For a read, ``reg_rdata`` is valid in that cycle and zero otherwise. An access
takes two cycles from the first edge that samples the request to the edge that
samples ``reg_ack``. A write to ``STATUS`` or ``UPDATE`` can wait longer for a
handshake (see below), and the first access after a configuration reset waits
for the staging defaults (see Resets). With ``pix_clk`` at 79 MHz or faster
and the pixel domain out of reset, a write of ``STATUS`` with any of bits 0 to
6 set takes at most six cycles, counted the same way. Right after another such
write it takes at most eight, because the previous clear's acknowledge must
fall first.

The block ignores the request sampled on the edge that ends the ``reg_ack``
cycle, so a request that you are still holding when you see the acknowledge is
not served twice. You can keep ``reg_req`` high and present the next access
right after that edge.

Register map
------------

All registers are 16 bits wide. Unused bits read as 0 and are ignored on write.
Reserved addresses read as 0, and writes to them are acknowledged and have no
effect.

============= ======================= ===== ======= ====================================================
address       name                    bits  access  content
============= ======================= ===== ======= ====================================================
0x00 to 0x47  ``COEF``                9:0   rw      coefficient, signed; address
                                                    ``36 * mode + 9 * site + tap``
0x80          ``CONTROL``             2:0   rw      bit 0 binning mode (0 charge, 1 digital), bits 2:1
                                                    Bayer phase
0x81          ``HEIGHT``              10:0  rw      frame height in rows
0x82          ``HF_THRESHOLD``        13:0  rw      high-frequency threshold
0x83          ``GI_THRESHOLD``        12:0  rw      green-imbalance threshold
0x84          ``DETECTOR_SHIFT``      7:0   rw      bits 3:0 ``HF_SHIFT``, bits 7:4 ``GI_SHIFT``
0x88          ``UPDATE``              0     rw      write 1 to request an update (a 0 has no
                                                    effect); reads 1 while the request is up
0x89          ``STATUS``              7:0   r/w1c   sticky flags
0x8A          ``FRAME_COUNT``         7:0   r       frames started, modulo 256
============= ======================= ===== ======= ====================================================

``COEF``, ``CONTROL``, ``HEIGHT``, ``HF_THRESHOLD``, ``GI_THRESHOLD`` and
``DETECTOR_SHIFT`` are the *staging* registers. Their defaults form the
pass-through set: every coefficient 0 except tap 4 of every site and mode,
which is 256; ``CONTROL`` 0; ``HEIGHT`` 1536; ``HF_THRESHOLD`` 16383;
``GI_THRESHOLD`` 8191; ``DETECTOR_SHIFT`` 0. The pixel domain's active set has
the same defaults.

A ``HEIGHT`` under 2 is taken as 2 when it is copied, and ``HEIGHT_CLAMPED`` is
set. Heights above 1536 are accepted.

Status flags
------------

=== ===================== =========== =================================================
bit name                  domain      set by
=== ===================== =========== =================================================
0   ``RESET_DEFAULTS``    pixel       a pixel-domain reset; the active set is the
                                      pass-through set until the next update
1   ``HEIGHT_CLAMPED``    pixel       a frame height under 2 copied into the active set
2   ``VALID_GAP``         pixel       ``in_valid`` low inside a row
3   ``STRAY_WORD``        pixel       a valid word or row outside a frame's rows
4   ``LINE_OVERLAP``      pixel       ``in_sol`` inside a row
5   ``EARLY_FRAME``       pixel       ``in_sof`` before the frame's last row
6   ``SHORT_BLANKING``    pixel       a virtual pass cancelled by the next frame
7   ``STAGING_LOCKED``    cfg         a staging write discarded while an update was up
=== ===================== =========== =================================================

Bits 0 to 6 are held in the pixel domain and reach ``STATUS`` through two-flop
synchronizers. Each of bits 2 to 6 is set two ``pix_clk`` cycles after the edge
that samples the input word (or the gap in ``in_valid``) that causes it.
``HEIGHT_CLAMPED`` is set in the copy cycle, and ``RESET_DEFAULTS`` is set as
soon as ``pix_rst_n`` falls. A read returns the flags as they were two or three
``cfg_clk`` cycles before the edge that raises its ``reg_ack``.

You clear flags by writing 1 to them. For the pixel-domain bits the write
starts a four-phase clear handshake: the mask is held in a register of the
configuration domain, a clear request crosses to the pixel domain, the pixel
domain clears the flags in the mask and returns an acknowledge, and the
request and acknowledge then fall in turn. ``reg_ack`` for the write is given
only when the pixel domain's acknowledge has been seen, so a read after it
shows the cleared flags. A flag whose event occurs in the cycle of the clear
stays set. Bit 7 is cleared when the write is acknowledged. A write of
``STATUS`` with no pixel-domain bit set is acknowledged at once. A new clear request is raised only when the
acknowledge of the previous clear has fallen, so clears never merge.

A clear cannot complete while the pixel domain is in reset, so a ``STATUS``
write then waits for its release. The edge that samples ``reg_ack`` is then no
later than the sixth rising edge of ``cfg_clk`` after ``pix_rst_n`` rises.
After a pixel-domain reset, ``RESET_DEFAULTS`` can be cleared only by a clear
request that the pixel domain has seen low after the reset ended and then high.
A clear that was pending across the reset therefore leaves ``RESET_DEFAULTS``
set, and you write
``STATUS`` again to clear it.

Frame count
-----------

``FRAME_COUNT`` counts accepted start-of-frames. It is kept in the pixel domain,
crosses as a Gray code through two-flop synchronizers and is converted back, so
a read returns a value that the count has held. An accepted start-of-frame
advances the count three ``pix_clk`` cycles after the edge that samples its
word, and ``reg_rdata`` shows the count as it was two or three ``cfg_clk``
cycles before the edge that raises ``reg_ack``. A pixel-domain reset sets the
count to 0 as ``pix_rst_n`` falls, and a read whose ``reg_ack`` is raised within
three ``cfg_clk`` cycles after ``pix_rst_n`` falls may return any value.

Update handshake
----------------

You write the staging registers and then write 1 to ``UPDATE``. The request is
a level that crosses to the pixel domain through a two-flop synchronizer. 16
cycles after row 1 of a frame starts, if the synchronized request is high in
that cycle, the pixel domain copies the staging registers of the selected binning mode
(with ``CONTROL``, ``HEIGHT``, the thresholds and the shifts) into its active
set in one cycle and raises its acknowledge level. The request falls when the
acknowledge is seen in the configuration domain, and the acknowledge falls when
the pixel domain sees the request low. ``UPDATE`` reads 1 from the write until
the request falls.

While the request is up the staging registers do not change: a write to them
is acknowledged, discarded, and sets ``STAGING_LOCKED``. A second write of 1 to
``UPDATE`` while the request is up has no effect. A write of 1 to ``UPDATE``
while the synchronized acknowledge of the previous update is still high waits:
``reg_ack`` is given when that acknowledge has fallen and the new request has
been raised, so two updates never merge.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer of that domain. In scan mode the
synchronizers are bypassed. The pixel domain leaves reset at the second or
third rising edge of ``pix_clk`` after ``pix_rst_n`` rises. An input word
sampled at the first two of these edges is ignored, one sampled at the third
may be taken or ignored, and one sampled from the fourth on is taken.

**Pixel-domain reset alone.** The pipeline empties, the outputs go idle
(``out_valid``, ``out_sol``, ``out_sof`` and ``out_data`` are 0), the active set
returns to the pass-through set, the frame count returns to 0, the update
acknowledge falls, ``RESET_DEFAULTS`` is set and the other pixel-domain flags
are cleared. The input is ignored until the first ``in_sof`` after release. The
pixel domain never reads the staging registers except in the copy cycle of an
update. An update request that is still up after release is taken at the next
frame's row 1 as usual. Tell the block's software to issue an update after
``RESET_DEFAULTS`` is seen.

**Configuration-domain reset alone.** The update request, the clear request,
``reg_ack``, ``STAGING_LOCKED`` and the port's control clear at once. The staging registers have no
asynchronous reset. After release, once the update request has been low for two
``cfg_clk`` cycles and the synchronized update acknowledge is low, the staging
registers and the clear mask are loaded with their defaults. The reset ends
there: before that cycle the port takes no request and gives no ``reg_ack``.
The first request sampled after the defaults are loaded is served as usual.
A read or a staging write held from the release sees ``reg_ack`` no later than
the eighth rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, or the third
edge after the one at which the synchronized update acknowledge falls if that
is later. While ``pix_clk`` runs, that acknowledge is already low at the
release.
The pixel domain keeps running with its active set.

Where requests meet
-------------------

+-----------------------------------------+-----------------------------------------------------+
| case                                    | outcome                                             |
+=========================================+=====================================================+
| staging write while ``UPDATE`` is up    | acknowledged, discarded, ``STAGING_LOCKED`` set     |
+-----------------------------------------+-----------------------------------------------------+
| staging write, or write of 1 to         | served as while the request is up or as after it    |
| ``UPDATE``, as the update request falls | has fallen, which ``STAGING_LOCKED`` and            |
|                                         | ``UPDATE`` show (the order is free)                 |
+-----------------------------------------+-----------------------------------------------------+
| request held into the cycle after       | not served again; the next access is taken on the   |
| ``reg_ack``                             | edge after                                          |
+-----------------------------------------+-----------------------------------------------------+
| flag event in the clear cycle           | the flag stays set                                  |
+-----------------------------------------+-----------------------------------------------------+
| ``STATUS`` write while the pixel domain | acknowledged after release, when the clear is done; |
| is in reset                             | ``RESET_DEFAULTS`` stays set                        |
+-----------------------------------------+-----------------------------------------------------+
| pixel reset during an update handshake  | the acknowledge falls; a request still up is taken  |
|                                         | at the next frame's row 1                           |
+-----------------------------------------+-----------------------------------------------------+
| configuration reset during an update    | request falls at once; if the copy happened the new |
| handshake                               | set stands whole, otherwise the old one does;       |
|                                         | staging defaults load only after the pixel domain's |
|                                         | acknowledge has fallen                              |
+-----------------------------------------+-----------------------------------------------------+
| configuration reset during a clear      | the request falls at once and no ``reg_ack`` is     |
| handshake                               | given; the masked flags may or may not be cleared   |
|                                         | (the order is free)                                 |
+-----------------------------------------+-----------------------------------------------------+
| read of ``STATUS`` or ``FRAME_COUNT``   | served at once with the synchronized values         |
| while the pixel domain is in reset      | (``RESET_DEFAULTS`` set, other pixel flags and the  |
|                                         | count 0 once the reset has crossed)                 |
+-----------------------------------------+-----------------------------------------------------+
| access in the first cycle after         | not taken until the staging defaults are loaded     |
| ``cfg_rst_n`` is released               |                                                     |
+-----------------------------------------+-----------------------------------------------------+
| input in the first cycles after         | ignored until the first ``in_sof``                  |
| ``pix_rst_n`` is released               |                                                     |
+-----------------------------------------+-----------------------------------------------------+
| SRAM read and write of one address      | never in one cycle: the write of a word lags its    |
|                                         | read by at least one cycle                          |
+-----------------------------------------+-----------------------------------------------------+
