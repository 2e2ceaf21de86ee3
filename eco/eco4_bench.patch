--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -38,6 +38,8 @@
   int inject_disparity [6] = '{0, 0, 0, 0, 0, 0};
   int inject_nit [6] = '{0, 0, 0, 0, 0, 0};
   int inject_cgs_nit [6] = '{0, 0, 0, 0, 0, 0};
+  int inject_search_nit [6] = '{0, 0, 0, 0, 0, 0};
+  int inject_cgs_stray [6] = '{0, 0, 0, 0, 0, 0};
   bit slip [6] = '{0, 0, 0, 0, 0, 0};
   int inject_align_error [6] = '{0, 0, 0, 0, 0, 0};
   int inject_control [6] = '{0, 0, 0, 0, 0, 0};
@@ -123,6 +125,7 @@
   int sb_link_seen [4] = '{0, 0, 0, 0};
   int sb_restart_seen [4] = '{0, 0, 0, 0};
   longint sb_good [4] = '{0, 0, 0, 0};
+  longint sb_skipped [4] = '{0, 0, 0, 0};
   int sb_resumes [4] = '{0, 0, 0, 0};
   bit sb_reported [4] = '{0, 0, 0, 0};
   int sb_stops [4] = '{0, 0, 0, 0};
@@ -218,6 +221,8 @@
 
     note($sformatf("logical lane %0d resumes from lane %0d epoch %0d index %0d", logical, source,
                    sent_at(source, found).epoch, sent_at(source, found).index));
+    if (source == sb_source[logical] && found > sb_pointer[logical])
+      sb_skipped[logical] += found - sb_pointer[logical];
     sb_run[logical] = 1;
     sb_source[logical] = source;
     sb_pointer[logical] = found + 4;
--- a/tb/converter_link.sv
+++ b/tb/converter_link.sv
@@ -22,6 +22,7 @@
   byte unsigned octets [3][14];
   bit    sync_history [64];
   bit    sync_previous = 0;
+  int    search_run [3] = '{0, 0, 0};
 
   initial begin
     data = 12'h000;
@@ -111,7 +112,15 @@
           if (inject_cgs_nit[global_lane] > 0) begin
             inject_cgs_nit[global_lane]--;
             send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
+          end else if (inject_search_nit[global_lane] > 0 && search_run[lane] >= 3) begin
+            inject_search_nit[global_lane]--;
+            search_run[lane] = 0;
+            send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
+          end else if (inject_cgs_stray[global_lane] > 0 && !low && frame_count % conv_frames[LINK] == conv_frames[LINK] - 4) begin
+            inject_cgs_stray[global_lane]--;
+            send_character(lane, 0, 8'hB5);
           end else begin
+            search_run[lane]++;
             send_character(lane, 1, K28_5);
           end
         end
--- a/tb/granite_xbar_tb.sv
+++ b/tb/granite_xbar_tb.sv
@@ -197,9 +197,11 @@
 
   // SPI master, mode 0, 10 MHz
   bit spi_hold = 0;
+  realtime request_edge_time = 0.0;
 
   task automatic spi_frame(input logic [7:0] first, input logic [7:0] second, input bit read,
-                           output logic [7:0] value, input int stop_after = 99, input realtime last_edge = 0.0);
+                           output logic [7:0] value, input int stop_after = 99, input realtime last_edge = 0.0,
+                           input realtime cs_delay = 50.0, input realtime cs_high = 250.0);
     int count = read ? 24 : 16;
     value = 8'h00;
     if (checking && spi_miso !== 1'b0) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
@@ -210,10 +212,26 @@
       if (i == 15 && last_edge > $realtime) #(last_edge - $realtime);
       if (i == 15) while (spi_hold) #10.0;
       spi_sclk = 1'b1;
+      if (i == (read ? 7 : 15)) request_edge_time = $realtime;
       if (i >= 16) value[23 - i] = spi_miso;
       #50.0;
       spi_sclk = 1'b0;
     end
+    if (cs_delay > 0.0) #(cs_delay);
+    spi_cs_n = 1'b1;
+    spi_mosi = 1'b0;
+    #(cs_high);
+  endtask
+
+  task automatic spi_long_frame(input logic [7:0] bytes [6]);
+    spi_cs_n = 1'b0;
+    for (int i = 0; i < 48; i++) begin
+      spi_mosi = bytes[i / 8][7 - i % 8];
+      #50.0;
+      spi_sclk = 1'b1;
+      #50.0;
+      spi_sclk = 1'b0;
+    end
     #50.0;
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
@@ -678,6 +696,10 @@
     check_register(IRQ_ENABLE, 8'h42);
     spi_frame({1'b0, 7'(THRESHOLD)}, 8'h00, 0, unused, 3);
     check_register(THRESHOLD, 8'h10);
+
+    // bits after the 16th of a write frame are ignored, here a second write in bytes 4 and 5
+    spi_long_frame('{{1'b0, 7'(IRQ_ENABLE)}, 8'h24, 8'h00, 8'h00, {1'b0, 7'(IRQ_ENABLE)}, 8'h99});
+    check_register(IRQ_ENABLE, 8'h24);
     spi_write(IRQ_ENABLE, 8'h00);
     expect_events(0, 0, 0, "aborted frames");
     steady(100, "after aborted frames");
@@ -711,6 +733,82 @@
     steady(150, "after rst_n");
   endtask
 
+  // earliest legal access after each reset
+  // The frame before it raises spi_cs_n with the last falling edge of spi_sclk and keeps it high for the
+  // 200 ns minimum, so that a read's request follows that frame's request by 1000 ns and a write's by 1800 ns.
+  task automatic earliest_access(input string what, input bit read, input int address, input int data,
+                                 input realtime reference, input real lead_ns);
+    logic [7:0] value;
+    spi_frame({read, 7'(address)}, 8'(data), read, value);
+    if (request_edge_time - reference > lead_ns + 0.01 || request_edge_time - reference < lead_ns - 0.01)
+      fail($sformatf("%s: the request came %0.1f ns after the reset's, not %0.1f ns", what,
+                     request_edge_time - reference, lead_ns));
+    if (read) begin
+      if ((^value === 1'bx) || value != 8'(data))
+        fail($sformatf("%s: earliest read of register %02h gave %02h, expected %02h", what, address, value, data));
+    end else begin
+      check_register(address, data);
+    end
+  endtask
+
+  task automatic soft_reset_access(input string what, input int control, input bit read, input int address,
+                                   input int data);
+    logic [7:0] unused;
+    spi_frame({1'b0, 7'(CONTROL)}, 8'(control), 0, unused, 99, 0.0, 0.0, 200.0);
+    note($sformatf("SPI write %02h = %02h", CONTROL, control));
+    earliest_access(what, read, address, data, request_edge_time, read ? 1000.0 : 1800.0);
+  endtask
+
+  // rst_n rises between two dev_clk edges, and the first frame starts at once
+  task automatic pin_reset_access(input bit read, input int address, input int data);
+    realtime released;
+    bench_pkg::checking = 0;
+    receiver_enable = 1'b0;
+    @(negedge dev_clk);
+    rst_n = 1'b0;
+    repeat (6) @(negedge dev_clk);
+    rst_n = 1'b1;
+    released = $realtime;
+    sysref_base = cycle + 30;
+    lmfc_reference = -1;
+    for (int link = 0; link < 2; link++) link_events[link]++;
+    sb_restart();
+    bench_pkg::checking = 1;
+    receiver_enable = 1'b1;
+    earliest_access(read ? "rst_n, read" : "rst_n, write", read, address, data, released, read ? 750.0 : 1550.0);
+  endtask
+
+  task automatic test_reset_access();
+    string names [4] = '{"core", "rxa", "rxb", "tx"};
+    int controls [4] = '{8'h01, 8'h02, 8'h04, 8'h08};
+    int patterns [4] = '{8'hA5, 8'h3C, 8'hC3, 8'h5A};
+    start("start");
+    steady(100, "before the resets");
+    spi_write(THRESHOLD, 8'h12);
+    allow_disruption = 1;
+
+    // the LMFC runs free after each core reset until SYSREF realigns it, which may resynchronize the
+    // links once more
+    lmfc_settling = 1;
+    for (int r = 0; r < 4; r++) begin
+      soft_reset_access({names[r], " reset, read"}, controls[r], 1, THRESHOLD, 8'h12);
+      soft_reset_access({names[r], " reset, write"}, controls[r], 0, IRQ_ENABLE, patterns[r]);
+    end
+    soft_reset_access("all soft resets, read", 8'h0F, 1, THRESHOLD, 8'h12);
+    spi_write(IRQ_ENABLE, 8'h00);
+    pin_reset_access(1, THRESHOLD, 8'h10);
+    pin_reset_access(0, IRQ_ENABLE, 8'h81);
+    spi_write(IRQ_ENABLE, 8'h00);
+    wait_running("after the resets");
+    lmfc_reference = -1;
+    lmfc_settling = 0;
+    allow_disruption = 0;
+    check_register(STATUS, 8'h7F);
+    check_register(IRQ_STATUS, 8'h00, 8'hE0);
+    note_events();
+    steady(150, "after the resets");
+  endtask
+
   // failover
   bit lane_failed [6] = '{0, 0, 0, 0, 0, 0};
 
@@ -1038,13 +1136,40 @@
     spi_write(IRQ_STATUS, 8'h80);
     check_register(IRQ_STATUS, 8'h00, 8'h80);
 
+    // A stall of six tx_clk periods, one LMFC boundary and zero to four periods after a tx reset, fills the
+    // FIFOs to 15 entries without a refused write, so nothing restarts. The tx reset brings back the fill
+    // of a start.
+    for (int offset = 0; offset < 5; offset++) begin
+      note_events();
+      allow_disruption = 1;
+      spi_write(CONTROL, 8'h08);
+      wait_resumed(4'hF, $sformatf("tx reset ahead of stall %0d", offset));
+      allow_disruption = 0;
+      spi_write(IRQ_STATUS, 8'h80);
+      note_events();
+      while ((cycle - sysref_base) % (3 * model_frames) != 0) @(posedge dev_clk);
+      repeat (offset + 1) @(negedge tx_clk);
+      stretch_ns[2] = 120.0;
+      wait_us(2.0);
+      expect_events(0, 0, 0, $sformatf("tx_clk stall of 120 ns at offset %0d", offset));
+      check_register(IRQ_STATUS, 8'h00, 8'h80);
+    end
+    note_events();
+    allow_disruption = 1;
+    spi_write(CONTROL, 8'h08);
+    wait_resumed(4'hF, "tx reset after the stalls");
+    allow_disruption = 0;
+
     // a stalled device clock runs the FIFOs empty
     note_events();
     allow_disruption = 1;
     dev_stretch_ns = 400.0;
     wait_us(3.0);
     wait_resumed(4'hF, "transmit FIFOs empty");
-    expect_ilas_within(restart_time, 900.0, "transmit FIFOs empty");
+    // The stall ends before the FIFOs refill, so the allowance is the refill and the synchronizers of a
+    // restart. A FIFO that reads past its last entry drains through its whole span first and starts the
+    // ILAS a multiframe late.
+    expect_ilas_within(restart_time, 600.0, "transmit FIFOs empty");
     allow_disruption = 0;
     expect_events(-1, -1, 1, "transmit FIFOs empty");
     check_register(IRQ_STATUS, 8'h80, 8'h80);
@@ -1212,8 +1337,11 @@
     // A link restart opens a monitor window at its first cycle, so a not-in-table code received in
     // CGS while link A is disabled counts in that window. The counts are read after it closes and
     // before the next window does.
+    // A0 also sends six not-in-table codes between runs of three K28.5 as link A restarts. They come
+    // before its code group sync and are not counted.
     note_events();
     start_characters = link_characters[0];
+    inject_search_nit[0] = 6;
     spi_write(LINK_ENABLE, 8'h06);
     wait_link_event(0, events_before[0] + 1, 5.0, "link A disabled for an error in CGS");
     wait_us(2.0);
@@ -1223,8 +1351,10 @@
     spi_write(LINK_ENABLE, 8'h07);
     wait_resumed(4'h3, "link A enabled after an error in CGS");
     expect_events(1, 0, 0, "error in CGS");
+    if (inject_search_nit[0] != 0) fail("the not-in-table codes ahead of code group sync were not all sent on A0");
     while (link_characters[0] < start_characters + window + 200) #500.0;
     read_counts(2, 0, 1);
+    read_counts(0, 0, 0);
     check_register(LANE_FAIL, lane_fail);
   endtask
 
@@ -1289,6 +1419,28 @@
     check_register(ILAS_STATUS, 8'h00);
     check_register(IRQ_STATUS, 8'h00, 8'h18);
 
+    // A data character on A0 three K28.5 ahead of /R/ starts its ILAS there, so the ILAS check of A0
+    // fails and its multiframe starts leave the LMFC boundary until link A resynchronizes.
+    note_events();
+    allow_disruption = 1;
+    inject_cgs_stray[0] = 1;
+    allow_filler = 1;
+    spi_write(CONTROL, 8'h02);
+    wait_link_event(0, events_before[0] + 2, 12.0, "data character ahead of the ILAS of A0");
+    if (inject_cgs_stray[0] != 0) fail("no data character was sent ahead of the ILAS of A0");
+
+    // SYNC~ falls before the first characters of the misplaced release reach the output, so the release
+    // that follows counts as a new one
+    if (rxa_sync_n !== 1'b1) @(posedge rxa_sync_n);
+    link_events[0]++;
+    allow_filler = 0;
+    note_events();
+    wait_resumed(4'h3, "after a data character ahead of the ILAS of A0");
+    allow_disruption = 0;
+    check_register(IRQ_STATUS, 8'h28, 8'h28);
+    spi_write(IRQ_STATUS, 8'hFF);
+    check_register(ILAS_STATUS, 8'h00);
+
     // SYSREF one cycle off either way is tolerated
     note_events();
     sysref_shift = 1;
@@ -1621,6 +1773,7 @@
       "reset_rx": test_reset_rx();
       "reset_tx": test_reset_tx();
       "reset_spi_pin": test_reset_spi_pin();
+      "reset_access": test_reset_access();
       "failover": test_failover();
       "tx_fault": test_tx_fault();
       "monitor": test_monitor();
@@ -1633,6 +1786,7 @@
       "upset_fifo_count": test_upset_fifo_count();
       "fifo_restart": test_fifo_restart();
       "fifo_overflow_even": test_fifo_overflow_even();
+      "fifo_drain_phase": test_fifo_drain_phase();
 `endif
       "upset_tx_map": test_upset_tx_map();
       "upset_rx_failover": test_upset_rx_failover();
--- a/tb/upset_runs.svh
+++ b/tb/upset_runs.svh
@@ -296,6 +296,178 @@
     spi_write(IRQ_ENABLE, 8'h00);
   endtask
 
+  // Every write slot of the core is numbered, and each FIFO entry keeps the number of the write that filled
+  // it, so that the five FIFOs can be seen to read the same write in the same tx_clk cycle.
+  bit drain_checking = 0;
+  int write_serial = 0;
+  int entry_serial [5][int];
+  realtime write_time = -1.0;
+  realtime gearbox_time = -1.0;
+  real start_phase = -1.0;
+  int idle_cycles = 0;
+  int refills_abandoned = 0;
+  int start_serial = -1;
+  bit misread_reported = 0;
+
+  function automatic bit write_accepted(input int fifo);
+    case (fifo)
+      0: return dut.u_tx_fifo_0.write_accept === 1'b1;
+      1: return dut.u_tx_fifo_1.write_accept === 1'b1;
+      2: return dut.u_tx_fifo_2.write_accept === 1'b1;
+      3: return dut.u_tx_fifo_3.write_accept === 1'b1;
+      default: return dut.u_tx_fifo_4.write_accept === 1'b1;
+    endcase
+  endfunction
+
+  function automatic int write_address(input int fifo);
+    case (fifo)
+      0: return dut.u_tx_fifo_0.write_address;
+      1: return dut.u_tx_fifo_1.write_address;
+      2: return dut.u_tx_fifo_2.write_address;
+      3: return dut.u_tx_fifo_3.write_address;
+      default: return dut.u_tx_fifo_4.write_address;
+    endcase
+  endfunction
+
+  function automatic bit read_accepted(input int fifo);
+    case (fifo)
+      0: return dut.u_tx_fifo_0.read_accept === 1'b1;
+      1: return dut.u_tx_fifo_1.read_accept === 1'b1;
+      2: return dut.u_tx_fifo_2.read_accept === 1'b1;
+      3: return dut.u_tx_fifo_3.read_accept === 1'b1;
+      default: return dut.u_tx_fifo_4.read_accept === 1'b1;
+    endcase
+  endfunction
+
+  function automatic int read_address(input int fifo);
+    case (fifo)
+      0: return dut.u_tx_fifo_0.read_address;
+      1: return dut.u_tx_fifo_1.read_address;
+      2: return dut.u_tx_fifo_2.read_address;
+      3: return dut.u_tx_fifo_3.read_address;
+      default: return dut.u_tx_fifo_4.read_address;
+    endcase
+  endfunction
+
+  // Moving the write slots by one slot gives the same crossings, so the phase of the write slots against the
+  // first cycle of the gearbox is taken modulo three core_clk cycles.
+  function automatic real pattern_phase();
+    real slot = 3.0 * period_ns;
+    real phase = write_time - gearbox_time;
+    return phase - slot * $floor(phase / slot);
+  endfunction
+
+  always @(posedge dut.core_clk)
+    if (dut.fifo_write_enable === 1'b1) begin
+      write_serial++;
+      write_time = $realtime;
+      for (int i = 0; i < 5; i++) if (write_accepted(i)) entry_serial[i][write_address(i)] = write_serial;
+    end
+
+  always @(posedge dut.tx_clock) begin
+    bit [4:0] reads;
+    int serials [5];
+    if (dut.u_tx_link.phase === 3'd0) gearbox_time = $realtime;
+    for (int i = 0; i < 5; i++) begin
+      reads[i] = read_accepted(i);
+      serials[i] = entry_serial[i][read_address(i)];
+    end
+    if (dut.u_tx_link.running === 1'b0) idle_cycles++;
+    if (dut.u_tx_link.running === 1'b0 && dut.u_tx_link.running_next === 1'b0 && dut.u_tx_link.refill === 1'b1
+        && dut.u_tx_link.level_above_start !== '0)
+      refills_abandoned++;
+    if (drain_checking && dut.u_tx_link.running === 1'b0 && dut.u_tx_link.running_next === 1'b1) begin
+      start_phase = pattern_phase();
+      start_serial = serials[0];
+      misread_reported = 0;
+      for (int i = 1; i < 5; i++)
+        if (serials[i] != serials[0]) begin
+          fail($sformatf("the reads restart at phase %0.3f ns with T%0d on write %0d and T0 on write %0d",
+                         start_phase, i, serials[i], serials[0]));
+          misread_reported = 1;
+        end
+    end
+    if (drain_checking && dut.u_tx_link.running === 1'b1 && reads != '0 && !misread_reported) begin
+      for (int i = 0; i < 5; i++) begin
+        if (!reads[i]) begin
+          fail($sformatf("T%0d reads nothing while T0 reads write %0d", i, serials[0]));
+          misread_reported = 1;
+          break;
+        end
+        if (serials[i] != serials[0]) begin
+          fail($sformatf("T%0d reads write %0d while T0 reads write %0d", i, serials[i], serials[0]));
+          misread_reported = 1;
+          break;
+        end
+      end
+    end
+    if (drain_checking && dut.u_tx_link.restart_flags_differ === 1'b1)
+      fail("the restart flags of one read differ");
+  end
+
+  // The drain and refill take 58 to 63 tx_clk cycles at every phase. A drain that runs on is ended only by the
+  // small frequency offset of the bench's clocks, which a locked clock pair does not have.
+  localparam int DRAIN_CYCLES = 100;
+
+  // Within a write slot of 25 ns a core_clk edge meets a tx_clk edge every 5/3 ns. Each stall of tx_clk here
+  // moves the gearbox so that the level error, the drain and the refill run at the next phase of an even
+  // sweep over the slot. The 60 phases lie 5/24 and 5/8 ns to either side of each meeting, so every
+  // synchronizer sample of the drain is taken on both sides of a pointer change.
+  task automatic test_fifo_drain_phase();
+    int phases;
+    int starts;
+    real step;
+    real target;
+    real shift;
+    realtime limit;
+    if (!$value$plusargs("drain_phases=%d", phases)) phases = 60;
+    step = 3.0 * period_ns / phases;
+    start("start");
+    spi_write(IRQ_ENABLE, 8'h80);
+    steady(100, "before the drains");
+    drain_checking = 1;
+    for (int p = 0; p < phases; p++) begin
+      string what;
+      target = step * (p + 0.5);
+      what = $sformatf("drain at phase %0.3f ns", target);
+      starts = fifo_starts;
+      note_events();
+      allow_disruption = 1;
+      @(posedge dut.tx_clock);
+      shift = pattern_phase() - target;
+      shift = shift - 3.0 * period_ns * $floor(shift / (3.0 * period_ns));
+      idle_cycles = 0;
+      refills_abandoned = 0;
+      stretch_ns[2] = 400.0 + shift;
+      limit = $realtime + 20000.0;
+      while (fifo_starts == starts && $realtime < limit) #100.0;
+      if (fifo_starts == starts) begin
+        fail($sformatf("%s: the reads did not restart within 20 us, %0d refills abandoned", what,
+                       refills_abandoned));
+        break;
+      end
+      $display("drain phase %0.3f ns: reads restart at %0.3f ns on write %0d at %0t, %0d cycles without reads, %0d refills abandoned",
+               target, start_phase, start_serial, $time, idle_cycles, refills_abandoned);
+      if (idle_cycles > DRAIN_CYCLES)
+        fail($sformatf("%s: the reads restarted after %0d tx_clk cycles, more than %0d", what, idle_cycles,
+                       DRAIN_CYCLES));
+      wait_resumed(4'hF, what);
+      allow_disruption = 0;
+      expect_events(0, 0, 1, what);
+      note_events();
+      steady(100, {"after ", what});
+      expect_events(0, 0, 0, {"after ", what});
+      if (fifo_starts != starts + 1)
+        fail($sformatf("%s: the FIFO reads started %0d times, expected once", what, fifo_starts - starts));
+      expect_fill(what);
+    end
+    drain_checking = 0;
+    check_register(IRQ_STATUS, 8'h80);
+    spi_write(IRQ_STATUS, 8'h80);
+    check_register(IRQ_STATUS, 8'h00);
+    spi_write(IRQ_ENABLE, 8'h00);
+  endtask
+
   task automatic test_upsets();
     start("start");
     spi_write(IRQ_ENABLE, 8'hE0);
@@ -1514,6 +1686,9 @@
       "entry_restart_copy": return dut.u_core.entry_restart_copy;
       "u_lmfc.entry_first_copy": return dut.u_core.u_lmfc.entry_first_copy;
 `endif
+`ifdef STROBE_VOTE
+      "u_lmfc.entry_first_second_copy": return dut.u_core.u_lmfc.entry_first_second_copy;
+`endif
       default: fail($sformatf("no restart flag register %s", name));
     endcase
     return 1'bx;
@@ -1527,6 +1702,9 @@
       "entry_restart_copy": dut.u_core.entry_restart_copy = value;
       "u_lmfc.entry_first_copy": dut.u_core.u_lmfc.entry_first_copy = value;
 `endif
+`ifdef STROBE_VOTE
+      "u_lmfc.entry_first_second_copy": dut.u_core.u_lmfc.entry_first_second_copy = value;
+`endif
       default: fail($sformatf("no restart flag register %s", name));
     endcase
   endtask
@@ -1541,9 +1719,15 @@
   localparam int FIRST_WRITE_CYCLE = 4;
 
   realtime restart_reference_ns = -1.0;
+  longint skipped_reference [4];
+
+  function automatic bit strobe_register(input string name);
+    return name == "u_lmfc.entry_first" || name == "u_lmfc.entry_first_copy"
+           || name == "u_lmfc.entry_first_second_copy";
+  endfunction
 
   function automatic logic restart_flag_expected(input string name, input int cycle_number);
-    if (name == "u_lmfc.entry_first" || name == "u_lmfc.entry_first_copy") return cycle_number == STROBE_CYCLE;
+    if (strobe_register(name)) return cycle_number == STROBE_CYCLE;
     return cycle_number == FIRST_WRITE_CYCLE;
   endfunction
 
@@ -1551,11 +1735,14 @@
   // cycle, or nothing with no register named. The request must stay pending, IRQ_STATUS[5] must be set,
   // and the output link must restart exactly once, at a multiframe start and with a full ILAS, while the
   // payload receiver holds tx_sync_n high. A register set must leave the restart where the case without
-  // an upset has it, and one cleared must delay it by one multiframe. Both converter links keep SYNC~ high.
+  // an upset has it, and a flag register cleared must delay it by one multiframe. A strobe register cleared
+  // must not, because the three strobes are voted from release 1.4. Where the restart is not delayed, every
+  // logical lane must pass over as many characters as without an upset. Both converter links keep SYNC~
+  // high.
   task automatic restart_flag_upset_case(input string name, input int upset_at, input int fault);
     bit upset = name != "";
     logic value = restart_flag_expected(name, upset_at);
-    bit delayed = upset && value;
+    bit delayed = upset && value && !strobe_register(name);
     string what = !upset ? $sformatf("TX_FAULT = %02h without an upset", fault)
                   : $sformatf("%s %s in cycle %0d after the boundary of TX_FAULT = %02h", name,
                               value ? "cleared" : "set", upset_at, fault);
@@ -1568,6 +1755,8 @@
     tx_map_t map;
     logic register_value;
     bit forced = 0;
+    longint skipped_before [4] = sb_skipped;
+    longint skipped [4];
 
     note_events();
     boundary_restarts_before = boundary_restarts;
@@ -1636,6 +1825,7 @@
     if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
     if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
     wait_us(4.0);
+    for (int l = 0; l < 4; l++) skipped[l] = sb_skipped[l] - skipped_before[l];
     expect_boundary_restart = 0;
     idle_ahead_of_restart = 0;
     expect_boundary_count(1, what);
@@ -1645,17 +1835,24 @@
     if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
       fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
 
-    // restart time against the case without an upset
+    // restart time and characters passed over against the case without an upset
     if (!upset) begin
       restart_reference_ns = restart_ns;
+      skipped_reference = skipped;
       note($sformatf("%s: the output link restarts %0.1f ns after the boundary", what, restart_ns));
     end else if (restart_reference_ns < 0.0) begin
       fail($sformatf("%s: no restart without an upset to compare with", what));
-    end else if (restart_ns >= 0.0) begin
-      expected_ns = restart_reference_ns + (delayed ? lmfc_ns : 0.0);
-      if (restart_ns < expected_ns - lmfc_ns / 4.0 || restart_ns > expected_ns + lmfc_ns / 4.0)
-        fail($sformatf("%s: the output link restarted %0.1f ns after the boundary, expected %0.1f ns", what,
-                       restart_ns, expected_ns));
+    end else begin
+      if (restart_ns >= 0.0) begin
+        expected_ns = restart_reference_ns + (delayed ? lmfc_ns : 0.0);
+        if (restart_ns < expected_ns - lmfc_ns / 4.0 || restart_ns > expected_ns + lmfc_ns / 4.0)
+          fail($sformatf("%s: the output link restarted %0.1f ns after the boundary, expected %0.1f ns", what,
+                         restart_ns, expected_ns));
+      end
+      for (int l = 0; l < 4; l++)
+        if (!delayed && skipped[l] != skipped_reference[l])
+          fail($sformatf("%s: logical lane %0d passed over %0d characters in the restart, %0d without an upset",
+                         what, l, skipped[l], skipped_reference[l]));
     end
 
     map = tx_map(model_tx_fault);
@@ -1698,8 +1895,70 @@
     spi_write(IRQ_ENABLE, 8'h00);
   endtask
 
+  // One strobe register is set in the cycle before a FIFO write, or cleared in its own cycle, with no
+  // restart pending. No restart flag may be read from the FIFOs, the output link must not restart, and
+  // every logical lane must carry its data on without a character passed over. IRQ_STATUS[5] is set.
+  task automatic strobe_upset_case(input string name, input bit set_strobe);
+    string what = $sformatf("%s %s with no restart pending", name, set_strobe ? "set" : "cleared");
+    int starts = ilas_starts;
+    longint skipped_before [4] = sb_skipped;
+    int flags_read = 0;
+    bit watching = 1;
+
+    note_events();
+    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
+    if (set_strobe) begin
+      do begin
+        do @(negedge dev_clk);
+        while (fifo_writing() !== 1'b1);
+        repeat (2) @(negedge dev_clk);
+      end while (!(restart_flag(name) === 1'b0 && restart_pending() === 1'b0));
+    end else begin
+      do @(negedge dev_clk);
+      while (!(restart_flag(name) === 1'b1 && restart_pending() === 1'b0));
+    end
+    if (fifo_writing() !== 1'b0 || restart_flag(name) !== !set_strobe)
+      fail($sformatf("%s: FIFO write %b and register %b in that cycle", what, fifo_writing(), restart_flag(name)));
+    force_restart_flag(name, set_strobe);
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
+    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
+    expect_events(0, 0, 0, what);
+    for (int l = 0; l < 4; l++) begin
+      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
+        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
+      if (sb_skipped[l] != skipped_before[l])
+        fail($sformatf("%s: logical lane %0d passed over %0d characters", what, l,
+                       sb_skipped[l] - skipped_before[l]));
+    end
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
   // The first-entry strobe, set in the cycle before the old multiframe's last write or cleared in the
-  // cycle before the first write, and its copy from release 1.3.
+  // cycle before the first write, and its copies from releases 1.3 and 1.4. The second copy exists from
+  // release 1.4, and its cases are built only with STROBE_VOTE defined.
   task automatic test_upset_strobe_early();
     start("start");
     spi_write(IRQ_ENABLE, 8'h20);
@@ -1717,5 +1976,25 @@
 `else
     $display("strobe copy: not built, its cases not run");
 `endif
+`ifdef STROBE_VOTE
+    restart_flag_upset_case("u_lmfc.entry_first_second_copy", LAST_WRITE_CYCLE - 1, 8'h00);
+    restart_flag_upset_case("u_lmfc.entry_first_second_copy", LAST_WRITE_CYCLE - 1, 8'h02);
+    restart_flag_upset_case("u_lmfc.entry_first_second_copy", STROBE_CYCLE, 8'h00);
+    restart_flag_upset_case("u_lmfc.entry_first_second_copy", STROBE_CYCLE, 8'h02);
+`else
+    $display("strobe second copy: not built, its cases not run");
+`endif
+
+    // no restart pending
+    strobe_upset_case("u_lmfc.entry_first", 1);
+    strobe_upset_case("u_lmfc.entry_first", 0);
+`ifdef RESTART_FLAG_COPY
+    strobe_upset_case("u_lmfc.entry_first_copy", 1);
+    strobe_upset_case("u_lmfc.entry_first_copy", 0);
+`endif
+`ifdef STROBE_VOTE
+    strobe_upset_case("u_lmfc.entry_first_second_copy", 1);
+    strobe_upset_case("u_lmfc.entry_first_second_copy", 0);
+`endif
     spi_write(IRQ_ENABLE, 8'h00);
   endtask
