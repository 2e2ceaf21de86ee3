  // Single-bit upsets written into the design's registers and receive buffers. Sign-off's bench must not
  // reach inside the design, so these runs are built only with UPSET_RUNS defined.

  longint upset_cycle;

  // the links and flags after an upset on a link, as the reference model gives them
  task automatic expect_upset(input upset_t upset, input int link, input string what);
    upset_effect_t effect = upset_effect(upset);
    expect_events(link == 0 ? effect.resync : 0, link == 1 ? effect.resync : 0, effect.restart, what);
    check_register(IRQ_STATUS, effect.irq_status);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS %02h enabled", what, effect.irq_status));
    spi_write(IRQ_STATUS, effect.irq_status);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
  endtask

  // SYNC~ of the link falls at the first LMFC boundary after the upset, when the multiframe check or the map
  // reload acts on it
  function automatic void expect_sync_fall(input int link, input string what);
    longint lmfc = 3 * model_frames;
    if (sync_fall_cycle[link] < upset_cycle || sync_fall_cycle[link] > upset_cycle + lmfc + 12)
      fail($sformatf("%s: SYNC~ of link %s fell %0d cycles after the upset, more than a multiframe", what,
                     link == 0 ? "A" : "B", sync_fall_cycle[link] - upset_cycle));
  endfunction

  // a read address moved back by one word replays two characters of lane A0
  task automatic upset_read_address();
    note_events();
    allow_link_disruption[0] = 1;
    do @(negedge dev_clk);
    while (!(dut.u_core.u_read_a0.read_enable === 1'b0 && dut.u_core.u_read_a0.read_address[0] === 1'b1));
    dut.u_core.u_read_a0.read_address[0] = 1'b0;
    upset_cycle = cycle;
    note("upset: read address of A0");
    wait_link_event(0, events_before[0] + 1, 3.0, "read address upset");
    expect_sync_fall(0, "read address upset");
    wait_resumed(4'h3, "after the read address upset");
    allow_link_disruption[0] = 0;
    expect_upset(UPSET_MULTIFRAME, 0, "read address upset");
    note_events();
    steady(100, "after the read address upset");
  endtask

  // one bit of the next word that the read port of A1 or B0 takes from its receive buffer; a bit number
  // below 0 picks an octet bit that leaves the octet nonzero
  task automatic upset_stored_bit(input int lane, input int bit_number);
    logic [8:0] address;
    logic [31:0] word;
    bit ready = 0;
    while (!ready) begin
      @(negedge dev_clk);
      if (lane == 1) begin
        ready = dut.u_core.u_read_a1.read_enable === 1'b0 && dut.u_core.u_read_a1.unread_words >= 9'd2
                && dut.u_core.u_read_a1.unread_words < 9'd8;
        address = dut.u_core.u_read_a1.read_address;
        word = dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      end else begin
        ready = dut.u_core.u_read_b0.read_enable === 1'b0 && dut.u_core.u_read_b0.unread_words >= 9'd2
                && dut.u_core.u_read_b0.unread_words < 9'd8;
        address = dut.u_core.u_read_b0.read_address;
        word = dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      end
    end
    if (bit_number < 0) bit_number = word[7:0] == 8'h80 ? 6 : 7;
    word[bit_number] = !word[bit_number];
    if (lane == 1) dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
    else dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
    upset_cycle = cycle;
    note($sformatf("upset: bit %0d of word %0d in the buffer of lane %0d", bit_number, address, lane));
  endtask

  // The parity bit of a stored character flips, so the data is intact and only the flag rises. Then an octet
  // bit flips, and that one character reaches the output changed.
  task automatic upset_stored_characters();
    note_events();
    upset_stored_bit(1, 12);
    wait_us(1.0);
    expect_upset(UPSET_PARITY, 0, "parity upset");
    steady(100, "after the parity upset");
    expect_events(0, 0, 0, "after the parity upset");

    note_events();
    wrong_allowed[2] = 1;
    upset_stored_bit(3, -1);
    wait_us(1.0);
    expect_upset(UPSET_PARITY, 1, "octet upset");
    steady(100, "after the octet upset");
    if (wrong_allowed[2] != 0) fail("octet upset: the changed character never reached logical lane 2");
    wrong_allowed[2] = 0;
    expect_events(0, 0, 0, "after the octet upset");
  endtask

  // one bit of an active receive map; the map is taken again from MAP_A or MAP_B at the next boundary
  task automatic upset_map(input int link);
    note_events();
    allow_link_disruption[link] = 1;
    @(negedge dev_clk);
    if (link == 0) dut.u_core.u_remap.active_map[1] = !dut.u_core.u_remap.active_map[1];
    else dut.u_core.u_remap.active_map[4] = !dut.u_core.u_remap.active_map[4];
    upset_cycle = cycle;
    note($sformatf("upset: active map of link %s", link == 0 ? "A" : "B"));
    wait_link_event(link, events_before[link] + 1, 3.0, "map upset");
    expect_sync_fall(link, "map upset");
    wait_resumed(link == 0 ? 4'h3 : 4'hC, "after the map upset");
    allow_link_disruption[link] = 0;
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, 8'h04);
    expect_upset(UPSET_RX_MAP, link, "map upset");
    note_events();
    steady(100, "after the map upset");
  endtask

  // one bit of the active transmit fault map; the map is taken again and the output link restarts
  task automatic upset_tx_map();
    note_events();
    allow_disruption = 1;
    @(negedge dev_clk);
    dut.u_core.u_remap.tx_fault_active[2] = !dut.u_core.u_remap.tx_fault_active[2];
    upset_cycle = cycle;
    note("upset: active transmit fault map");
    wait_us(3.0);
    wait_resumed(4'hF, "after the transmit map upset");
    allow_disruption = 0;
    check_register(ACTIVE_TX_MAP, 8'h04);
    expect_upset(UPSET_TX_MAP, 0, "transmit map upset");
    note_events();
    steady(100, "after the transmit map upset");
  endtask

  // Transmit FIFO fill, as the specification's section Transmit FIFO depth states it: each start of the reads
  // is taken when every FIFO shows exactly half its depth, net of a read in the same cycle, and from then on
  // the true fill of every FIFO stays within half its depth and three more.
  int fifo_depth;
  int start_fill;
  int fill_low = 0;
  int fill_high = 0;
  int fifo_starts = 0;

  initial begin
    fifo_depth = dut.TX_FIFO_DEPTH;
    start_fill = fifo_depth / 2;
  end

  function automatic int true_fill(input int write_count, input int read_count);
    return (write_count - read_count + 2 * fifo_depth) % (2 * fifo_depth);
  endfunction

  function automatic int level_net(input int level, input bit read_enable);
    return (read_enable && level != 0) ? level - 1 : level;
  endfunction

  always @(posedge tx_clk) begin
    int fills [5];
    int views [5];
    fills[0] = true_fill(dut.u_tx_fifo_0.write_count, dut.u_tx_fifo_0.read_count);
    fills[1] = true_fill(dut.u_tx_fifo_1.write_count, dut.u_tx_fifo_1.read_count);
    fills[2] = true_fill(dut.u_tx_fifo_2.write_count, dut.u_tx_fifo_2.read_count);
    fills[3] = true_fill(dut.u_tx_fifo_3.write_count, dut.u_tx_fifo_3.read_count);
    fills[4] = true_fill(dut.u_tx_fifo_4.write_count, dut.u_tx_fifo_4.read_count);
    views[0] = level_net(dut.u_tx_fifo_0.read_level, dut.u_tx_fifo_0.read_enable);
    views[1] = level_net(dut.u_tx_fifo_1.read_level, dut.u_tx_fifo_1.read_enable);
    views[2] = level_net(dut.u_tx_fifo_2.read_level, dut.u_tx_fifo_2.read_enable);
    views[3] = level_net(dut.u_tx_fifo_3.read_level, dut.u_tx_fifo_3.read_enable);
    views[4] = level_net(dut.u_tx_fifo_4.read_level, dut.u_tx_fifo_4.read_enable);
    if (dut.u_tx_link.running === 1'b1) begin
      foreach (fills[i]) begin
        if (fills[i] < fill_low) fill_low = fills[i];
        if (fills[i] > fill_high) fill_high = fills[i];
      end
    end else if (dut.u_tx_link.running_next === 1'b1) begin
      fifo_starts++;
      fill_low = fifo_depth;
      fill_high = 0;
      foreach (views[i])
        if (views[i] != start_fill)
          fail($sformatf("the reads start with the FIFO of T%0d showing %0d entries, not %0d", i, views[i], start_fill));
    end
  end

  task automatic expect_fill(input string what);
    if (fill_low < start_fill || fill_high > start_fill + 3)
      fail($sformatf("%s: the transmit FIFOs held %0d to %0d entries, outside %0d to %0d", what, fill_low, fill_high,
                     start_fill, start_fill + 3));
  endtask

  // a transmit FIFO error, with the restart expected of it
  task automatic expect_fifo_restart(input int starts, input string what);
    wait_us(3.0);
    wait_resumed(4'hF, what);
    allow_disruption = 0;
    if (fifo_starts != starts + 1)
      fail($sformatf("%s: the FIFO reads started %0d times, expected once", what, fifo_starts - starts));
    expect_upset(UPSET_FIFO_LEVEL, 0, what);
    note_events();
    steady(200, {"after ", what});
    expect_events(0, 0, 0, {"after ", what});
    expect_fill(what);
  endtask

  // The Gray copy of the write pointer of the FIFO of T1, which the read side follows, jumps until the next
  // write. The level seen by the read side leaves the window, and the output link restarts.
  task automatic upset_fifo_pointer();
    int starts = fifo_starts;
    note_events();
    allow_disruption = 1;
    @(posedge dev_clk);
    while (dut.u_tx_fifo_1.write_accept !== 1'b1) @(posedge dev_clk);
    @(negedge dev_clk);
    dut.u_tx_fifo_1.write_gray[4] = !dut.u_tx_fifo_1.write_gray[4];
    upset_cycle = cycle;
    note("upset: write pointer of the FIFO of T1, as the read side sees it");
    expect_fifo_restart(starts, "FIFO pointer upset");
  endtask

  // The read count of the FIFO of T1 loses 8, so its level leaves the window from above. The FIFOs are
  // drained, and T1 must carry its logical lane in step with the others after the restart.
  task automatic test_upset_fifo_count();
    int starts;
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(100, "before the FIFO count upset");
    starts = fifo_starts;
    note_events();
    allow_disruption = 1;
    do @(negedge tx_clk);
    while (dut.u_tx_fifo_1.read_count[3] !== 1'b1);
    dut.u_tx_fifo_1.read_count[3] = 1'b0;
    upset_cycle = cycle;
    note("upset: read count of the FIFO of T1");
    expect_fifo_restart(starts, "FIFO count upset");
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // A stalled transmit clock overfills every FIFO. They are drained from above, refill, and the reads start
  // again at half depth.
  task automatic test_fifo_restart();
    int starts;
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(200, "before the FIFO error");
    expect_fill("start from reset");
    for (int r = 0; r < 2; r++) begin
      starts = fifo_starts;
      note_events();
      allow_disruption = 1;
      stretch_ns[2] = 400.0 + 5.0 * r;
      expect_fifo_restart(starts, $sformatf("transmit clock stall %0d", r));
    end
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // After the two stalls of fifo_restart, a third of 410 ns lets the write side refuse twelve writes at full.
  // The overflow report toggles once for each, and its synchronizer, stopped with the clock, sees no change.
  task automatic test_fifo_overflow_even();
    int starts;
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(200, "before the FIFO errors");
    for (int r = 0; r < 3; r++) begin
      starts = fifo_starts;
      note_events();
      allow_disruption = 1;
      stretch_ns[2] = 400.0 + 5.0 * r;
      expect_fifo_restart(starts, $sformatf("transmit clock stall of %0.0f ns", 400.0 + 5.0 * r));
    end
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  task automatic test_upsets();
    start("start");
    spi_write(IRQ_ENABLE, 8'hE0);
    note_events();
    steady(100, "before the upsets");
    upset_read_address();
    upset_stored_characters();
    upset_map(0);
    upset_map(1);
    upset_tx_map();
    upset_fifo_pointer();
    spi_write(IRQ_ENABLE, 8'h00);
  endtask
