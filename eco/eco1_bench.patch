diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index fc46bd2..148a259 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -38,6 +38,10 @@ package bench_pkg;
   int inject_nit [6] = '{0, 0, 0, 0, 0, 0};
   bit slip [6] = '{0, 0, 0, 0, 0, 0};
   int inject_align_error [6] = '{0, 0, 0, 0, 0, 0};
+  int inject_control [6] = '{0, 0, 0, 0, 0, 0};
+
+  // K23.7, K27.7, K29.7 and K30.7, which no link phase uses
+  localparam byte unsigned UNUSED_CONTROLS [4] = '{8'hF7, 8'hFB, 8'hFD, 8'hFE};
 
   // a converter sees SYNC~ conv_tail characters late, so it keeps sending its current phase that
   // long after SYNC~ falls. A phase value moves its multiframe boundary to that many characters after
@@ -93,8 +97,10 @@ package bench_pkg;
   // receiver controls and observations
   bit allow_disruption = 1;
   bit allow_link_disruption [2] = '{0, 0};
+  bit allow_filler = 0;
   int wrong_allowed [4] = '{0, 0, 0, 0};
   int force_sync_low = 0;
+  bit sync_held_high = 0;
   bit output_in_ilas = 0;
   bit expect_boundary_restart = 0;
   int boundary_restarts = 0;
@@ -210,7 +216,9 @@ package bench_pkg;
     sb_pointer[logical] = found + 4;
     sb_epoch[logical] = sent_at(source, found).epoch;
     sb_link_seen[logical] = link_events[link];
-    sb_restart_seen[logical] = restart_events;
+
+    // a lane that carries on after another one has left the data phase may still stop for that restart
+    sb_restart_seen[logical] = output_in_data ? restart_events : restart_events - 1;
     sb_good[logical] += 4;
     sb_resumes[logical]++;
     sb_reported[logical] = 0;
@@ -252,7 +260,8 @@ package bench_pkg;
       end
       entry = sent_at(source, sb_pointer[logical]);
       if (!entry.wild && octet == 8'h00) begin
-        if (link_events[logical / 2] == sb_link_seen[logical] && restart_events == sb_restart_seen[logical])
+        if (link_events[logical / 2] == sb_link_seen[logical] && restart_events == sb_restart_seen[logical]
+            && !allow_filler)
           fail($sformatf("logical lane %0d: filler in the data stream with no resynchronization", logical));
         sb_stop(logical);
         sb_run[logical] = 0;
diff --git a/tb/converter_link.sv b/tb/converter_link.sv
index fc2986c..44b75f1 100644
--- a/tb/converter_link.sv
+++ b/tb/converter_link.sv
@@ -141,6 +141,12 @@ module converter_link #(
             send(lane, encode(K28_3, 1, !disparity[lane]).code);
             entry.wild = 1;
             previous[lane] = -1;
+          end else if (inject_control[global_lane] > 0 && data_index % 4 == 3 && data_index % frames != 0
+                       && data_index % frames != frames - 1) begin
+            inject_control[global_lane]--;
+            entry.octet = UNUSED_CONTROLS[inject_control[global_lane] % 4];
+            send_character(lane, 1, entry.octet);
+            previous[lane] = entry.octet;
           end else if (inject_disparity[global_lane] > 0 && data_index > 0) begin
             inject_disparity[global_lane]--;
             send(lane, encode(8'h20, 0, !disparity[lane]).code);
diff --git a/tb/granite_xbar_tb.sv b/tb/granite_xbar_tb.sv
index 73913f7..23af5cd 100644
--- a/tb/granite_xbar_tb.sv
+++ b/tb/granite_xbar_tb.sv
@@ -543,10 +543,21 @@ module granite_xbar_tb;
     check_register(THRESHOLD, 8'h10);
   endtask
 
+  // THRESHOLD and WINDOW change in mid-traffic, and each link takes them at its own reset. Until then ten
+  // errors in a row stay within the old threshold of 16 on every lane.
   task automatic test_reset_rx();
     start("start");
+    spi_write(THRESHOLD, 8'h04);
+    spi_write(WINDOW, 8'h00);
+    note_events();
+    inject_disparity = '{10, 10, 10, 10, 10, 10};
+    wait_us(2.0);
+    check_register(LANE_FAIL, 8'h00);
+    expect_events(0, 0, 0, "ten errors after THRESHOLD and WINDOW were written");
+
     for (int link = 0; link < 2; link++) begin
       string name = link == 0 ? "rxa reset" : "rxb reset";
+      int spare = 3 * link + 2;
       steady(100, {"before ", name});
       note_events();
       spi_write(CONTROL, link == 0 ? 8'h02 : 8'h04);
@@ -558,6 +569,19 @@ module granite_xbar_tb;
       note_events();
       steady(150, {"after ", name});
       expect_events(0, 0, 0, {"after ", name});
+
+      // new threshold of 4 on the spare of the link just reset, the old one still on link B after the rxa reset
+      inject_disparity[spare] = 10;
+      if (link == 0) inject_disparity[5] = 10;
+      wait_us(2.0);
+      check_register(LANE_FAIL, link == 0 ? 8'h04 : 8'h24);
+
+      // new window of 64 characters, all of them errors
+      inject_disparity[spare] = 400;
+      wait_us(4.0);
+      read_counts(spare, 64, 0);
+      inject_disparity[spare] = 0;
+      expect_events(0, 0, 0, {"errors on the spare after ", name});
     end
   endtask
 
@@ -868,6 +892,8 @@ module granite_xbar_tb;
     software_map(1, 8'h04);
     wait_resumed(4'hC, "after map B write");
     spi_write(K_CONFIG, 8'h10);
+    check_register(K_CONFIG, 8'h10, 8'h1F);
+    steady(100, "K_CONFIG written, every domain still at K = 32");
     allow_disruption = 1;
     note_events();
 
@@ -1074,6 +1100,15 @@ module granite_xbar_tb;
     start("start");
     origin = reset_characters + 8;
 
+    // K23.7, K27.7, K29.7 and K30.7 in the data phase are valid characters, passed on as data octets. Twenty
+    // of each on every lane, all in window 0, would fail the lane if one kind were counted as an error.
+    note_events();
+    inject_control = '{80, 80, 80, 80, 80, 80};
+    while (inject_control.sum() > 0 && link_characters[0] < origin + window - 200) #200.0;
+    if (inject_control.sum() > 0) fail("the control characters were not all sent ahead of window 1");
+    check_register(LANE_FAIL, 8'h00);
+    expect_events(0, 0, 0, "K23.7, K27.7, K29.7 and K30.7");
+
     // window 1: A0 and B0 at the threshold
     while (link_characters[0] < origin + window + 400) #100.0;
     note_events();
@@ -1508,10 +1543,13 @@ module granite_xbar_tb;
       "ilas_sysref": test_ilas_sysref();
       "registers": test_registers();
 `ifdef UPSET_RUNS
+`ifndef UPSET_NETLIST
       "upsets": test_upsets();
       "upset_fifo_count": test_upset_fifo_count();
       "fifo_restart": test_fifo_restart();
       "fifo_overflow_even": test_fifo_overflow_even();
+`endif
+      "upset_tx_map": test_upset_tx_map();
 `endif
       default: fail($sformatf("unknown test %s", test));
     endcase
diff --git a/tb/payload_receiver.sv b/tb/payload_receiver.sv
index f3895a1..55e3ddd 100644
--- a/tb/payload_receiver.sv
+++ b/tb/payload_receiver.sv
@@ -237,13 +237,14 @@ module payload_receiver (
     end
   end
 
-  // SYNC~ stays low until every lane has code group sync, and for a multiframe after a loss
+  // SYNC~ stays low until every lane has code group sync, and for a multiframe after a loss. While
+  // sync_held_high is set a lost lane drops no SYNC~, so that only the design can restart the link.
   always @(posedge clk) begin
     bit synced;
     synced = 1;
     for (int lane = 0; lane < 5; lane++)
       if (state[lane] == ALIGN || (state[lane] == CGS && k_count[lane] < 4)) synced = 0;
-    if (!enable || !synced) hold_low = 40;
+    if (!enable || (!synced && !sync_held_high)) hold_low = 40;
     if (force_sync_low > 0) begin
       force_sync_low--;
       sync_n <= 1'b0;
diff --git a/tb/upset_runs.svh b/tb/upset_runs.svh
index d8908d5..7a900dd 100644
--- a/tb/upset_runs.svh
+++ b/tb/upset_runs.svh
@@ -23,6 +23,10 @@
                      link == 0 ? "A" : "B", sync_fall_cycle[link] - upset_cycle));
   endfunction
 
+`ifndef UPSET_NETLIST
+  // These runs watch buffer and FIFO nets and a parameter that the flat netlist does not keep, so only the
+  // transmit map runs are built for it.
+
   // a read address moved back by one word replays two characters of lane A0
   task automatic upset_read_address();
     note_events();
@@ -278,3 +282,164 @@
     upset_fifo_pointer();
     spi_write(IRQ_ENABLE, 8'h00);
   endtask
+`endif
+
+  // active transmit map
+  typedef struct packed {
+    logic [3:0]  fault;
+    logic        parity;
+    logic [14:0] select;
+    logic [4:0]  idle;
+    logic [7:0]  readable;
+  } tx_map_state_t;
+
+`ifdef UPSET_NETLIST
+  // In the flat netlist each register bit is a kit flop, found through the map that make writes from the
+  // netlist. An upset is written into the flop's state, which holds the complement for a bit that resets to 1.
+`include "upset_netlist_map.svh"
+
+  function automatic logic remap_boundary();
+    return netlist_bit("u_core.u_lmfc.boundary");
+  endfunction
+
+  function automatic tx_map_state_t tx_map_state();
+    tx_map_state_t state;
+    for (int n = 0; n < 4; n++) state.fault[n] = netlist_bit($sformatf("u_core.u_remap.tx_fault_active[%0d]", n));
+    state.parity = netlist_bit("u_core.u_remap.tx_parity");
+    for (int n = 0; n < 15; n++) state.select[n] = netlist_bit($sformatf("u_core.u_remap.tx_select[%0d]", n));
+    for (int n = 0; n < 5; n++) state.idle[n] = netlist_bit($sformatf("u_core.u_remap.tx_idle[%0d]", n));
+    for (int n = 0; n < 8; n++) state.readable[n] = netlist_bit($sformatf("u_core.u_remap.active_tx_map[%0d]", n));
+    return state;
+  endfunction
+
+  task automatic flip_tx_map_bit(input string name, input int n);
+    netlist_flip(name == "tx_parity" ? "u_core.u_remap.tx_parity" : $sformatf("u_core.u_remap.%s[%0d]", name, n));
+  endtask
+
+  // scan_en also shifts the chains in the netlist, so both test pads must stay low
+  always @(negedge dev_clk)
+    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
+      fail($sformatf("scan_en is %b and test_mode %b in an upset run on the netlist", scan_en, test_mode));
+      @(scan_en or test_mode);
+    end
+`else
+  function automatic logic remap_boundary();
+    return dut.u_core.u_remap.boundary;
+  endfunction
+
+  function automatic tx_map_state_t tx_map_state();
+    tx_map_state_t state;
+    state.fault = dut.u_core.u_remap.tx_fault_active;
+    state.parity = dut.u_core.u_remap.tx_parity;
+    state.select = dut.u_core.u_remap.tx_select;
+    state.idle = dut.u_core.u_remap.tx_idle;
+    state.readable = dut.u_core.u_remap.active_tx_map;
+    return state;
+  endfunction
+
+  task automatic flip_tx_map_bit(input string name, input int n);
+    case (name)
+      "tx_fault_active": dut.u_core.u_remap.tx_fault_active[n] = !dut.u_core.u_remap.tx_fault_active[n];
+      "tx_parity": dut.u_core.u_remap.tx_parity = !dut.u_core.u_remap.tx_parity;
+      "tx_select": dut.u_core.u_remap.tx_select[n] = !dut.u_core.u_remap.tx_select[n];
+      "tx_idle": dut.u_core.u_remap.tx_idle[n] = !dut.u_core.u_remap.tx_idle[n];
+      "active_tx_map": dut.u_core.u_remap.active_tx_map[n] = !dut.u_core.u_remap.active_tx_map[n];
+      default: fail($sformatf("no transmit map register %s", name));
+    endcase
+  endtask
+`endif
+
+  // One bit of the active transmit map flips. The next LMFC boundary must reload the whole map from TX_FAULT,
+  // set IRQ_STATUS[5] and restart the output link from CGS, while both converter links run on. The payload
+  // receiver holds tx_sync_n high meanwhile, so the restart must come from the design. Until the boundary
+  // a transmit lane may carry another logical lane, or filler where its select names none.
+  task automatic upset_tx_map_bit(input string name, input int n);
+    string what = $sformatf("%s[%0d] upset with TX_FAULT %02h", name, n, model_tx_fault);
+    tx_map_t map = tx_map(model_tx_fault);
+    tx_map_state_t loaded;
+    realtime boundary_time;
+    real lmfc_ns = 3.0 * model_frames * period_ns;
+
+    note_events();
+    boundary_restarts_before = boundary_restarts;
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
+    @(negedge dev_clk);
+    loaded = tx_map_state();
+    if (loaded.readable != 8'(map.active_value))
+      fail($sformatf("%s: active_tx_map holds %02h before the upset, expected %02h", what, loaded.readable,
+                     map.active_value));
+    allow_disruption = 1;
+    allow_filler = 1;
+    sync_held_high = 1;
+    flip_tx_map_bit(name, n);
+    upset_cycle = cycle;
+    note($sformatf("upset: %s", what));
+    if (tx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));
+
+    // reload at the first boundary
+    while (remap_boundary() !== 1'b1) @(negedge dev_clk);
+    @(negedge dev_clk);
+    boundary_time = $realtime;
+    expect_boundary_restart = 1;
+    if (tx_map_state() !== loaded)
+      fail($sformatf("%s: the map holds %h after the first LMFC boundary, %0d cycles after the upset, loaded %h",
+                     what, tx_map_state(), cycle - upset_cycle, loaded));
+    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
+    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the LMFC boundary", what));
+
+    // restart from CGS, then ILAS and data
+    while (boundary_restarts == boundary_restarts_before && $realtime < boundary_time + 2.0 * lmfc_ns) #20.0;
+    expect_boundary_restart = 0;
+    if (boundary_restarts == boundary_restarts_before)
+      fail($sformatf("%s: the output link did not restart at a multiframe start after the boundary", what));
+    else if (u_receiver.restart_k_time > boundary_time + lmfc_ns)
+      fail($sformatf("%s: the output link restarted %0.1f ns after the boundary, later than one multiframe", what,
+                     u_receiver.restart_k_time - boundary_time));
+    expect_boundary_count(1, what);
+    wait_resumed(4'hF, what);
+    if (restart_events != restarts_before) expect_ilas_within(boundary_time, 500.0, what);
+    sync_held_high = 0;
+    allow_filler = 0;
+    allow_disruption = 0;
+    if (tx_map_state() !== loaded) fail($sformatf("%s: the map holds %h after the restart, loaded %h", what,
+                                                  tx_map_state(), loaded));
+    check_register(ACTIVE_TX_MAP, map.active_value);
+    expect_upset(UPSET_TX_MAP, 0, what);
+    note_events();
+    steady(100, {"after the ", what});
+  endtask
+
+  task automatic upset_tx_map_registers();
+    for (int n = 0; n < 4; n++) upset_tx_map_bit("tx_fault_active", n);
+    upset_tx_map_bit("tx_parity", 0);
+    for (int n = 0; n < 15; n++) upset_tx_map_bit("tx_select", n);
+    for (int n = 0; n < 5; n++) upset_tx_map_bit("tx_idle", n);
+    for (int n = 0; n < 8; n++) upset_tx_map_bit("active_tx_map", n);
+  endtask
+
+  // every register without a transmit fault, then with T1 faulty, whose logical lane is on T4
+  task automatic test_upset_tx_map();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h20);
+    steady(100, "before the transmit map upsets");
+    upset_tx_map_registers();
+
+    note_events();
+    boundary_restarts_before = boundary_restarts;
+    allow_disruption = 1;
+    expect_boundary_restart = 1;
+    spi_write(TX_FAULT, 8'h02);
+    model_tx_fault = 2;
+    wait_us(4.0);
+    expect_boundary_restart = 0;
+    expect_boundary_count(1, "T1 fault");
+    wait_resumed(4'hF, "T1 fault");
+    allow_disruption = 0;
+    expect_events(0, 0, 1, "T1 fault");
+    check_register(ACTIVE_TX_MAP, 8'h21);
+    check_register(IRQ_STATUS, 8'h00);
+    note_events();
+    steady(100, "T1 fault");
+    upset_tx_map_registers();
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
