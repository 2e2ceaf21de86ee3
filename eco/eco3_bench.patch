--- a/design.json
+++ b/design.json
@@ -101,7 +101,8 @@
       "+test=tx_fault",
       "+test=monitor",
       "+test=ilas_sysref",
-      "+test=registers"
+      "+test=registers",
+      "+test=test_mode_pins"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -34,8 +34,10 @@
   bit conv_enable [2] = '{1, 1};
   int conv_did [2][3] = '{'{10, 10, 10}, '{11, 11, 11}};
   bit conv_bad_checksum [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
+  bit conv_other_bid [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
   int inject_disparity [6] = '{0, 0, 0, 0, 0, 0};
   int inject_nit [6] = '{0, 0, 0, 0, 0, 0};
+  int inject_cgs_nit [6] = '{0, 0, 0, 0, 0, 0};
   bit slip [6] = '{0, 0, 0, 0, 0, 0};
   int inject_align_error [6] = '{0, 0, 0, 0, 0, 0};
   int inject_control [6] = '{0, 0, 0, 0, 0, 0};
@@ -107,6 +109,7 @@
   bit sync_held_high = 0;
   bit output_in_ilas = 0;
   bit expect_boundary_restart = 0;
+  bit idle_ahead_of_restart = 0;
   int boundary_restarts = 0;
   int ilas_starts = 0;
   realtime restart_time = -1.0;
--- a/tb/converter_link.sv
+++ b/tb/converter_link.sv
@@ -47,6 +47,7 @@
     frames = conv_frames[LINK];
     for (int lane = 0; lane < 3; lane++) begin
       config_value = converter_link_config(conv_did[LINK][lane], lane, frames);
+      if (conv_other_bid[LINK][lane]) config_value.bid = config_value.bid ^ 1;
       config_octets(config_value, octets[lane]);
       if (conv_bad_checksum[LINK][lane]) octets[lane][13] = octets[lane][13] + 8'd1;
     end
@@ -105,7 +106,15 @@
 
     case (link_state[LINK])
       0: begin
-        for (int lane = 0; lane < 3; lane++) send_character(lane, 1, K28_5);
+        for (int lane = 0; lane < 3; lane++) begin
+          global_lane = LINK * 3 + lane;
+          if (inject_cgs_nit[global_lane] > 0) begin
+            inject_cgs_nit[global_lane]--;
+            send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
+          end else begin
+            send_character(lane, 1, K28_5);
+          end
+        end
       end
       1: begin
         for (int lane = 0; lane < 3; lane++) begin
--- a/tb/granite_xbar_tb.sv
+++ b/tb/granite_xbar_tb.sv
@@ -1109,12 +1109,13 @@
     check_register(LANE_FAIL, 8'h00);
     expect_events(0, 0, 0, "K23.7, K27.7, K29.7 and K30.7");
 
-    // window 1: A0 and B0 at the threshold
+    // window 1: A0 and B0 at the threshold, and twelve not-in-table errors on A0, which set bit 3 of its count
     while (link_characters[0] < origin + window + 400) #100.0;
     note_events();
     inject_disparity[0] = 16;
+    inject_nit[0] = 12;
     inject_nit[3] = 16;
-    lane_fail |= model_window(0, 16, 0);
+    lane_fail |= model_window(0, 16, 12);
     lane_fail |= model_window(3, 0, 16);
 
     // window 2: their counts, then A1 and B1 one above the threshold
@@ -1207,6 +1208,24 @@
     expect_events(0, 1, 0, "rxb_clk stall with B1 alone");
     check_register(IRQ_STATUS, 8'h40, 8'h40);
     spi_write(IRQ_STATUS, 8'hFF);
+
+    // A link restart opens a monitor window at its first cycle, so a not-in-table code received in
+    // CGS while link A is disabled counts in that window. The counts are read after it closes and
+    // before the next window does.
+    note_events();
+    start_characters = link_characters[0];
+    spi_write(LINK_ENABLE, 8'h06);
+    wait_link_event(0, events_before[0] + 1, 5.0, "link A disabled for an error in CGS");
+    wait_us(2.0);
+    inject_cgs_nit[2] = 1;
+    wait_us(1.0);
+    if (inject_cgs_nit[2] != 0) fail("no not-in-table code was sent in CGS on lane 2");
+    spi_write(LINK_ENABLE, 8'h07);
+    wait_resumed(4'h3, "link A enabled after an error in CGS");
+    expect_events(1, 0, 0, "error in CGS");
+    while (link_characters[0] < start_characters + window + 200) #500.0;
+    read_counts(2, 0, 1);
+    check_register(LANE_FAIL, lane_fail);
   endtask
 
   // ILAS check and SYSREF
@@ -1235,6 +1254,27 @@
     check_register(ILAS_STATUS, 8'h00);
     check_register(IRQ_STATUS, 8'h00, 8'h18);
 
+    // a lane that sends another BID with its own checksum right is found only by the comparison of the two
+    // lanes of its link
+    for (int link = 0; link < 2; link++) begin
+      string name = link == 0 ? "link A" : "link B";
+      conv_other_bid[link][1] = 1;
+      note_events();
+      spi_write(CONTROL, link == 0 ? 8'h02 : 8'h04);
+      wait_us(3.0);
+      wait_resumed(link == 0 ? 4'h3 : 4'hC, {name, " restart with its second lane on another BID"});
+      check_register(ILAS_STATUS, link == 0 ? 8'h03 : 8'h18);
+      check_register(IRQ_STATUS, 8'h08, 8'h18);
+      spi_write(IRQ_STATUS, 8'h08);
+      conv_other_bid[link][1] = 0;
+      note_events();
+      spi_write(CONTROL, link == 0 ? 8'h02 : 8'h04);
+      wait_us(3.0);
+      wait_resumed(link == 0 ? 4'h3 : 4'hC, {name, " restart with every lane on one BID"});
+      check_register(ILAS_STATUS, 8'h00);
+      check_register(IRQ_STATUS, 8'h00, 8'h18);
+    end
+
     // an rxa reset in the middle of the ILAS check, and a clean check after it
     note_events();
     allow_disruption = 1;
@@ -1493,6 +1533,50 @@
     if (disturbed == 0) fail("scan_en high: the output showed no disturbance");
   endtask
 
+  // In scan capture every domain runs on dev_clk, and only the scan outputs may drive transmit pins. They are
+  // left out of the check, because stitching connects them in the netlist. Nothing is promised on leaving
+  // test mode, so the run ends with rst_n and fresh traffic.
+  localparam logic [19:0] SCAN_OUTPUT_PINS = 20'h01111;
+
+  int test_pin_errors = 0;
+
+  task automatic check_test_pins(input string what);
+    if (tx_clk_fwd !== 1'b0 || (tx_data & ~SCAN_OUTPUT_PINS) !== 20'h00000) begin
+      test_pin_errors++;
+      if (test_pin_errors == 1)
+        fail($sformatf("%s: tx_clk_fwd %b and tx_data %h with test_mode high", what, tx_clk_fwd, tx_data));
+    end
+  endtask
+
+  task automatic test_test_mode_pins();
+    start("start");
+    steady(100, "before test mode");
+    note_events();
+
+    bench_pkg::checking = 0;
+    allow_disruption = 1;
+    receiver_enable = 1'b0;
+    @(negedge dev_clk);
+    test_mode = 1'b1;
+    #20.0;
+    repeat (600) begin
+      @(posedge dev_clk);
+      check_test_pins("scan capture, rising edge of dev_clk");
+      @(negedge dev_clk);
+      check_test_pins("scan capture, falling edge of dev_clk");
+    end
+    @(negedge dev_clk);
+    test_mode = 1'b0;
+    #100.0;
+
+    start("start after test mode");
+    note_events();
+    steady(150, "after test mode and rst_n");
+    check_register(STATUS, 8'h7F);
+    check_register(IRQ_STATUS, 8'h00, 8'hE0);
+    expect_events(0, 0, 0, "after test mode and rst_n");
+  endtask
+
 `ifdef UPSET_RUNS
 `include "upset_runs.svh"
 `endif
@@ -1542,6 +1626,7 @@
       "monitor": test_monitor();
       "ilas_sysref": test_ilas_sysref();
       "registers": test_registers();
+      "test_mode_pins": test_test_mode_pins();
 `ifdef UPSET_RUNS
 `ifndef UPSET_NETLIST
       "upsets": test_upsets();
@@ -1556,6 +1641,8 @@
       "upset_entry_flags": test_upset_entry_flags();
       "upset_map_copy": test_upset_map_copy();
       "upset_tx_restart": test_upset_tx_restart();
+      "upset_restart_early": test_upset_restart_early();
+      "upset_strobe_early": test_upset_strobe_early();
 `endif
       default: fail($sformatf("unknown test %s", test));
     endcase
--- a/tb/payload_receiver.sv
+++ b/tb/payload_receiver.sv
@@ -81,6 +81,16 @@
     ch.control = d.control;
     ch.octet = d.octet;
 
+    // A lane that the new transmit map leaves idle sends K28.5 from the map's first multiframe. Where the
+    // restart follows a multiframe later, that lane alone is not a restart.
+    if (state[lane] >= ILAS && ch.control && ch.octet == K28_5 && idle_ahead_of_restart
+        && tx_map(model_tx_fault).logical[lane] < 0) begin
+      note($sformatf("output lane T%0d sends K28.5 ahead of the restart", lane));
+      state[lane] = CGS;
+      k_count[lane] = 1;
+      return;
+    end
+
     if (state[lane] >= ILAS && ch.control && ch.octet == K28_5) begin
       if ($realtime != last_restart_time) note($sformatf("output lane T%0d sends K28.5", lane));
 
--- a/tb/upset_runs.svh
+++ b/tb/upset_runs.svh
@@ -45,7 +45,7 @@
     steady(100, "after the read address upset");
   endtask
 
-  // one bit of the next word that the read port of A1 or B0 takes from its receive buffer; a bit number
+  // one bit of the next word that the read port of A1, B0 or B1 takes from its receive buffer; a bit number
   // below 0 picks an octet bit that leaves the octet nonzero
   task automatic upset_stored_bit(input int lane, input int bit_number);
     logic [8:0] address;
@@ -53,22 +53,38 @@
     bit ready = 0;
     while (!ready) begin
       @(negedge dev_clk);
-      if (lane == 1) begin
-        ready = dut.u_core.u_read_a1.read_enable === 1'b0 && dut.u_core.u_read_a1.unread_words >= 9'd2
-                && dut.u_core.u_read_a1.unread_words < 9'd8;
-        address = dut.u_core.u_read_a1.read_address;
-        word = dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
-      end else begin
-        ready = dut.u_core.u_read_b0.read_enable === 1'b0 && dut.u_core.u_read_b0.unread_words >= 9'd2
-                && dut.u_core.u_read_b0.unread_words < 9'd8;
-        address = dut.u_core.u_read_b0.read_address;
-        word = dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
-      end
+      case (lane)
+        1: begin
+          ready = dut.u_core.u_read_a1.read_enable === 1'b0 && dut.u_core.u_read_a1.unread_words >= 9'd2
+                  && dut.u_core.u_read_a1.unread_words < 9'd8;
+          address = dut.u_core.u_read_a1.read_address;
+          word = dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
+        end
+        3: begin
+          ready = dut.u_core.u_read_b0.read_enable === 1'b0 && dut.u_core.u_read_b0.unread_words >= 9'd2
+                  && dut.u_core.u_read_b0.unread_words < 9'd8;
+          address = dut.u_core.u_read_b0.read_address;
+          word = dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
+        end
+        4: begin
+          ready = dut.u_core.u_read_b1.read_enable === 1'b0 && dut.u_core.u_read_b1.unread_words >= 9'd2
+                  && dut.u_core.u_read_b1.unread_words < 9'd8;
+          address = dut.u_core.u_read_b1.read_address;
+          word = dut.u_sram_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
+        end
+        default: begin
+          fail($sformatf("no stored character upset on lane %0d", lane));
+          return;
+        end
+      endcase
     end
     if (bit_number < 0) bit_number = word[7:0] == 8'h80 ? 6 : 7;
     word[bit_number] = !word[bit_number];
-    if (lane == 1) dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
-    else dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
+    case (lane)
+      1: dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
+      3: dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
+      4: dut.u_sram_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
+    endcase
     upset_cycle = cycle;
     note($sformatf("upset: bit %0d of word %0d in the buffer of lane %0d", bit_number, address, lane));
   endtask
@@ -92,6 +108,17 @@
     if (wrong_allowed[2] != 0) fail("octet upset: the changed character never reached logical lane 2");
     wrong_allowed[2] = 0;
     expect_events(0, 0, 0, "after the octet upset");
+
+    // the same in the buffer of B1, which carries logical lane 3
+    note_events();
+    wrong_allowed[3] = 1;
+    upset_stored_bit(4, -1);
+    wait_us(1.0);
+    expect_upset(UPSET_PARITY, 1, "octet upset in B1");
+    steady(100, "after the octet upset in B1");
+    if (wrong_allowed[3] != 0) fail("octet upset in B1: the changed character never reached logical lane 3");
+    wrong_allowed[3] = 0;
+    expect_events(0, 0, 0, "after the octet upset in B1");
   endtask
 
   // one bit of an active receive map; the map is taken again from MAP_A or MAP_B at the next boundary
@@ -849,6 +876,56 @@
     spi_write(IRQ_ENABLE, 8'h00);
   endtask
 
+`ifdef RESTART_FLAG_COPY
+  // From release 1.3 the flag register is set for one cycle with no restart pending and its copy clear. With
+  // or without a FIFO write no flag may reach the entries, so the output link must not restart and no ILAS
+  // may start, while every logical lane carries its data on. IRQ_STATUS[5] is set, and both converter links
+  // keep SYNC~ high.
+  task automatic upset_entry_restart_case(input bit with_write);
+    string what = with_write ? "restart flag upset in a FIFO write" : "restart flag upset between FIFO writes";
+    int starts = ilas_starts;
+    int flags_read = 0;
+    bit watching = 1;
+
+    note_events();
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
+    do @(negedge dev_clk);
+    while (!(fifo_writing() === with_write && restart_pending() === 1'b0 && restart_copy_pending() === 1'b0
+             && entry_restart_state() === 1'b0 && restart_flag("entry_restart_copy") === 1'b0));
+    set_entry_restart();
+    upset_cycle = cycle;
+    note($sformatf("upset: %s", what));
+    fork
+      while (watching) begin
+        @(negedge tx_clk);
+        if (read_flags() !== 5'b00000) flags_read++;
+      end
+      begin
+        for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
+        if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
+        wait_us(4.0);
+        watching = 0;
+      end
+    join
+
+    if (flags_read != 0) fail($sformatf("%s: restart flags read from the FIFOs in %0d cycles", what, flags_read));
+    if (restart_pending() !== 1'b0) fail($sformatf("%s: a restart is pending after the upset", what));
+    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
+    expect_events(0, 0, 0, what);
+    for (int l = 0; l < 4; l++)
+      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
+        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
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
+`else
   // The restart flag of the FIFO entries is set for one cycle with no restart pending. Written with an entry,
   // it must restart the output link once, from CGS with a full ILAS, while the payload receiver holds
   // tx_sync_n high. Without a FIFO write nothing restarts. Either way IRQ_STATUS[5] is set and both converter
@@ -897,6 +974,7 @@
     note_events();
     steady(100, {"after the ", what});
   endtask
+`endif
 
   task automatic test_upset_entry_restart();
     start("start");
@@ -1417,3 +1495,227 @@
     upset_tx_restart_case("tx_restart", 8'h00);
     spi_write(IRQ_ENABLE, 8'h00);
   endtask
+
+  // restart flag registers of the FIFO entries and the first-entry strobes, by their names below u_core
+`ifdef UPSET_NETLIST
+  function automatic logic restart_flag(input string name);
+    return netlist_bit({"u_core.", name});
+  endfunction
+
+  task automatic force_restart_flag(input string name, input logic value);
+    if (netlist_bit({"u_core.", name}) !== value) netlist_flip({"u_core.", name});
+  endtask
+`else
+  function automatic logic restart_flag(input string name);
+    case (name)
+      "entry_restart": return dut.u_core.entry_restart;
+      "u_lmfc.entry_first": return dut.u_core.u_lmfc.entry_first;
+`ifdef RESTART_FLAG_COPY
+      "entry_restart_copy": return dut.u_core.entry_restart_copy;
+      "u_lmfc.entry_first_copy": return dut.u_core.u_lmfc.entry_first_copy;
+`endif
+      default: fail($sformatf("no restart flag register %s", name));
+    endcase
+    return 1'bx;
+  endfunction
+
+  task automatic force_restart_flag(input string name, input logic value);
+    case (name)
+      "entry_restart": dut.u_core.entry_restart = value;
+      "u_lmfc.entry_first": dut.u_core.u_lmfc.entry_first = value;
+`ifdef RESTART_FLAG_COPY
+      "entry_restart_copy": dut.u_core.entry_restart_copy = value;
+      "u_lmfc.entry_first_copy": dut.u_core.u_lmfc.entry_first_copy = value;
+`endif
+      default: fail($sformatf("no restart flag register %s", name));
+    endcase
+  endtask
+`endif
+
+  // Cycles are counted from the first one after the LMFC boundary that loads a written transmit map, in
+  // which the restart request is first pending. The old multiframe's last entry is written in cycle 1, the
+  // strobe is high in cycle 3, and the new multiframe's first entry, which carries the flag, is written in
+  // cycle 4.
+  localparam int LAST_WRITE_CYCLE = 1;
+  localparam int STROBE_CYCLE = 3;
+  localparam int FIRST_WRITE_CYCLE = 4;
+
+  realtime restart_reference_ns = -1.0;
+
+  function automatic logic restart_flag_expected(input string name, input int cycle_number);
+    if (name == "u_lmfc.entry_first" || name == "u_lmfc.entry_first_copy") return cycle_number == STROBE_CYCLE;
+    return cycle_number == FIRST_WRITE_CYCLE;
+  endfunction
+
+  // A TX_FAULT write sets the restart request, and one flag or strobe register is inverted in the given
+  // cycle, or nothing with no register named. The request must stay pending, IRQ_STATUS[5] must be set,
+  // and the output link must restart exactly once, at a multiframe start and with a full ILAS, while the
+  // payload receiver holds tx_sync_n high. A register set must leave the restart where the case without
+  // an upset has it, and one cleared must delay it by one multiframe. Both converter links keep SYNC~ high.
+  task automatic restart_flag_upset_case(input string name, input int upset_at, input int fault);
+    bit upset = name != "";
+    logic value = restart_flag_expected(name, upset_at);
+    bit delayed = upset && value;
+    string what = !upset ? $sformatf("TX_FAULT = %02h without an upset", fault)
+                  : $sformatf("%s %s in cycle %0d after the boundary of TX_FAULT = %02h", name,
+                              value ? "cleared" : "set", upset_at, fault);
+    bit writes = upset_at == LAST_WRITE_CYCLE || upset_at == FIRST_WRITE_CYCLE;
+    real lmfc_ns = 3.0 * model_frames * period_ns;
+    int starts = ilas_starts;
+    realtime boundary_time = -1.0;
+    realtime restart_ns;
+    realtime expected_ns;
+    tx_map_t map;
+    logic register_value;
+    bit forced = 0;
+
+    note_events();
+    boundary_restarts_before = boundary_restarts;
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the write", what));
+    if (restart_pending() !== 1'b0) fail($sformatf("%s: a restart is pending before the write", what));
+    allow_disruption = 1;
+    sync_held_high = 1;
+    expect_boundary_restart = 1;
+    idle_ahead_of_restart = delayed;
+    fork
+      begin
+        spi_write(TX_FAULT, fault);
+        model_tx_fault = fault;
+      end
+      begin
+        realtime limit = $realtime + 6000.0;
+        logic boundary_before;
+        do begin
+          boundary_before = remap_boundary();
+          @(negedge dev_clk);
+        end while (restart_pending() !== 1'b1 && $realtime < limit);
+        if (restart_pending() === 1'b1 && boundary_before === 1'b1) begin
+          boundary_time = $realtime;
+          repeat (upset_at) @(negedge dev_clk);
+          register_value = upset ? restart_flag(name) : value;
+          if (fifo_writing() !== writes || restart_pending() !== 1'b1
+              || restart_flag("entry_restart") !== (upset_at == FIRST_WRITE_CYCLE) || register_value !== value)
+            fail($sformatf("%s: FIFO write %b, request %b and flag %b in that cycle, expected %b, 1 and %b", what,
+                           fifo_writing(), restart_pending(), restart_flag("entry_restart"), writes,
+                           upset_at == FIRST_WRITE_CYCLE));
+          else if (upset) begin
+            force_restart_flag(name, !value);
+            forced = 1;
+            upset_cycle = cycle;
+            note($sformatf("upset: %s", what));
+            if (restart_flag(name) !== !value) fail($sformatf("%s: the register did not change", what));
+            while (cycle - upset_cycle < FIRST_WRITE_CYCLE + delayed - upset_at) begin
+              @(negedge dev_clk);
+              if (restart_pending() !== 1'b1) begin
+                fail($sformatf("%s: the restart request was cleared, %0d cycles after the boundary", what,
+                               cycle - upset_cycle + upset_at));
+                break;
+              end
+            end
+          end
+        end else begin
+          fail($sformatf("%s: no restart request was pending in the cycle after an LMFC boundary", what));
+        end
+      end
+    join
+    if (upset && !forced) fail($sformatf("%s: no cycle met the conditions for the upset", what));
+    if (!upset) begin
+      repeat (8) @(negedge dev_clk);
+      if (irq !== 1'b0) fail($sformatf("%s: irq rose", what));
+    end else begin
+      for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
+      if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
+    end
+
+    // one restart at a multiframe start, then ILAS and data
+    while ((restart_events == restarts_before || boundary_restarts == boundary_restarts_before)
+           && $realtime < boundary_time + 4.0 * lmfc_ns) #20.0;
+    if (restart_events == restarts_before) fail($sformatf("%s: the output link did not restart", what));
+    restart_ns = boundary_restarts == boundary_restarts_before ? -1.0 : u_receiver.restart_k_time - boundary_time;
+    wait_resumed(4'hF, what);
+    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
+    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
+    wait_us(4.0);
+    expect_boundary_restart = 0;
+    idle_ahead_of_restart = 0;
+    expect_boundary_count(1, what);
+    sync_held_high = 0;
+    allow_disruption = 0;
+    expect_events(0, 0, 1, what);
+    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
+      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
+
+    // restart time against the case without an upset
+    if (!upset) begin
+      restart_reference_ns = restart_ns;
+      note($sformatf("%s: the output link restarts %0.1f ns after the boundary", what, restart_ns));
+    end else if (restart_reference_ns < 0.0) begin
+      fail($sformatf("%s: no restart without an upset to compare with", what));
+    end else if (restart_ns >= 0.0) begin
+      expected_ns = restart_reference_ns + (delayed ? lmfc_ns : 0.0);
+      if (restart_ns < expected_ns - lmfc_ns / 4.0 || restart_ns > expected_ns + lmfc_ns / 4.0)
+        fail($sformatf("%s: the output link restarted %0.1f ns after the boundary, expected %0.1f ns", what,
+                       restart_ns, expected_ns));
+    end
+
+    map = tx_map(model_tx_fault);
+    check_register(ACTIVE_TX_MAP, map.active_value);
+    if (!upset) begin
+      check_register(IRQ_STATUS, 8'h00);
+    end else begin
+      check_register(IRQ_STATUS, 8'h20);
+      if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
+      spi_write(IRQ_STATUS, 8'h20);
+      check_register(IRQ_STATUS, 8'h00);
+      if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
+    end
+    note_events();
+    steady(100, {"after ", what});
+  endtask
+
+  // The fault moves between T1 and none, so that every write restarts the output link. The copy of the flag
+  // register exists from release 1.3, and its cases are built only with RESTART_FLAG_COPY defined.
+  task automatic test_upset_restart_early();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h20);
+    steady(100, "before the restart flag upsets");
+    restart_flag_upset_case("", FIRST_WRITE_CYCLE, 8'h02);
+    restart_flag_upset_case("entry_restart", LAST_WRITE_CYCLE, 8'h00);
+    restart_flag_upset_case("entry_restart", LAST_WRITE_CYCLE - 1, 8'h02);
+    restart_flag_upset_case("entry_restart", LAST_WRITE_CYCLE + 1, 8'h00);
+    restart_flag_upset_case("entry_restart", FIRST_WRITE_CYCLE, 8'h02);
+    restart_flag_upset_case("entry_restart", FIRST_WRITE_CYCLE, 8'h00);
+`ifdef RESTART_FLAG_COPY
+    restart_flag_upset_case("entry_restart_copy", LAST_WRITE_CYCLE, 8'h02);
+    restart_flag_upset_case("entry_restart_copy", LAST_WRITE_CYCLE - 1, 8'h00);
+    restart_flag_upset_case("entry_restart_copy", LAST_WRITE_CYCLE + 1, 8'h02);
+    restart_flag_upset_case("entry_restart_copy", FIRST_WRITE_CYCLE, 8'h00);
+    restart_flag_upset_case("entry_restart_copy", FIRST_WRITE_CYCLE, 8'h02);
+    restart_flag_upset_case("", FIRST_WRITE_CYCLE, 8'h00);
+`else
+    $display("restart flag copy: not built, its cases not run");
+`endif
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
+
+  // The first-entry strobe, set in the cycle before the old multiframe's last write or cleared in the
+  // cycle before the first write, and its copy from release 1.3.
+  task automatic test_upset_strobe_early();
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h20);
+    steady(100, "before the strobe upsets");
+    restart_flag_upset_case("", FIRST_WRITE_CYCLE, 8'h02);
+    restart_flag_upset_case("u_lmfc.entry_first", LAST_WRITE_CYCLE - 1, 8'h00);
+    restart_flag_upset_case("u_lmfc.entry_first", LAST_WRITE_CYCLE - 1, 8'h02);
+    restart_flag_upset_case("u_lmfc.entry_first", STROBE_CYCLE, 8'h00);
+    restart_flag_upset_case("u_lmfc.entry_first", STROBE_CYCLE, 8'h02);
+`ifdef RESTART_FLAG_COPY
+    restart_flag_upset_case("u_lmfc.entry_first_copy", LAST_WRITE_CYCLE - 1, 8'h00);
+    restart_flag_upset_case("u_lmfc.entry_first_copy", LAST_WRITE_CYCLE - 1, 8'h02);
+    restart_flag_upset_case("u_lmfc.entry_first_copy", STROBE_CYCLE, 8'h00);
+    restart_flag_upset_case("u_lmfc.entry_first_copy", STROBE_CYCLE, 8'h02);
+`else
+    $display("strobe copy: not built, its cases not run");
+`endif
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
