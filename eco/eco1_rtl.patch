--- a/rtl/core_top.sv
+++ b/rtl/core_top.sv
@@ -129,6 +129,8 @@
   logic [1:0]   remapped;
   logic         spare_unavailable;
   logic         map_upset;
+  logic         restart_upset;
+  logic         tx_restart_error;
   logic         map_lost;
   logic         ilas_mismatch;
   logic [5:0]   ilas_status;
@@ -403,6 +405,7 @@
     .sync_n(sync_n),
     .restart(rx_restart),
     .tx_restart(tx_restart),
+    .tx_restart_error(tx_restart_error),
     .remapped(remapped),
     .spare_unavailable(spare_unavailable),
     .upset(map_upset),
@@ -617,7 +620,11 @@
   assign irq_event[2] = spare_unavailable;
   assign irq_event[3] = ilas_mismatch;
   assign irq_event[4] = sysref_phase_error;
-  assign irq_event[5] = map_upset || |(lane_in_map & (alignment_error | parity_error));
+  // A restart flag is only loaded while a restart is pending, and the flag clears that request no earlier
+  // than the cycle after, so a flag without a pending restart is an upset.
+  assign restart_upset = entry_restart && !tx_restart;
+  assign irq_event[5] = map_upset || restart_upset || tx_restart_error
+                        || |(lane_in_map & (alignment_error | parity_error));
   assign irq_event[6] = |(lane_in_map & buffer_error);
   assign irq_event[7] = tx_fifo_error_sync && !tx_fifo_error_previous;
 
--- a/rtl/granite_xbar.sv
+++ b/rtl/granite_xbar.sv
@@ -93,7 +93,7 @@
   );
 
   pad_out #(
-    .DRIVE_MA(4)
+    .DRIVE_MA(16)
   ) u_pad_spi_miso (
     .pad(spi_miso),
     .core(spi_miso_core)
--- a/rtl/remap_ctrl.sv
+++ b/rtl/remap_ctrl.sv
@@ -24,6 +24,7 @@
   output logic [1:0]  sync_n,
   output logic [5:0]  restart,
   output logic        tx_restart,
+  output logic        tx_restart_error,
   output logic [1:0]  remapped,
   output logic        spare_unavailable,
   output logic        upset,
@@ -39,6 +40,8 @@
   logic [5:0]  failed_previous;
   logic [5:0]  failure_pending;
   logic [5:0]  failure_kept;
+  logic [5:0]  failure_held;
+  logic [5:0]  failure_seen;
   logic [5:0]  named;
   logic [1:0]  map_parity;
   logic [1:0]  map_parity_error;
@@ -49,9 +52,16 @@
   logic [1:0]  lost;
   logic [7:0]  active_map;
   logic [7:0]  next_map;
+  logic [7:0]  map_copy;
+  logic        tx_restart_copy;
   logic [3:0]  tx_fault_active;
   logic        tx_parity;
   logic        tx_parity_error;
+  logic [14:0] expected_tx_select;
+  logic [4:0]  expected_tx_idle;
+  logic [7:0]  expected_tx_map;
+  logic        tx_map_mismatch;
+  logic        tx_map_error;
   logic        tx_change;
   logic [14:0] next_tx_select;
   logic [4:0]  next_tx_idle;
@@ -61,6 +71,13 @@
   assign active_map_a = active_map[3:0];
   assign active_map_b = active_map[7:4];
 
+  // While a link's map shows a parity error, its failures are held back until the boundary after the
+  // reload, so that the failover is judged on the reloaded map. The map reloads from a copy that takes every
+  // new map, a failover's too, since the shadow may still name a lane that has failed over. A pending write
+  // is loaded from the shadow instead.
+  assign failure_held = failure_pending & {{3{map_parity_error[1]}}, {3{map_parity_error[0]}}};
+  assign failure_seen = failure_pending & ~failure_held;
+
   // failures seen since the last boundary
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -69,7 +86,7 @@
     end else begin
       failed_previous <= lane_failed;
       if (boundary) begin
-        failure_pending <= (lane_failed & ~failed_previous) | failure_kept;
+        failure_pending <= (lane_failed & ~failed_previous) | failure_kept | failure_held;
       end else begin
         failure_pending <= failure_pending | (lane_failed & ~failed_previous);
       end
@@ -81,9 +98,9 @@
     if (!rst_n) begin
       failed <= '0;
     end else if (boundary) begin
-      failed <= (failed & ~named) | failure_pending;
+      failed <= (failed & ~named) | failure_seen;
     end else begin
-      failed <= failed | failure_pending;
+      failed <= failed | failure_seen;
     end
   end
 
@@ -122,7 +139,7 @@
     assign source_first = active_map[4*l +: 2];
     assign source_second = active_map[4*l+2 +: 2];
     assign shadow = (l == 0) ? map_a : map_b;
-    assign link_pending = {1'b0, failure_pending[3*l +: 3]};
+    assign link_pending = {1'b0, failure_seen[3*l +: 3]};
     assign link_cgs_done = {1'b1, cgs_done[3*l +: 3]};
 
     // source 3 names no lane, so it never fails
@@ -145,7 +162,7 @@
           next_map[4*l+2 +: 2] = 2'd2;
         end
       end else if (reload) begin
-        next_map[4*l +: 4] = shadow;
+        next_map[4*l +: 4] = (map_parity_error[l] && !shadow_new[l]) ? map_copy[4*l +: 4] : shadow;
       end
     end
 
@@ -226,9 +243,32 @@
     next_tx_idle[4] = (tx_fault == 4'd0);
   end
 
+  // the registers loaded from the fault mask must agree with it
+  // An upset in a select, idle flag or readable map bit shows as a mismatch,
+  // one in the mask itself as a parity error, and either reloads the whole
+  // transmit map at the next boundary.
+  always_comb begin
+    for (int j = 0; j < 4; j++) begin
+      expected_tx_select[3*j +: 3] = tx_fault_active[j] ? 3'd4 : 3'(j);
+      expected_tx_idle[j] = tx_fault_active[j];
+    end
+    expected_tx_select[12 +: 3] = 3'd4;
+    for (int j = 3; j >= 0; j--) begin
+      if (tx_fault_active[j]) begin
+        expected_tx_select[12 +: 3] = 3'(j);
+      end
+    end
+    expected_tx_idle[4] = (tx_fault_active == 4'd0);
+    expected_tx_map = {tx_fault_active, 1'b0, expected_tx_select[12 +: 3]};
+  end
+
+  assign tx_map_mismatch = (tx_select != expected_tx_select) || (tx_idle != expected_tx_idle)
+                           || (active_tx_map != expected_tx_map);
+
   assign second_fault = (tx_fault & (tx_fault - 4'd1)) != 4'd0;
   assign tx_parity_error = ^{tx_fault_active, tx_parity};
-  assign tx_change = boundary && ((tx_shadow_new && (tx_fault != tx_fault_active)) || tx_parity_error);
+  assign tx_map_error = tx_parity_error || tx_map_mismatch;
+  assign tx_change = boundary && ((tx_shadow_new && (tx_fault != tx_fault_active)) || tx_map_error);
 
   // maps load only at a boundary
   // open in reset, since simulation applies a reset that was low from the start only at a clock edge
@@ -242,6 +282,7 @@
   always_ff @(posedge map_clk or negedge rst_n) begin
     if (!rst_n) begin
       active_map <= 8'h44;
+      map_copy <= 8'h44;
       map_parity <= 2'b11;
       tx_fault_active <= '0;
       tx_parity <= 1'b0;
@@ -250,9 +291,10 @@
       active_tx_map <= 8'h04;
     end else begin
       active_map <= next_map;
+      map_copy <= next_map;
       map_parity[0] <= ^next_map[3:0];
       map_parity[1] <= ^next_map[7:4];
-      if (tx_shadow_new || tx_parity_error) begin
+      if (tx_shadow_new || tx_map_error) begin
         tx_fault_active <= tx_fault;
         tx_parity <= ^tx_fault;
         tx_select <= next_tx_select;
@@ -263,13 +305,21 @@
   end
 
   // restart flag, held until one FIFO entry has carried it
+  // The flag is kept twice. Copies that differ are an upset of one of them, which restarts the output link,
+  // since the lost request cannot be told from a false one. In the cycle that writes the flag both copies
+  // are set, so a difference there is a clear of a request that has been served.
+  assign tx_restart_error = tx_restart != tx_restart_copy;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tx_restart <= 1'b0;
-    end else if (tx_change || tx_restart_request) begin
+      tx_restart_copy <= 1'b0;
+    end else if (tx_change || tx_restart_request || (tx_restart_error && !restart_written)) begin
       tx_restart <= 1'b1;
+      tx_restart_copy <= 1'b1;
     end else if (restart_written) begin
       tx_restart <= 1'b0;
+      tx_restart_copy <= 1'b0;
     end
   end
 
@@ -278,8 +328,10 @@
       spare_unavailable <= 1'b0;
       upset <= 1'b0;
     end else begin
-      spare_unavailable <= boundary && ((|failover_blocked) || (tx_shadow_new && tx_fault != tx_fault_active && second_fault));
-      upset <= boundary && ((|map_parity_error) || tx_parity_error);
+      // a write that meets a repair is taken as a change, since an upset can make the mask equal the new value
+      spare_unavailable <= boundary && ((|failover_blocked)
+                                        || (tx_shadow_new && (tx_fault != tx_fault_active || tx_map_error) && second_fault));
+      upset <= boundary && ((|map_parity_error) || tx_map_error);
     end
   end
 
--- a/rtl/tx_link_ctrl.sv
+++ b/rtl/tx_link_ctrl.sv
@@ -133,6 +133,7 @@
   logic running_next;
   logic refill;
   logic level_error;
+  logic restart_flags_differ;
 
   // an overflow is reported a few cycles late, so a start waits until every report of the drain is in
   localparam int OVERFLOW_LATENCY = 4;
@@ -175,7 +176,7 @@
       end else begin
         fifo_read_enable <= ~level_drained;
       end
-      if (level_error) begin
+      if (level_error || restart_flags_differ) begin
         fifo_error <= 1'b1;
       end else if (running) begin
         fifo_error <= 1'b0;
@@ -197,6 +198,10 @@
     end
   end
 
+  // The five lanes' restart flags of one read come from one write, so flags that differ are an upset of an
+  // entry. It is reported as a FIFO error, and the set flag restarts the output link.
+  assign restart_flags_differ = entry_read && (|entry_restart) && !(&entry_restart);
+
   // link state, one step per character
   link_state_t state;
   link_state_t state_next;
