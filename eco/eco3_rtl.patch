--- a/rtl/core_top.sv
+++ b/rtl/core_top.sv
@@ -145,6 +145,8 @@
   logic [4:0]   stage_tx_idle;
   logic [4:0]   entry_idle;
   logic         entry_restart;
+  logic         entry_restart_copy;
+  logic         entry_restart_written;
   logic         entry_multiframe;
 
   logic         tx_data_phase_sync;
@@ -396,7 +398,7 @@
     .cgs_done(cgs_done_sync),
     .resync(resync),
     .tx_restart_request(lmfc_realigned),
-    .restart_written(fifo_write_enable && entry_restart),
+    .restart_written(fifo_write_enable && entry_restart_written),
     .active_map_a(active_map_a),
     .active_map_b(active_map_b),
     .tx_select(tx_select),
@@ -511,20 +513,26 @@
     if (!rst_n) begin
       entry_idle <= 5'b11111;
       entry_restart <= 1'b0;
+      entry_restart_copy <= 1'b0;
       entry_multiframe <= 1'b0;
       fifo_write_enable <= 1'b0;
     end else begin
       entry_idle <= stage_tx_idle;
       entry_restart <= tx_restart && entry_first;
+      entry_restart_copy <= tx_restart && entry_first;
       entry_multiframe <= entry_first;
       fifo_write_enable <= (lmfc_phase == 2'd0);
     end
   end
 
+  // The flag is kept twice and written only where both copies hold it, so an upset of either copy can
+  // neither write a flag nor clear a pending request.
+  assign entry_restart_written = entry_restart && entry_restart_copy;
+
   for (genvar j = 0; j < 5; j++) begin : g_entry
     assign fifo_write_data[ENTRY_BITS*j +: ENTRY_VALID+1] = transmit_entries[LOGICAL_BITS*j +: 9];
     assign fifo_write_data[ENTRY_BITS*j + ENTRY_MULTIFRAME] = entry_multiframe;
-    assign fifo_write_data[ENTRY_BITS*j + ENTRY_RESTART] = entry_restart;
+    assign fifo_write_data[ENTRY_BITS*j + ENTRY_RESTART] = entry_restart_written;
     assign fifo_write_data[ENTRY_BITS*j + ENTRY_IDLE] = entry_idle[j];
     assign fifo_write_data[ENTRY_BITS*j + ENTRY_LID +: 2] = transmit_entries[LOGICAL_BITS*j+9 +: 2];
   end
@@ -621,8 +629,8 @@
   assign irq_event[3] = ilas_mismatch;
   assign irq_event[4] = sysref_phase_error;
   // A restart flag is only loaded while a restart is pending, and the flag clears that request no earlier
-  // than the cycle after, so a flag without a pending restart is an upset.
-  assign restart_upset = entry_restart && !tx_restart;
+  // than the cycle after, so a flag without a pending restart is an upset, as are copies that differ.
+  assign restart_upset = (entry_restart && !tx_restart) || (entry_restart != entry_restart_copy);
   assign irq_event[5] = map_upset || restart_upset || tx_restart_error
                         || |(lane_in_map & (alignment_error | parity_error));
   assign irq_event[6] = |(lane_in_map & buffer_error);
