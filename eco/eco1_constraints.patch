--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -28,12 +28,22 @@
 source constraints/margins.sdc
 source constraints/pads.sdc
 
+# board load of the slow outputs
+# pads.sdc keeps the tester's 0.5 pF on these pins. In functional operation
+# they drive the 10 pF board load of the transmit pins, which covers a
+# receiver's input pin and its trace.
+set_load 10.0 [get_ports {rxa_sync_n rxb_sync_n irq spi_miso}]
+
 # core_clk outputs
-# SYNC~ and irq are sampled on clocks from the same board reference at an
-# unknown phase. The receivers keep 2.0 ns of the core_clk period for board
-# delay and their own setup.
-set_output_delay -clock core_clk -max 2.0 [get_ports {rxa_sync_n rxb_sync_n irq}]
-set_output_delay -clock core_clk -min 0.0 [get_ports {rxa_sync_n rxb_sync_n irq}]
+# The converters sample SYNC~, and the payload processor irq, on their own
+# clocks at an unknown phase. A converter starts its ILAS at its next LMFC
+# boundary wherever the rise lands, and irq is a level held until software
+# clears it, so neither needs more than a bound. Just under one core_clk
+# period from the register keeps each pin within the cycle in which the core
+# moved it. The zero output delay makes the port a timed end for the bound,
+# and keeps a hold check against the launching edge.
+set_output_delay -clock core_clk 0.0 [get_ports {rxa_sync_n rxb_sync_n irq}]
+set_max_delay 8.0 -ignore_clock_latency -to [get_ports {rxa_sync_n rxb_sync_n irq}]
 
 # sysref
 # SYSREF is asynchronous and enters a two-flop synchronizer in lmfc_ctrl.
