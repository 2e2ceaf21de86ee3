`ifndef UPSET_NETLIST
  // Receive buffer words as the lanes write them, each stamped with the number of ILAS starts of its lane
  // so far. At each release of a link every lane of its map must have started its ILAS after SYNC~ rose and
  // stored two words of it, and the first word that its read port takes must hold that ILAS's /R/.
  bit release_watch = 0;
  bit release_reads_r = 0;
  int release_failures = 0;
  int releases_seen [2] = '{0, 0};
  int lane_ilas_count [6] = '{0, 0, 0, 0, 0, 0};
  realtime lane_ilas_time [6] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  int lane_session_words [6] = '{0, 0, 0, 0, 0, 0};
  bit lane_ilas_seen [6] = '{0, 0, 0, 0, 0, 0};
  int word_session [6][512];
  logic [31:0] word_value [6][512];
  realtime sync_high_time [2] = '{-1.0, -1.0};
  bit first_read_pending [6] = '{0, 0, 0, 0, 0, 0};
  longint release_cycle [2] = '{-1, -1};

  // a lane that the map does not name and that had started no ILAS since SYNC~ rose, at the last release
  bit left_out [6] = '{0, 0, 0, 0, 0, 0};

  // a stored /R/: ILAS and multiframe flags, control, K28.0, even parity
  localparam logic [12:0] STORED_ILAS_START = 13'h0D1C;

  realtime sync_low_time [2] = '{-1.0, -1.0};

  always @(posedge rxa_sync_n) sync_high_time[0] = $realtime;
  always @(posedge rxb_sync_n) sync_high_time[1] = $realtime;
  always @(negedge rxa_sync_n) sync_low_time[0] = $realtime;
  always @(negedge rxb_sync_n) sync_low_time[1] = $realtime;

  function automatic void take_lane_writes(input int first);
    int address;
    for (int n = first; n < first + 3; n++) begin
      if (dut.rx_ilas_started[n] === 1'b1 && !lane_ilas_seen[n]) begin
        lane_ilas_count[n]++;
        lane_ilas_time[n] = $realtime;
        lane_session_words[n] = 0;
      end
      lane_ilas_seen[n] = dut.rx_ilas_started[n] === 1'b1;
      if (dut.rx_write_enable[n] === 1'b1) begin
        address = int'(dut.rx_write_address[9*n +: 9]);
        word_session[n][address] = lane_ilas_count[n];
        word_value[n][address] = dut.rx_write_data[32*n +: 32];
        lane_session_words[n]++;
      end
    end
  endfunction

  always @(posedge dut.rxa_clock) take_lane_writes(0);
  always @(posedge dut.rxb_clock) take_lane_writes(3);

  function automatic bit lane_named(input int lane);
    logic [3:0] map = lane < 3 ? dut.u_core.active_map_a : dut.u_core.active_map_b;
    return map[1:0] == 2'(lane % 3) || map[3:2] == 2'(lane % 3);
  endfunction

  // a release that fails once fails again at every attempt, so the first few are reported
  function automatic void release_fail(input string text);
    if (release_failures < 4) fail(text);
    release_failures++;
  endfunction

  logic [1:0] release_previous = 2'b00;

  always @(posedge dut.core_clk) begin
    logic [1:0] release_now;
    int address;
    release_now = dut.u_core.release_start;

    // first read of each port after its link's release
    for (int n = 0; n < 6; n++) begin
      if (first_read_pending[n] && dut.sram_read_enable[n] === 1'b1) begin
        first_read_pending[n] = 0;
        address = int'(dut.sram_read_address[9*n +: 9]);
        if (word_session[n][address] != lane_ilas_count[n]
            || (release_reads_r && word_value[n][address][12:0] !== STORED_ILAS_START))
          release_fail($sformatf("the first word that lane %s gave after the release of link %s, at address %0d, %s",
                                 lane_name(n), n < 3 ? "A" : "B", address, word_session[n][address] != lane_ilas_count[n]
                                 ? "was written before its last ILAS started" : "does not start with /R/"));
      end
    end

    for (int l = 0; l < 2; l++) begin
      if (release_now[l] === 1'b1 && release_previous[l] !== 1'b1) begin
        releases_seen[l]++;
        release_cycle[l] = cycle;
        for (int n = 3 * l; n < 3 * l + 3; n++) begin
          left_out[n] = !lane_named(n) && lane_ilas_time[n] < sync_high_time[l];
          if (!release_watch || !lane_named(n)) continue;
          if (lane_ilas_time[n] < sync_high_time[l] || dut.rx_ilas_started[n] !== 1'b1)
            release_fail($sformatf("link %s was released while lane %s had started no ILAS since SYNC~ rose",
                                   l == 0 ? "A" : "B", lane_name(n)));
          else if (lane_session_words[n] < 2)
            release_fail($sformatf("link %s was released with %0d stored word%s of the ILAS of lane %s, not two",
                                   l == 0 ? "A" : "B", lane_session_words[n], lane_session_words[n] == 1 ? "" : "s",
                                   lane_name(n)));
          else
            first_read_pending[n] = 1;
        end
      end
    end
    release_previous = release_now;
  end

  // the LMFC count in the cycle in which each lane's synchronized ILAS flag rose, for the notes
  logic [5:0] ilas_sync_previous = '0;

  always @(posedge dut.core_clk) begin
    logic [5:0] ilas_now;
    ilas_now = dut.u_core.ilas_started_sync;
    for (int n = 0; n < 6; n++)
      if (release_watch && ilas_now[n] === 1'b1 && ilas_sync_previous[n] !== 1'b1)
        note($sformatf("lane %s: ILAS flag synchronized at LMFC count %0d", lane_name(n), dut.u_core.u_lmfc.count));
    ilas_sync_previous = ilas_now;
  end

  // A link resynchronizes on a write of its map, while the converter's ILAS arrives at one LMFC phase in
  // each attempt, stepped over eight character slots in ninths of a slot (a third of a core_clk cycle). Each
  // release must wait for two words of the new ILAS, the link must come back with its data once, and no
  // receive buffer error or other report may be set.
  task automatic test_release_new_ilas();
    int attempts = 0;
    check_filler_rule = 0;
    start("start");
    release_watch = 1;
    release_reads_r = 1;
    spi_write(IRQ_ENABLE, 8'hFF);
    steady(50, "before the resynchronizations");
    for (int step = 0; step < 8 * 9; step++) begin
      string what = $sformatf("map write %0d", step);
      note_events();
      allow_link_disruption[0] = 1;
      conv_phase_on_rise[0] = 20 + step / 9;
      stretch_ns[0] = 25.0 / 9.0;
      spi_write(MAP_A, 8'h04);
      wait_link_event(0, events_before[0] + 1, 10.0, what);
      wait_resumed(4'h3, what);
      allow_link_disruption[0] = 0;
      expect_events(1, 0, 0, what);
      if (irq !== 1'b0) fail($sformatf("%s: irq is high, IRQ_STATUS %02h", what, irq_status_state()));
      attempts++;
      if (error_count > 0) break;
    end
    check_register(IRQ_STATUS, 8'h00);
    check_register(ILAS_STATUS, 8'h00);
    check_register(ACTIVE_MAP_A, 8'h04);
    note_events();
    steady(100, "after the resynchronizations");
    expect_events(0, 0, 0, "after the resynchronizations");
    release_watch = 0;
    $display("%0d resynchronizations of link A, %0d releases", attempts, releases_seen[0]);
  endtask

  // While a link's data may start and be cut by another resynchronization, SYNC~ can fall before the first
  // characters of that start reach the output. Each rise of SYNC~ then counts as a new resynchronization,
  // and filler may follow data without one.
  bit rise_counts [2] = '{0, 0};

  always @(posedge rxa_sync_n) if (rise_counts[0]) link_events[0]++;
  always @(posedge rxb_sync_n) if (rise_counts[1]) link_events[1]++;

  task automatic disrupt_link(input int link, input bit on);
    allow_link_disruption[link] = on;
    rise_counts[link] = on;
    allow_filler = rise_counts[0] || rise_counts[1];
  endtask

  // The logical lanes of a link carry data again, counted from the events noted last, and keep it for four
  // multiframes with no fall of SYNC~, within the limit from since. link_back_time is when they started.
  realtime link_back_time = -1.0;

  task automatic wait_link_back(input int link, input realtime since, input real limit_us, input string what);
    realtime limit = since + limit_us * 1000.0;
    int mask = link == 0 ? 4'h3 : 4'hC;
    bit back = 0;
    int events;
    bit running;
    while (!back && $realtime < limit) begin
      #100.0;
      running = 1;
      for (int l = 0; l < 4; l++)
        if (mask[l] && !(sb_run[l] && sb_resumes[l] > resumes_before[l])) running = 0;
      if (!running) continue;
      link_back_time = $realtime;
      events = link_events[link];
      #(4.0 * 3.0 * model_frames * period_ns);
      back = link_events[link] == events;
      for (int l = 0; l < 4; l++) begin
        if (mask[l] && !sb_run[l]) back = 0;
        if (!back) resumes_before[l] = sb_resumes[l];
      end
    end
    if (!back)
      fail($sformatf("%s: link %s did not carry data again within %0.1f us", what, link == 0 ? "A" : "B", limit_us));
  endtask

  localparam real LINK_BACK_LIMIT_US = 16.0;

  // One code group with a disparity or not-in-table error on a lane of the map, some characters ahead of
  // the /R/ that follows the rise of SYNC~, or in its place. The lane's ILAS starts there, or the link
  // resynchronizes at once. Either way the link must come back with its data.
  task automatic ilas_error_case(input int lane, input int ahead, input bit not_in_table);
    int link = lane / 3;
    string what = $sformatf("%s %s the /R/ of lane %s", not_in_table ? "not-in-table code" : "disparity error",
                            ahead == 0 ? "in place of" : $sformatf("%0d character%s ahead of", ahead, ahead == 1 ? "" : "s"),
                            lane_name(lane));
    realtime limit;
    realtime sent;
    note_events();
    disrupt_link(link, 1);
    conv_phase_on_rise[link] = 8;
    inject_ilas_error_nit[lane] = not_in_table;
    inject_ilas_error[lane] = ahead;
    spi_write(link == 0 ? MAP_A : MAP_B, 8'h04);
    wait_link_event(link, events_before[link] + 1, 10.0, what);
    limit = $realtime + 10000.0;
    while (inject_ilas_error[lane] >= 0 && $realtime < limit) #5.0;
    if (inject_ilas_error[lane] >= 0) begin
      fail($sformatf("%s: the code group was not sent", what));
      inject_ilas_error[lane] = -1;
    end
    sent = $realtime;
    wait_link_back(link, sent, LINK_BACK_LIMIT_US, what);
    $display("%s: data again %0.2f us after it was sent", what, (link_back_time - sent) / 1000.0);
    disrupt_link(link, 0);
    check_register(IRQ_STATUS, 8'h00, 8'hC7);
    spi_write(IRQ_STATUS, 8'hFF);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  // Four K28.5 in place of ILAS characters of a lane of the map, before the release. SYNC~ of the link must
  // fall within two multiframes of the fourth, and the link must come back with its data.
  task automatic ilas_commas_case(input int lane, input int index);
    int link = lane / 3;
    string what = $sformatf("four K28.5 in place of ILAS characters %0d to %0d of lane %s", index, index + 3,
                            lane_name(lane));
    real lmfc_ns = 3.0 * model_frames * period_ns;
    realtime limit;
    realtime sent;
    int releases;
    note_events();
    disrupt_link(link, 1);
    conv_phase_on_rise[link] = 1;
    inject_ilas_commas[lane] = index;
    spi_write(link == 0 ? MAP_A : MAP_B, 8'h04);
    wait_link_event(link, events_before[link] + 1, 10.0, what);
    releases = releases_seen[link];
    limit = $realtime + 10000.0;
    while (inject_ilas_commas[lane] >= 0 && $realtime < limit) #5.0;
    if (inject_ilas_commas[lane] >= 0) begin
      fail($sformatf("%s: the K28.5 were not sent", what));
      inject_ilas_commas[lane] = -1;
    end
    sent = $realtime;
    if (releases_seen[link] != releases) fail($sformatf("%s: link %s was released before the fourth K28.5", what,
                                                        link == 0 ? "A" : "B"));
    while (sync_low_time[link] < sent && $realtime < sent + 2.0 * lmfc_ns) #5.0;
    if (sync_low_time[link] < sent)
      fail($sformatf("%s: SYNC~ of link %s was still high two multiframes after the fourth K28.5", what,
                     link == 0 ? "A" : "B"));
    else
      $display("%s: SYNC~ fell %0.1f ns after the fourth K28.5 was sent", what, sync_low_time[link] - sent);
    wait_link_back(link, sent, LINK_BACK_LIMIT_US, what);
    disrupt_link(link, 0);
    check_register(IRQ_STATUS, 8'h00, 8'hC7);
    spi_write(IRQ_STATUS, 8'hFF);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  // One /A/ in the middle of a data multiframe of a lane of the map, sent where the octet before repeats. It
  // ends the lane's multiframe there, so IRQ_STATUS[5] must be set and SYNC~ must fall, and that link alone
  // resynchronizes and comes back with its data, with no lane failure. The bound of two multiframes from the
  // /A/ holds the receive buffer's delay, up to one multiframe, and the one multiframe in which the core
  // finds the misplaced start.
  task automatic misplaced_align_case(input int lane);
    int link = lane / 3;
    string what = $sformatf("misplaced /A/ on lane %s", lane_name(lane));
    real lmfc_ns = 3.0 * model_frames * period_ns;
    realtime limit;
    realtime sent;
    note_events();
    disrupt_link(link, 1);
    inject_misplaced_align[lane] = 1;
    limit = $realtime + 2.0 * lmfc_ns;
    while (inject_misplaced_align[lane] > 0 && $realtime < limit) #5.0;
    if (inject_misplaced_align[lane] > 0) begin
      fail($sformatf("%s: the /A/ was not sent", what));
      inject_misplaced_align[lane] = 0;
    end
    sent = $realtime;
    while (irq_status_state()[5] !== 1'b1 && $realtime < sent + 2.0 * lmfc_ns) #5.0;
    if (irq_status_state()[5] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS[5] was not set within two multiframes", what));
    else
      $display("%s: IRQ_STATUS[5] set %0.1f ns after it was sent", what, $realtime - sent);
    while (sync_low_time[link] < sent && $realtime < sent + 2.0 * lmfc_ns) #5.0;
    if (sync_low_time[link] < sent)
      fail($sformatf("%s: SYNC~ of link %s did not fall within two multiframes", what, link == 0 ? "A" : "B"));
    wait_link_back(link, sent, LINK_BACK_LIMIT_US, what);
    if (link_back_time > sent)
      $display("%s: data again %0.2f us after it was sent", what, (link_back_time - sent) / 1000.0);
    expect_events(link == 0 ? -1 : 0, link == 1 ? -1 : 0, 0, what);
    disrupt_link(link, 0);
    check_register(IRQ_STATUS, 8'h20);
    spi_write(IRQ_STATUS, 8'h20);
    check_register(LANE_FAIL, 8'h00);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  task automatic test_lane_lost_before_release();
    int named [6];
    check_filler_rule = 0;
    start("start");
    release_watch = 1;
    spi_write(IRQ_ENABLE, 8'hFF);
    steady(50, "before the errors");
    for (int ahead = 1; ahead <= 4; ahead++) ilas_error_case(0, ahead, ahead % 2);
    ilas_error_case(0, 0, 0);
    ilas_error_case(1, 0, 1);
    for (int ahead = 1; ahead <= 4; ahead++) ilas_error_case(4, ahead, 1 - ahead % 2);
    ilas_commas_case(0, 9);
    ilas_commas_case(1, 15);
    ilas_commas_case(0, 21);
    ilas_commas_case(3, 12);

    // a misplaced /A/ on each lane of the active maps
    for (int lane = 0; lane < 6; lane++) named[lane] = lane_named(lane);
    if (named.sum() == 0) fail("the active maps name no lane for the misplaced /A/");
    for (int lane = 0; lane < 6; lane++) if (named[lane]) misplaced_align_case(lane);
    release_watch = 0;
  endtask

  // rxa_clk or rxb_clk edges, and the first edge after a stop
  realtime rx_edge_time [2] = '{0.0, 0.0};
  realtime rx_resume_time [2] = '{-1.0, -1.0};
  bit rx_stop_watch = 0;

  always @(rxa_clk) begin
    if ($realtime - rx_edge_time[0] > 15.0) rx_resume_time[0] = $realtime;
    rx_edge_time[0] = $realtime;
  end

  always @(rxb_clk) begin
    if ($realtime - rx_edge_time[1] > 15.0) rx_resume_time[1] = $realtime;
    rx_edge_time[1] = $realtime;
  end

  // SYNC~ rises only once the lanes of the map have run again and counted four K28.5
  function automatic void check_rise_after_stop(input int link);
    string name = link == 0 ? "A" : "B";
    string clock = link == 0 ? "rxa_clk" : "rxb_clk";
    if (!rx_stop_watch) return;
    if ($realtime - rx_edge_time[link] > 15.0)
      fail($sformatf("SYNC~ of link %s rose while %s was stopped", name, clock));
    else if (rx_resume_time[link] >= 0.0 && $realtime - rx_resume_time[link] < 100.0)
      fail($sformatf("SYNC~ of link %s rose %0.1f ns after %s started again, within four characters", name,
                     $realtime - rx_resume_time[link], clock));
  endfunction

  always @(posedge rxa_sync_n) check_rise_after_stop(0);
  always @(posedge rxb_sync_n) check_rise_after_stop(1);

  // A receive clock stops in the data phase for some multiframes. The buffers run empty, IRQ_STATUS[6] is
  // set and SYNC~ falls. SYNC~ must stay low until the clock runs and the lanes have found code group sync
  // again, the link must not be released on words of the last session, and it must come back with its data.
  task automatic clock_stop_case(input int link, input int multiframes);
    real stop_ns = multiframes * 3.0 * model_frames * period_ns;
    string what = $sformatf("%s stopped for %0d multiframes", link == 0 ? "rxa_clk" : "rxb_clk", multiframes);
    realtime resume;
    note_events();
    disrupt_link(link, 1);
    stretch_ns[link] = stop_ns;
    wait_us(stop_ns / 1000.0 + 0.1);
    resume = rx_resume_time[link];
    if (resume < $realtime - 200.0 || $realtime - resume > 200.0)
      fail($sformatf("%s: the clock did not stop and start as planned", what));
    wait_link_event(link, events_before[link] + 1, 1.0, what);
    wait_link_back(link, resume, 20.0, what);
    disrupt_link(link, 0);
    check_register(IRQ_STATUS, 8'h40, 8'hE7);
    spi_write(IRQ_STATUS, 8'hFF);
    note_events();
    steady(100, {"after ", what});
    expect_events(0, 0, 0, {"after ", what});
  endtask

  task automatic test_rx_clock_stop();
    check_filler_rule = 0;
    start("start");
    release_watch = 1;
    rx_stop_watch = 1;
    spi_write(IRQ_ENABLE, 8'hFF);
    steady(50, "before the clock stops");
    clock_stop_case(0, 4);
    clock_stop_case(0, 2);
    clock_stop_case(0, 6);
    clock_stop_case(1, 3);
    rx_stop_watch = 0;
    release_watch = 0;
  endtask

  // A lane of a map dies and sends random code groups, or a nibble stuck low. While SYNC~ of its link is low,
  // a lane of the map that has not reported code group sync at the third boundary after the other lane of the
  // map reported it has failed, and it moves to the spare at the next boundary, three to four multiframes
  // after that report, or after the last event that judges the lanes again. The move must come in that
  // window, give or take a synchronizer's cycles, with the lane's LANE_FAIL bit and IRQ_STATUS[0] or [1], and
  // the link must carry its data again within fourteen multiframes of the fall of SYNC~ (fifteen of rst_n).
  localparam int DEAD_LANE_MULTIFRAMES = 14;

  realtime cgs_report_time [6] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  logic [5:0] cgs_previous = '0;

  realtime realign_time = -1.0;

  always @(posedge dut.core_clk) if (dut.u_core.lmfc_realigned === 1'b1) realign_time = $realtime;

  always @(posedge dut.core_clk) begin
    logic [5:0] cgs_now;
    cgs_now = dut.rx_cgs_done;
    for (int n = 0; n < 6; n++)
      if (cgs_now[n] === 1'b1 && cgs_previous[n] !== 1'b1) cgs_report_time[n] = $realtime;
    cgs_previous = cgs_now;
  end

  task automatic expect_failover(input int lane, input realtime low, input string what, input int extra = 0,
                                 input realtime judged = -1.0);
    int link = lane / 3;
    int other = 3 * link + (lane % 3 == 0 ? 1 : 0);
    real lmfc_ns = 3.0 * model_frames * period_ns;
    real margin_ns = 12.0 * period_ns;
    realtime moved;
    realtime reference;
    real after;
    while (rx_map_state()[4*link +: 4] !== 4'(model_map[link])
           && $realtime < low + (DEAD_LANE_MULTIFRAMES + extra) * lmfc_ns)
      @(negedge dev_clk);
    moved = $realtime;
    reference = cgs_report_time[other] > judged ? cgs_report_time[other] : judged;
    after = (moved - reference) / lmfc_ns;
    if (rx_map_state()[4*link +: 4] !== 4'(model_map[link]))
      fail($sformatf("%s: lane %s was not moved to the spare", what, lane_name(lane)));
    else if (moved < reference + 3.0 * lmfc_ns - margin_ns || moved > reference + 4.0 * lmfc_ns + margin_ns)
      fail($sformatf("%s: lane %s was moved to the spare %0.2f multiframes after %s", what, lane_name(lane), after,
                     reference == judged ? "the lanes were judged again"
                                         : $sformatf("%s reported code group sync", lane_name(other))));
    wait_link_back(link, low, (DEAD_LANE_MULTIFRAMES + extra) * lmfc_ns / 1000.0, what);
    $display("%s: moved to the spare %0.2f multiframes after %s, %0.2f after SYNC~ fell", what, after,
             reference == judged ? "the lanes were judged again"
                                 : $sformatf("%s reported code group sync", lane_name(other)),
             (moved - low) / lmfc_ns);
    $display("%s: carrying data %0.2f multiframes after SYNC~ fell", what, (link_back_time - low) / lmfc_ns);
    allow_disruption = 0;
    disrupt_link(link, 0);
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, model_map[link]);
    check_register(LANE_FAIL, 1 << lane);
    check_register(IRQ_STATUS, link == 0 ? 8'h01 : 8'h02, 8'hC7);
    note_events();
    steady(100, {"after ", what});
    expect_events(0, 0, 0, {"after ", what});
  endtask

  // the lane comes back to life, and a map write names it again
  task automatic revive_lane(input int lane);
    int link = lane / 3;
    lane_random[lane] = 0;
    lane_random_lead[lane] = 0;
    lane_dead[lane] = 0;
    spi_write(LANE_FAIL, 1 << lane);
    spi_write(IRQ_STATUS, 8'hFF);
    note_events();
    software_map(link, 8'h04);
    wait_resumed(link == 0 ? 4'h3 : 4'hC, $sformatf("%s alive again", lane_name(lane)));
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, 8'h04);
    check_register(LANE_FAIL, 8'h00);
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    steady(100, $sformatf("%s alive again", lane_name(lane)));
  endtask

  task automatic wait_dying(input int lane, input string what, output realtime died);
    realtime limit = $realtime + 10000.0;
    while (!(lane < 3 ? u_converter_a.dying[lane] : u_converter_b.dying[lane - 3]) && $realtime < limit) #5.0;
    died = $realtime;
    if ($realtime >= limit) fail($sformatf("%s: the lane did not start to die", what));
  endtask

  task automatic test_dead_lane_failover();
    realtime died;
    realtime judged;
    string what;
    check_filler_rule = 0;
    start("start");
    spi_write(IRQ_ENABLE, 8'hFF);
    steady(50, "before the lanes die");

    // B1 dies in the data phase, first with a valid /A/ inside a multiframe
    what = "B1 dies with a misplaced /A/";
    note_events();
    disrupt_link(1, 1);
    lane_random_lead[4] = 1;
    lane_random[4] = 1;
    wait_dying(4, what, died);
    predict_failure(4);
    wait_link_event(1, events_before[1] + 1, 2.0, what);
    expect_failover(4, sync_low_time[1], what);
    revive_lane(4);

    // A0 dies with four K28.5 first
    what = "A0 dies with four K28.5";
    note_events();
    disrupt_link(0, 1);
    lane_random_lead[0] = 2;
    lane_random[0] = 1;
    wait_dying(0, what, died);
    predict_failure(0);
    wait_link_event(0, events_before[0] + 1, 2.0, what);
    expect_failover(0, sync_low_time[0], what);
    revive_lane(0);

    // B0 dies as SYNC~ of link B falls for a map write
    what = "B0 dies in the resynchronization for a map write";
    note_events();
    disrupt_link(1, 1);
    fork
      spi_write(MAP_B, 8'h04);
    join_none
    @(negedge rxb_sync_n);
    lane_random[3] = 1;
    wait fork;
    predict_failure(3);
    expect_failover(3, sync_low_time[1], what);
    revive_lane(3);

    // A1 dead from rst_n on, with a nibble stuck low. The maps load at the first boundary after rst_n, and an
    // LMFC realignment by the first SYSREF edge may come before it, and each judges the lanes again.
    what = "A1 dead from rst_n";
    lane_dead[1] = 1;
    predict_failure(1);
    allow_disruption = 1;
    pin_reset();
    died = $realtime;
    note_events();
    disrupt_link(0, 1);
    while (remap_boundary() !== 1'b1) @(negedge dev_clk);
    judged = realign_time > $realtime ? realign_time : $realtime;
    expect_failover(1, died, what, 1, judged);
    revive_lane(1);
  endtask

  // Filler and repeated octets in the output link's data phase. The payload receiver fails /F/ in the frame
  // after an alignment character, and each episode must send a repeated octet as itself after one.
  function automatic int aligned_repeats();
    int sum = 0;
    for (int lane = 0; lane < 5; lane++) sum += u_receiver.repeats_after_alignment[lane];
    return sum;
  endfunction

  task automatic expect_aligned_repeats(input int earlier, input string what);
    if (aligned_repeats() == earlier)
      fail($sformatf("%s: no transmit lane sent a repeated octet as itself after an alignment character", what));
  endtask

  task automatic test_tx_filler_after_align();
    int earlier;
    start("start");
    steady(100, "before the filler");

    // link A disabled for six multiframes
    earlier = aligned_repeats();
    note_events();
    spi_write(LINK_ENABLE, 8'h06);
    wait_link_event(0, events_before[0] + 1, 5.0, "link A disabled");
    wait_us(6.0 * 3.0 * model_frames * period_ns / 1000.0);
    spi_write(LINK_ENABLE, 8'h07);
    wait_resumed(4'h3, "link A enabled");
    expect_aligned_repeats(earlier, "filler of the disabled link A");
    note_events();
    steady(100, "after link A was enabled");

    // logical lane 1 named by no lane of link A
    earlier = aligned_repeats();
    note_events();
    software_map(0, 8'h0C);
    wait_resumed(4'h1, "MAP_A names no lane for logical lane 1");
    wait_us(6.0 * 3.0 * model_frames * period_ns / 1000.0);
    expect_events(1, 0, 0, "MAP_A names no lane for logical lane 1");
    expect_aligned_repeats(earlier, "filler of logical lane 1");
    note_events();
    software_map(0, 8'h04);
    wait_resumed(4'h3, "MAP_A restored");
    note_events();
    steady(100, "MAP_A restored");

    // runs of equal data octets on every lane of the maps
    earlier = aligned_repeats();
    note_events();
    conv_repeat = '{5, 6, 0, 3, 8, 0};
    wait_us(2.0);
    if (conv_repeat.sum() != 0) fail("the repeated octets were not all sent");
    steady(200, "repeated data octets");
    expect_aligned_repeats(earlier, "repeated data octets");
    expect_events(0, 0, 0, "repeated data octets");
    check_register(IRQ_STATUS, 8'h00);
  endtask

  // MAP_B, then MAP_A, written from one value to another as fast as SPI allows, each write after a pause of
  // up to four multiframes and with the converter's ILAS at a new phase, so that the writes meet every state
  // of the link's resynchronization. Every change must be in force at the next boundary and none may set
  // IRQ_STATUS[5]. The other links lose no character.
  localparam int MAP_CHANGES = 120;

  task automatic map_changes(input int link);
    int value;
    int previous;
    int upsets = 0;
    int first_values [6] = '{8'h2, 8'hE, 8'h8, 8'h1, 8'hA, 8'h5};
    string name = link == 0 ? "MAP_A" : "MAP_B";
    real lmfc_ns = 3.0 * model_frames * period_ns;
    disrupt_link(link, 1);
    for (int change = 0; change < MAP_CHANGES; change++) begin
      previous = model_map[link];
      if (change < 6) value = first_values[change];
      else value = mix(link, change, 17) % 16;
      if (value == previous) value = (value + 5) % 16;
      conv_phase_on_rise[link] = mix(link, change, 11) % model_frames;
      spi_write(link == 0 ? MAP_A : MAP_B, value);
      model_map[link] = value;
      #((mix(link, change, 3) % 9) * lmfc_ns / 2.0);
      while (remap_boundary() !== 1'b1) @(negedge dev_clk);
      repeat (12) @(negedge dev_clk);
      if (rx_map_state()[4*link +: 4] !== 4'(value))
        fail($sformatf("%s %01h to %01h: the active map holds %01h", name, previous, value,
                       rx_map_state()[4*link +: 4]));
      if (irq === 1'b1) begin
        if (upsets == 0) fail($sformatf("%s %01h to %01h set IRQ_STATUS[5]", name, previous, value));
        upsets++;
        spi_write(IRQ_STATUS, 8'h20);
      end
      if (change % 20 == 19) check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, value);
    end
    $display("%s: %0d changes, %0d set IRQ_STATUS[5]", name, MAP_CHANGES, upsets);
    note_events();
    software_map(link, 8'h04);
    wait_resumed(link == 0 ? 4'h3 : 4'hC, $sformatf("%s restored", name));
    disrupt_link(link, 0);
    note_events();
    steady(100, $sformatf("%s restored", name));
  endtask

  // B1 lags the other lanes of link B by ten characters, so a release under a map that leaves it out can come
  // before its ILAS starts, and its read port then reads from the start of its ILAS before. Once that replay
  // has passed the end of the session before, B1's multiframe starts are off the LMFC boundary. A map that
  // names B1 is then written in the data phase. The session before ends by LINK_ENABLE at each character
  // slot of two multiframes, so that every offset of those multiframe starts is met.
  localparam int LATE_LANE = 4;
  localparam int LATE_LANE_BITS = 100;

  task automatic stale_lane_change(input int phase, input int slots, input int left_out_map, input int named_map,
                                   output bit left);
    string what = $sformatf("MAP_B %01h to %01h", left_out_map, named_map);
    real lmfc_ns = 3.0 * model_frames * period_ns;
    int releases;
    realtime released_at;
    realtime limit;

    // the session before, ended by LINK_ENABLE
    note_events();
    conv_phase_on_rise[1] = phase;
    releases = releases_seen[1];
    spi_write(MAP_B, left_out_map);
    model_map[1] = left_out_map;
    limit = $realtime + 20000.0;
    while (releases_seen[1] == releases && $realtime < limit) #20.0;
    released_at = $realtime;
    spi_write(LINK_ENABLE, 8'h05, released_at + 9.0 * lmfc_ns + 25.0 * slots);
    if (sync_low_time[1] < released_at || rxb_sync_n !== 1'b0)
      fail($sformatf("%s: SYNC~ of link B did not fall as the link was disabled", what));

    // the session that leaves B1 out
    conv_phase_on_rise[1] = phase;
    releases = releases_seen[1];
    spi_write(LINK_ENABLE, 8'h07);
    limit = $realtime + 20000.0;
    while (releases_seen[1] == releases && $realtime < limit) #20.0;
    if (releases_seen[1] == releases) fail($sformatf("%s: link B was not released", what));
    left = left_out[LATE_LANE];
    wait_us(14.0 * lmfc_ns / 1000.0 + 0.025 * slots);

    // the write that names B1
    note_events();
    spi_write(MAP_B, named_map);
    model_map[1] = named_map;
    while (remap_boundary() !== 1'b1) @(negedge dev_clk);
    repeat (12) @(negedge dev_clk);
    if (irq === 1'b1) begin
      fail($sformatf("%s set IRQ_STATUS[5]%s", what, left ? ", with B1 left out of the release before" : ""));
      spi_write(IRQ_STATUS, 8'h20);
    end
    wait_link_event(1, events_before[1] + 1, 2.0, what);
  endtask

  task automatic test_map_change_no_upset();
    int phase_left_out = -1;
    bit left;
    check_filler_rule = 0;
    conv_skew_bits[LATE_LANE] = LATE_LANE_BITS;
    start("start");
    steady(50, "at K = 32");

    // K = 17 in every domain
    spi_write(K_CONFIG, 8'h10);
    allow_disruption = 1;
    lmfc_settling = 1;
    spi_write(CONTROL, 8'h0F);
    model_frames = 17;
    conv_frames = '{17, 17};
    wait_us(2.0);
    wait_resumed(4'hF, "K = 17");
    lmfc_reference = -1;
    lmfc_settling = 0;
    allow_disruption = 0;
    note_events();
    steady(100, "K = 17");
    spi_write(IRQ_ENABLE, 8'h20);

    // the converter's ILAS phase at which a release leaves B1 out, then every end of the session before
    disrupt_link(1, 1);
    for (int phase = 0; phase < model_frames && phase_left_out < 0; phase++) begin
      stale_lane_change(phase, 0, 8'h8, 8'h1, left);
      if (left) phase_left_out = phase;
    end
    if (phase_left_out < 0) begin
      $display("no release left B1 out");
    end else begin
      int left_out_maps [4] = '{8'h8, 8'hA, 8'h2, 8'hE};
      int named_maps [4] = '{8'h1, 8'h5, 8'h6, 8'h4};
      int left_out_count = 0;
      $display("a converter ILAS %0d characters after the rise of SYNC~ leaves B1 out", phase_left_out);
      for (int slots = 0; slots < 2 * model_frames; slots++) begin
        stale_lane_change(phase_left_out, slots, left_out_maps[slots % 4], named_maps[slots % 4], left);
        if (left) left_out_count++;
      end
      $display("B1 left out of %0d of %0d releases", left_out_count, 2 * model_frames);
    end
    note_events();
    software_map(1, 8'h04);
    wait_resumed(4'hC, "MAP_B restored");
    disrupt_link(1, 0);
    note_events();
    steady(100, "MAP_B restored");

    map_changes(1);
    map_changes(0);
    check_register(IRQ_STATUS, 8'h00);
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(ACTIVE_MAP_B, 8'h04);
  endtask

  // Power-up values of the unreset flops of the transmit FIFOs' report toggles: bits 0 to 2 the write error
  // synchronizer's two flops and its last-seen copy, bits 3 to 5 those of the overflow toggle.
  // The transmit FIFOs of release 1.4 keep no shared toggles, so this run is not built for them.
`ifndef TX_FIFO_LANE_LEVELS
  task automatic set_toggle_flops(input logic [5:0] values);
    dut.u_tx_fifo_ctrl.u_write_error_sync.first = values[0];
    dut.u_tx_fifo_ctrl.u_write_error_sync.q = values[1];
    dut.u_tx_fifo_ctrl.write_error_seen = values[2];
    dut.u_tx_fifo_ctrl.u_overflow_sync.first = values[3];
    dut.u_tx_fifo_ctrl.u_overflow_sync.q = values[4];
    dut.u_tx_fifo_ctrl.overflow_seen = values[5];
  endtask

  function automatic logic write_error_toggle();
    return dut.u_tx_fifo_ctrl.write_error_toggle;
  endfunction
`else
  task automatic set_toggle_flops(input logic [5:0] values);
    fail("tx_clock_late_start is not built for the transmit FIFOs of release 1.4");
  endtask

  function automatic logic write_error_toggle();
    return 1'bx;
  endfunction
`endif

  // tx_clk stands from before rst_n falls, with the given power-up values or with the flops as they were,
  // and starts a while after rst_n rises. The output link must come up with IRQ_STATUS[7] clear and irq low
  // under IRQ_ENABLE[7].
  task automatic late_tx_case(input string what, input real delay_us, input int toggles = -1);
    int value;
    realtime released;
    tx_clk_held = 1;
    #100.0;
    if (toggles >= 0) set_toggle_flops(6'(toggles));
    allow_disruption = 1;
    pin_reset();
    released = $realtime;
    spi_write(IRQ_ENABLE, 8'h80);
    #(delay_us * 1000.0 - ($realtime - released));
    tx_clk_held = 0;
    note($sformatf("%s: tx_clk starts", what));

    // both converter links carry data by now, so the logical lanes may start inside an epoch
    restart_events++;
    wait_running(what);
    allow_disruption = 0;
    if (irq !== 1'b0) fail($sformatf("%s: irq is %b with IRQ_ENABLE 80", what, irq));
    read_register(IRQ_STATUS, value);
    if (value != 0) fail($sformatf("%s: IRQ_STATUS reads %02h", what, value));
    note_events();
    steady(100, {"after ", what});
    expect_events(0, 0, 0, {"after ", what});
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  task automatic test_tx_clock_late_start();
    int patterns [6] = '{6'b000001, 6'b011011, 6'b100100, 6'b001010, 6'b110111, 6'b000111};
    tx_clk_held = 1;
    set_toggle_flops(6'b001001);
    check_filler_rule = 0;
    late_tx_case("tx_clk started 10 us after rst_n at power-up", 10.0);
    for (int c = 0; c < 6; c++)
      late_tx_case($sformatf("tx_clk started %0.4f us after rst_n, toggle flops %06b", 12.0 + 3.6 * c + 0.0013 * c,
                             patterns[c]), 12.0 + 3.6 * c + 0.0013 * c, patterns[c]);

    // a write count upset leaves the write error toggle at 1, and rst_n clears it while tx_clk stands
    note_events();
    allow_disruption = 1;
    flip_fifo_count(1, "write", 0);
    wait_us(3.0);
    wait_resumed(4'hF, "write count upset");
    allow_disruption = 0;
    check_register(IRQ_STATUS, 8'h80, 8'h80);
    if (write_error_toggle() !== 1'b1) fail("the write error toggle is not 1 after one count upset");
    late_tx_case("tx_clk started 20 us after rst_n, write error toggle at 1 before", 20.0);
  endtask

  // A link resynchronizes, and an armed SYSREF edge outside the tolerance comes three to five core_clk cycles
  // after its release register rises, as the LMFC takes the edge. The realignment abandons that release: both
  // converter links resynchronize, the output link restarts once, no assertion fails, and every logical lane
  // resumes at the first character of a new ILAS with none passed over.
  task automatic release_cut_case(input int link_mask, input int after);
    string what = $sformatf("armed SYSREF edge %0d cycles after the release of %s", after,
                            link_mask == 3 ? "both links" : (link_mask == 1 ? "link A" : "link B"));
    int link = link_mask == 2 ? 1 : 0;
    int lmfc = 3 * model_frames;
    int releases;
    int starts = ilas_starts;
    longint rise;
    longint planned;
    bit landed;

    note_events();
    allow_disruption = 1;
    lmfc_reference = -1;
    sysref_enable = 0;
    wait_us(1.0);
    spi_write(CONTROL, 8'h10);
    if (dut.u_core.u_lmfc.armed !== 1'b1) fail($sformatf("%s: the LMFC is not armed", what));
    for (int l = 0; l < 2; l++) conv_phase_on_rise[l] = 1;
    spi_write(LINK_ENABLE, 8'h07 & ~link_mask);
    rise = sync_rise_cycle[link];
    spi_write(LINK_ENABLE, 8'h07);

    // The converter starts its ILAS as SYNC~ rises, so the release comes at the next boundary, and its
    // register rises in the cycle ahead of it.
    releases = releases_seen[link];
    while (sync_rise_cycle[link] == rise) @(posedge dev_clk);
    rise = sync_rise_cycle[link];
    planned = rise + lmfc - 2 + after;
    sysref_pulse_cycle = planned - 1;
    while (cycle < planned + 2 * lmfc) @(posedge dev_clk);
    landed = releases_seen[link] == releases + 1 && sysref_edge_cycle - release_cycle[link] == after - 1;
    if (!landed)
      fail($sformatf("%s: the edge came %0d cycles after the release register rose, %0d releases", what,
                     sysref_edge_cycle - release_cycle[link] + 1, releases_seen[link] - releases));
    else if (dut.u_core.u_lmfc.aligned !== 1'b1 || sysref_count_after != 1)
      fail($sformatf("%s: the edge at LMFC count %0d did not move the LMFC", what, sysref_edge_count));
    sysref_base = sysref_pulse_cycle;
    sysref_shift = 0;
    sysref_pulse_cycle = -1;
    sysref_enable = 1;

    wait_link_event(0, events_before[0] + (link_mask[0] ? 2 : 1), 4.0, what);
    wait_link_event(1, events_before[1] + (link_mask[1] ? 2 : 1), 4.0, what);
    wait_resumed(4'hF, what);
    allow_disruption = 0;
    expect_events(link_mask[0] ? 2 : 1, link_mask[1] ? 2 : 1, 1, what);
    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts of the output link, expected 1", what,
                                                  ilas_starts - starts));
    check_register(IRQ_STATUS, 8'h00);
    check_register(STATUS, 8'h7F);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  task automatic test_release_cut_by_sysref();
    check_filler_rule = 0;
    start("start");
    release_watch = 1;
    steady(50, "before the armed edges");
    for (int link_mask = 1; link_mask <= 3; link_mask++)
      for (int after = 3; after <= 5; after++) release_cut_case(link_mask, after);
    release_watch = 0;
  endtask
`endif
