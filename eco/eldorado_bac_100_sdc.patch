Pixel clock at 100 MHz for the timing ECO

Sets the pixel period to 10.000 ns and moves each bound of one pixel
period with it. The port budgets stay in ns. Adds two exceptions: the
paths from scan_in[0] and scan_in[1] to the SCD pins of the configuration
registers that start chains 0 and 1, which carry no data while scan_en
is 0, are bounded to one configuration clock period (see the comment in
the patched file).

--- a/flow/eldorado_bac.sdc
+++ b/flow/eldorado_bac.sdc
@@ -1,9 +1,9 @@
-# Eldorado-BAC functional mode
+# Eldorado-BAC functional mode at 100 MHz
 
 source /opt/signoff/sdc.tcl
 
 # Pixel and configuration clocks
-create_clock -name pix_clk -period 12.658 [get_ports pix_clk]
+create_clock -name pix_clk -period 10.000 [get_ports pix_clk]
 create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
 set_clock_uncertainty -setup 0.37 [all_clocks]
 set_clock_uncertainty -hold 0.05 [all_clocks]
@@ -67,14 +67,31 @@
 # Both resets are asserted asynchronously and released through a two-stage
 # synchronizer of their own domain, so each pin is bounded to one pixel
 # period with no clock edge to meet and no hold check.
-set_max_delay 12.658 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
+set_max_delay 10.000 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
 set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]
 
 # The clocks are asynchronous. Every crossing enters a two-flop synchronizer
 # or carries staging data that the update handshake holds steady, so each
 # path is bounded to one pixel period, which also keeps the Gray-coded frame
 # count within one of its own cycles, and has no hold check.
-set_max_delay 12.658 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
-set_max_delay 12.658 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
+set_max_delay 10.000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
+set_max_delay 10.000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
 set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
 set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
+
+# Scan inputs 0 and 1 enter chains 0 and 1 at the SCD pin of a
+# configuration register, the only path from each port; the other six
+# chains start on pixel-clock registers and are timed against the whole
+# pixel period. SCD reaches a register only through the scan multiplexer
+# of the flop, which scan_en, held at 0 above, sets to the functional
+# input, so in this mode these paths carry no data. The cell's Liberty
+# gives SCD a setup check with no condition on SCE, so the timer still
+# times them, and since the ports' budgets count from the pixel clock's
+# mean arrival while the crossing bound above leaves out the configuration
+# clock's latency, each would have to reach its register, 1.3 mm and
+# 0.9 mm from the pin, in about 0.8 ns. Each port's one path is bounded
+# instead to one period of the configuration clock, its register's own,
+# whichever register the stitching puts first. The shift mode times both
+# at 25 MHz with the scan budgets.
+set_max_delay 50.0 -ignore_clock_latency -from [get_ports {scan_in[0]}]
+set_max_delay 50.0 -ignore_clock_latency -from [get_ports {scan_in[1]}]
