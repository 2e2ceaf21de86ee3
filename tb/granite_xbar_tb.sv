module granite_xbar_tb;

  import jesd_code_pkg::*;
  import jesd_link_pkg::*;
  import bench_pkg::*;

  localparam int ID = 8'h00;
  localparam int VERSION = 8'h01;
  localparam int CONTROL = 8'h02;
  localparam int LINK_ENABLE = 8'h03;
  localparam int K_CONFIG = 8'h04;
  localparam int THRESHOLD = 8'h05;
  localparam int WINDOW = 8'h06;
  localparam int DID_A = 8'h07;
  localparam int DID_B = 8'h08;
  localparam int TX_DID = 8'h09;
  localparam int MAP_A = 8'h0A;
  localparam int MAP_B = 8'h0B;
  localparam int TX_FAULT = 8'h0C;
  localparam int STATUS = 8'h0D;
  localparam int LANE_FAIL = 8'h0E;
  localparam int IRQ_STATUS = 8'h0F;
  localparam int IRQ_ENABLE = 8'h10;
  localparam int ACTIVE_MAP_A = 8'h11;
  localparam int ACTIVE_MAP_B = 8'h12;
  localparam int ACTIVE_TX_MAP = 8'h13;
  localparam int COUNT_SELECT = 8'h14;
  localparam int DISP_COUNT = 8'h15;
  localparam int NIT_COUNT = 8'h16;
  localparam int ILAS_STATUS = 8'h17;

  logic        dev_clk = 1'b0;
  logic        sysref = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        rxa_clk = 1'b0;
  wire         rxa_sync_n;
  wire  [11:0] rxa_data;
  logic        rxb_clk = 1'b0;
  wire         rxb_sync_n;
  wire  [11:0] rxb_data;
  logic        tx_clk = 1'b0;
  wire         tx_clk_fwd;
  wire         tx_sync_n;
  wire  [19:0] tx_data;

  granite_xbar dut (
    .dev_clk    (dev_clk),
    .sysref     (sysref),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rxa_clk    (rxa_clk),
    .rxa_sync_n (rxa_sync_n),
    .rxa_data   (rxa_data),
    .rxb_clk    (rxb_clk),
    .rxb_sync_n (rxb_sync_n),
    .rxb_data   (rxb_data),
    .tx_clk     (tx_clk),
    .tx_clk_fwd (tx_clk_fwd),
    .tx_sync_n  (tx_sync_n),
    .tx_data    (tx_data)
  );

  // converters and payload receiver
  logic receiver_enable = 1'b0;

  converter_link #(.LINK(0)) u_converter_a (.clk(rxa_clk), .sync_n(rxa_sync_n), .data(rxa_data));
  converter_link #(.LINK(1)) u_converter_b (.clk(rxb_clk), .sync_n(rxb_sync_n), .data(rxb_data));
  payload_receiver u_receiver (.clk(tx_clk_fwd), .data(tx_data), .enable(receiver_enable), .sync_n(tx_sync_n));

  // clocks
  real period_ns = 8.333;
  real dev_high_ns = 4.167;
  real dev_low_ns = 4.166;
  real stretch_ns [3] = '{0.0, 0.0, 0.0};
  real dev_stretch_ns = 0.0;
  longint cycle = 0;

  // Three dev_clk periods of 8.333 ns fall 1 ps short of 25 ns, so tx_clk slides by 4 ps in 100 ns. With
  // dev_locked set, every third period is 1 ps longer, and the two clocks keep their phase as a board's do.
  bit dev_locked = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    dev_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    dev_low_ns = period_ns - dev_high_ns;
    forever begin
      #(dev_low_ns);
      if (dev_stretch_ns > 0.0) begin
        #(dev_stretch_ns);
        dev_stretch_ns = 0.0;
      end
      if (dev_locked && cycle % 3 == 2) #0.001;
      dev_clk = 1'b1;
      cycle++;
      #(dev_high_ns);
      dev_clk = 1'b0;
    end
  end

  always begin
    #10.0 rxa_clk = 1'b1;
    #10.0 rxa_clk = 1'b0;
    if (stretch_ns[0] > 0.0) begin
      #(stretch_ns[0]);
      stretch_ns[0] = 0.0;
    end
  end

  always begin
    #3.7 rxb_clk = 1'b1;
    #10.0 rxb_clk = 1'b0;
    #6.3;
    if (stretch_ns[1] > 0.0) begin
      #(stretch_ns[1]);
      stretch_ns[1] = 0.0;
    end
  end

  realtime tx_rise_time = -100.0;
  realtime tx_fall_time = -100.0;

  // tx_clk stands low while tx_clk_held is set, and rises as soon as it is cleared
  bit tx_clk_held = 0;

  always begin
    #7.9;
    while (tx_clk_held) @(tx_clk_held);
    tx_rise_time = $realtime;
    tx_clk = 1'b1;
    #10.0;
    tx_fall_time = $realtime;
    tx_clk = 1'b0;
    #2.1;
    if (stretch_ns[2] > 0.0) begin
      #(stretch_ns[2]);
      stretch_ns[2] = 0.0;
    end
  end

  // SYSREF, periodic over four multiframes, changed on the falling edge of dev_clk, and one pulse of eight
  // cycles from sysref_pulse_cycle
  bit     sysref_enable = 1'b1;
  longint sysref_base = 40;
  int     sysref_shift = 0;
  longint sysref_pulse_cycle = -1;

  always @(negedge dev_clk) begin
    longint period;
    longint phase;
    bit pulse;
    period = 12 * model_frames;
    phase = (cycle - sysref_base - sysref_shift) % period;
    if (phase < 0) phase += period;
    pulse = sysref_pulse_cycle >= 0 && cycle >= sysref_pulse_cycle && cycle < sysref_pulse_cycle + 8;
    sysref <= (sysref_enable && phase < 8) || pulse;
  end

  // SYNC~ of the converter links, whose rises must keep one LMFC phase
  longint lmfc_reference = -1;
  bit lmfc_settling = 0;
  longint sync_rise_cycle [2] = '{-1, -1};
  longint sync_fall_cycle [2] = '{-1, -1};

  // A scan shift in functional mode leaves every register at another's value, so the pin rules are no
  // longer checked once it has run.
  bit scan_shifted = 0;

  function automatic void sync_rise(input int link);
    longint lmfc = 3 * model_frames;
    longint phase;
    sync_rise_cycle[link] = cycle;
    note($sformatf("%s rises", link == 0 ? "rxa_sync_n" : "rxb_sync_n"));
    if (!checking || scan_shifted) return;

    // SYNC~ stays low for a whole multiframe counted from its fall
    if (sync_fall_cycle[link] >= 0 && cycle - sync_fall_cycle[link] < lmfc)
      fail($sformatf("SYNC~ of link %s was low for %0d cycles, less than a multiframe", link == 0 ? "A" : "B",
                     cycle - sync_fall_cycle[link]));

    phase = (cycle - sysref_base) % lmfc;
    if (phase < 0) phase += lmfc;
    if (lmfc_settling) return;
    if (lmfc_reference < 0) lmfc_reference = phase;
    else if (phase != lmfc_reference)
      fail($sformatf("SYNC~ of link %s rose %0d cycles into the LMFC, earlier rises were at %0d",
                     link == 0 ? "A" : "B", phase, lmfc_reference));
  endfunction

  always @(negedge rxa_sync_n) sync_fall_cycle[0] = cycle;
  always @(negedge rxb_sync_n) sync_fall_cycle[1] = cycle;
  always @(negedge rxa_sync_n) if (checking) begin
    link_events[0]++;
    note("rxa_sync_n falls");
  end
  always @(negedge rxb_sync_n) if (checking) begin
    link_events[1]++;
    note("rxb_sync_n falls");
  end
  always @(posedge rxa_sync_n) sync_rise(0);
  always @(posedge rxb_sync_n) sync_rise(1);

  // SPI master, mode 0, 10 MHz
  bit spi_hold = 0;
  realtime request_edge_time = 0.0;

  task automatic spi_frame(input logic [7:0] first, input logic [7:0] second, input bit read,
                           output logic [7:0] value, input int stop_after = 99, input realtime last_edge = 0.0,
                           input realtime cs_delay = 50.0, input realtime cs_high = 250.0);
    int count = read ? 24 : 16;
    value = 8'h00;
    if (checking && spi_miso !== 1'b0) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    spi_cs_n = 1'b0;
    for (int i = 0; i < count && i < stop_after; i++) begin
      spi_mosi = i < 8 ? first[7 - i] : (i < 16 ? second[15 - i] : 1'b0);
      #50.0;
      if (i == 15 && last_edge > $realtime) #(last_edge - $realtime);
      if (i == 15) while (spi_hold) #10.0;
      spi_sclk = 1'b1;
      if (i == (read ? 7 : 15)) request_edge_time = $realtime;
      if (i >= 16) value[23 - i] = spi_miso;
      #50.0;
      spi_sclk = 1'b0;
    end
    if (cs_delay > 0.0) #(cs_delay);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_high);
  endtask

  task automatic spi_long_frame(input logic [7:0] bytes [6]);
    spi_cs_n = 1'b0;
    for (int i = 0; i < 48; i++) begin
      spi_mosi = bytes[i / 8][7 - i % 8];
      #50.0;
      spi_sclk = 1'b1;
      #50.0;
      spi_sclk = 1'b0;
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #250.0;
  endtask

  task automatic spi_write(input int address, input int data, input realtime last_edge = 0.0);
    logic [7:0] unused;
    spi_frame({1'b0, 7'(address)}, 8'(data), 0, unused, 99, last_edge);
    note($sformatf("SPI write %02h = %02h", address, data));
  endtask

  task automatic spi_read(input int address, output logic [7:0] value);
    spi_frame({1'b1, 7'(address)}, 8'h00, 1, value);
  endtask

  task automatic check_register(input int address, input int expected, input int mask = 8'hFF);
    logic [7:0] value;
    spi_read(address, value);
    if ((^value === 1'bx) || ((value ^ 8'(expected)) & 8'(mask)) != 0)
      fail($sformatf("register %02h reads %02h, expected %02h under mask %02h", address, value, expected, mask));
  endtask

  task automatic read_register(input int address, output int value);
    logic [7:0] raw;
    spi_read(address, raw);
    value = (^raw === 1'bx) ? -1 : int'(raw);
  endtask

  // waits
  task automatic wait_us(input real time_us);
    #(time_us * 1000.0);
  endtask

  task automatic wait_lanes(input int mask, input real limit_us, input string what);
    realtime limit = $realtime + limit_us * 1000.0;
    bit done = 0;
    while (!done && $realtime < limit) begin
      #200.0;
      done = 1;
      for (int l = 0; l < 4; l++) if (mask[l] && !sb_run[l]) done = 0;
    end
    if (!done) fail($sformatf("%s: logical lanes %b not carrying data after %0.1f us", what,
                              {sb_run[3][0], sb_run[2][0], sb_run[1][0], sb_run[0][0]}, limit_us));
  endtask

  task automatic wait_running(input string what);
    wait_lanes(4'hF, 60.0, what);
  endtask

  task automatic wait_link_event(input int link, input int count, input real limit_us, input string what);
    realtime limit = $realtime + limit_us * 1000.0;
    while (link_events[link] < count && $realtime < limit) #100.0;
    if (link_events[link] < count)
      fail($sformatf("%s: SYNC~ of link %s did not fall", what, link == 0 ? "A" : "B"));
  endtask

  // characters received on every logical lane during a stretch of steady traffic
  task automatic steady(input int characters, input string what);
    longint start [4];
    int links [2];
    int restarts = restart_events;
    links[0] = link_events[0];
    links[1] = link_events[1];
    for (int l = 0; l < 4; l++) start[l] = sb_good[l];
    for (int l = 0; l < 4; l++)
      while (sb_run[l] && sb_good[l] < start[l] + characters) #500.0;
    for (int l = 0; l < 4; l++)
      if (sb_good[l] < start[l] + characters) fail($sformatf("%s: logical lane %0d stopped", what, l));
    if (links[0] != link_events[0] || links[1] != link_events[1])
      fail($sformatf("%s: a converter link resynchronized", what));
    if (restarts != restart_events) fail($sformatf("%s: the output link restarted", what));
  endtask

  // transmit pins in reset
  realtime reset_fall_time = 0.0;
  bit reset_pins_reported = 0;
  realtime quiet_since = -1.0;
  realtime longest_quiet = 0.0;

  function automatic void check_reset_pins();
    if (rst_n === 1'b0 && $realtime >= reset_fall_time + 5.0 && !reset_pins_reported
        && (tx_clk_fwd !== 1'b0 || tx_data !== 20'h00000)) begin
      fail($sformatf("tx_clk_fwd %b and tx_data %h while rst_n is low", tx_clk_fwd, tx_data));
      reset_pins_reported = 1;
    end
  endfunction

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    reset_pins_reported = 0;
    #5.0;
    check_reset_pins();
  end

  // the longest time that tx_clk_fwd and tx_data stay low together
  always @(tx_clk_fwd or tx_data) begin
    check_reset_pins();
    if (tx_clk_fwd === 1'b0 && tx_data === 20'h00000) begin
      if (quiet_since < 0.0) quiet_since = $realtime;
    end else begin
      if (quiet_since >= 0.0 && $realtime - quiet_since > longest_quiet) longest_quiet = $realtime - quiet_since;
      quiet_since = -1.0;
    end
  end

  // tx_clk_fwd rises after each rising edge of tx_clk, and tx_data changes after either edge. The bound is
  // under half a period, which tells the two edges apart. Pins cleared by a tx reset may fall at any time.
  localparam real OUTPUT_DELAY_NS = 6.0;

  always @(posedge tx_clk_fwd)
    if (checking && !scan_shifted && $realtime - tx_rise_time > OUTPUT_DELAY_NS)
      fail($sformatf("tx_clk_fwd rose %0.1f ns after the rising edge of tx_clk", $realtime - tx_rise_time));

  always @(tx_data) begin
    realtime clock_edge;
    clock_edge = tx_rise_time > tx_fall_time ? tx_rise_time : tx_fall_time;
    if (checking && !(tx_data === 20'h00000 && tx_clk_fwd === 1'b0) && $realtime - clock_edge > OUTPUT_DELAY_NS)
      fail($sformatf("tx_data changed %0.1f ns after an edge of tx_clk", $realtime - clock_edge));
  end

  // reset and start-up
  longint reset_characters = 0;

  // rst_n falls and spi_cs_n rises at 1 ns, ahead of every clock edge, so that a two-state
  // simulation also sees the edges that reset flops on clocks stopped during reset (spi_sclk)
  initial #1.0 spi_cs_n = 1'b1;

  longint reset_release_cycle = 0;

  // With keep_slots set, rst_n is released in the same dev_clk cycle modulo three as at the last reset, so
  // that the core writes the transmit FIFOs in the same slots as before, and tx_clk is stretched by
  // tx_shift while rst_n is low.
  task automatic pin_reset(input bit keep_slots = 0, input real tx_shift = 0.0);
    bench_pkg::checking = 0;
    receiver_enable = 1'b0;
    if ($realtime < 1.0) #(1.0 - $realtime);
    if (keep_slots) begin
      @(posedge dev_clk);
      while ((cycle - reset_release_cycle) % 3 != 1) @(posedge dev_clk);
    end
    rst_n = 1'b0;
    if (tx_shift > 0.0) stretch_ns[2] = tx_shift;
    repeat (20) @(posedge dev_clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    reset_characters = link_characters[0];
    sysref_base = cycle + 30;
    lmfc_reference = -1;
    repeat (4) @(posedge dev_clk);
    for (int link = 0; link < 2; link++) link_events[link]++;
    sb_restart();
    bench_pkg::checking = 1;
    receiver_enable = 1'b1;
  endtask

  task automatic start(input string what);
    allow_disruption = 1;
    pin_reset();
    wait_running(what);
    allow_disruption = 0;
  endtask

  longint events_before [2];
  int restarts_before;
  int resumes_before [4];
  int stops_before [4];

  function automatic void note_events();
    events_before[0] = link_events[0];
    events_before[1] = link_events[1];
    restarts_before = restart_events;
    for (int l = 0; l < 4; l++) resumes_before[l] = sb_resumes[l];
    for (int l = 0; l < 4; l++) stops_before[l] = sb_stops[l];
  endfunction

  // after a resynchronization decided at an LMFC boundary, data ends with the last character of a
  // multiframe and filler starts with the first
  function automatic void expect_stops_at_boundary(input int mask, input string what);
    for (int l = 0; l < 4; l++) begin
      if (!mask[l]) continue;
      if (sb_stops[l] == stops_before[l])
        fail($sformatf("%s: logical lane %0d never carried filler", what, l));
      else if (sb_stop_position[l] != 0)
        fail($sformatf("%s: logical lane %0d carries filler from position %0d of a multiframe", what, l,
                       sb_stop_position[l]));
    end
  endfunction

  // logical lanes in the mask carry data again after the events noted last
  task automatic wait_resumed(input int mask, input string what);
    realtime limit = $realtime + 60000.0;
    bit done = 0;
    while (!done && $realtime < limit) begin
      #200.0;
      done = 1;
      for (int l = 0; l < 4; l++) if (mask[l] && !(sb_run[l] && sb_resumes[l] > resumes_before[l])) done = 0;
    end
    if (!done) fail($sformatf("%s: logical lanes %b did not resume", what, mask[3:0]));
  endtask

  function automatic void expect_events(input int link_a, input int link_b, input int restarts, input string what);
    if (link_a >= 0 && link_events[0] - events_before[0] != link_a)
      fail($sformatf("%s: link A resynchronized %0d times, expected %0d", what,
                     link_events[0] - events_before[0], link_a));
    if (link_b >= 0 && link_events[1] - events_before[1] != link_b)
      fail($sformatf("%s: link B resynchronized %0d times, expected %0d", what,
                     link_events[1] - events_before[1], link_b));
    if (restarts >= 0 && restart_events - restarts_before != restarts)
      fail($sformatf("%s: output link restarted %0d times, expected %0d", what,
                     restart_events - restarts_before, restarts));
  endfunction

  // time of the next LMFC boundary at least lead_ns away, from the last rise of SYNC~ of link A
  function automatic realtime boundary_after(input real lead_ns);
    longint lmfc = 3 * model_frames;
    longint next = sync_rise_cycle[0];
    while ((next - cycle) * period_ns < lead_ns) next += lmfc;
    return $realtime + (next - cycle) * period_ns;
  endfunction

  // workload
  task automatic test_workload();
    longint start_count [4];
    longint end_count [4];
    realtime start_time;
    realtime end_time;
    longint seen;
    real ppm;

    start("workload start");
    note_events();
    check_register(STATUS, 8'h7F);
    check_register(IRQ_STATUS, 8'h00);
    steady(200, "workload warm-up");

    seen = sb_good[0];
    while (sb_good[0] == seen) @(posedge tx_clk_fwd or negedge tx_clk_fwd);
    #2.0;
    start_time = $realtime;
    for (int l = 0; l < 4; l++) start_count[l] = sb_good[l];

    for (int i = 0; i < 12; i++) begin
      check_register(STATUS, 8'h7F);
      check_register(IRQ_STATUS, 8'h00);
      check_register(LANE_FAIL, 8'h00);
      check_register(ACTIVE_MAP_A, 8'h04);
    end

    seen = sb_good[0];
    while (sb_good[0] == seen) @(posedge tx_clk_fwd or negedge tx_clk_fwd);
    #2.0;
    end_time = $realtime;
    for (int l = 0; l < 4; l++) end_count[l] = sb_good[l];

    ppm = 0.0;
    for (int l = 0; l < 4; l++) ppm += real'(end_count[l] - start_count[l]);
    ppm = ppm / 4.0 / ((end_time - start_time) / period_ns) * 3.0e6;
    $display("FIGURE lane_rate_ppm %0d", $rtoi(ppm));
    if (ppm < 999000.0) fail($sformatf("lane rate %0.0f ppm is below line rate", ppm));
    expect_events(0, 0, 0, "workload");
  endtask

  // A restart sends K28.5 for two multiframes once the FIFOs have refilled to half depth, and the ILAS
  // at the next boundary. The allowance covers the soft reset pulse, the refill, the synchronizers
  // and any stall of a clock.
  function automatic void expect_ilas_within(input realtime since, input real allowance_ns, input string what);
    real limit = 3.0 * 3.0 * model_frames * period_ns + allowance_ns;
    if (ilas_start_time < since || ilas_start_time - since > limit)
      fail($sformatf("%s: the ILAS started %0.1f ns after the restart, more than %0.1f ns", what,
                     ilas_start_time - since, limit));
  endfunction

  // workload at other phases of the receive and transmit clocks
  task automatic test_workload_skew();
    real phases [5][3] = '{'{0.0, 0.0, 0.0}, '{3.1, 11.9, 7.3}, '{17.9, 5.3, 13.7},
                          '{9.7, 15.1, 3.9}, '{14.3, 1.7, 18.1}};
    for (int p = 0; p < 5; p++) begin
      if (p > 0) begin
        bench_pkg::checking = 0;
        allow_disruption = 1;
        receiver_enable = 1'b0;
        #40.0;
        rst_n = 1'b0;
        for (int c = 0; c < 3; c++) stretch_ns[c] = phases[p][c];
        #60.0;
      end
      start($sformatf("phase %0d start", p));
      note_events();
      steady(250, $sformatf("phase %0d", p));
      check_register(IRQ_STATUS, 8'h00);
      expect_events(0, 0, 0, $sformatf("phase %0d", p));
    end

    for (int r = 0; r < 3; r++) begin
      realtime written;
      note_events();
      allow_disruption = 1;
      spi_write(CONTROL, 8'h08);
      written = $realtime;
      wait_us(5.0);
      wait_resumed(4'hF, $sformatf("tx restart %0d", r));
      expect_ilas_within(written, 500.0, $sformatf("tx restart %0d", r));
      allow_disruption = 0;
      note_events();
      steady(250, $sformatf("tx restart %0d", r));
      check_register(IRQ_STATUS, 8'h00);
      expect_events(0, 0, 0, $sformatf("tx restart %0d", r));
    end
  endtask

  // each reset alone in mid-traffic
  task automatic register_access_after(input int value);
    spi_write(IRQ_ENABLE, value);
    check_register(IRQ_ENABLE, value);
    spi_write(IRQ_ENABLE, 8'h00);
    check_register(IRQ_ENABLE, 8'h00);
  endtask

  task automatic test_reset_core();
    start("start");
    steady(100, "before core reset");
    spi_write(THRESHOLD, 8'h12);
    note_events();
    allow_disruption = 1;
    spi_write(CONTROL, 8'h01);
    register_access_after(8'hA5);
    check_register(THRESHOLD, 8'h12);
    check_register(CONTROL, 8'h00);
    wait_resumed(4'hF, "after core reset");
    allow_disruption = 0;
    expect_events(1, 1, 1, "core reset");
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    check_register(STATUS, 8'h7F);
    note_events();
    steady(200, "after core reset");
    spi_write(THRESHOLD, 8'h10);
    check_register(THRESHOLD, 8'h10);
  endtask

  // THRESHOLD and WINDOW change in mid-traffic, and each link takes them at its own reset. Until then ten
  // errors in a row stay within the old threshold of 16 on every lane.
  task automatic test_reset_rx();
    start("start");
    spi_write(THRESHOLD, 8'h04);
    spi_write(WINDOW, 8'h00);
    note_events();
    inject_disparity = '{10, 10, 10, 10, 10, 10};
    wait_us(2.0);
    check_register(LANE_FAIL, 8'h00);
    expect_events(0, 0, 0, "ten errors after THRESHOLD and WINDOW were written");

    for (int link = 0; link < 2; link++) begin
      string name = link == 0 ? "rxa reset" : "rxb reset";
      int spare = 3 * link + 2;
      steady(100, {"before ", name});
      note_events();
      spi_write(CONTROL, link == 0 ? 8'h02 : 8'h04);
      register_access_after(link == 0 ? 8'h3C : 8'hC3);
      wait_resumed(link == 0 ? 4'h3 : 4'hC, name);
      expect_events(link == 0 ? 1 : 0, link == 0 ? 0 : 1, 0, name);
      check_register(IRQ_STATUS, 8'h00, 8'hE0);
      check_register(STATUS, 8'h7F);
      note_events();
      steady(150, {"after ", name});
      expect_events(0, 0, 0, {"after ", name});

      // new threshold of 4 on the spare of the link just reset, the old one still on link B after the rxa reset
      inject_disparity[spare] = 10;
      if (link == 0) inject_disparity[5] = 10;
      wait_us(2.0);
      check_register(LANE_FAIL, link == 0 ? 8'h04 : 8'h24);

      // new window of 64 characters, all of them errors
      inject_disparity[spare] = 400;
      wait_us(4.0);
      read_counts(spare, 64, 0);
      inject_disparity[spare] = 0;
      expect_events(0, 0, 0, {"errors on the spare after ", name});
    end
  endtask

  task automatic test_reset_tx();
    realtime written;
    start("start");
    steady(100, "before tx reset");
    note_events();
    allow_disruption = 1;
    longest_quiet = 0.0;
    spi_write(CONTROL, 8'h08);
    written = $realtime;
    register_access_after(8'h5A);
    if (longest_quiet < 100.0)
      fail($sformatf("tx reset: tx_clk_fwd and tx_data were low together for %0.1f ns at most", longest_quiet));
    wait_resumed(4'hF, "after tx reset");
    expect_ilas_within(written, 500.0, "tx reset");
    allow_disruption = 0;
    expect_events(0, 0, 1, "tx reset");
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    check_register(STATUS, 8'h7F);
    note_events();
    steady(200, "after tx reset");

    // a transmit clock that stops during the tx reset keeps the domain in reset, and the FIFOs must
    // take no entry until it is out of reset
    note_events();
    allow_disruption = 1;
    fork
      spi_write(CONTROL, 8'h08);
      begin
        #1560.0;
        stretch_ns[2] = 1000.0;
      end
    join
    wait_resumed(4'hF, "after tx reset with a stopped transmit clock");
    allow_disruption = 0;
    expect_events(0, 0, 1, "tx reset with a stopped transmit clock");
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    note_events();
    steady(200, "after tx reset with a stopped transmit clock");
  endtask

  // Each lane marked early starts its four K28.5 one nibble ahead of the first nibble that its link takes
  // after rst_n, so it must not reach code group sync. The other lanes start at that nibble, or some cycles
  // of idle bits later, and must.
  task automatic reset_probe(input int early_mask, input bit rise_a, input bit rise_b, input int delay = 0);
    longint released;
    bit rose_a;
    bit rose_b;
    bench_pkg::checking = 0;
    allow_disruption = 1;
    receiver_enable = 1'b0;
    rst_n = 1'b0;
    repeat (20) @(posedge dev_clk);
    @(negedge rxa_clk);
    #5.0;
    for (int lane = 0; lane < 6; lane++) probe_early[lane] = early_mask[lane];
    probe_delay = delay;
    probe_time = $realtime;
    probe_active = 1;
    rst_n = 1'b1;
    released = cycle;
    sysref_base = cycle + 30;
    wait_us(4.0);
    rose_a = sync_rise_cycle[0] > released;
    rose_b = sync_rise_cycle[1] > released;
    if (rose_a != rise_a || rose_b != rise_b)
      fail($sformatf("commas early on lanes %06b after rst_n: rxa_sync_n %s and rxb_sync_n %s, expected %s and %s",
                     early_mask, rose_a ? "rose" : "stayed low", rose_b ? "rose" : "stayed low",
                     rise_a ? "a rise" : "none", rise_b ? "a rise" : "none"));
    probe_active = 0;
  endtask

  task automatic test_reset_spi_pin();
    logic [7:0] unused;

    // the first nibble that each lane takes after rst_n
    reset_probe(6'b000001, 0, 1);
    reset_probe(6'b001000, 1, 0);
    reset_probe(6'b010010, 0, 0);
    reset_probe(6'b000000, 1, 1);
    reset_probe(6'b000000, 1, 1, 12);
    start("start");
    steady(50, "before aborted frames");
    note_events();
    spi_write(IRQ_ENABLE, 8'h21);
    spi_frame({1'b0, 7'(IRQ_ENABLE)}, 8'hFF, 0, unused, 12);
    check_register(IRQ_ENABLE, 8'h21);
    spi_frame({1'b0, 7'(IRQ_ENABLE)}, 8'hEE, 0, unused, 15);
    spi_write(IRQ_ENABLE, 8'h42);
    check_register(IRQ_ENABLE, 8'h42);
    spi_frame({1'b1, 7'(IRQ_ENABLE)}, 8'h00, 1, unused, 19);
    check_register(IRQ_ENABLE, 8'h42);
    spi_frame({1'b0, 7'(THRESHOLD)}, 8'h00, 0, unused, 3);
    check_register(THRESHOLD, 8'h10);

    // bits after the 16th of a write frame are ignored, here a second write in bytes 4 and 5
    spi_long_frame('{{1'b0, 7'(IRQ_ENABLE)}, 8'h24, 8'h00, 8'h00, {1'b0, 7'(IRQ_ENABLE)}, 8'h99});
    check_register(IRQ_ENABLE, 8'h24);
    spi_write(IRQ_ENABLE, 8'h00);
    expect_events(0, 0, 0, "aborted frames");
    steady(100, "after aborted frames");

    // rst_n in mid-traffic, with SPI frames at once after it
    spi_write(IRQ_ENABLE, 8'h66);
    spi_write(DID_B, 8'h5C);
    bench_pkg::checking = 0;
    allow_disruption = 1;
    receiver_enable = 1'b0;
    #37.0;
    rst_n = 1'b0;
    repeat (6) @(posedge dev_clk);
    rst_n = 1'b1;
    sysref_base = cycle + 30;
    lmfc_reference = -1;
    for (int link = 0; link < 2; link++) link_events[link]++;
    sb_restart();
    bench_pkg::checking = 1;
    receiver_enable = 1'b1;
    spi_write(IRQ_ENABLE, 8'h81);
    check_register(IRQ_ENABLE, 8'h81);
    check_register(ID, 8'h5A);
    check_register(DID_B, 8'h0B);
    spi_write(IRQ_ENABLE, 8'h00);
    wait_running("after rst_n");
    allow_disruption = 0;
    check_register(STATUS, 8'h7F);
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    note_events();
    steady(150, "after rst_n");
  endtask

  // earliest legal access after each reset
  // The frame before it raises spi_cs_n with the last falling edge of spi_sclk and keeps it high for the
  // 200 ns minimum, so that a read's request follows that frame's request by 1000 ns and a write's by 1800 ns.
  task automatic earliest_access(input string what, input bit read, input int address, input int data,
                                 input realtime reference, input real lead_ns);
    logic [7:0] value;
    spi_frame({read, 7'(address)}, 8'(data), read, value);
    if (request_edge_time - reference > lead_ns + 0.01 || request_edge_time - reference < lead_ns - 0.01)
      fail($sformatf("%s: the request came %0.1f ns after the reset's, not %0.1f ns", what,
                     request_edge_time - reference, lead_ns));
    if (read) begin
      if ((^value === 1'bx) || value != 8'(data))
        fail($sformatf("%s: earliest read of register %02h gave %02h, expected %02h", what, address, value, data));
    end else begin
      check_register(address, data);
    end
  endtask

  task automatic soft_reset_access(input string what, input int control, input bit read, input int address,
                                   input int data);
    logic [7:0] unused;
    spi_frame({1'b0, 7'(CONTROL)}, 8'(control), 0, unused, 99, 0.0, 0.0, 200.0);
    note($sformatf("SPI write %02h = %02h", CONTROL, control));
    earliest_access(what, read, address, data, request_edge_time, read ? 1000.0 : 1800.0);
  endtask

  // rst_n rises between two dev_clk edges, and the first frame starts at once
  task automatic pin_reset_access(input bit read, input int address, input int data);
    realtime released;
    bench_pkg::checking = 0;
    receiver_enable = 1'b0;
    @(negedge dev_clk);
    rst_n = 1'b0;
    repeat (6) @(negedge dev_clk);
    rst_n = 1'b1;
    released = $realtime;
    sysref_base = cycle + 30;
    lmfc_reference = -1;
    for (int link = 0; link < 2; link++) link_events[link]++;
    sb_restart();
    bench_pkg::checking = 1;
    receiver_enable = 1'b1;
    earliest_access(read ? "rst_n, read" : "rst_n, write", read, address, data, released, read ? 750.0 : 1550.0);
  endtask

  task automatic test_reset_access();
    string names [4] = '{"core", "rxa", "rxb", "tx"};
    int controls [4] = '{8'h01, 8'h02, 8'h04, 8'h08};
    int patterns [4] = '{8'hA5, 8'h3C, 8'hC3, 8'h5A};
    start("start");
    steady(100, "before the resets");
    spi_write(THRESHOLD, 8'h12);
    allow_disruption = 1;

    // the LMFC runs free after each core reset until SYSREF realigns it, which may resynchronize the
    // links once more
    lmfc_settling = 1;
    for (int r = 0; r < 4; r++) begin
      soft_reset_access({names[r], " reset, read"}, controls[r], 1, THRESHOLD, 8'h12);
      soft_reset_access({names[r], " reset, write"}, controls[r], 0, IRQ_ENABLE, patterns[r]);
    end
    soft_reset_access("all soft resets, read", 8'h0F, 1, THRESHOLD, 8'h12);
    spi_write(IRQ_ENABLE, 8'h00);
    pin_reset_access(1, THRESHOLD, 8'h10);
    pin_reset_access(0, IRQ_ENABLE, 8'h81);
    spi_write(IRQ_ENABLE, 8'h00);
    wait_running("after the resets");
    lmfc_reference = -1;
    lmfc_settling = 0;
    allow_disruption = 0;
    check_register(STATUS, 8'h7F);
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    note_events();
    steady(150, "after the resets");
  endtask

  // failover
  bit lane_failed [6] = '{0, 0, 0, 0, 0, 0};

  function automatic void predict_failure(input int lane);
    bit failed [3];
    remap_t remap;
    int link = lane / 3;
    lane_failed[lane] = 1;
    for (int i = 0; i < 3; i++) failed[i] = lane_failed[link * 3 + i];
    remap = remap_choice(model_map[link], failed);
    model_map[link] = remap.map_value;
  endfunction

  task automatic software_map(input int link, input int value);
    int previous_events = link_events[link];
    spi_write(link == 0 ? MAP_A : MAP_B, value);
    model_map[link] = value;
    for (int slot = 0; slot < 2; slot++) lane_failed[link * 3 + map_source(value, slot)] = 0;
    wait_link_event(link, previous_events + 1, 10.0, "map write");
  endtask

  // SYNC~ of link A falls again one multiframe after it rose, while the converter, which sees SYNC~
  // late, is about to start its ILAS. The ILAS start that reaches the lanes after the fall must
  // not be taken.
  task automatic aborted_ilas();
    longint rise_cycle;
    note_events();
    allow_disruption = 1;
    conv_tail[0] = 20;
    conv_phase_on_rise[0] = 16;
    spi_hold = 1;
    fork
      spi_write(MAP_A, 8'h04);
      begin
        #1000.0;
        conv_hold_cgs[0] = 40;
        @(posedge rxa_sync_n);
        rise_cycle = cycle;
        #(model_frames * period_ns);
        spi_hold = 0;
      end
    join
    wait_link_event(0, events_before[0] + 2, 10.0, "map write after the rise");
    if (sync_fall_cycle[0] - rise_cycle != 3 * model_frames)
      fail($sformatf("aborted ILAS: SYNC~ of link A fell %0d cycles after it rose, not one multiframe",
                     sync_fall_cycle[0] - rise_cycle));
    wait_resumed(4'h3, "after the aborted ILAS");
    allow_disruption = 0;
    conv_tail[0] = 0;
    expect_events(2, 0, 0, "aborted ILAS");
    check_register(ILAS_STATUS, 8'h00);
    check_register(IRQ_STATUS, 8'h00);
    check_register(ACTIVE_MAP_A, 8'h04);
    note_events();
    steady(100, "after the aborted ILAS");
  endtask

  task automatic test_failover();
    start("start");
    steady(100, "before failover");
    aborted_ilas();

    // link A: A0 fails, logical lane 0 moves to A2
    note_events();
    inject_disparity[0] = 34;
    predict_failure(0);
    wait_link_event(0, events_before[0] + 1, 20.0, "A0 failure");
    wait_resumed(4'h1, "after A0 failover");
    expect_events(1, 0, 0, "A0 failover");
    expect_stops_at_boundary(4'h3, "A0 failover");
    check_register(ACTIVE_MAP_A, 8'h06);
    check_register(ACTIVE_MAP_B, 8'h04);
    check_register(LANE_FAIL, 8'h01);
    check_register(IRQ_STATUS, 8'h01);
    spi_write(LANE_FAIL, 8'h01);
    spi_write(IRQ_STATUS, 8'h01);
    check_register(LANE_FAIL, 8'h00);
    check_register(IRQ_STATUS, 8'h00);
    steady(100, "after A0 failover");

    // the spare A2 fails in its turn: the map stays, and the link resynchronizes once
    note_events();
    inject_disparity[2] = 34;
    predict_failure(2);
    wait_link_event(0, events_before[0] + 1, 20.0, "A2 failure");
    wait_resumed(4'h3, "after A2 failure");
    wait_us(8.0);
    expect_events(1, 0, 0, "A2 failure with A0 failed");
    expect_stops_at_boundary(4'h3, "A2 failure");
    check_register(ACTIVE_MAP_A, 8'h06);
    check_register(LANE_FAIL, 8'h04);
    check_register(IRQ_STATUS, 8'h04);
    steady(100, "after A2 failure");
    expect_events(1, 0, 0, "after A2 failure");
    spi_write(LANE_FAIL, 8'h04);
    spi_write(IRQ_STATUS, 8'h04);

    // a map that names A2 clears its failure, and A0 and A1 are taken back
    note_events();
    software_map(0, 8'h08);
    wait_resumed(4'h3, "after naming A2");
    expect_stops_at_boundary(4'h3, "map write naming A2");
    note_events();
    software_map(0, 8'h04);
    wait_resumed(4'h3, "after map A restore");
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(IRQ_STATUS, 8'h00);

    // B2 named by software: B0 is unused, so its upsets are ignored, and a failure finds no spare
    note_events();
    software_map(1, 8'h09);
    wait_resumed(4'hC, "after map B names B2");
    note_events();
    slip[3] = 1;
    wait_us(6.0);
    expect_events(0, 0, 0, "slip of the unused lane B0");
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    inject_disparity[4] = 34;
    predict_failure(4);
    wait_link_event(1, events_before[1] + 1, 20.0, "B1 failure with B2 named");
    wait_resumed(4'hC, "after B1 failure with B2 named");
    wait_us(6.0);
    expect_events(0, 1, 0, "B1 failure with B2 named");
    check_register(ACTIVE_MAP_B, 8'h09);
    check_register(LANE_FAIL, 8'h10);
    check_register(IRQ_STATUS, 8'h04);
    spi_write(LANE_FAIL, 8'h10);
    spi_write(IRQ_STATUS, 8'h04);
    note_events();
    software_map(1, 8'h04);
    wait_resumed(4'hC, "after map B restore");
    check_register(ACTIVE_MAP_B, 8'h04);

    // link B: B1 fails, logical lane 3 moves to B2
    note_events();
    inject_disparity[4] = 34;
    predict_failure(4);
    wait_link_event(1, events_before[1] + 1, 20.0, "B1 failure");
    wait_resumed(4'h8, "after B1 failover");
    expect_events(0, 1, 0, "B1 failover");
    expect_stops_at_boundary(4'hC, "B1 failover");
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(ACTIVE_MAP_B, 8'h08);
    check_register(LANE_FAIL, 8'h10);
    check_register(IRQ_STATUS, 8'h02);
    spi_write(LANE_FAIL, 8'h10);
    spi_write(IRQ_STATUS, 8'h02);

    // two lanes of link A fail in one multiframe
    note_events();
    software_map(0, 8'h04);
    wait_link_event(0, events_before[0] + 1, 10.0, "map write");
    wait_resumed(4'h3, "after map write");
    check_register(ACTIVE_MAP_A, 8'h04);
    note_events();
    inject_disparity[0] = 34;
    inject_disparity[1] = 34;
    predict_failure(0);
    predict_failure(1);
    wait_link_event(0, events_before[0] + 1, 20.0, "A0 and A1 failure");
    wait_us(12.0);
    expect_events(-1, 0, 0, "A0 and A1 failure");
    check_register(ACTIVE_MAP_A, 8'h06);
    check_register(LANE_FAIL, 8'h03, 8'h3F);
    check_register(IRQ_STATUS, 8'h05, 8'h07);
    note_events();
    software_map(0, 8'h04);
    wait_link_event(0, events_before[0] + 1, 10.0, "map write after double failure");
    wait_resumed(4'h3, "after map write");
    spi_write(LANE_FAIL, 8'h03);
    spi_write(IRQ_STATUS, 8'h07);
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(IRQ_STATUS, 8'h00, 8'h07);
    expect_events(-1, 0, 0, "map write after double failure");

    // K = 17, then a single-link restart on link B while link A runs
    note_events();
    software_map(1, 8'h04);
    wait_resumed(4'hC, "after map B write");
    check_register(IRQ_STATUS, 8'h00, 8'h20);
    spi_write(K_CONFIG, 8'h10);
    check_register(K_CONFIG, 8'h10, 8'h1F);
    steady(100, "K_CONFIG written, every domain still at K = 32");
    // K is taken only in the core reset, so the copies that keep it still agree and report no upset
    check_register(IRQ_STATUS, 8'h00, 8'h20);
    allow_disruption = 1;
    note_events();

    // the LMFC runs free after the core reset until SYSREF realigns it, which may resynchronize the
    // links once more
    lmfc_settling = 1;
    spi_write(CONTROL, 8'h0F);
    model_frames = 17;
    conv_frames = '{17, 17};
    wait_us(2.0);
    wait_resumed(4'hF, "K = 17");
    lmfc_reference = -1;
    lmfc_settling = 0;
    allow_disruption = 0;
    steady(100, "K = 17");
    note_events();
    inject_disparity[3] = 34;
    predict_failure(3);
    wait_link_event(1, events_before[1] + 1, 20.0, "B0 failure at K = 17");
    wait_resumed(4'h4, "after B0 failover");
    expect_events(0, 1, 0, "B0 failover at K = 17");
    check_register(ACTIVE_MAP_B, 8'h06);
    check_register(IRQ_STATUS, 8'h02, 8'h07);
    steady(100, "after B0 failover");
  endtask

  // transmit-lane fault
  task automatic expect_boundary_count(input int count, input string what);
    if (boundary_restarts - boundary_restarts_before != count)
      fail($sformatf("%s: the output link stopped at %0d multiframe starts, expected %0d", what,
                     boundary_restarts - boundary_restarts_before, count));
    boundary_restarts_before = boundary_restarts;
  endtask

  int boundary_restarts_before = 0;

  task automatic test_tx_fault();
    int starts;
    start("start");
    steady(100, "before the transmit fault");

    // a short SYNC~ pulse is an error report, and five cycles restart
    note_events();
    force_sync_low = 3;
    wait_us(4.0);
    expect_events(0, 0, 0, "short tx_sync_n pulse");
    steady(50, "after the short pulse");
    note_events();
    force_sync_low = 4;
    wait_us(4.0);
    expect_events(0, 0, 0, "tx_sync_n low for four cycles");
    note_events();
    force_sync_low = 5;
    wait_us(4.0);
    wait_resumed(4'hF, "after tx_sync_n low for five cycles");
    expect_events(0, 0, 1, "tx_sync_n low for five cycles");

    // a long SYNC~ low in the ILAS restarts it
    note_events();
    starts = ilas_starts;
    output_in_ilas = 0;
    force_sync_low = 8;
    for (int i = 0; i < 400 && !output_in_ilas; i++) #100.0;
    #400.0;
    force_sync_low = 8;
    wait_resumed(4'hF, "after tx_sync_n low in the ILAS");
    expect_events(0, 0, 1, "tx_sync_n low in the ILAS");
    if (ilas_starts - starts != 2)
      fail($sformatf("tx_sync_n low in the ILAS: %0d ILAS starts, expected 2", ilas_starts - starts));
    note_events();
    steady(50, "after tx_sync_n low in the ILAS");

    note_events();
    expect_boundary_restart = 1;
    spi_write(TX_FAULT, 8'h02);
    model_tx_fault = 2;
    for (int i = 0; i < 400 && !output_in_ilas; i++) #100.0;
    expect_boundary_restart = 0;
    expect_boundary_count(1, "T1 fault");
    #800.0;
    force_sync_low = 3;
    wait_resumed(4'hF, "T1 fault");
    expect_events(0, 0, 1, "T1 fault with a short tx_sync_n pulse in its ILAS");
    check_register(ACTIVE_TX_MAP, 8'h21);
    check_register(IRQ_STATUS, 8'h00, 8'h04);
    note_events();
    steady(150, "T1 fault");

    note_events();
    expect_boundary_restart = 1;
    spi_write(TX_FAULT, 8'h0A);
    model_tx_fault = 10;
    wait_us(4.0);
    expect_boundary_restart = 0;
    expect_boundary_count(1, "T1 and T3 fault");
    wait_resumed(4'h7, "T1 and T3 fault");
    expect_events(0, 0, 1, "T1 and T3 fault");
    check_register(ACTIVE_TX_MAP, 8'hA1);
    check_register(IRQ_STATUS, 8'h04, 8'h04);
    spi_write(IRQ_STATUS, 8'h04);

    note_events();
    expect_boundary_restart = 1;
    spi_write(TX_FAULT, 8'h00);
    model_tx_fault = 0;
    wait_us(4.0);
    expect_boundary_restart = 0;
    expect_boundary_count(1, "fault cleared");
    wait_resumed(4'hF, "fault cleared");
    expect_events(0, 0, 1, "fault cleared");
    check_register(ACTIVE_TX_MAP, 8'h04);
    check_register(IRQ_STATUS, 8'h00, 8'h04);

    // a long SYNC~ low restarts the output link
    note_events();
    force_sync_low = 8;
    wait_us(4.0);
    wait_resumed(4'hF, "after the long pulse");
    expect_events(0, 0, 1, "long tx_sync_n pulse");
    note_events();
    steady(150, "after the long pulse");

    // TX_DID is taken by a tx reset
    spi_write(TX_DID, 8'h3C);
    note_events();
    allow_disruption = 1;
    spi_write(CONTROL, 8'h08);
    model_tx_did = 8'h3C;
    wait_resumed(4'hF, "TX_DID change");
    allow_disruption = 0;
    expect_events(0, 0, 1, "TX_DID change");

    // a stalled transmit clock runs the FIFOs out of their window
    note_events();
    allow_disruption = 1;
    stretch_ns[2] = 400.0;
    wait_us(3.0);
    wait_resumed(4'hF, "transmit FIFO error");
    allow_disruption = 0;
    expect_events(0, 0, 1, "transmit FIFO error");
    check_register(IRQ_STATUS, 8'h80, 8'h80);
    spi_write(IRQ_STATUS, 8'h80);
    check_register(IRQ_STATUS, 8'h00, 8'h80);

    // A stall of six tx_clk periods, one LMFC boundary and zero to four periods after a tx reset, fills the
    // FIFOs to 15 entries without a refused write, so nothing restarts. The tx reset brings back the fill
    // of a start.
    for (int offset = 0; offset < 5; offset++) begin
      note_events();
      allow_disruption = 1;
      spi_write(CONTROL, 8'h08);
      wait_resumed(4'hF, $sformatf("tx reset ahead of stall %0d", offset));
      allow_disruption = 0;
      spi_write(IRQ_STATUS, 8'h80);
      note_events();
      while ((cycle - sysref_base) % (3 * model_frames) != 0) @(posedge dev_clk);
      repeat (offset + 1) @(negedge tx_clk);
      stretch_ns[2] = 120.0;
      wait_us(2.0);
      expect_events(0, 0, 0, $sformatf("tx_clk stall of 120 ns at offset %0d", offset));
      check_register(IRQ_STATUS, 8'h00, 8'h80);
    end
    note_events();
    allow_disruption = 1;
    spi_write(CONTROL, 8'h08);
    wait_resumed(4'hF, "tx reset after the stalls");
    allow_disruption = 0;

    // a stalled device clock runs the FIFOs empty
    note_events();
    allow_disruption = 1;
    dev_stretch_ns = 400.0;
    wait_us(3.0);
    wait_resumed(4'hF, "transmit FIFOs empty");
    // The stall ends before the FIFOs refill, so the allowance is the refill and the synchronizers of a
    // restart. A FIFO that reads past its last entry drains through its whole span first and starts the
    // ILAS a multiframe late.
    expect_ilas_within(restart_time, 600.0, "transmit FIFOs empty");
    allow_disruption = 0;
    expect_events(-1, -1, 1, "transmit FIFOs empty");
    check_register(IRQ_STATUS, 8'h80, 8'h80);
    spi_write(IRQ_STATUS, 8'hFF);
    note_events();
    steady(150, "after the FIFOs ran empty");

    // a transmit fault during a receive failover
    note_events();
    inject_disparity[0] = 34;
    predict_failure(0);
    expect_boundary_restart = 1;
    spi_write(TX_FAULT, 8'h01);
    model_tx_fault = 1;
    wait_link_event(0, events_before[0] + 1, 20.0, "A0 failure with a transmit fault");
    wait_us(2.0);
    expect_boundary_restart = 0;
    expect_boundary_count(1, "transmit fault during failover");
    wait_resumed(4'hF, "transmit fault during failover");
    expect_events(1, 0, 1, "transmit fault during failover");
    check_register(ACTIVE_MAP_A, 8'h06);
    check_register(ACTIVE_TX_MAP, 8'h10);
    note_events();
    steady(100, "after the transmit fault during failover");
  endtask


  // link monitor
  task automatic read_counts(input int lane, input int disparity_expected, input int nit_expected);
    int value = 0;
    spi_write(COUNT_SELECT, lane);
    for (int i = 0; i < 6 && value != (8'h80 | lane); i++) read_register(COUNT_SELECT, value);
    if (value != (8'h80 | lane)) fail($sformatf("COUNT_SELECT reads %02h for lane %0d", value, lane));
    check_register(DISP_COUNT, disparity_expected);
    check_register(NIT_COUNT, nit_expected);
  endtask

  // one window of a lane's monitor model with a burst of errors, and the lane's expected LANE_FAIL bit
  link_monitor_model monitor [6];

  function automatic int model_window(input int lane, input int disparity, input int nit);
    for (int i = 0; i < monitor[lane].window_length; i++)
      monitor[lane].add_character(i < disparity, i < nit);
    return monitor[lane].failed ? 1 << lane : 0;
  endfunction

  // One /A/ in the middle of a data multiframe of a lane of the map, sent where the octet before repeats. It
  // ends the lane's multiframe off the LMFC boundary, so IRQ_STATUS[5] is set and that link alone
  // resynchronizes and resumes, with no lane failure.
  task automatic monitor_misplaced_align(input int lane, input int lane_fail);
    int link = lane / 3;
    string what = $sformatf("misplaced /A/ on lane %s%0d", link == 0 ? "A" : "B", lane % 3);
    note_events();
    allow_disruption = 1;
    inject_misplaced_align[lane] = 1;
    wait_link_event(link, events_before[link] + 1, 10.0, what);
    if (inject_misplaced_align[lane] != 0) begin
      fail($sformatf("%s: the /A/ was not sent", what));
      inject_misplaced_align[lane] = 0;
    end
    wait_resumed(link == 0 ? 4'h3 : 4'hC, {"after the ", what});
    allow_disruption = 0;
    expect_events(link == 0 ? 1 : 0, link == 1 ? 1 : 0, 0, what);
    check_register(IRQ_STATUS, 8'h20);
    spi_write(IRQ_STATUS, 8'h20);
    check_register(LANE_FAIL, lane_fail);
    steady(50, {"after the ", what});
  endtask

  task automatic test_monitor();
    longint origin;
    longint window = 1024;
    longint start_characters;
    int lane_fail = 0;
    int map_lanes [4] = '{0, 2, 3, 5};
    for (int lane = 0; lane < 6; lane++) monitor[lane] = new(8'h0F, 8'h10);
    start("start");
    origin = reset_characters + 8;

    // K23.7, K27.7, K29.7 and K30.7 in the data phase are valid characters, passed on as data octets. Twenty
    // of each on every lane, all in window 0, would fail the lane if one kind were counted as an error.
    note_events();
    inject_control = '{80, 80, 80, 80, 80, 80};
    while (inject_control.sum() > 0 && link_characters[0] < origin + window - 200) #200.0;
    if (inject_control.sum() > 0) fail("the control characters were not all sent ahead of window 1");
    check_register(LANE_FAIL, 8'h00);
    expect_events(0, 0, 0, "K23.7, K27.7, K29.7 and K30.7");

    // window 1: A0 and B0 at the threshold, and twelve not-in-table errors on A0, which set bit 3 of its count
    while (link_characters[0] < origin + window + 400) #100.0;
    note_events();
    inject_disparity[0] = 16;
    inject_nit[0] = 12;
    inject_nit[3] = 16;
    lane_fail |= model_window(0, 16, 12);
    lane_fail |= model_window(3, 0, 16);

    // window 2: their counts, then A1 and B1 one above the threshold
    while (link_characters[0] < origin + 2 * window + 60) #100.0;
    read_counts(0, monitor[0].last_disparity, monitor[0].last_nit);
    read_counts(3, monitor[3].last_disparity, monitor[3].last_nit);
    check_register(LANE_FAIL, lane_fail);
    check_register(IRQ_STATUS, 8'h00, 8'h07);
    expect_events(0, 0, 0, "errors at the threshold");
    inject_disparity[1] = 17;
    inject_nit[4] = 17;
    lane_fail |= model_window(1, 17, 0);
    lane_fail |= model_window(4, 0, 17);
    predict_failure(1);
    predict_failure(4);
    wait_link_event(0, events_before[0] + 1, 12.0, "A1 failure");
    wait_link_event(1, events_before[1] + 1, 12.0, "B1 failure");
    expect_events(1, 1, 0, "errors above the threshold");
    wait_resumed(4'hA, "after monitor failures");
    check_register(LANE_FAIL, lane_fail);
    check_register(ACTIVE_MAP_A, 8'h08);
    check_register(ACTIVE_MAP_B, 8'h08);
    check_register(IRQ_STATUS, 8'h03, 8'h07);
    read_counts(2, 0, 0);
    steady(50, "after monitor failures");
    spi_write(IRQ_STATUS, 8'hFF);

    // a lane that slips by one character leaves its multiframe start off the LMFC boundary
    note_events();
    allow_disruption = 1;
    slip[0] = 1;
    wait_link_event(0, events_before[0] + 1, 10.0, "A0 slip");
    wait_resumed(4'h3, "after A0 slip");
    allow_disruption = 0;
    expect_events(1, 0, 0, "A0 slip");
    check_register(IRQ_STATUS, 8'h20, 8'hE0);
    spi_write(IRQ_STATUS, 8'h20);

    // a stalled receive clock runs the link B buffers empty
    note_events();
    allow_disruption = 1;
    stretch_ns[1] = 500.0;
    wait_link_event(1, events_before[1] + 1, 10.0, "rxb_clk stall");
    wait_resumed(4'hC, "after rxb_clk stall");
    allow_disruption = 0;
    expect_events(0, 1, 0, "rxb_clk stall");
    check_register(IRQ_STATUS, 8'h40, 8'hE0);
    spi_write(IRQ_STATUS, 8'h40);
    check_register(IRQ_STATUS, 8'h00);
    steady(50, "after the upsets");

    // an /A/ received with a disparity error in mid-multiframe counts as one error and moves no
    // multiframe
    note_events();
    inject_align_error = '{1, 1, 1, 1, 1, 1};
    wait_us(4.0);
    for (int lane = 0; lane < 6; lane++)
      if (inject_align_error[lane] != 0) fail($sformatf("no /A/ with an error was sent on lane %0d", lane));
    expect_events(0, 0, 0, "/A/ with a disparity error");
    check_register(IRQ_STATUS, 8'h00);
    steady(50, "after an /A/ with a disparity error");

    // counts saturate at 255 on the lanes left out of the maps, over more than two windows of errors
    note_events();
    start_characters = link_characters[0];
    inject_disparity[1] = 3000;
    inject_nit[4] = 3000;
    while (link_characters[0] < start_characters + 2 * window + 200) #500.0;
    read_counts(1, 255, 0);
    read_counts(4, 0, 255);
    inject_disparity[1] = 0;
    inject_nit[4] = 0;
    expect_events(0, 0, 0, "errors on the unused lanes");
    check_register(ACTIVE_MAP_A, 8'h08);
    check_register(ACTIVE_MAP_B, 8'h08);
    check_register(LANE_FAIL, lane_fail);
    check_register(IRQ_STATUS, 8'h00);
    steady(50, "after saturated counts");

    // a misplaced /A/ in the data phase of each lane of the maps, A0, A2, B0 and B2
    foreach (map_lanes[i]) monitor_misplaced_align(map_lanes[i], lane_fail);

    // with B1 alone in the map of link B, its own buffer reports the stalled receive clock
    note_events();
    software_map(1, 8'h0D);
    wait_resumed(4'h4, "after map B names B1 alone");
    note_events();
    allow_disruption = 1;
    stretch_ns[1] = 500.0;
    wait_link_event(1, events_before[1] + 1, 10.0, "rxb_clk stall with B1 alone");
    wait_resumed(4'h4, "after rxb_clk stall with B1 alone");
    allow_disruption = 0;
    expect_events(0, 1, 0, "rxb_clk stall with B1 alone");
    check_register(IRQ_STATUS, 8'h40, 8'h40);
    spi_write(IRQ_STATUS, 8'hFF);

    // A link restart opens a monitor window at its first cycle, so a not-in-table code received in
    // CGS while link A is disabled counts in that window. The counts are read after it closes and
    // before the next window does.
    // A0 also sends six not-in-table codes between runs of three K28.5 as link A restarts. They come
    // before its code group sync and are not counted.
    note_events();
    start_characters = link_characters[0];
    inject_search_nit[0] = 6;
    spi_write(LINK_ENABLE, 8'h06);
    wait_link_event(0, events_before[0] + 1, 5.0, "link A disabled for an error in CGS");
    wait_us(2.0);
    inject_cgs_nit[2] = 1;
    wait_us(1.0);
    if (inject_cgs_nit[2] != 0) fail("no not-in-table code was sent in CGS on lane 2");
    spi_write(LINK_ENABLE, 8'h07);
    wait_resumed(4'h3, "link A enabled after an error in CGS");
    expect_events(1, 0, 0, "error in CGS");
    if (inject_search_nit[0] != 0) fail("the not-in-table codes ahead of code group sync were not all sent on A0");
    while (link_characters[0] < start_characters + window + 200) #500.0;
    read_counts(2, 0, 1);
    read_counts(0, 0, 0);
    check_register(LANE_FAIL, lane_fail);

    // A lane's failure lasts until its link restarts, and a new failure after that sets its LANE_FAIL bit
    // again. Map A names A0 and A1 once more, so that A2 is the spare, and A2 fails twice, with a restart
    // of link A between. Forty errors in a row exceed the threshold in one window wherever a window ends.
    // Map B names B0 and B1 again, so that every logical lane carries data.
    note_events();
    software_map(0, 8'h04);
    software_map(1, 8'h04);
    wait_resumed(4'hF, "after maps A and B name their first two lanes again");
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(ACTIVE_MAP_B, 8'h04);
    spi_write(IRQ_STATUS, 8'hFF);
    spi_write(LANE_FAIL, 8'hFF);
    check_register(LANE_FAIL, 8'h00);
    steady(50, "after maps A and B name their first two lanes again");
    for (int round = 0; round < 2; round++) begin
      string what = round == 0 ? "spare A2 fails" : "spare A2 fails again after a restart of link A";
      realtime limit;
      int value = 0;
      note_events();
      inject_nit[2] = 40;
      limit = $realtime + 10000.0;
      while (value != 8'h04 && $realtime < limit) begin
        wait_us(1.0);
        read_register(LANE_FAIL, value);
      end
      if (value != 8'h04) fail($sformatf("%s: LANE_FAIL reads %02h, not 04", what, value));
      if (inject_nit[2] != 0) fail($sformatf("%s: the errors were not all sent", what));
      steady(50, {"after ", what});
      expect_events(0, 0, 0, what);
      check_register(ACTIVE_MAP_A, 8'h04);
      check_register(IRQ_STATUS, 8'h00);
      spi_write(LANE_FAIL, 8'h04);
      check_register(LANE_FAIL, 8'h00);
      if (round == 0) begin
        note_events();
        spi_write(LINK_ENABLE, 8'h06);
        wait_link_event(0, events_before[0] + 1, 5.0, "link A disabled after the spare failed");
        wait_us(2.0);
        spi_write(LINK_ENABLE, 8'h07);
        wait_resumed(4'h3, "link A enabled after the spare failed");
        expect_events(1, 0, 0, "restart of link A after the spare failed");
        check_register(LANE_FAIL, 8'h00);
        steady(50, "after the restart of link A");
      end
    end
  endtask

  // ILAS check and SYSREF
  task automatic test_ilas_sysref();
    conv_bad_checksum[0][1] = 1;
    conv_did[1] = '{14, 14, 14};
    start("start");
    check_register(ILAS_STATUS, 8'h1A);
    check_register(IRQ_STATUS, 8'h08, 8'h1F);
    check_register(STATUS, 8'h7F);
    spi_write(IRQ_STATUS, 8'h08);
    check_register(IRQ_STATUS, 8'h00, 8'h08);
    steady(100, "after ILAS mismatch");

    conv_did[1] = '{11, 11, 11};
    note_events();
    spi_write(CONTROL, 8'h04);
    wait_us(3.0);
    wait_resumed(4'hC, "link B restart");
    check_register(ILAS_STATUS, 8'h02);
    conv_bad_checksum[0][1] = 0;
    note_events();
    spi_write(CONTROL, 8'h02);
    wait_us(3.0);
    wait_resumed(4'h3, "link A restart");
    check_register(ILAS_STATUS, 8'h00);
    check_register(IRQ_STATUS, 8'h00, 8'h18);

    // a lane that sends another BID with its own checksum right is found only by the comparison of the two
    // lanes of its link
    for (int link = 0; link < 2; link++) begin
      string name = link == 0 ? "link A" : "link B";
      conv_other_bid[link][1] = 1;
      note_events();
      spi_write(CONTROL, link == 0 ? 8'h02 : 8'h04);
      wait_us(3.0);
      wait_resumed(link == 0 ? 4'h3 : 4'hC, {name, " restart with its second lane on another BID"});
      check_register(ILAS_STATUS, link == 0 ? 8'h03 : 8'h18);
      check_register(IRQ_STATUS, 8'h08, 8'h18);
      spi_write(IRQ_STATUS, 8'h08);
      conv_other_bid[link][1] = 0;
      note_events();
      spi_write(CONTROL, link == 0 ? 8'h02 : 8'h04);
      wait_us(3.0);
      wait_resumed(link == 0 ? 4'h3 : 4'hC, {name, " restart with every lane on one BID"});
      check_register(ILAS_STATUS, 8'h00);
      check_register(IRQ_STATUS, 8'h00, 8'h18);
    end

    // an rxa reset in the middle of the ILAS check, and a clean check after it
    note_events();
    allow_disruption = 1;
    spi_write(CONTROL, 8'h02);
    @(posedge rxa_sync_n);
    #800.0;
    spi_write(CONTROL, 8'h02);
    wait_us(3.0);
    wait_resumed(4'h3, "after an rxa reset in the ILAS check");
    allow_disruption = 0;
    expect_events(2, 0, 0, "rxa reset in the ILAS check");
    check_register(ILAS_STATUS, 8'h00);
    check_register(IRQ_STATUS, 8'h00, 8'h18);

    // A data character on A0 three K28.5 ahead of /R/ starts its ILAS there, so the ILAS check of A0
    // fails and its multiframe starts leave the LMFC boundary until link A resynchronizes.
    note_events();
    allow_disruption = 1;
    inject_cgs_stray[0] = 1;
    allow_filler = 1;
    spi_write(CONTROL, 8'h02);
    wait_link_event(0, events_before[0] + 2, 12.0, "data character ahead of the ILAS of A0");
    if (inject_cgs_stray[0] != 0) fail("no data character was sent ahead of the ILAS of A0");

    // SYNC~ falls before the first characters of the misplaced release reach the output, so the release
    // that follows counts as a new one
    if (rxa_sync_n !== 1'b1) @(posedge rxa_sync_n);
    link_events[0]++;
    allow_filler = 0;
    note_events();
    wait_resumed(4'h3, "after a data character ahead of the ILAS of A0");
    allow_disruption = 0;
    check_register(IRQ_STATUS, 8'h28, 8'h28);
    spi_write(IRQ_STATUS, 8'hFF);
    check_register(ILAS_STATUS, 8'h00);

    // SYSREF one cycle off either way is tolerated
    note_events();
    sysref_shift = 1;
    wait_us(8.0);
    sysref_shift = -1;
    wait_us(8.0);
    check_register(IRQ_STATUS, 8'h00, 8'h10);
    sysref_shift = 0;

    // two cycles off is an error that leaves the LMFC alone
    sysref_shift = 2;
    wait_us(8.0);
    check_register(IRQ_STATUS, 8'h10, 8'h10);
    check_register(STATUS, 8'h7F);
    sysref_shift = 0;
    wait_us(4.0);
    spi_write(IRQ_STATUS, 8'h10);
    wait_us(8.0);
    check_register(IRQ_STATUS, 8'h00, 8'h10);
    expect_events(0, 0, 0, "SYSREF off by one and two cycles");

    // armed realignment moves the LMFC by seven cycles
    sysref_shift = 7;
    wait_us(4.0);
    note_events();
    allow_disruption = 1;
    spi_write(IRQ_STATUS, 8'h10);
    spi_write(CONTROL, 8'h10);
    lmfc_reference = -1;
    wait_us(12.0);
    wait_resumed(4'hF, "after realignment");
    allow_disruption = 0;
    expect_events(1, 1, 1, "armed realignment");
    spi_write(IRQ_STATUS, 8'h10);
    wait_us(6.0);
    check_register(IRQ_STATUS, 8'h00, 8'h10);
    check_register(STATUS, 8'h7F);
    steady(100, "after realignment");
  endtask

  // registers
  task automatic check_reset_values();
    int value;
    check_register(ID, 8'h5A);
    check_register(VERSION, 8'h01);
    check_register(CONTROL, 8'h00);
    check_register(LINK_ENABLE, 8'h07, 8'h07);
    check_register(K_CONFIG, 8'h1F, 8'h1F);
    check_register(THRESHOLD, 8'h10);
    check_register(WINDOW, 8'h0F);
    check_register(DID_A, 8'h0A);
    check_register(DID_B, 8'h0B);
    check_register(TX_DID, 8'h0C);
    check_register(MAP_A, 8'h04, 8'h0F);
    check_register(MAP_B, 8'h04, 8'h0F);
    check_register(TX_FAULT, 8'h00, 8'h0F);
    check_register(STATUS, 8'h00);
    check_register(LANE_FAIL, 8'h00);
    check_register(IRQ_STATUS, 8'h00);
    check_register(IRQ_ENABLE, 8'h00);
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(ACTIVE_MAP_B, 8'h04);
    read_register(ACTIVE_TX_MAP, value);
    if (value != 8'h04 && value != 8'h00) fail($sformatf("ACTIVE_TX_MAP reads %02h after reset", value));
    check_register(COUNT_SELECT, 8'h00, 8'h07);
    check_register(DISP_COUNT, 8'h00);
    check_register(NIT_COUNT, 8'h00);
    check_register(ILAS_STATUS, 8'h00);
  endtask

  task automatic check_read_write(input int address, input int mask, input int restore);
    spi_write(address, 8'h55 & mask);
    check_register(address, 8'h55 & mask, mask);
    spi_write(address, 8'hAA & mask);
    check_register(address, 8'hAA & mask, mask);
    spi_write(address, restore);
    check_register(address, restore, mask);
  endtask

  task automatic test_registers();
    int unused [5] = '{8'h18, 8'h1F, 8'h20, 8'h55, 8'h7F};
    int value;
    int mismatches_before [4];
    int disturbed;
    realtime boundary;

    conv_enable = '{0, 0};
    sysref_enable = 0;
    allow_disruption = 1;
    pin_reset();
    receiver_enable = 1'b0;
    check_reset_values();
    foreach (unused[i]) check_register(unused[i], 8'h00);
    foreach (unused[i]) spi_write(unused[i], 8'hFF);
    foreach (unused[i]) check_register(unused[i], 8'h00);
    check_reset_values();

    // read and write
    check_read_write(LINK_ENABLE, 8'h07, 8'h07);
    check_read_write(K_CONFIG, 8'h1F, 8'h1F);
    check_read_write(THRESHOLD, 8'hFF, 8'h10);
    check_read_write(WINDOW, 8'hFF, 8'h0F);
    check_read_write(DID_A, 8'hFF, 8'h0A);
    check_read_write(DID_B, 8'hFF, 8'h0B);
    check_read_write(TX_DID, 8'hFF, 8'h0C);
    check_read_write(MAP_A, 8'h0F, 8'h04);
    check_read_write(MAP_B, 8'h0F, 8'h04);
    check_read_write(TX_FAULT, 8'h0F, 8'h00);
    check_read_write(IRQ_ENABLE, 8'hFF, 8'h00);
    spi_write(K_CONFIG, 8'h05);
    check_register(K_CONFIG, 8'h05, 8'h1F);
    spi_write(K_CONFIG, 8'h1F);
    spi_write(CONTROL, 8'h10);
    check_register(CONTROL, 8'h00);
    spi_write(COUNT_SELECT, 8'h02);
    wait_us(1.0);
    check_register(COUNT_SELECT, 8'h82);
    check_register(DISP_COUNT, 8'h00);
    check_register(NIT_COUNT, 8'h00);

    // COUNT_SELECT[7] stays clear until the lane answers, here held off by a stopped rxb_clk
    stretch_ns[1] = 6000.0;
    #100.0;
    spi_write(COUNT_SELECT, 8'h03);
    check_register(COUNT_SELECT, 8'h03);
    wait_us(6.0);
    check_register(COUNT_SELECT, 8'h83);
    spi_write(COUNT_SELECT, 8'h00);

    // links up with a low threshold
    spi_write(THRESHOLD, 8'h02);
    spi_write(CONTROL, 8'h0F);
    conv_enable = '{1, 1};
    sysref_base = cycle + 20;
    sysref_enable = 1;
    lmfc_reference = -1;
    receiver_enable = 1'b1;
    wait_running("links up");
    allow_disruption = 0;
    check_register(STATUS, 8'h7F);
    check_register(ACTIVE_TX_MAP, 8'h04);
    check_register(THRESHOLD, 8'h02);

    // IRQ_STATUS, IRQ_ENABLE and irq
    note_events();
    if (irq !== 1'b0) fail("irq is high with no interrupt enabled");
    sysref_shift = 3;
    wait_us(7.0);
    sysref_shift = 0;
    check_register(IRQ_STATUS, 8'h10);
    if (irq !== 1'b0) fail("irq is high while IRQ_ENABLE is zero");
    spi_write(IRQ_ENABLE, 8'h10);
    #100.0;
    if (irq !== 1'b1) fail("irq is low with an enabled IRQ_STATUS bit");
    spi_write(IRQ_STATUS, 8'hEF);
    check_register(IRQ_STATUS, 8'h10);
    if (irq !== 1'b1) fail("irq fell when other bits were cleared");
    spi_write(IRQ_ENABLE, 8'hEF);
    #100.0;
    if (irq !== 1'b0) fail("irq is high with its bit disabled");
    spi_write(IRQ_ENABLE, 8'h10);
    spi_write(IRQ_STATUS, 8'h10);
    #100.0;
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail("irq stayed high after IRQ_STATUS was cleared");
    expect_events(0, 0, 0, "SYSREF error");

    // a map write and a hardware remap of link A at one LMFC boundary
    steady(50, "before the map collision");
    boundary = boundary_after(3000.0);
    note_events();
    fork
      begin
        #(boundary - 1.5 * model_frames * period_ns - 400.0 - $realtime);
        inject_disparity[0] = 6;
      end
      spi_write(MAP_A, 8'h01, boundary - 1.5 * model_frames * period_ns - 40.0);
    join
    predict_failure(0);
    wait_us(3.0);
    check_register(ACTIVE_MAP_A, 8'h06);
    check_register(STATUS, 8'hFF, 8'h80);
    check_register(LANE_FAIL, 8'h01);
    check_register(IRQ_STATUS, 8'h01, 8'h07);
    wait_resumed(4'h3, "after the map collision");
    expect_events(1, 0, 0, "map collision");
    note_events();
    software_map(0, 8'h04);
    check_register(STATUS, 8'h00, 8'h80);
    spi_write(LANE_FAIL, 8'h01);
    spi_write(IRQ_STATUS, 8'h01);
    check_register(LANE_FAIL, 8'h00);
    wait_us(2.0);
    wait_resumed(4'h3, "after map restore");
    check_register(ACTIVE_MAP_A, 8'h04);

    // a map write by itself
    note_events();
    software_map(1, 8'h09);
    wait_us(2.0);
    wait_resumed(4'hC, "after MAP_B write");
    check_register(ACTIVE_MAP_B, 8'h09);
    expect_events(0, 1, 0, "MAP_B write");
    check_register(LINK_ENABLE, 8'h07, 8'h07);
    steady(50, "after MAP_B write");

    // LINK_ENABLE acts at once
    note_events();
    spi_write(LINK_ENABLE, 8'h06);
    wait_link_event(0, events_before[0] + 1, 5.0, "link A disabled");
    wait_us(6.0);
    if (rxa_sync_n !== 1'b0) fail("rxa_sync_n is high while link A is disabled");
    if (sb_run[0] || sb_run[1]) fail("logical lanes of the disabled link A carry data");
    expect_events(1, 0, 0, "link A disabled");
    spi_write(LINK_ENABLE, 8'h07);
    wait_resumed(4'h3, "link A enabled");
    note_events();
    spi_write(LINK_ENABLE, 8'h03);
    wait_us(6.0);
    if (output_in_data) fail("the output link left CGS while it was disabled");
    expect_events(0, 0, 1, "output link disabled");
    spi_write(LINK_ENABLE, 8'h07);
    wait_resumed(4'hF, "output link enabled");
    steady(50, "after LINK_ENABLE");

    // scan_en opens every clock gate, and in the netlist it also shifts the scan chains, so the
    // output must show some disturbance; nothing is promised after it, so the run ends here
    spi_write(IRQ_ENABLE, 8'h00);
    note_events();
    allow_disruption = 1;
    for (int l = 0; l < 4; l++) mismatches_before[l] = sb_mismatches[l];
    @(negedge dev_clk);
    scan_shifted = 1;
    scan_en = 1'b1;
    #100.0;
    scan_en = 1'b0;
    wait_us(2.0);
    disturbed = 0;
    for (int l = 0; l < 4; l++)
      if (sb_mismatches[l] != mismatches_before[l] || sb_stops[l] != stops_before[l]) disturbed++;
    if (link_events[0] != events_before[0] || link_events[1] != events_before[1]
        || restart_events != restarts_before) disturbed++;
    if (disturbed == 0) fail("scan_en high: the output showed no disturbance");
  endtask

  // In scan capture every domain runs on dev_clk, and only the scan outputs may drive transmit pins. They are
  // left out of the check, because stitching connects them in the netlist. Nothing is promised on leaving
  // test mode, so the run ends with rst_n and fresh traffic.
  localparam logic [19:0] SCAN_OUTPUT_PINS = 20'h01111;

  int test_pin_errors = 0;

  task automatic check_test_pins(input string what);
    if (tx_clk_fwd !== 1'b0 || (tx_data & ~SCAN_OUTPUT_PINS) !== 20'h00000) begin
      test_pin_errors++;
      if (test_pin_errors == 1)
        fail($sformatf("%s: tx_clk_fwd %b and tx_data %h with test_mode high", what, tx_clk_fwd, tx_data));
    end
  endtask

  task automatic test_test_mode_pins();
    start("start");
    steady(100, "before test mode");
    note_events();

    bench_pkg::checking = 0;
    allow_disruption = 1;
    receiver_enable = 1'b0;

    // K = 17 taken by a core reset, and K_CONFIG then back at its reset value through the rst_n pulse below
    spi_write(K_CONFIG, 8'h10);
    spi_write(CONTROL, 8'h01);
    wait_us(1.0);

    @(negedge dev_clk);
    test_mode = 1'b1;
    #20.0;
    // In test mode rst_n reaches every reset straight from the pad. A pulse over one core_clk edge takes the
    // K of K_CONFIG's reset value into every copy that keeps K, so that no copy differs and IRQ_STATUS[5],
    // read once test mode has ended, stays clear.
    @(negedge dev_clk);
    rst_n = 1'b0;
    @(negedge dev_clk);
    rst_n = 1'b1;
    repeat (600) begin
      @(posedge dev_clk);
      check_test_pins("scan capture, rising edge of dev_clk");
      @(negedge dev_clk);
      check_test_pins("scan capture, falling edge of dev_clk");
    end
    @(negedge dev_clk);
    test_mode = 1'b0;
    #100.0;
    check_register(IRQ_STATUS, 8'h00, 8'h20);

    start("start after test mode");
    note_events();
    steady(150, "after test mode and rst_n");
    check_register(STATUS, 8'h7F);
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    expect_events(0, 0, 0, "after test mode and rst_n");
  endtask

`ifdef UPSET_RUNS
`include "upset_runs.svh"
`include "link_fault_runs.svh"
`endif

  // a failing run ends 100 us after its first failure
  initial begin
    while (error_count == 0 || $test$plusargs("keep_going")) #1000.0;
    #100000.0;
    finish_run();
  end

  task automatic finish_run();
    for (int l = 0; l < 4; l++)
      $display("logical lane %0d: %0d characters checked, %0d resumptions", l, sb_good[l], sb_resumes[l]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #3.0ms;
    fail("watchdog: the run did not finish in 3 ms of simulated time");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    verbose = $test$plusargs("verbose");
    $display("test %s, dev_clk period %0.3f ns", test, period_ns);
    case (test)
      "workload": test_workload();
      "workload_skew": test_workload_skew();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_tx": test_reset_tx();
      "reset_spi_pin": test_reset_spi_pin();
      "reset_access": test_reset_access();
      "failover": test_failover();
      "tx_fault": test_tx_fault();
      "monitor": test_monitor();
      "ilas_sysref": test_ilas_sysref();
      "registers": test_registers();
      "test_mode_pins": test_test_mode_pins();
`ifdef UPSET_RUNS
`ifndef UPSET_NETLIST
      "upsets": test_upsets();
      "upset_fifo_count": test_upset_fifo_count();
      "fifo_restart": test_fifo_restart();
      "fifo_overflow_even": test_fifo_overflow_even();
      "fifo_drain_phase": test_fifo_drain_phase();
      "fifo_drain_sync": test_fifo_drain_sync();
      "fifo_start_sync": test_fifo_start_sync();
      "sysref_tolerance": test_sysref_tolerance();
      "release_new_ilas": test_release_new_ilas();
      "lane_lost_before_release": test_lane_lost_before_release();
      "rx_clock_stop": test_rx_clock_stop();
      "dead_lane_failover": test_dead_lane_failover();
      "tx_filler_after_align": test_tx_filler_after_align();
      "map_change_no_upset": test_map_change_no_upset();
      "tx_clock_late_start": test_tx_clock_late_start();
      "release_cut_by_sysref": test_release_cut_by_sysref();
`endif
      "upset_tx_map": test_upset_tx_map();
      "upset_rx_failover": test_upset_rx_failover();
      "upset_map_after_failover": test_upset_map_after_failover();
      "upset_entry_restart": test_upset_entry_restart();
      "upset_entry_flags": test_upset_entry_flags();
      "upset_map_copy": test_upset_map_copy();
      "upset_tx_restart": test_upset_tx_restart();
      "upset_restart_early": test_upset_restart_early();
      "upset_strobe_early": test_upset_strobe_early();
      "upset_fifo_counts": test_upset_fifo_counts();
      "upset_mark_registers": test_upset_mark_registers();
      "upset_stored_marks": test_upset_stored_marks();
      "upset_frame_state": test_upset_frame_state();
      "upset_config_copies": test_upset_config_copies();
`endif
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
