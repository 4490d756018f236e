Pixel clock at 82 MHz for the timing ECO

Sets the pixel period to 12.195 ns and moves each bound of one pixel
period with it. The port budgets stay in ns.

--- a/flow/eldorado_bac.sdc
+++ b/flow/eldorado_bac.sdc
@@ -1,9 +1,9 @@
-# Eldorado-BAC functional mode
+# Eldorado-BAC functional mode at 82 MHz
 
 source /opt/signoff/sdc.tcl
 
 # Pixel and configuration clocks
-create_clock -name pix_clk -period 12.658 [get_ports pix_clk]
+create_clock -name pix_clk -period 12.195 [get_ports pix_clk]
 create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
 set_clock_uncertainty -setup 0.37 [all_clocks]
 set_clock_uncertainty -hold 0.05 [all_clocks]
@@ -67,14 +67,14 @@
 # Both resets are asserted asynchronously and released through a two-stage
 # synchronizer of their own domain, so each pin is bounded to one pixel
 # period with no clock edge to meet and no hold check.
-set_max_delay 12.658 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
+set_max_delay 12.195 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
 set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]
 
 # The clocks are asynchronous. Every crossing enters a two-flop synchronizer
 # or carries staging data that the update handshake holds steady, so each
 # path is bounded to one pixel period, which also keeps the Gray-coded frame
 # count within one of its own cycles, and has no hold check.
-set_max_delay 12.658 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
-set_max_delay 12.658 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
+set_max_delay 12.195 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
+set_max_delay 12.195 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
 set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
 set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
