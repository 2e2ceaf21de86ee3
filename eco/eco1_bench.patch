--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -38,6 +38,14 @@
   int inject_nit [6] = '{0, 0, 0, 0, 0, 0};
   bit slip [6] = '{0, 0, 0, 0, 0, 0};
   int inject_align_error [6] = '{0, 0, 0, 0, 0, 0};
+  int inject_control [6] = '{0, 0, 0, 0, 0, 0};
+
+  // K23.7, K27.7, K29.7 and K30.7, which no link phase uses
+  localparam byte unsigned UNUSED_CONTROLS [4] = '{8'hF7, 8'hFB, 8'hFD, 8'hFE};
+
+  // A dead lane reaches the design as a nibble stuck low, which holds no comma, so the lane never again
+  // completes code group sync.
+  bit lane_dead [6] = '{0, 0, 0, 0, 0, 0};
 
   // a converter sees SYNC~ conv_tail characters late, so it keeps sending its current phase that
   // long after SYNC~ falls. A phase value moves its multiframe boundary to that many characters after
@@ -93,8 +101,10 @@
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
@@ -210,7 +220,9 @@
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
@@ -252,7 +264,8 @@
       end
       entry = sent_at(source, sb_pointer[logical]);
       if (!entry.wild && octet == 8'h00) begin
-        if (link_events[logical / 2] == sb_link_seen[logical] && restart_events == sb_restart_seen[logical])
+        if (link_events[logical / 2] == sb_link_seen[logical] && restart_events == sb_restart_seen[logical]
+            && !allow_filler)
           fail($sformatf("logical lane %0d: filler in the data stream with no resynchronization", logical));
         sb_stop(logical);
         sb_run[logical] = 0;
--- a/tb/converter_link.sv
+++ b/tb/converter_link.sv
@@ -141,6 +141,12 @@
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
@@ -221,6 +227,7 @@
     while (count[0] < 4 || count[1] < 4 || count[2] < 4) step();
     for (int lane = 0; lane < 3; lane++) begin
       nibbles[4 * lane +: 4] = probe_active ? probe_nibble(lane, rising) : bits[lane][3:0];
+      if (lane_dead[LINK * 3 + lane]) nibbles[4 * lane +: 4] = 4'b0000;
       bits[lane] = bits[lane] >> 4;
       count[lane] -= 4;
     end
--- a/tb/granite_xbar_tb.sv
+++ b/tb/granite_xbar_tb.sv
@@ -543,10 +543,21 @@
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
@@ -558,6 +569,19 @@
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
 
@@ -868,6 +892,8 @@
     software_map(1, 8'h04);
     wait_resumed(4'hC, "after map B write");
     spi_write(K_CONFIG, 8'h10);
+    check_register(K_CONFIG, 8'h10, 8'h1F);
+    steady(100, "K_CONFIG written, every domain still at K = 32");
     allow_disruption = 1;
     note_events();
 
@@ -1074,6 +1100,15 @@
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
@@ -1508,11 +1543,18 @@
       "ilas_sysref": test_ilas_sysref();
       "registers": test_registers();
 `ifdef UPSET_RUNS
+`ifndef UPSET_NETLIST
       "upsets": test_upsets();
       "upset_fifo_count": test_upset_fifo_count();
       "fifo_restart": test_fifo_restart();
       "fifo_overflow_even": test_fifo_overflow_even();
 `endif
+      "upset_tx_map": test_upset_tx_map();
+      "upset_rx_failover": test_upset_rx_failover();
+      "upset_map_after_failover": test_upset_map_after_failover();
+      "upset_entry_restart": test_upset_entry_restart();
+      "upset_entry_flags": test_upset_entry_flags();
+`endif
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- a/tb/payload_receiver.sv
+++ b/tb/payload_receiver.sv
@@ -237,13 +237,14 @@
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
@@ -278,3 +282,839 @@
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
+
+  // receive maps and the restart flag of the transmit FIFO entries
+`ifdef UPSET_NETLIST
+  function automatic logic [9:0] rx_map_state();
+    logic [9:0] state;
+    for (int n = 0; n < 8; n++) state[n] = netlist_bit($sformatf("u_core.u_remap.active_map[%0d]", n));
+    for (int n = 0; n < 2; n++) state[8 + n] = netlist_bit($sformatf("u_core.u_remap.map_parity[%0d]", n));
+    return state;
+  endfunction
+
+  function automatic logic [5:0] pending_failures();
+    logic [5:0] pending;
+    for (int n = 0; n < 6; n++) pending[n] = netlist_bit($sformatf("u_core.u_remap.failure_pending[%0d]", n));
+    return pending;
+  endfunction
+
+  function automatic logic [7:0] irq_status_state();
+    logic [7:0] status;
+    for (int n = 0; n < 8; n++) status[n] = netlist_bit($sformatf("u_core.u_irq.irq_status[%0d]", n));
+    return status;
+  endfunction
+
+  function automatic logic restart_pending();
+    return netlist_bit("u_core.u_remap.tx_restart");
+  endfunction
+
+  function automatic logic fifo_writing();
+    return netlist_bit("u_core.fifo_write_enable");
+  endfunction
+
+  function automatic logic entry_restart_state();
+    return netlist_bit("u_core.entry_restart");
+  endfunction
+
+  task automatic flip_rx_map_bit(input string name, input int n);
+    netlist_flip($sformatf("u_core.u_remap.%s[%0d]", name, n));
+  endtask
+
+  // called only while the flag is 0
+  task automatic set_entry_restart();
+    netlist_flip("u_core.entry_restart");
+  endtask
+`else
+  function automatic logic [9:0] rx_map_state();
+    return {dut.u_core.u_remap.map_parity, dut.u_core.u_remap.active_map};
+  endfunction
+
+  function automatic logic [5:0] pending_failures();
+    return dut.u_core.u_remap.failure_pending;
+  endfunction
+
+  function automatic logic [7:0] irq_status_state();
+    return dut.u_core.u_irq.irq_status;
+  endfunction
+
+  function automatic logic restart_pending();
+    return dut.u_core.u_remap.tx_restart;
+  endfunction
+
+  function automatic logic fifo_writing();
+    return dut.u_core.fifo_write_enable;
+  endfunction
+
+  function automatic logic entry_restart_state();
+    return dut.u_core.entry_restart;
+  endfunction
+
+  task automatic flip_rx_map_bit(input string name, input int n);
+    case (name)
+      "active_map": dut.u_core.u_remap.active_map[n] = !dut.u_core.u_remap.active_map[n];
+      "map_parity": dut.u_core.u_remap.map_parity[n] = !dut.u_core.u_remap.map_parity[n];
+      default: fail($sformatf("no receive map register %s", name));
+    endcase
+  endtask
+
+  task automatic set_entry_restart();
+    dut.u_core.entry_restart = 1'b1;
+  endtask
+`endif
+
+  function automatic string lane_name(input int lane);
+    return $sformatf("%s%0d", lane < 3 ? "A" : "B", lane % 3);
+  endfunction
+
+  task automatic wait_boundary();
+    while (remap_boundary() !== 1'b1) @(negedge dev_clk);
+    @(negedge dev_clk);
+  endtask
+
+  // One bit of the active receive map of a link flips in the multiframe in which a lane of that link fails,
+  // and optionally a write of the link's map lands in the same multiframe. The first boundary must only
+  // reload the map from its shadow (or take the written map) and set IRQ_STATUS[5]. The second must move
+  // the failing lane to the spare as the reloaded map gives it, with IRQ_STATUS[0] or [1] and SYNC~ of that
+  // link low, and IRQ_STATUS[2] never set. The other converter link and the output link run on.
+  task automatic upset_rx_failover_case(input int link, input string name, input int n, input int lane,
+                                        input int written = -1);
+    string what = $sformatf("%s[%0d] upset with %s failing%s", name, n, lane_name(lane), written < 0 ? ""
+                            : $sformatf(" and MAP_%s = %02h written", link == 0 ? "A" : "B", written));
+    int other = 1 - link;
+    int mask = link == 0 ? 4'h3 : 4'hC;
+    int remapped_bit = link == 0 ? 8'h01 : 8'h02;
+    int shadow;
+    int expected;
+    int other_map = model_map[other];
+    logic [9:0] loaded;
+    logic [7:0] status;
+    longint start_cycle;
+    longint first_cycle;
+    longint second_cycle;
+
+    note_events();
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
+    if (written >= 0) begin
+      spi_hold = 1;
+      fork
+        spi_write(link == 0 ? MAP_A : MAP_B, written);
+      join_none
+      wait_us(2.0);
+    end
+    loaded = rx_map_state();
+    if (loaded[4*link +: 4] !== 4'(model_map[link]))
+      fail($sformatf("%s: map of link %s holds %h before the upset, expected %0h", what, link == 0 ? "A" : "B",
+                     loaded[4*link +: 4], model_map[link]));
+
+    // a held map write lands just after a boundary, and the lane fails before the next one
+    wait_boundary();
+    start_cycle = cycle;
+    allow_link_disruption[link] = 1;
+    spi_hold = 0;
+    inject_disparity[lane] = 34;
+    while (pending_failures()[lane] !== 1'b1 && cycle < start_cycle + 12 * model_frames) begin
+      @(negedge dev_clk);
+      if (remap_boundary() === 1'b1 && written >= 0)
+        fail($sformatf("%s: lane %s had not failed by the boundary after the map write", what, lane_name(lane)));
+    end
+    if (pending_failures()[lane] !== 1'b1) begin
+      fail($sformatf("%s: lane %s did not fail", what, lane_name(lane)));
+      return;
+    end
+    flip_rx_map_bit(name, n);
+    upset_cycle = cycle;
+    note($sformatf("upset: %s", what));
+    if (rx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));
+
+    // the shadow, and the map that the failover must give from it
+    if (written >= 0) begin
+      model_map[link] = written;
+      for (int slot = 0; slot < 2; slot++) lane_failed[link * 3 + map_source(written, slot)] = 0;
+    end
+    shadow = model_map[link];
+    predict_failure(lane);
+    expected = model_map[link];
+
+    // first boundary: reload only
+    wait_boundary();
+    first_cycle = cycle;
+    if (rx_map_state()[4*link +: 4] !== 4'(shadow))
+      fail($sformatf("%s: map of link %s holds %h after the first boundary, expected the shadow %0h", what,
+                     link == 0 ? "A" : "B", rx_map_state()[4*link +: 4], shadow));
+    if (rx_map_state()[4*other +: 4] !== 4'(other_map))
+      fail($sformatf("%s: map of the other link changed to %h", what, rx_map_state()[4*other +: 4]));
+    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
+    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the first boundary", what));
+    status = irq_status_state();
+    if (status !== 8'h20)
+      fail($sformatf("%s: IRQ_STATUS is %02h after the first boundary, expected 20", what, status));
+    if (sync_fall_cycle[link] < upset_cycle)
+      fail($sformatf("%s: SYNC~ of link %s did not fall at the first boundary", what, link == 0 ? "A" : "B"));
+
+    // second boundary: the failover, judged on the reloaded map
+    wait_boundary();
+    second_cycle = cycle;
+    if (second_cycle - first_cycle != 3 * model_frames)
+      fail($sformatf("%s: boundaries %0d cycles apart", what, second_cycle - first_cycle));
+    if (rx_map_state()[4*link +: 4] !== 4'(expected))
+      fail($sformatf("%s: map of link %s holds %h after the second boundary, expected %0h", what,
+                     link == 0 ? "A" : "B", rx_map_state()[4*link +: 4], expected));
+    repeat (8) @(negedge dev_clk);
+    status = irq_status_state();
+    if (status !== 8'(8'h20 | remapped_bit))
+      fail($sformatf("%s: IRQ_STATUS is %02h after the second boundary, expected %02h", what, status,
+                     8'h20 | remapped_bit));
+    if ((link == 0 ? rxa_sync_n : rxb_sync_n) !== 1'b0)
+      fail($sformatf("%s: SYNC~ of link %s is high after the failover", what, link == 0 ? "A" : "B"));
+
+    wait_resumed(mask, what);
+    allow_link_disruption[link] = 0;
+    if (sync_rise_cycle[link] < second_cycle)
+      fail($sformatf("%s: SYNC~ of link %s did not rise after the failover", what, link == 0 ? "A" : "B"));
+    expect_events(link == 0 ? -1 : 0, link == 1 ? -1 : 0, 0, what);
+    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, expected);
+    check_register(link == 0 ? ACTIVE_MAP_B : ACTIVE_MAP_A, other_map);
+    check_register(IRQ_STATUS, 8'h20 | remapped_bit);
+    check_register(LANE_FAIL, 1 << lane);
+    if (written >= 0) check_register(STATUS, 8'h00, 8'h80);
+    note_events();
+    steady(100, {"after the ", what});
+
+    // the failed lane comes back through a map that names it
+    spi_write(LANE_FAIL, 1 << lane);
+    spi_write(IRQ_STATUS, 8'hFF);
+    check_register(IRQ_STATUS, 8'h00);
+    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
+    note_events();
+    software_map(link, 8'h04);
+    wait_resumed(mask, {"map restored after the ", what});
+    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, 8'h04);
+    check_register(IRQ_STATUS, 8'h00);
+    note_events();
+    steady(100, {"map restored after the ", what});
+  endtask
+
+  task automatic test_upset_rx_failover();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h20);
+    steady(100, "before the receive map upsets");
+
+    // A2 shown on logical lane 0 while A1 fails, then A0 shown on both lanes while A0 fails
+    upset_rx_failover_case(0, "active_map", 1, 1);
+    upset_rx_failover_case(0, "active_map", 2, 0);
+
+    // the same on link B, and its parity bit with B0 failing
+    upset_rx_failover_case(1, "active_map", 5, 4);
+    upset_rx_failover_case(1, "map_parity", 1, 3);
+
+    // a write of MAP_A that swaps A0 and A1 lands in the same multiframe
+    upset_rx_failover_case(0, "active_map", 0, 0, 8'h01);
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
+
+  // A lane fails over and is dead from then on, so the shadow map still names a lane that shows no code
+  // group sync. An upset of the link's active map in mid-multiframe must reload the shadow at the next
+  // boundary with IRQ_STATUS[5] alone, and the boundary after that must move the dead lane to the spare
+  // again, with IRQ_STATUS[0] or [1]. The link then comes up on its other lane and the spare, while the
+  // other converter link and the output link lose no character.
+  task automatic upset_map_after_failover_case(input int link, input string name, input int n, input int lane);
+    string what = $sformatf("%s[%0d] upset with %s dead after its failover", name, n, lane_name(lane));
+    string link_name = link == 0 ? "A" : "B";
+    int other = 1 - link;
+    int mask = link == 0 ? 4'h3 : 4'hC;
+    int remapped_bit = link == 0 ? 8'h01 : 8'h02;
+    int map_register = link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B;
+    int shadow = model_map[link];
+    int other_map = model_map[other];
+    int spare_map;
+    int status_mask = 8'hFF;
+    logic [9:0] loaded;
+    logic [3:0] upset_map;
+    logic [7:0] status;
+    longint limit;
+    longint first_cycle;
+    longint second_cycle;
+
+    // failover, after which the lane is dead
+    note_events();
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the failover", what));
+    allow_link_disruption[link] = 1;
+    inject_disparity[lane] = 34;
+    predict_failure(lane);
+    spare_map = model_map[link];
+    limit = cycle + 60 * model_frames;
+    while (link_events[link] == events_before[link] && cycle < limit) @(negedge dev_clk);
+    lane_dead[lane] = 1;
+    if (link_events[link] == events_before[link]) begin
+      fail($sformatf("%s: %s did not fail over", what, lane_name(lane)));
+      allow_link_disruption[link] = 0;
+      lane_dead[lane] = 0;
+      return;
+    end
+    wait_resumed(mask, {what, ", first failover"});
+    allow_link_disruption[link] = 0;
+    expect_events(link == 0 ? 1 : 0, link == 1 ? 1 : 0, 0, {what, ", first failover"});
+    check_register(map_register, spare_map);
+    check_register(LANE_FAIL, 1 << lane);
+    check_register(IRQ_STATUS, remapped_bit);
+    spi_write(IRQ_STATUS, remapped_bit);
+    check_register(IRQ_STATUS, 8'h00);
+    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
+    note_events();
+    steady(100, {what, ", on the spare"});
+
+    // upset in mid-multiframe
+    note_events();
+    wait_boundary();
+    repeat (3 * model_frames / 2) @(negedge dev_clk);
+    loaded = rx_map_state();
+    allow_link_disruption[link] = 1;
+    flip_rx_map_bit(name, n);
+    upset_cycle = cycle;
+    note($sformatf("upset: %s", what));
+    if (rx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));
+
+    // A map that shows the dead lane fails the multiframe check at once, and the link's other lane shows no
+    // code group sync while the link resynchronizes. That lane may then be held as failing too and find the
+    // spare taken, so IRQ_STATUS[2] is left unchecked in that case.
+    upset_map = rx_map_state()[4*link +: 4];
+    if (upset_map[1:0] == 2'(lane % 3) || upset_map[3:2] == 2'(lane % 3)) status_mask = 8'hFB;
+
+    // first boundary: reload from the shadow only
+    wait_boundary();
+    first_cycle = cycle;
+    if (rx_map_state()[4*link +: 4] !== 4'(shadow))
+      fail($sformatf("%s: map of link %s holds %h after the first boundary, expected the shadow %0h", what,
+                     link_name, rx_map_state()[4*link +: 4], shadow));
+    if (rx_map_state()[4*other +: 4] !== 4'(other_map))
+      fail($sformatf("%s: map of the other link changed to %h", what, rx_map_state()[4*other +: 4]));
+    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
+    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the first boundary", what));
+    status = irq_status_state();
+    if (status !== 8'h20)
+      fail($sformatf("%s: IRQ_STATUS is %02h after the first boundary, expected 20", what, status));
+    if (sync_fall_cycle[link] < upset_cycle)
+      fail($sformatf("%s: SYNC~ of link %s did not fall by the first boundary", what, link_name));
+
+    // second boundary: the dead lane moves to the spare again
+    wait_boundary();
+    second_cycle = cycle;
+    if (second_cycle - first_cycle != 3 * model_frames)
+      fail($sformatf("%s: boundaries %0d cycles apart", what, second_cycle - first_cycle));
+    if (rx_map_state()[4*link +: 4] !== 4'(spare_map))
+      fail($sformatf("%s: map of link %s holds %h after the second boundary, expected %0h", what, link_name,
+                     rx_map_state()[4*link +: 4], spare_map));
+    repeat (8) @(negedge dev_clk);
+    status = irq_status_state();
+    if ((status & 8'(status_mask)) !== 8'(8'h20 | remapped_bit))
+      fail($sformatf("%s: IRQ_STATUS is %02h after the second boundary, expected %02h under mask %02h", what,
+                     status, 8'h20 | remapped_bit, status_mask));
+
+    // the link comes up on the spare, and the other links lose nothing
+    wait_resumed(mask, what);
+    allow_link_disruption[link] = 0;
+    if (sync_rise_cycle[link] < second_cycle)
+      fail($sformatf("%s: SYNC~ of link %s did not rise after the second boundary", what, link_name));
+    expect_events(link == 0 ? -1 : 0, link == 1 ? -1 : 0, 0, what);
+    for (int l = 2 * other; l < 2 * other + 2; l++)
+      if (sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
+        fail($sformatf("%s: logical lane %0d of the other link stopped", what, l));
+    check_register(map_register, spare_map);
+    check_register(link == 0 ? ACTIVE_MAP_B : ACTIVE_MAP_A, other_map);
+    check_register(IRQ_STATUS, 8'h20 | remapped_bit, status_mask);
+    check_register(LANE_FAIL, 1 << lane);
+    note_events();
+    steady(100, {"after the ", what});
+
+    // the lane works again, and software names it
+    lane_dead[lane] = 0;
+    spi_write(LANE_FAIL, 1 << lane);
+    spi_write(IRQ_STATUS, 8'hFF);
+    check_register(LANE_FAIL, 8'h00);
+    check_register(IRQ_STATUS, 8'h00);
+    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
+    note_events();
+    software_map(link, shadow);
+    wait_resumed(mask, {"map restored after the ", what});
+    check_register(map_register, shadow);
+    check_register(IRQ_STATUS, 8'h00);
+    note_events();
+    steady(100, {"map restored after the ", what});
+  endtask
+
+  task automatic test_upset_map_after_failover();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h27);
+    steady(100, "before the map upsets after failover");
+
+    // A0 dead: the upset shows A0 again, then B1 dead, with B0 shown on both lanes
+    upset_map_after_failover_case(0, "active_map", 1, 0);
+    upset_map_after_failover_case(1, "active_map", 7, 4);
+
+    // the parity bit of map A, which leaves the spare shown
+    upset_map_after_failover_case(0, "map_parity", 0, 0);
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
+
+  // The restart flag of the FIFO entries is set for one cycle with no restart pending. Written with an entry,
+  // it must restart the output link once, from CGS with a full ILAS, while the payload receiver holds
+  // tx_sync_n high. Without a FIFO write nothing restarts. Either way IRQ_STATUS[5] is set and both converter
+  // links keep SYNC~ high.
+  task automatic upset_entry_restart_case(input bit with_write);
+    string what = with_write ? "restart flag upset in a FIFO write" : "restart flag upset between FIFO writes";
+    int starts = ilas_starts;
+    realtime upset_time;
+
+    note_events();
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
+    do @(negedge dev_clk);
+    while (!(fifo_writing() === with_write && restart_pending() === 1'b0 && entry_restart_state() === 1'b0));
+    allow_disruption = 1;
+    allow_filler = 1;
+    sync_held_high = 1;
+    set_entry_restart();
+    upset_cycle = cycle;
+    upset_time = $realtime;
+    note($sformatf("upset: %s", what));
+    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
+    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
+
+    if (with_write) begin
+      while (restart_events == restarts_before && $realtime < upset_time + 2000.0) #20.0;
+      if (restart_events == restarts_before)
+        fail($sformatf("%s: the output link did not restart", what));
+      wait_resumed(4'hF, what);
+      if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
+      if (ilas_starts - starts != 1)
+        fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
+    end else begin
+      wait_us(4.0);
+    end
+    sync_held_high = 0;
+    allow_filler = 0;
+    allow_disruption = 0;
+    expect_events(0, 0, with_write ? 1 : 0, what);
+    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
+      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
+    check_register(IRQ_STATUS, 8'h20);
+    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
+    spi_write(IRQ_STATUS, 8'h20);
+    check_register(IRQ_STATUS, 8'h00);
+    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
+    note_events();
+    steady(100, {"after the ", what});
+  endtask
+
+  task automatic test_upset_entry_restart();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h20);
+    steady(100, "before the restart flag upsets");
+    upset_entry_restart_case(1);
+    upset_entry_restart_case(0);
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
+
+  // restart flags of the transmit FIFO entries as the read side holds them
+  localparam int ENTRY_RESTART_BIT = 10;
+  localparam int STORED_ENTRY = 3;
+
+`ifdef UPSET_NETLIST
+  function automatic logic [4:0] read_flags();
+    logic [4:0] flags;
+    for (int lane = 0; lane < 5; lane++)
+      flags[lane] = netlist_bit($sformatf("u_tx_fifo_%0d.read_data[%0d]", lane, ENTRY_RESTART_BIT));
+    return flags;
+  endfunction
+
+  function automatic logic entry_reading();
+    return netlist_bit("u_tx_link.entry_read");
+  endfunction
+
+  function automatic logic reads_running();
+    return netlist_bit("u_tx_link.running");
+  endfunction
+
+  function automatic logic [3:0] fifo_address(input int lane, input string side);
+    logic [3:0] address;
+    for (int n = 0; n < 4; n++) address[n] = netlist_bit($sformatf("u_tx_fifo_%0d.%s_address[%0d]", lane, side, n));
+    return address;
+  endfunction
+
+  function automatic logic stored_flag(input int lane);
+    return netlist_bit($sformatf("u_tx_fifo_%0d.g_entry[%0d].value[%0d]", lane, STORED_ENTRY, ENTRY_RESTART_BIT));
+  endfunction
+
+  task automatic flip_stored_flag(input int lane);
+    netlist_flip($sformatf("u_tx_fifo_%0d.g_entry[%0d].value[%0d]", lane, STORED_ENTRY, ENTRY_RESTART_BIT));
+  endtask
+
+  task automatic flip_read_flag(input int lane);
+    netlist_flip($sformatf("u_tx_fifo_%0d.read_data[%0d]", lane, ENTRY_RESTART_BIT));
+  endtask
+`else
+  function automatic logic [4:0] read_flags();
+    return {dut.u_tx_fifo_4.read_data[ENTRY_RESTART_BIT], dut.u_tx_fifo_3.read_data[ENTRY_RESTART_BIT],
+            dut.u_tx_fifo_2.read_data[ENTRY_RESTART_BIT], dut.u_tx_fifo_1.read_data[ENTRY_RESTART_BIT],
+            dut.u_tx_fifo_0.read_data[ENTRY_RESTART_BIT]};
+  endfunction
+
+  function automatic logic entry_reading();
+    return dut.u_tx_link.entry_read;
+  endfunction
+
+  function automatic logic reads_running();
+    return dut.u_tx_link.running;
+  endfunction
+
+  function automatic logic [3:0] fifo_address(input int lane, input string side);
+    case (lane)
+      0: return side == "write" ? 4'(dut.u_tx_fifo_0.write_address) : 4'(dut.u_tx_fifo_0.read_address);
+      4: return side == "write" ? 4'(dut.u_tx_fifo_4.write_address) : 4'(dut.u_tx_fifo_4.read_address);
+      default: fail($sformatf("no stored entry upset on T%0d", lane));
+    endcase
+    return 4'bx;
+  endfunction
+
+  function automatic logic stored_flag(input int lane);
+    case (lane)
+      0: return dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
+      4: return dut.u_tx_fifo_4.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
+      default: fail($sformatf("no stored entry upset on T%0d", lane));
+    endcase
+    return 1'bx;
+  endfunction
+
+  task automatic flip_stored_flag(input int lane);
+    case (lane)
+      0: dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT] =
+           !dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
+      4: dut.u_tx_fifo_4.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT] =
+           !dut.u_tx_fifo_4.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
+      default: fail($sformatf("no stored entry upset on T%0d", lane));
+    endcase
+  endtask
+
+  task automatic flip_read_flag(input int lane);
+    case (lane)
+      0: dut.u_tx_fifo_0.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_0.read_data[ENTRY_RESTART_BIT];
+      1: dut.u_tx_fifo_1.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_1.read_data[ENTRY_RESTART_BIT];
+      2: dut.u_tx_fifo_2.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_2.read_data[ENTRY_RESTART_BIT];
+      3: dut.u_tx_fifo_3.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_3.read_data[ENTRY_RESTART_BIT];
+      4: dut.u_tx_fifo_4.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_4.read_data[ENTRY_RESTART_BIT];
+      default: fail($sformatf("no transmit lane T%0d", lane));
+    endcase
+  endtask
+`endif
+
+  // cycles in which the FIFO reads stopped
+  bit watch_reads = 0;
+  int reads_stopped = 0;
+
+  always @(negedge tx_clk)
+    if (watch_reads && reads_running() !== 1'b1) reads_stopped++;
+
+  // IRQ_STATUS reads exactly 80 and irq is high, then both clear
+  task automatic expect_fifo_error_only(input string what);
+    check_register(IRQ_STATUS, 8'h80);
+    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 80 enabled", what));
+    spi_write(IRQ_STATUS, 8'h80);
+    check_register(IRQ_STATUS, 8'h00);
+    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
+  endtask
+
+  // One lane's restart flag is set by an upset with no restart pending, either in a stored entry that is
+  // still to be read or in the read data register as the link takes it. The flags of that read differ, so
+  // it must set IRQ_STATUS[7] and restart the output link once, from CGS with a full ILAS, while the payload
+  // receiver holds tx_sync_n high. The FIFO reads go on, data resumes and both converter links keep SYNC~
+  // high.
+  task automatic upset_entry_flag_case(input int lane, input bit stored);
+    string what = $sformatf("restart flag of T%0d set in its %s", lane, stored ? "stored entry" : "read data");
+    int starts = ilas_starts;
+    logic [3:0] read_address;
+    realtime upset_time;
+    bit ready = 0;
+
+    note_events();
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
+
+    // A stored entry is taken two writes behind the write pointer, with at least two entries ahead of it on
+    // the read side, so that it is neither being read nor about to be overwritten.
+    upset_time = $realtime;
+    if (stored) begin
+      while (!ready && $realtime < upset_time + 20000.0) begin
+        @(negedge dev_clk);
+        read_address = fifo_address(lane, "read");
+        ready = fifo_address(lane, "write") === 4'(STORED_ENTRY + 2) && read_address !== 4'(STORED_ENTRY)
+                && read_address !== 4'(STORED_ENTRY + 1) && read_address !== 4'(STORED_ENTRY + 2)
+                && stored_flag(lane) === 1'b0 && restart_pending() === 1'b0 && entry_restart_state() === 1'b0;
+      end
+    end else begin
+      while (!ready && $realtime < upset_time + 20000.0) begin
+        @(negedge tx_clk);
+        ready = entry_reading() === 1'b1 && read_flags() === 5'b00000 && restart_pending() === 1'b0;
+      end
+    end
+    if (!ready) begin
+      fail($sformatf("%s: no cycle in 20 us met the conditions for the upset", what));
+      return;
+    end
+    allow_disruption = 1;
+    allow_filler = 1;
+    sync_held_high = 1;
+    reads_stopped = 0;
+    watch_reads = 1;
+    if (stored) flip_stored_flag(lane);
+    else flip_read_flag(lane);
+    upset_cycle = cycle;
+    upset_time = $realtime;
+    note($sformatf("upset: %s", what));
+    if (stored && stored_flag(lane) !== 1'b1) fail($sformatf("%s: the flag did not change", what));
+
+    while ((irq !== 1'b1 || restart_events == restarts_before) && $realtime < upset_time + 2000.0) #20.0;
+    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
+    if (restart_events == restarts_before) fail($sformatf("%s: the output link did not restart", what));
+    wait_resumed(4'hF, what);
+    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
+    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
+    watch_reads = 0;
+    if (reads_stopped != 0) fail($sformatf("%s: the FIFO reads stopped for %0d cycles", what, reads_stopped));
+    sync_held_high = 0;
+    allow_filler = 0;
+    allow_disruption = 0;
+    expect_events(0, 0, 1, what);
+    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
+      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
+    expect_fifo_error_only(what);
+    note_events();
+    steady(100, {"after the ", what});
+  endtask
+
+  // A TX_FAULT write restarts the output link at a multiframe start, and one lane's flag of that restart
+  // entry is cleared by an upset as the link reads it. The read must still restart the link once, the
+  // differing flags must set IRQ_STATUS[7], and the FIFO reads go on.
+  task automatic restart_flag_cleared_case(input int lane, input int fault, input int active_map);
+    string what = $sformatf("restart flag of T%0d cleared in the restart entry of TX_FAULT %02h", lane, fault);
+    int starts = ilas_starts;
+    bit cleared = 0;
+
+    note_events();
+    boundary_restarts_before = boundary_restarts;
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the write", what));
+    allow_disruption = 1;
+    sync_held_high = 1;
+    expect_boundary_restart = 1;
+    reads_stopped = 0;
+    watch_reads = 1;
+    fork
+      begin
+        spi_write(TX_FAULT, fault);
+        model_tx_fault = fault;
+      end
+      begin
+        realtime limit = $realtime + 6000.0;
+        do @(negedge tx_clk);
+        while (!(entry_reading() === 1'b1 && read_flags() === 5'b11111) && $realtime < limit);
+        if (entry_reading() === 1'b1 && read_flags() === 5'b11111) begin
+          flip_read_flag(lane);
+          cleared = 1;
+          upset_cycle = cycle;
+          note($sformatf("upset: %s", what));
+        end
+      end
+    join
+    if (!cleared) fail($sformatf("%s: no read took a restart entry with all five flags set", what));
+
+    wait_us(4.0);
+    expect_boundary_restart = 0;
+    expect_boundary_count(1, what);
+    wait_resumed(4'hF, what);
+    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
+    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
+    watch_reads = 0;
+    if (reads_stopped != 0) fail($sformatf("%s: the FIFO reads stopped for %0d cycles", what, reads_stopped));
+    sync_held_high = 0;
+    allow_disruption = 0;
+    expect_events(0, 0, 1, what);
+    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
+      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
+    check_register(ACTIVE_TX_MAP, active_map);
+    expect_fifo_error_only(what);
+    note_events();
+    steady(100, {"after the ", what});
+  endtask
+
+  task automatic test_upset_entry_flags();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h80);
+    steady(100, "before the entry flag upsets");
+    upset_entry_flag_case(0, 1);
+    upset_entry_flag_case(4, 1);
+    upset_entry_flag_case(1, 0);
+    upset_entry_flag_case(4, 0);
+
+    // T1 faulty, then the fault cleared
+    restart_flag_cleared_case(0, 8'h02, 8'h21);
+    restart_flag_cleared_case(4, 8'h00, 8'h04);
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
