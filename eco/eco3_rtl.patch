--- a/rtl/core_top.sv
+++ b/rtl/core_top.sv
@@ -69,6 +69,7 @@
   logic         boundary;
   logic         boundary_slot;
   logic         entry_first;
+  logic         entry_first_copy;
   logic         lmfc_aligned;
   logic         sysref_phase_error;
   logic         lmfc_realigned;
@@ -126,6 +127,7 @@
   logic [14:0]  tx_select;
   logic [4:0]   tx_idle;
   logic         tx_restart;
+  logic         tx_restart_copy;
   logic [1:0]   remapped;
   logic         spare_unavailable;
   logic         map_upset;
@@ -145,6 +147,8 @@
   logic [4:0]   stage_tx_idle;
   logic [4:0]   entry_idle;
   logic         entry_restart;
+  logic         entry_restart_copy;
+  logic         entry_restart_written;
   logic         entry_multiframe;
 
   logic         tx_data_phase_sync;
@@ -178,6 +182,7 @@
     .boundary(boundary),
     .boundary_slot(boundary_slot),
     .entry_first(entry_first),
+    .entry_first_copy(entry_first_copy),
     .aligned(lmfc_aligned),
     .phase_error(sysref_phase_error),
     .realigned(lmfc_realigned)
@@ -396,7 +401,7 @@
     .cgs_done(cgs_done_sync),
     .resync(resync),
     .tx_restart_request(lmfc_realigned),
-    .restart_written(fifo_write_enable && entry_restart),
+    .restart_written(fifo_write_enable && entry_restart_written),
     .active_map_a(active_map_a),
     .active_map_b(active_map_b),
     .tx_select(tx_select),
@@ -405,6 +410,7 @@
     .sync_n(sync_n),
     .restart(rx_restart),
     .tx_restart(tx_restart),
+    .tx_restart_copy(tx_restart_copy),
     .tx_restart_error(tx_restart_error),
     .remapped(remapped),
     .spare_unavailable(spare_unavailable),
@@ -511,20 +517,27 @@
     if (!rst_n) begin
       entry_idle <= 5'b11111;
       entry_restart <= 1'b0;
+      entry_restart_copy <= 1'b0;
       entry_multiframe <= 1'b0;
       fifo_write_enable <= 1'b0;
     end else begin
       entry_idle <= stage_tx_idle;
       entry_restart <= tx_restart && entry_first;
+      entry_restart_copy <= tx_restart_copy && entry_first_copy;
       entry_multiframe <= entry_first;
       fifo_write_enable <= (lmfc_phase == 2'd0);
     end
   end
 
+  // The flag is kept twice, each copy loaded from its own request register and first-entry strobe, and
+  // written only where both copies hold it, so a single upset in either cone can neither write a flag nor
+  // clear a pending request.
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
@@ -621,8 +634,8 @@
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
--- a/rtl/lmfc_ctrl.sv
+++ b/rtl/lmfc_ctrl.sv
@@ -10,6 +10,7 @@
   output logic       boundary,
   output logic       boundary_slot,
   output logic       entry_first,
+  output logic       entry_first_copy,
   output logic       aligned,
   output logic       phase_error,
   output logic       realigned
@@ -107,11 +108,13 @@
       boundary <= 1'b0;
       boundary_slot <= 1'b0;
       entry_first <= 1'b0;
+      entry_first_copy <= 1'b0;
     end else begin
       pre_boundary <= (count == last_minus_2);
       boundary <= (count == last_minus_1);
       boundary_slot <= (count == 7'd1);
       entry_first <= (count == 7'd2);
+      entry_first_copy <= (count == 7'd2);
     end
   end
 
--- a/rtl/remap_ctrl.sv
+++ b/rtl/remap_ctrl.sv
@@ -24,6 +24,7 @@
   output logic [1:0]  sync_n,
   output logic [5:0]  restart,
   output logic        tx_restart,
+  output logic        tx_restart_copy,
   output logic        tx_restart_error,
   output logic [1:0]  remapped,
   output logic        spare_unavailable,
@@ -53,7 +54,6 @@
   logic [7:0]  active_map;
   logic [7:0]  next_map;
   logic [7:0]  map_copy;
-  logic        tx_restart_copy;
   logic [3:0]  tx_fault_active;
   logic        tx_parity;
   logic        tx_parity_error;
