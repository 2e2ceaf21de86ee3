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
@@ -52,6 +52,11 @@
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
@@ -226,9 +231,32 @@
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
@@ -252,7 +280,7 @@
       active_map <= next_map;
       map_parity[0] <= ^next_map[3:0];
       map_parity[1] <= ^next_map[7:4];
-      if (tx_shadow_new || tx_parity_error) begin
+      if (tx_shadow_new || tx_map_error) begin
         tx_fault_active <= tx_fault;
         tx_parity <= ^tx_fault;
         tx_select <= next_tx_select;
@@ -278,8 +306,10 @@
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
 
