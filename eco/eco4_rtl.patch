--- a/rtl/core_top.sv
+++ b/rtl/core_top.sv
@@ -68,8 +68,8 @@
   logic         pre_boundary;
   logic         boundary;
   logic         boundary_slot;
-  logic         entry_first;
-  logic         entry_first_copy;
+  logic         entry_first_vote;
+  logic         entry_first_upset;
   logic         lmfc_aligned;
   logic         sysref_phase_error;
   logic         lmfc_realigned;
@@ -181,8 +181,8 @@
     .pre_boundary(pre_boundary),
     .boundary(boundary),
     .boundary_slot(boundary_slot),
-    .entry_first(entry_first),
-    .entry_first_copy(entry_first_copy),
+    .entry_first_vote(entry_first_vote),
+    .entry_first_upset(entry_first_upset),
     .aligned(lmfc_aligned),
     .phase_error(sysref_phase_error),
     .realigned(lmfc_realigned)
@@ -522,14 +522,14 @@
       fifo_write_enable <= 1'b0;
     end else begin
       entry_idle <= stage_tx_idle;
-      entry_restart <= tx_restart && entry_first;
-      entry_restart_copy <= tx_restart_copy && entry_first_copy;
-      entry_multiframe <= entry_first;
+      entry_restart <= tx_restart && entry_first_vote;
+      entry_restart_copy <= tx_restart_copy && entry_first_vote;
+      entry_multiframe <= entry_first_vote;
       fifo_write_enable <= (lmfc_phase == 2'd0);
     end
   end
 
-  // The flag is kept twice, each copy loaded from its own request register and first-entry strobe, and
+  // The flag is kept twice, each copy loaded from its own request register and the strobes' vote, and
   // written only where both copies hold it, so a single upset in either cone can neither write a flag nor
   // clear a pending request.
   assign entry_restart_written = entry_restart && entry_restart_copy;
@@ -634,8 +634,10 @@
   assign irq_event[3] = ilas_mismatch;
   assign irq_event[4] = sysref_phase_error;
   // A restart flag is only loaded while a restart is pending, and the flag clears that request no earlier
-  // than the cycle after, so a flag without a pending restart is an upset, as are copies that differ.
-  assign restart_upset = (entry_restart && !tx_restart) || (entry_restart != entry_restart_copy);
+  // than the cycle after, so a flag without a pending restart is an upset, as are copies or strobes that
+  // differ.
+  assign restart_upset = (entry_restart && !tx_restart) || (entry_restart != entry_restart_copy)
+                         || entry_first_upset;
   assign irq_event[5] = map_upset || restart_upset || tx_restart_error
                         || |(lane_in_map & (alignment_error | parity_error));
   assign irq_event[6] = |(lane_in_map & buffer_error);
--- a/rtl/lmfc_ctrl.sv
+++ b/rtl/lmfc_ctrl.sv
@@ -9,8 +9,8 @@
   output logic       pre_boundary,
   output logic       boundary,
   output logic       boundary_slot,
-  output logic       entry_first,
-  output logic       entry_first_copy,
+  output logic       entry_first_vote,
+  output logic       entry_first_upset,
   output logic       aligned,
   output logic       phase_error,
   output logic       realigned
@@ -26,6 +26,9 @@
   logic       armed;
   logic       in_tolerance;
   logic [6:0] k_effective;
+  logic       entry_first;
+  logic       entry_first_copy;
+  logic       entry_first_second_copy;
 
   assign k_effective = (k_minus_1 < 5'd16) ? 7'd16 : {2'd0, k_minus_1};
 
@@ -109,13 +112,21 @@
       boundary_slot <= 1'b0;
       entry_first <= 1'b0;
       entry_first_copy <= 1'b0;
+      entry_first_second_copy <= 1'b0;
     end else begin
       pre_boundary <= (count == last_minus_2);
       boundary <= (count == last_minus_1);
       boundary_slot <= (count == 7'd1);
       entry_first <= (count == 7'd2);
       entry_first_copy <= (count == 7'd2);
+      entry_first_second_copy <= (count == 7'd2);
     end
   end
 
+  // first-entry strobe vote
+  // The three strobes sample the same compare, so they differ only after an upset, which the vote masks.
+  assign entry_first_vote = (entry_first && entry_first_copy) || (entry_first && entry_first_second_copy)
+                            || (entry_first_copy && entry_first_second_copy);
+  assign entry_first_upset = (entry_first != entry_first_copy) || (entry_first != entry_first_second_copy);
+
 endmodule
