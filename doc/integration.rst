Integration notes
=================

Eldorado-BAC is delivered as one hard block with its own clock trees, power
grid and scan chains. You place it in the sensor's digital back end between the
column readout, which drives its pixel input on the west edge, and the output
formatter, which takes its pixel output on the east edge. The register port and
the scan pins are on the south edge.

Hand-off views
--------------

The hand-off is the GDS with the SRAM layouts merged, a LEF abstract, Liberty
at the slow, typical and fast corners, the final netlist, SPEF at each corner
and the SDC of both modes. ``make finish`` writes the final database, netlist
and GDS under ``build/flow/``. The make target for the LEF, Liberty and SPEF
views is not written yet.

Clocks and resets
-----------------

Drive ``pix_clk`` at 79 MHz (82 MHz for the faster speed grade, from the ECO
database) and ``cfg_clk`` at 20 MHz, from the sensor sequencer, with no phase
relation between them. The block's timing assumes a ``clkbuf_8`` driving each
clock pin and a ``buf_4`` driving every other input.

Assert each reset asynchronously, low, for at least two cycles of its clock.
The block releases each domain through its own synchronizer. You can reset
either domain alone while the other runs (see the interface document).

Port budgets
------------

The budgets count from the mean arrival of the clock at the block's registers.

=============== ============== ============================================
ports           clock          budget
=============== ============== ============================================
``in_*``        ``pix_clk``    the column readout's data arrives at most
                               5.5 ns after the clock edge
``out_*``       ``pix_clk``    the output formatter needs 6.1 ns, and sees
                               at most 30 fF at each pin
``reg_*``       ``cfg_clk``    20 ns each way
=============== ============== ============================================

Every port is registered right behind its pin, so the budgets hold for any
logic that you put outside the block within them.

Programming
-----------

After both resets, or after you see ``RESET_DEFAULTS``:

#. Write the staging registers (``COEF``, ``CONTROL``, ``HEIGHT``, the
   thresholds and the shifts).
#. Write 1 to ``UPDATE``.
#. Read ``UPDATE`` until it returns 0. The new set applies from the next frame
   whose row 1 starts after the request was raised.
#. Write 1 to ``RESET_DEFAULTS`` in ``STATUS`` to clear it.

The pixel input needs no set-up beyond that. Send frames of ``HEIGHT`` rows,
each row 1,024 consecutive valid words, and keep the row period steady across
the frame boundary. The output rows of a frame leave two row periods and ``L``
cycles after their input rows, including the last two, which the block makes
itself after the frame's last row.

Test
----

``scan_mode`` and ``scan_en`` must be 0 in functional use. In shift mode drive
both clocks with one 25 MHz waveform, hold ``scan_mode`` at 1, and hold
``pix_rst_n`` and ``cfg_rst_n`` high for the whole shift: the shift mode's
timing has no recovery or removal check on either reset. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]`` and are balanced to within one
flop.
