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

`ifndef UPSET_NETLIST
  // These runs watch buffer and FIFO nets and a parameter that the flat netlist does not keep, so only the
  // transmit map runs are built for it.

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

  // one bit of the next word that the read port of A1, B0 or B1 takes from its receive buffer; a bit number
  // below 0 picks an octet bit that leaves the octet nonzero
  task automatic upset_stored_bit(input int lane, input int bit_number);
    logic [8:0] address;
    logic [31:0] word;
    bit ready = 0;
    while (!ready) begin
      @(negedge dev_clk);
      case (lane)
        1: begin
          ready = dut.u_core.u_read_a1.read_enable === 1'b0 && dut.u_core.u_read_a1.unread_words >= 9'd2
                  && dut.u_core.u_read_a1.unread_words < 9'd8;
          address = dut.u_core.u_read_a1.read_address;
          word = dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        end
        3: begin
          ready = dut.u_core.u_read_b0.read_enable === 1'b0 && dut.u_core.u_read_b0.unread_words >= 9'd2
                  && dut.u_core.u_read_b0.unread_words < 9'd8;
          address = dut.u_core.u_read_b0.read_address;
          word = dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        end
        4: begin
          ready = dut.u_core.u_read_b1.read_enable === 1'b0 && dut.u_core.u_read_b1.unread_words >= 9'd2
                  && dut.u_core.u_read_b1.unread_words < 9'd8;
          address = dut.u_core.u_read_b1.read_address;
          word = dut.u_sram_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        end
        default: begin
          fail($sformatf("no stored character upset on lane %0d", lane));
          return;
        end
      endcase
    end
    if (bit_number < 0) bit_number = word[7:0] == 8'h80 ? 6 : 7;
    word[bit_number] = !word[bit_number];
    case (lane)
      1: dut.u_sram_a1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      3: dut.u_sram_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      4: dut.u_sram_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
    endcase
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

    // the same in the buffer of B1, which carries logical lane 3
    note_events();
    wrong_allowed[3] = 1;
    upset_stored_bit(4, -1);
    wait_us(1.0);
    expect_upset(UPSET_PARITY, 1, "octet upset in B1");
    steady(100, "after the octet upset in B1");
    if (wrong_allowed[3] != 0) fail("octet upset in B1: the changed character never reached logical lane 3");
    wrong_allowed[3] = 0;
    expect_events(0, 0, 0, "after the octet upset in B1");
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
`ifdef TX_FIFO_LANE_LEVELS
    views[0] = level_net(dut.u_tx_fifo_0.read_level, dut.u_tx_fifo_0.read_enable);
    views[1] = level_net(dut.u_tx_fifo_1.read_level, dut.u_tx_fifo_1.read_enable);
    views[2] = level_net(dut.u_tx_fifo_2.read_level, dut.u_tx_fifo_2.read_enable);
    views[3] = level_net(dut.u_tx_fifo_3.read_level, dut.u_tx_fifo_3.read_enable);
    views[4] = level_net(dut.u_tx_fifo_4.read_level, dut.u_tx_fifo_4.read_enable);
`else
    foreach (views[i]) views[i] = level_net(dut.u_tx_fifo_ctrl.read_level, dut.u_tx_link.fifo_read_enable);
`endif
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
`ifdef TX_FIFO_LANE_LEVELS
    while (dut.u_tx_fifo_1.write_accept !== 1'b1) @(posedge dev_clk);
    @(negedge dev_clk);
    dut.u_tx_fifo_1.write_gray[4] = !dut.u_tx_fifo_1.write_gray[4];
`else
    while (dut.u_tx_fifo_ctrl.write_accept !== 1'b1) @(posedge dev_clk);
    @(negedge dev_clk);
    dut.u_tx_fifo_ctrl.write_gray[4] = !dut.u_tx_fifo_ctrl.write_gray[4];
`endif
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

  // Every write slot of the core is numbered, and each FIFO entry keeps the number of the write that filled
  // it, so that the five FIFOs can be seen to read the same write in the same tx_clk cycle.
  bit drain_checking = 0;
  int write_serial = 0;
  int entry_serial [5][int];
  realtime write_time = -1.0;
  realtime gearbox_time = -1.0;
  real start_phase = -1.0;
  real start_lead = -1.0;
  longint start_late_takes = 0;
  int idle_cycles = 0;
  int refills_abandoned = 0;
  int start_serial = -1;
  bit misread_reported = 0;

`ifdef TX_FIFO_LANE_LEVELS
  function automatic bit write_accepted(input int fifo);
    case (fifo)
      0: return dut.u_tx_fifo_0.write_accept === 1'b1;
      1: return dut.u_tx_fifo_1.write_accept === 1'b1;
      2: return dut.u_tx_fifo_2.write_accept === 1'b1;
      3: return dut.u_tx_fifo_3.write_accept === 1'b1;
      default: return dut.u_tx_fifo_4.write_accept === 1'b1;
    endcase
  endfunction
`else
  // the five FIFOs write and read together
  function automatic bit write_accepted(input int fifo);
    return dut.u_tx_fifo_ctrl.write_accept === 1'b1;
  endfunction
`endif

  function automatic int write_address(input int fifo);
    case (fifo)
      0: return dut.u_tx_fifo_0.write_address;
      1: return dut.u_tx_fifo_1.write_address;
      2: return dut.u_tx_fifo_2.write_address;
      3: return dut.u_tx_fifo_3.write_address;
      default: return dut.u_tx_fifo_4.write_address;
    endcase
  endfunction

`ifdef TX_FIFO_LANE_LEVELS
  function automatic bit read_accepted(input int fifo);
    case (fifo)
      0: return dut.u_tx_fifo_0.read_accept === 1'b1;
      1: return dut.u_tx_fifo_1.read_accept === 1'b1;
      2: return dut.u_tx_fifo_2.read_accept === 1'b1;
      3: return dut.u_tx_fifo_3.read_accept === 1'b1;
      default: return dut.u_tx_fifo_4.read_accept === 1'b1;
    endcase
  endfunction
`else
  function automatic bit read_accepted(input int fifo);
    return dut.u_tx_fifo_ctrl.read_accept === 1'b1;
  endfunction
`endif

  function automatic int read_address(input int fifo);
    case (fifo)
      0: return dut.u_tx_fifo_0.read_address;
      1: return dut.u_tx_fifo_1.read_address;
      2: return dut.u_tx_fifo_2.read_address;
      3: return dut.u_tx_fifo_3.read_address;
      default: return dut.u_tx_fifo_4.read_address;
    endcase
  endfunction

  // Moving the write slots by one slot gives the same crossings, so the phase of the write slots against the
  // first cycle of the gearbox is taken modulo three core_clk cycles.
  function automatic real pattern_phase();
    real slot = 3.0 * period_ns;
    real phase = write_time - gearbox_time;
    return phase - slot * $floor(phase / slot);
  endfunction

  // lead of the last write ahead of the next tx_clk edge, modulo the 5 ns beat of the two
  function automatic real write_lead();
    real lead = tx_rise_time - write_time;
    return lead - 5.0 * $floor(lead / 5.0);
  endfunction

  always @(posedge dut.core_clk)
    if (dut.fifo_write_enable === 1'b1) begin
      write_serial++;
      write_time = $realtime;
      for (int i = 0; i < 5; i++) if (write_accepted(i)) entry_serial[i][write_address(i)] = write_serial;
    end

  always @(posedge dut.tx_clock) begin
    bit [4:0] reads;
    int serials [5];
    if (dut.u_tx_link.phase === 3'd0) gearbox_time = $realtime;
    for (int i = 0; i < 5; i++) begin
      reads[i] = read_accepted(i);
      serials[i] = entry_serial[i].exists(read_address(i)) ? entry_serial[i][read_address(i)] : -1;
    end
    if (dut.u_tx_link.running === 1'b0) idle_cycles++;
    if (dut.u_tx_link.running === 1'b0 && dut.u_tx_link.running_next === 1'b0 && dut.u_tx_link.refill === 1'b1
        && dut.u_tx_link.level_above_start !== '0)
      refills_abandoned++;
    if (drain_checking && dut.u_tx_link.running === 1'b0 && dut.u_tx_link.running_next === 1'b1) begin
      start_phase = pattern_phase();
      start_lead = write_lead();
      start_late_takes = late_takes();
      start_serial = serials[0];
      misread_reported = 0;
      for (int i = 1; i < 5; i++)
        if (serials[i] != serials[0]) begin
          fail($sformatf("the reads restart at phase %0.3f ns with T%0d on write %0d and T0 on write %0d",
                         start_phase, i, serials[i], serials[0]));
          misread_reported = 1;
        end
    end
    if (drain_checking && dut.u_tx_link.running === 1'b1 && reads != '0 && !misread_reported) begin
      for (int i = 0; i < 5; i++) begin
        if (!reads[i]) begin
          fail($sformatf("T%0d reads nothing while T0 reads write %0d", i, serials[0]));
          misread_reported = 1;
          break;
        end
        if (serials[i] != serials[0]) begin
          fail($sformatf("T%0d reads write %0d while T0 reads write %0d", i, serials[i], serials[0]));
          misread_reported = 1;
          break;
        end
      end
    end
    if (drain_checking && dut.u_tx_link.restart_flags_differ === 1'b1)
      fail("the restart flags of one read differ");
  end

  // The drain and refill take 58 to 63 tx_clk cycles at every phase. A drain that runs on is ended only by the
  // small frequency offset of the bench's clocks, which a locked clock pair does not have.
  localparam int DRAIN_CYCLES = 100;

  // Within a write slot of 25 ns a core_clk edge meets a tx_clk edge every 5/3 ns. Each stall of tx_clk here
  // moves the gearbox so that the level error, the drain and the refill run at the next phase of an even
  // sweep over the slot. The 60 phases lie 5/24 and 5/8 ns to either side of each meeting, so every
  // synchronizer sample of the drain is taken on both sides of a pointer change.
  // A drain that does not end sets hung and returns without the checks that follow it.
  task automatic drain_at_phase(input real target, input string what, output bit hung);
    int starts = fifo_starts;
    real shift;
    realtime limit;
    hung = 0;
    note_events();
    allow_disruption = 1;
    @(posedge dut.tx_clock);
    shift = pattern_phase() - target;
    shift = shift - 3.0 * period_ns * $floor(shift / (3.0 * period_ns));
    idle_cycles = 0;
    refills_abandoned = 0;
    stretch_ns[2] = 400.0 + shift;
    limit = $realtime + 20000.0;
    while (fifo_starts == starts && $realtime < limit) #100.0;
    if (fifo_starts == starts) begin
      fail($sformatf("%s: the reads did not restart within 20 us, %0d refills abandoned", what, refills_abandoned));
      hung = 1;
      return;
    end
    $display("%s: reads restart at %0.3f ns on write %0d at %0t, %0d cycles without reads, %0d refills abandoned",
             what, start_phase, start_serial, $time, idle_cycles, refills_abandoned);
    if (idle_cycles > DRAIN_CYCLES)
      fail($sformatf("%s: the reads restarted after %0d tx_clk cycles, more than %0d", what, idle_cycles,
                     DRAIN_CYCLES));
    wait_resumed(4'hF, what);
    allow_disruption = 0;
    expect_events(0, 0, 1, what);
    note_events();
    steady(100, {"after ", what});
    expect_events(0, 0, 0, {"after ", what});
    if (fifo_starts != starts + 1)
      fail($sformatf("%s: the FIFO reads started %0d times, expected once", what, fifo_starts - starts));
    expect_fill(what);
  endtask

  task automatic test_fifo_drain_phase();
    int phases;
    bit hung;
    if (!$value$plusargs("drain_phases=%d", phases)) phases = 60;
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(100, "before the drains");
    drain_checking = 1;
    for (int p = 0; p < phases; p++) begin
      real target = 3.0 * period_ns / phases * (p + 0.5);
      drain_at_phase(target, $sformatf("drain phase %0.3f ns", target), hung);
      if (hung) break;
    end
    drain_checking = 0;
    check_register(IRQ_STATUS, 8'h80);
    spi_write(IRQ_STATUS, 8'h80);
    check_register(IRQ_STATUS, 8'h00);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // Synchronizer resolution (sync_bit's model, built with SYNC_RESOLUTION_MODEL). Only a change that lands
  // less than RESOLUTION_WINDOW_NS ahead of a synchronizer's edge is left to the model. The random model
  // lets every synchronizer take each such change on time or a cycle late. The locked model makes the
  // synchronizers of one write count view take every such change a cycle late, as one of them does at each
  // repetition at some board phases. Release 1.4 has five such views, one in each FIFO, and release 2.0
  // one, which the five share. In release 2.0 the view's five flop pairs are also locked one at a time,
  // since a board phase can make a single pair late. The clocks are locked to each other in these runs.
`ifdef TX_FIFO_LANE_LEVELS
  localparam int LOCKED_VIEWS = 5;
  localparam int START_VIEWS = 5;

  function automatic string locked_view(input int view);
    return $sformatf("u_tx_fifo_%0d.g_write_pointer_sync*", view);
  endfunction
`else
  localparam int WRITE_VIEW_BITS = 5;
  localparam int LOCKED_VIEWS = 1 + WRITE_VIEW_BITS;

  // A start after reset moves the write count from its first value by about half the depth, and bit 4 of
  // its code changes only at the fifteenth step, so the pair of bit 4 sees no change in a start and is
  // locked in the drains alone.
  localparam int START_VIEWS = LOCKED_VIEWS - 1;

  // the whole view, then the flop pair of each bit
  function automatic string locked_view(input int view);
    return view == 0 ? "u_tx_fifo_ctrl.g_write_pointer_sync*"
           : $sformatf("u_tx_fifo_ctrl.g_write_pointer_sync[%0d]*", view - 1);
  endfunction
`endif

  // The writes come every 25 ns and tx_clk edges every 20 ns, so the four writes of a read burst land 5 ns
  // apart against the edges, and at the phases chosen here one of them lands WRITE_LEAD_NS ahead of an edge.
  localparam real RESOLUTION_WINDOW_NS = 0.5;
  localparam real WRITE_LEAD_NS = 0.25;

`ifdef SYNC_RESOLUTION_MODEL
  task automatic sync_model(input string model, input string late, input real window = 0.0);
    sync_resolution_pkg::configure(model, late, window);
    if (!sync_resolution_pkg::valid)
      fail($sformatf("synchronizer model %s with pattern '%s' is not valid", model, late));
    note($sformatf("synchronizer model %s, pattern '%s', window %0.2f ns", model, late, window));
  endtask

  function automatic longint late_takes();
    return sync_resolution_pkg::late_takes;
  endfunction

  function automatic int unsigned model_seed();
    return sync_resolution_pkg::seed;
  endfunction

  function automatic longint model_changes();
    return sync_resolution_pkg::changes;
  endfunction
`else
  task automatic sync_model(input string model, input string late, input real window = 0.0);
    if (model != "off") fail("the synchronizer model is not built in; the run needs SYNC_RESOLUTION_MODEL defined");
  endtask

  function automatic longint late_takes();
    return 0;
  endfunction

  function automatic int unsigned model_seed();
    return 0;
  endfunction

  function automatic longint model_changes();
    return 0;
  endfunction
`endif

  // a run under a model must see it act
  function automatic void expect_late_takes(input longint since, input longint changes_since, input string what);
    $display("%s: %0d of %0d changes in the window taken late", what, late_takes() - since,
             model_changes() - changes_since);
    if (late_takes() == since) fail($sformatf("%s: no synchronizer took a change late", what));
  endfunction

  // A drain that did not end under a model is reported, and the model is turned off to let it end, so that
  // the later phases still run.
  task automatic end_hung_drain(input string what, output bit ended);
    realtime limit = $realtime + 20000.0;
    sync_model("off", "");
    while (dut.u_tx_link.running !== 1'b1 && $realtime < limit) #100.0;
    ended = dut.u_tx_link.running === 1'b1;
    if (!ended) begin
      fail($sformatf("%s: the reads did not restart with the model off", what));
      return;
    end
    wait_resumed(4'hF, {what, ", model off"});
    allow_disruption = 0;
  endtask

  // The drain after a level error with each locked view in turn, at the five phases at which a write lands
  // WRITE_LEAD_NS ahead of a tx_clk edge, then at swept phases under the random model.
  task automatic test_fifo_drain_sync();
    int phases;
    int hangs = 0;
    int drains = 0;
    bit hung;
    bit ended = 1;
    longint takes;
    longint changes;
    if (!$value$plusargs("drain_phases=%d", phases)) phases = 24;
    dev_locked = 1;
    sync_model("off", "");
    $display("synchronizer model seed %0d", model_seed());
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(100, "before the drains");
    drain_checking = 1;

    for (int c = 0; c <= LOCKED_VIEWS && ended; c++) begin
      bit random = c == LOCKED_VIEWS;
      string model = random ? "random model" : {locked_view(c), " locked"};
      int count = random ? phases : 5;
      takes = late_takes();
      changes = model_changes();
      for (int p = 0; p < count && ended; p++) begin
        real target = random ? 3.0 * period_ns / count * (p + 0.5) : 5.0 * (p + 1) - WRITE_LEAD_NS;
        string what = $sformatf("drain phase %0.3f ns, %s", target, model);
        if (random) sync_model("random", "*", RESOLUTION_WINDOW_NS);
        else sync_model("locked", locked_view(c), RESOLUTION_WINDOW_NS);
        drain_at_phase(target, what, hung);
        drains++;
        if (hung) begin
          hangs++;
          end_hung_drain(what, ended);
        end
      end
      expect_late_takes(takes, changes, model);
    end
    sync_model("off", "");
    drain_checking = 0;
    $display("drains under the synchronizer model: %0d, of which %0d did not end", drains, hangs);
    check_register(IRQ_STATUS, 8'h80, 8'h80);
    spi_write(IRQ_STATUS, 8'hFF);
    check_register(IRQ_STATUS, 8'h00, 8'h80);
    spi_write(IRQ_ENABLE, 8'h00);
    dev_locked = 0;
  endtask

  // The start after reset, five times under the random model and five times with each locked view that a
  // start can move. The reads start before the first SYSREF moves the LMFC, on write slots counted from the
  // reset's release. Each reset is released in the same cycle modulo three as the last, so those slots
  // repeat, and tx_clk is moved while rst_n is low so that a write lands WRITE_LEAD_NS ahead of a tx_clk edge
  // as the reads start, 5 ns further against the writes each time, so that another write of the burst is
  // the one at the edge. Every start must come once, with the FIFOs at half depth and on one write, and
  // each model must take a change late ahead of one of its five starts at least.
  task automatic test_fifo_start_sync();
    int configs = 1 + START_VIEWS;
    longint takes;
    longint reset_takes;
    longint ahead;
    longint changes;
    dev_locked = 1;
    sync_model("off", "");
    $display("synchronizer model seed %0d", model_seed());
    drain_checking = 1;
    start("start");
    for (int c = 0; c < configs; c++) begin
      bit random = c == 0;
      string model = random ? "random model" : {locked_view(c - 1), " locked"};
      takes = late_takes();
      changes = model_changes();
      ahead = 0;
      for (int p = 0; p < 5; p++) begin
        string what = $sformatf("start %0d, %s", p, model);
        real shift = WRITE_LEAD_NS - start_lead;
        int starts;
        shift = shift - 5.0 * $floor(shift / 5.0) + 25.0;
        if (random) sync_model("random", "*", RESOLUTION_WINDOW_NS);
        else sync_model("locked", locked_view(c - 1), RESOLUTION_WINDOW_NS);
        allow_disruption = 1;
        starts = fifo_starts;
        reset_takes = late_takes();
        pin_reset(1, shift);
        wait_running(what);
        allow_disruption = 0;
        $display("%s: reads start at %0.3f ns on write %0d at %0t, writes lead tx_clk edges by %0.3f ns, %s", what,
                 start_phase, start_serial, $time, start_lead,
                 $sformatf("%0d changes taken late ahead of the start", start_late_takes - reset_takes));
        ahead += start_late_takes - reset_takes;
        if (fifo_starts != starts + 1)
          fail($sformatf("%s: the FIFO reads started %0d times, expected once", what, fifo_starts - starts));
        if (start_lead < WRITE_LEAD_NS - 0.01 || start_lead > WRITE_LEAD_NS + 0.01)
          fail($sformatf("%s: writes lead tx_clk edges by %0.3f ns as the reads start, not %0.3f ns", what,
                         start_lead, WRITE_LEAD_NS));
        note_events();
        steady(150, what);
        expect_events(0, 0, 0, what);
        expect_fill(what);
        check_register(IRQ_STATUS, 8'h00, 8'h80);
      end
      expect_late_takes(takes, changes, model);
      if (ahead == 0) fail($sformatf("%s: no change was taken late ahead of a start", model));
    end
    sync_model("off", "");
    drain_checking = 0;
    dev_locked = 0;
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
`endif

  // active transmit map
  typedef struct packed {
    logic [3:0]  fault;
    logic        parity;
    logic [14:0] select;
    logic [4:0]  idle;
    logic [7:0]  readable;
  } tx_map_state_t;

`ifdef UPSET_NETLIST
  // In the flat netlist each register bit is a kit flop, found through the map that make writes from the
  // netlist. An upset is written into the flop's state, which holds the complement for a bit that resets to 1.
`include "upset_netlist_map.svh"

  function automatic logic remap_boundary();
    return netlist_bit("u_core.u_lmfc.boundary");
  endfunction

  function automatic tx_map_state_t tx_map_state();
    tx_map_state_t state;
    for (int n = 0; n < 4; n++) state.fault[n] = netlist_bit($sformatf("u_core.u_remap.tx_fault_active[%0d]", n));
    state.parity = netlist_bit("u_core.u_remap.tx_parity");
    for (int n = 0; n < 15; n++) state.select[n] = netlist_bit($sformatf("u_core.u_remap.tx_select[%0d]", n));
    for (int n = 0; n < 5; n++) state.idle[n] = netlist_bit($sformatf("u_core.u_remap.tx_idle[%0d]", n));
    for (int n = 0; n < 8; n++) state.readable[n] = netlist_bit($sformatf("u_core.u_remap.active_tx_map[%0d]", n));
    return state;
  endfunction

  task automatic flip_tx_map_bit(input string name, input int n);
    netlist_flip(name == "tx_parity" ? "u_core.u_remap.tx_parity" : $sformatf("u_core.u_remap.%s[%0d]", name, n));
  endtask

  // scan_en also shifts the chains in the netlist, so both test pads must stay low
  always @(negedge dev_clk)
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      fail($sformatf("scan_en is %b and test_mode %b in an upset run on the netlist", scan_en, test_mode));
      @(scan_en or test_mode);
    end
`else
  function automatic logic remap_boundary();
    return dut.u_core.u_remap.boundary;
  endfunction

  function automatic tx_map_state_t tx_map_state();
    tx_map_state_t state;
    state.fault = dut.u_core.u_remap.tx_fault_active;
    state.parity = dut.u_core.u_remap.tx_parity;
    state.select = dut.u_core.u_remap.tx_select;
    state.idle = dut.u_core.u_remap.tx_idle;
    state.readable = dut.u_core.u_remap.active_tx_map;
    return state;
  endfunction

  task automatic flip_tx_map_bit(input string name, input int n);
    case (name)
      "tx_fault_active": dut.u_core.u_remap.tx_fault_active[n] = !dut.u_core.u_remap.tx_fault_active[n];
      "tx_parity": dut.u_core.u_remap.tx_parity = !dut.u_core.u_remap.tx_parity;
      "tx_select": dut.u_core.u_remap.tx_select[n] = !dut.u_core.u_remap.tx_select[n];
      "tx_idle": dut.u_core.u_remap.tx_idle[n] = !dut.u_core.u_remap.tx_idle[n];
      "active_tx_map": dut.u_core.u_remap.active_tx_map[n] = !dut.u_core.u_remap.active_tx_map[n];
      default: fail($sformatf("no transmit map register %s", name));
    endcase
  endtask
`endif

  // One bit of the active transmit map flips. The next LMFC boundary must reload the whole map from TX_FAULT,
  // set IRQ_STATUS[5] and restart the output link from CGS, while both converter links run on. The payload
  // receiver holds tx_sync_n high meanwhile, so the restart must come from the design. Until the boundary
  // a transmit lane may carry another logical lane, or filler where its select names none.
  task automatic upset_tx_map_bit(input string name, input int n);
    string what = $sformatf("%s[%0d] upset with TX_FAULT %02h", name, n, model_tx_fault);
    tx_map_t map = tx_map(model_tx_fault);
    tx_map_state_t loaded;
    realtime boundary_time;
    real lmfc_ns = 3.0 * model_frames * period_ns;

    note_events();
    boundary_restarts_before = boundary_restarts;
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    @(negedge dev_clk);
    loaded = tx_map_state();
    if (loaded.readable != 8'(map.active_value))
      fail($sformatf("%s: active_tx_map holds %02h before the upset, expected %02h", what, loaded.readable,
                     map.active_value));
    allow_disruption = 1;
    allow_filler = 1;
    sync_held_high = 1;
    flip_tx_map_bit(name, n);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    if (tx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));

    // reload at the first boundary
    while (remap_boundary() !== 1'b1) @(negedge dev_clk);
    @(negedge dev_clk);
    boundary_time = $realtime;
    expect_boundary_restart = 1;
    if (tx_map_state() !== loaded)
      fail($sformatf("%s: the map holds %h after the first LMFC boundary, %0d cycles after the upset, loaded %h",
                     what, tx_map_state(), cycle - upset_cycle, loaded));
    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the LMFC boundary", what));

    // restart from CGS, then ILAS and data
    while (boundary_restarts == boundary_restarts_before && $realtime < boundary_time + 2.0 * lmfc_ns) #20.0;
    expect_boundary_restart = 0;
    if (boundary_restarts == boundary_restarts_before)
      fail($sformatf("%s: the output link did not restart at a multiframe start after the boundary", what));
    else if (u_receiver.restart_k_time > boundary_time + lmfc_ns)
      fail($sformatf("%s: the output link restarted %0.1f ns after the boundary, later than one multiframe", what,
                     u_receiver.restart_k_time - boundary_time));
    expect_boundary_count(1, what);
    wait_resumed(4'hF, what);
    if (restart_events != restarts_before) expect_ilas_within(boundary_time, 500.0, what);
    sync_held_high = 0;
    allow_filler = 0;
    allow_disruption = 0;
    if (tx_map_state() !== loaded) fail($sformatf("%s: the map holds %h after the restart, loaded %h", what,
                                                  tx_map_state(), loaded));
    check_register(ACTIVE_TX_MAP, map.active_value);
    expect_upset(UPSET_TX_MAP, 0, what);
    note_events();
    steady(100, {"after the ", what});
  endtask

  task automatic upset_tx_map_registers();
    for (int n = 0; n < 4; n++) upset_tx_map_bit("tx_fault_active", n);
    upset_tx_map_bit("tx_parity", 0);
    for (int n = 0; n < 15; n++) upset_tx_map_bit("tx_select", n);
    for (int n = 0; n < 5; n++) upset_tx_map_bit("tx_idle", n);
    for (int n = 0; n < 8; n++) upset_tx_map_bit("active_tx_map", n);
  endtask

  // every register without a transmit fault, then with T1 faulty, whose logical lane is on T4
  task automatic test_upset_tx_map();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the transmit map upsets");
    upset_tx_map_registers();

    note_events();
    boundary_restarts_before = boundary_restarts;
    allow_disruption = 1;
    expect_boundary_restart = 1;
    spi_write(TX_FAULT, 8'h02);
    model_tx_fault = 2;
    wait_us(4.0);
    expect_boundary_restart = 0;
    expect_boundary_count(1, "T1 fault");
    wait_resumed(4'hF, "T1 fault");
    allow_disruption = 0;
    expect_events(0, 0, 1, "T1 fault");
    check_register(ACTIVE_TX_MAP, 8'h21);
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    steady(100, "T1 fault");
    upset_tx_map_registers();
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // receive maps and the restart flag of the transmit FIFO entries
`ifdef UPSET_NETLIST
  function automatic logic [9:0] rx_map_state();
    logic [9:0] state;
    for (int n = 0; n < 8; n++) state[n] = netlist_bit($sformatf("u_core.u_remap.active_map[%0d]", n));
    for (int n = 0; n < 2; n++) state[8 + n] = netlist_bit($sformatf("u_core.u_remap.map_parity[%0d]", n));
    return state;
  endfunction

  function automatic logic [5:0] pending_failures();
    logic [5:0] pending;
    for (int n = 0; n < 6; n++) pending[n] = netlist_bit($sformatf("u_core.u_remap.failure_pending[%0d]", n));
    return pending;
  endfunction

  function automatic logic [7:0] irq_status_state();
    logic [7:0] status;
    for (int n = 0; n < 8; n++) status[n] = netlist_bit($sformatf("u_core.u_irq.irq_status[%0d]", n));
    return status;
  endfunction

  function automatic logic restart_pending();
    return netlist_bit("u_core.u_remap.tx_restart");
  endfunction

  function automatic logic fifo_writing();
    return netlist_bit("u_core.fifo_write_enable");
  endfunction

  function automatic logic entry_restart_state();
    return netlist_bit("u_core.entry_restart");
  endfunction

  task automatic flip_rx_map_bit(input string name, input int n);
    netlist_flip($sformatf("u_core.u_remap.%s[%0d]", name, n));
  endtask

  // called only while the flag is 0
  task automatic set_entry_restart();
    netlist_flip("u_core.entry_restart");
  endtask

  function automatic logic [7:0] map_copy_state();
    logic [7:0] state;
    for (int n = 0; n < 8; n++) state[n] = netlist_bit($sformatf("u_core.u_remap.map_copy[%0d]", n));
    return state;
  endfunction

  function automatic logic [1:0] pending_map_writes();
    logic [1:0] pending;
    for (int n = 0; n < 2; n++) pending[n] = netlist_bit($sformatf("u_core.u_remap.shadow_pending[%0d]", n));
    return pending;
  endfunction

  function automatic logic restart_copy_pending();
    return netlist_bit("u_core.u_remap.tx_restart_copy");
  endfunction

  task automatic flip_restart_request(input string name);
    netlist_flip({"u_core.u_remap.", name});
  endtask
`else
  function automatic logic [9:0] rx_map_state();
    return {dut.u_core.u_remap.map_parity, dut.u_core.u_remap.active_map};
  endfunction

  function automatic logic [5:0] pending_failures();
    return dut.u_core.u_remap.failure_pending;
  endfunction

  function automatic logic [7:0] irq_status_state();
    return dut.u_core.u_irq.irq_status;
  endfunction

  function automatic logic restart_pending();
    return dut.u_core.u_remap.tx_restart;
  endfunction

  function automatic logic fifo_writing();
    return dut.u_core.fifo_write_enable;
  endfunction

  function automatic logic entry_restart_state();
    return dut.u_core.entry_restart;
  endfunction

  task automatic flip_rx_map_bit(input string name, input int n);
    case (name)
      "active_map": dut.u_core.u_remap.active_map[n] = !dut.u_core.u_remap.active_map[n];
      "map_parity": dut.u_core.u_remap.map_parity[n] = !dut.u_core.u_remap.map_parity[n];
      "map_copy": dut.u_core.u_remap.map_copy[n] = !dut.u_core.u_remap.map_copy[n];
      default: fail($sformatf("no receive map register %s", name));
    endcase
  endtask

  task automatic set_entry_restart();
    dut.u_core.entry_restart = 1'b1;
  endtask

  function automatic logic [7:0] map_copy_state();
    return dut.u_core.u_remap.map_copy;
  endfunction

  function automatic logic [1:0] pending_map_writes();
    return dut.u_core.u_remap.shadow_pending;
  endfunction

  function automatic logic restart_copy_pending();
    return dut.u_core.u_remap.tx_restart_copy;
  endfunction

  task automatic flip_restart_request(input string name);
    case (name)
      "tx_restart": dut.u_core.u_remap.tx_restart = !dut.u_core.u_remap.tx_restart;
      "tx_restart_copy": dut.u_core.u_remap.tx_restart_copy = !dut.u_core.u_remap.tx_restart_copy;
      default: fail($sformatf("no restart request register %s", name));
    endcase
  endtask
`endif

  function automatic string lane_name(input int lane);
    return $sformatf("%s%0d", lane < 3 ? "A" : "B", lane % 3);
  endfunction

  task automatic wait_boundary();
    while (remap_boundary() !== 1'b1) @(negedge dev_clk);
    @(negedge dev_clk);
  endtask

  // One bit of the active receive map of a link flips in the multiframe in which a lane of that link fails,
  // and optionally a write of the link's map lands in the same multiframe. The first boundary must only
  // reload the map in use (or take the written map) and set IRQ_STATUS[5]. The second must move
  // the failing lane to the spare as the reloaded map gives it, with IRQ_STATUS[0] or [1] and SYNC~ of that
  // link low, and IRQ_STATUS[2] never set. The other converter link and the output link run on.
  task automatic upset_rx_failover_case(input int link, input string name, input int n, input int lane,
                                        input int written = -1);
    string what = $sformatf("%s[%0d] upset with %s failing%s", name, n, lane_name(lane), written < 0 ? ""
                            : $sformatf(" and MAP_%s = %02h written", link == 0 ? "A" : "B", written));
    int other = 1 - link;
    int mask = link == 0 ? 4'h3 : 4'hC;
    int remapped_bit = link == 0 ? 8'h01 : 8'h02;
    int shadow;
    int expected;
    int other_map = model_map[other];
    logic [9:0] loaded;
    logic [7:0] status;
    longint start_cycle;
    longint first_cycle;
    longint second_cycle;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    if (written >= 0) begin
      spi_hold = 1;
      fork
        spi_write(link == 0 ? MAP_A : MAP_B, written);
      join_none
      wait_us(2.0);
    end
    loaded = rx_map_state();
    if (loaded[4*link +: 4] !== 4'(model_map[link]))
      fail($sformatf("%s: map of link %s holds %h before the upset, expected %0h", what, link == 0 ? "A" : "B",
                     loaded[4*link +: 4], model_map[link]));

    // a held map write lands just after a boundary, and the lane fails before the next one
    wait_boundary();
    start_cycle = cycle;
    allow_link_disruption[link] = 1;
    spi_hold = 0;
    inject_disparity[lane] = 34;
    while (pending_failures()[lane] !== 1'b1 && cycle < start_cycle + 12 * model_frames) begin
      @(negedge dev_clk);
      if (remap_boundary() === 1'b1 && written >= 0)
        fail($sformatf("%s: lane %s had not failed by the boundary after the map write", what, lane_name(lane)));
    end
    if (pending_failures()[lane] !== 1'b1) begin
      fail($sformatf("%s: lane %s did not fail", what, lane_name(lane)));
      return;
    end
    flip_rx_map_bit(name, n);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    if (rx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));

    // the shadow, and the map that the failover must give from it
    if (written >= 0) begin
      model_map[link] = written;
      for (int slot = 0; slot < 2; slot++) lane_failed[link * 3 + map_source(written, slot)] = 0;
    end
    shadow = model_map[link];
    predict_failure(lane);
    expected = model_map[link];

    // first boundary: reload only
    wait_boundary();
    first_cycle = cycle;
    if (rx_map_state()[4*link +: 4] !== 4'(shadow))
      fail($sformatf("%s: map of link %s holds %h after the first boundary, expected the shadow %0h", what,
                     link == 0 ? "A" : "B", rx_map_state()[4*link +: 4], shadow));
    if (rx_map_state()[4*other +: 4] !== 4'(other_map))
      fail($sformatf("%s: map of the other link changed to %h", what, rx_map_state()[4*other +: 4]));
    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the first boundary", what));
    status = irq_status_state();
    if (status !== 8'h20)
      fail($sformatf("%s: IRQ_STATUS is %02h after the first boundary, expected 20", what, status));
    if (sync_fall_cycle[link] < upset_cycle)
      fail($sformatf("%s: SYNC~ of link %s did not fall at the first boundary", what, link == 0 ? "A" : "B"));

    // second boundary: the failover, judged on the reloaded map
    wait_boundary();
    second_cycle = cycle;
    if (second_cycle - first_cycle != 3 * model_frames)
      fail($sformatf("%s: boundaries %0d cycles apart", what, second_cycle - first_cycle));
    if (rx_map_state()[4*link +: 4] !== 4'(expected))
      fail($sformatf("%s: map of link %s holds %h after the second boundary, expected %0h", what,
                     link == 0 ? "A" : "B", rx_map_state()[4*link +: 4], expected));
    repeat (8) @(negedge dev_clk);
    status = irq_status_state();
    if (status !== 8'(8'h20 | remapped_bit))
      fail($sformatf("%s: IRQ_STATUS is %02h after the second boundary, expected %02h", what, status,
                     8'h20 | remapped_bit));
    if ((link == 0 ? rxa_sync_n : rxb_sync_n) !== 1'b0)
      fail($sformatf("%s: SYNC~ of link %s is high after the failover", what, link == 0 ? "A" : "B"));

    wait_resumed(mask, what);
    allow_link_disruption[link] = 0;
    if (sync_rise_cycle[link] < second_cycle)
      fail($sformatf("%s: SYNC~ of link %s did not rise after the failover", what, link == 0 ? "A" : "B"));
    expect_events(link == 0 ? -1 : 0, link == 1 ? -1 : 0, 0, what);
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, expected);
    check_register(link == 0 ? ACTIVE_MAP_B : ACTIVE_MAP_A, other_map);
    check_register(IRQ_STATUS, 8'h20 | remapped_bit);
    check_register(LANE_FAIL, 1 << lane);
    if (written >= 0) check_register(STATUS, 8'h00, 8'h80);
    note_events();
    steady(100, {"after the ", what});

    // the failed lane comes back through a map that names it
    spi_write(LANE_FAIL, 1 << lane);
    spi_write(IRQ_STATUS, 8'hFF);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    software_map(link, 8'h04);
    wait_resumed(mask, {"map restored after the ", what});
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, 8'h04);
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    steady(100, {"map restored after the ", what});
  endtask

  task automatic test_upset_rx_failover();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the receive map upsets");

    // A2 shown on logical lane 0 while A1 fails, then A0 shown on both lanes while A0 fails
    upset_rx_failover_case(0, "active_map", 1, 1);
    upset_rx_failover_case(0, "active_map", 2, 0);

    // the same on link B, and its parity bit with B0 failing
    upset_rx_failover_case(1, "active_map", 5, 4);
    upset_rx_failover_case(1, "map_parity", 1, 3);

    // a write of MAP_A that swaps A0 and A1 lands in the same multiframe
    upset_rx_failover_case(0, "active_map", 0, 0, 8'h01);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // A lane fails over and is dead from then on, so the shadow map still names a lane that shows no code
  // group sync. An upset of the link's active map in mid-multiframe must reload the failover's map from the
  // copy at the next boundary, with IRQ_STATUS[5] alone, and no later boundary may move a lane again. The
  // link then comes up on its other lane and the spare, while the other converter link and the output link
  // lose no character.
  task automatic upset_map_after_failover_case(input int link, input string name, input int n, input int lane);
    string what = $sformatf("%s[%0d] upset with %s dead after its failover", name, n, lane_name(lane));
    string link_name = link == 0 ? "A" : "B";
    int other = 1 - link;
    int mask = link == 0 ? 4'h3 : 4'hC;
    int remapped_bit = link == 0 ? 8'h01 : 8'h02;
    int map_register = link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B;
    int shadow = model_map[link];
    int other_map = model_map[other];
    int spare_map;
    logic [9:0] loaded;
    logic [7:0] status;
    longint limit;
    longint first_cycle;
    longint second_cycle;

    // failover, after which the lane is dead
    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the failover", what));
    allow_link_disruption[link] = 1;
    inject_disparity[lane] = 34;
    predict_failure(lane);
    spare_map = model_map[link];
    limit = cycle + 60 * model_frames;
    while (link_events[link] == events_before[link] && cycle < limit) @(negedge dev_clk);
    lane_dead[lane] = 1;
    if (link_events[link] == events_before[link]) begin
      fail($sformatf("%s: %s did not fail over", what, lane_name(lane)));
      allow_link_disruption[link] = 0;
      lane_dead[lane] = 0;
      return;
    end
    wait_resumed(mask, {what, ", first failover"});
    allow_link_disruption[link] = 0;
    expect_events(link == 0 ? 1 : 0, link == 1 ? 1 : 0, 0, {what, ", first failover"});
    check_register(map_register, spare_map);
    check_register(LANE_FAIL, 1 << lane);
    check_register(IRQ_STATUS, remapped_bit);
    spi_write(IRQ_STATUS, remapped_bit);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {what, ", on the spare"});

    // upset in mid-multiframe
    note_events();
    wait_boundary();
    repeat (3 * model_frames / 2) @(negedge dev_clk);
    loaded = rx_map_state();
    allow_link_disruption[link] = 1;
    flip_rx_map_bit(name, n);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    if (rx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));

    // first boundary: the failover's map again, from the copy
    wait_boundary();
    first_cycle = cycle;
    if (rx_map_state()[4*link +: 4] !== 4'(spare_map))
      fail($sformatf("%s: map of link %s holds %h after the first boundary, expected the failover's map %0h", what,
                     link_name, rx_map_state()[4*link +: 4], spare_map));
    if (rx_map_state()[4*other +: 4] !== 4'(other_map))
      fail($sformatf("%s: map of the other link changed to %h", what, rx_map_state()[4*other +: 4]));
    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the first boundary", what));
    status = irq_status_state();
    if (status !== 8'h20)
      fail($sformatf("%s: IRQ_STATUS is %02h after the first boundary, expected 20", what, status));
    if (sync_fall_cycle[link] < upset_cycle)
      fail($sformatf("%s: SYNC~ of link %s did not fall by the first boundary", what, link_name));

    // second boundary: no lane moves
    wait_boundary();
    second_cycle = cycle;
    if (second_cycle - first_cycle != 3 * model_frames)
      fail($sformatf("%s: boundaries %0d cycles apart", what, second_cycle - first_cycle));
    if (rx_map_state()[4*link +: 4] !== 4'(spare_map))
      fail($sformatf("%s: map of link %s holds %h after the second boundary, expected %0h", what, link_name,
                     rx_map_state()[4*link +: 4], spare_map));
    repeat (8) @(negedge dev_clk);
    status = irq_status_state();
    if (status !== 8'h20)
      fail($sformatf("%s: IRQ_STATUS is %02h after the second boundary, expected 20", what, status));

    // the link comes up on the spare, and the other links lose nothing
    wait_resumed(mask, what);
    allow_link_disruption[link] = 0;
    if (sync_rise_cycle[link] < first_cycle)
      fail($sformatf("%s: SYNC~ of link %s did not rise after the reload", what, link_name));
    expect_events(link == 0 ? 1 : 0, link == 1 ? 1 : 0, 0, what);
    for (int l = 2 * other; l < 2 * other + 2; l++)
      if (sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d of the other link stopped", what, l));
    check_register(map_register, spare_map);
    check_register(link == 0 ? ACTIVE_MAP_B : ACTIVE_MAP_A, other_map);
    check_register(IRQ_STATUS, 8'h20);
    check_register(LANE_FAIL, 1 << lane);
    note_events();
    steady(100, {"after the ", what});

    // the lane works again, and software names it
    lane_dead[lane] = 0;
    spi_write(LANE_FAIL, 1 << lane);
    spi_write(IRQ_STATUS, 8'hFF);
    check_register(LANE_FAIL, 8'h00);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    software_map(link, shadow);
    wait_resumed(mask, {"map restored after the ", what});
    check_register(map_register, shadow);
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    steady(100, {"map restored after the ", what});
  endtask

  task automatic test_upset_map_after_failover();
    start("start");
    spi_write(IRQ_ENABLE, 8'h27);
    steady(100, "before the map upsets after failover");

    // A0 dead: the upset shows A0 again, then B1 dead, with B0 shown on both lanes
    upset_map_after_failover_case(0, "active_map", 1, 0);
    upset_map_after_failover_case(1, "active_map", 7, 4);

    // the parity bit of map A, which leaves the spare shown
    upset_map_after_failover_case(0, "map_parity", 0, 0);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // From release 1.3 the flag register is set for one cycle with no restart pending and its copy clear. With
  // or without a FIFO write no flag may reach the entries, so the output link must not restart and no ILAS
  // may start, while every logical lane carries its data on. IRQ_STATUS[5] is set, and both converter links
  // keep SYNC~ high.
  task automatic upset_entry_restart_case(input bit with_write);
    string what = with_write ? "restart flag upset in a FIFO write" : "restart flag upset between FIFO writes";
    int starts = ilas_starts;
    int flags_read = 0;
    bit watching = 1;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    do @(negedge dev_clk);
    while (!(fifo_writing() === with_write && restart_pending() === 1'b0 && restart_copy_pending() === 1'b0
             && entry_restart_state() === 1'b0 && restart_flag("entry_restart_copy") === 1'b0));
    set_entry_restart();
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    fork
      while (watching) begin
        @(negedge tx_clk);
        if (read_flags() !== 5'b00000) flags_read++;
      end
      begin
        for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
        if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
        wait_us(4.0);
        watching = 0;
      end
    join

    if (flags_read != 0) fail($sformatf("%s: restart flags read from the FIFOs in %0d cycles", what, flags_read));
    if (restart_pending() !== 1'b0) fail($sformatf("%s: a restart is pending after the upset", what));
    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
    expect_events(0, 0, 0, what);
    for (int l = 0; l < 4; l++)
      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
    check_register(IRQ_STATUS, 8'h20);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
  endtask

  task automatic test_upset_entry_restart();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the restart flag upsets");
    upset_entry_restart_case(1);
    upset_entry_restart_case(0);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // restart flags of the transmit FIFO entries as the read side holds them
  localparam int ENTRY_RESTART_BIT = 10;
  localparam int STORED_ENTRY = 3;

`ifdef UPSET_NETLIST
  function automatic logic [4:0] read_flags();
    logic [4:0] flags;
    for (int lane = 0; lane < 5; lane++)
      flags[lane] = netlist_bit($sformatf("u_tx_fifo_%0d.read_data[%0d]", lane, ENTRY_RESTART_BIT));
    return flags;
  endfunction

  function automatic logic entry_reading();
    return netlist_bit("u_tx_link.entry_read");
  endfunction

  function automatic logic reads_running();
    return netlist_bit("u_tx_link.running");
  endfunction

  function automatic logic [3:0] fifo_address(input int lane, input string side);
    logic [3:0] address;
    for (int n = 0; n < 4; n++) address[n] = netlist_bit($sformatf("u_tx_fifo_%0d.%s_address[%0d]", lane, side, n));
    return address;
  endfunction

  function automatic logic stored_flag(input int lane);
    return netlist_bit($sformatf("u_tx_fifo_%0d.g_entry[%0d].value[%0d]", lane, STORED_ENTRY, ENTRY_RESTART_BIT));
  endfunction

  task automatic flip_stored_flag(input int lane);
    netlist_flip($sformatf("u_tx_fifo_%0d.g_entry[%0d].value[%0d]", lane, STORED_ENTRY, ENTRY_RESTART_BIT));
  endtask

  task automatic flip_read_flag(input int lane);
    netlist_flip($sformatf("u_tx_fifo_%0d.read_data[%0d]", lane, ENTRY_RESTART_BIT));
  endtask
`else
  function automatic logic [4:0] read_flags();
    return {dut.u_tx_fifo_4.read_data[ENTRY_RESTART_BIT], dut.u_tx_fifo_3.read_data[ENTRY_RESTART_BIT],
            dut.u_tx_fifo_2.read_data[ENTRY_RESTART_BIT], dut.u_tx_fifo_1.read_data[ENTRY_RESTART_BIT],
            dut.u_tx_fifo_0.read_data[ENTRY_RESTART_BIT]};
  endfunction

  function automatic logic entry_reading();
    return dut.u_tx_link.entry_read;
  endfunction

  function automatic logic reads_running();
    return dut.u_tx_link.running;
  endfunction

  function automatic logic [3:0] fifo_address(input int lane, input string side);
    case (lane)
      0: return side == "write" ? 4'(dut.u_tx_fifo_0.write_address) : 4'(dut.u_tx_fifo_0.read_address);
      4: return side == "write" ? 4'(dut.u_tx_fifo_4.write_address) : 4'(dut.u_tx_fifo_4.read_address);
      default: fail($sformatf("no stored entry upset on T%0d", lane));
    endcase
    return 4'bx;
  endfunction

  function automatic logic stored_flag(input int lane);
    case (lane)
      0: return dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
      4: return dut.u_tx_fifo_4.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
      default: fail($sformatf("no stored entry upset on T%0d", lane));
    endcase
    return 1'bx;
  endfunction

  task automatic flip_stored_flag(input int lane);
    case (lane)
      0: dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT] =
           !dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
      4: dut.u_tx_fifo_4.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT] =
           !dut.u_tx_fifo_4.g_entry[STORED_ENTRY].value[ENTRY_RESTART_BIT];
      default: fail($sformatf("no stored entry upset on T%0d", lane));
    endcase
  endtask

  task automatic flip_read_flag(input int lane);
    case (lane)
      0: dut.u_tx_fifo_0.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_0.read_data[ENTRY_RESTART_BIT];
      1: dut.u_tx_fifo_1.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_1.read_data[ENTRY_RESTART_BIT];
      2: dut.u_tx_fifo_2.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_2.read_data[ENTRY_RESTART_BIT];
      3: dut.u_tx_fifo_3.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_3.read_data[ENTRY_RESTART_BIT];
      4: dut.u_tx_fifo_4.read_data[ENTRY_RESTART_BIT] = !dut.u_tx_fifo_4.read_data[ENTRY_RESTART_BIT];
      default: fail($sformatf("no transmit lane T%0d", lane));
    endcase
  endtask
`endif

  // cycles in which the FIFO reads stopped
  bit watch_reads = 0;
  int reads_stopped = 0;

  always @(negedge tx_clk)
    if (watch_reads && reads_running() !== 1'b1) reads_stopped++;

  // IRQ_STATUS reads exactly 80 and irq is high, then both clear
  task automatic expect_fifo_error_only(input string what);
    check_register(IRQ_STATUS, 8'h80);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 80 enabled", what));
    spi_write(IRQ_STATUS, 8'h80);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
  endtask

  // One lane's restart flag is set by an upset with no restart pending, either in a stored entry that is
  // still to be read or in the read data register as the link takes it. The flags of that read differ, so
  // it must set IRQ_STATUS[7] and restart the output link once, from CGS with a full ILAS, while the payload
  // receiver holds tx_sync_n high. The FIFO reads go on, data resumes and both converter links keep SYNC~
  // high.
  task automatic upset_entry_flag_case(input int lane, input bit stored);
    string what = $sformatf("restart flag of T%0d set in its %s", lane, stored ? "stored entry" : "read data");
    int starts = ilas_starts;
    logic [3:0] read_address;
    realtime upset_time;
    bit ready = 0;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));

    // A stored entry is taken two writes behind the write pointer, with at least two entries ahead of it on
    // the read side, so that it is neither being read nor about to be overwritten.
    upset_time = $realtime;
    if (stored) begin
      while (!ready && $realtime < upset_time + 20000.0) begin
        @(negedge dev_clk);
        read_address = fifo_address(lane, "read");
        ready = fifo_address(lane, "write") === 4'(STORED_ENTRY + 2) && read_address !== 4'(STORED_ENTRY)
                && read_address !== 4'(STORED_ENTRY + 1) && read_address !== 4'(STORED_ENTRY + 2)
                && stored_flag(lane) === 1'b0 && restart_pending() === 1'b0 && entry_restart_state() === 1'b0;
      end
    end else begin
      while (!ready && $realtime < upset_time + 20000.0) begin
        @(negedge tx_clk);
        ready = entry_reading() === 1'b1 && read_flags() === 5'b00000 && restart_pending() === 1'b0;
      end
    end
    if (!ready) begin
      fail($sformatf("%s: no cycle in 20 us met the conditions for the upset", what));
      return;
    end
    allow_disruption = 1;
    allow_filler = 1;
    sync_held_high = 1;
    reads_stopped = 0;
    watch_reads = 1;
    if (stored) flip_stored_flag(lane);
    else flip_read_flag(lane);
    upset_cycle = cycle;
    upset_time = $realtime;
    note($sformatf("upset: %s", what));
    if (stored && stored_flag(lane) !== 1'b1) fail($sformatf("%s: the flag did not change", what));

    while ((irq !== 1'b1 || restart_events == restarts_before) && $realtime < upset_time + 2000.0) #20.0;
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    if (restart_events == restarts_before) fail($sformatf("%s: the output link did not restart", what));
    wait_resumed(4'hF, what);
    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
    watch_reads = 0;
    if (reads_stopped != 0) fail($sformatf("%s: the FIFO reads stopped for %0d cycles", what, reads_stopped));
    sync_held_high = 0;
    allow_filler = 0;
    allow_disruption = 0;
    expect_events(0, 0, 1, what);
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
    expect_fifo_error_only(what);
    note_events();
    steady(100, {"after the ", what});
  endtask

  // A TX_FAULT write restarts the output link at a multiframe start, and one lane's flag of that restart
  // entry is cleared by an upset as the link reads it. The read must still restart the link once, the
  // differing flags must set IRQ_STATUS[7], and the FIFO reads go on.
  task automatic restart_flag_cleared_case(input int lane, input int fault, input int active_map);
    string what = $sformatf("restart flag of T%0d cleared in the restart entry of TX_FAULT %02h", lane, fault);
    int starts = ilas_starts;
    bit cleared = 0;

    note_events();
    boundary_restarts_before = boundary_restarts;
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the write", what));
    allow_disruption = 1;
    sync_held_high = 1;
    expect_boundary_restart = 1;
    reads_stopped = 0;
    watch_reads = 1;
    fork
      begin
        spi_write(TX_FAULT, fault);
        model_tx_fault = fault;
      end
      begin
        realtime limit = $realtime + 6000.0;
        do @(negedge tx_clk);
        while (!(entry_reading() === 1'b1 && read_flags() === 5'b11111) && $realtime < limit);
        if (entry_reading() === 1'b1 && read_flags() === 5'b11111) begin
          flip_read_flag(lane);
          cleared = 1;
          upset_cycle = cycle;
          note($sformatf("upset: %s", what));
        end
      end
    join
    if (!cleared) fail($sformatf("%s: no read took a restart entry with all five flags set", what));

    wait_us(4.0);
    expect_boundary_restart = 0;
    expect_boundary_count(1, what);
    wait_resumed(4'hF, what);
    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
    watch_reads = 0;
    if (reads_stopped != 0) fail($sformatf("%s: the FIFO reads stopped for %0d cycles", what, reads_stopped));
    sync_held_high = 0;
    allow_disruption = 0;
    expect_events(0, 0, 1, what);
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
    check_register(ACTIVE_TX_MAP, active_map);
    expect_fifo_error_only(what);
    note_events();
    steady(100, {"after the ", what});
  endtask

  task automatic test_upset_entry_flags();
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(100, "before the entry flag upsets");
    upset_entry_flag_case(0, 1);
    upset_entry_flag_case(4, 1);
    upset_entry_flag_case(1, 0);
    upset_entry_flag_case(4, 0);

    // T1 faulty, then the fault cleared
    restart_flag_cleared_case(0, 8'h02, 8'h21);
    restart_flag_cleared_case(4, 8'h00, 8'h04);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // One bit of a link's active map flips now. The next boundary must load the given map, set IRQ_STATUS[5]
  // alone and resynchronize that link once, while the other converter link and the output link lose no
  // character.
  task automatic active_map_upset(input int link, input int n, input int expected, input string what);
    string link_name = link == 0 ? "A" : "B";
    int other = 1 - link;
    int mask = link == 0 ? 4'h3 : 4'hC;
    int other_map = model_map[other];
    logic [9:0] loaded;
    logic [7:0] status;

    note_events();
    allow_link_disruption[link] = 1;
    loaded = rx_map_state();
    flip_rx_map_bit("active_map", n);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    if (rx_map_state() === loaded) fail($sformatf("%s: the register did not change", what));

    wait_boundary();
    if (rx_map_state()[4*link +: 4] !== 4'(expected))
      fail($sformatf("%s: map of link %s holds %h after the boundary, expected %0h", what, link_name,
                     rx_map_state()[4*link +: 4], expected));
    if (rx_map_state()[4*other +: 4] !== 4'(other_map))
      fail($sformatf("%s: map of the other link changed to %h", what, rx_map_state()[4*other +: 4]));
    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise after the boundary", what));
    status = irq_status_state();
    if (status !== 8'h20) fail($sformatf("%s: IRQ_STATUS is %02h after the boundary, expected 20", what, status));
    if (sync_fall_cycle[link] < upset_cycle)
      fail($sformatf("%s: SYNC~ of link %s did not fall by the boundary", what, link_name));
    model_map[link] = expected;
    for (int slot = 0; slot < 2; slot++) lane_failed[link * 3 + map_source(expected, slot)] = 0;

    wait_resumed(mask, what);
    allow_link_disruption[link] = 0;
    expect_events(link == 0 ? 1 : 0, link == 1 ? 1 : 0, 0, what);
    for (int l = 2 * other; l < 2 * other + 2; l++)
      if (sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d of the other link stopped", what, l));
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, expected);
    check_register(link == 0 ? ACTIVE_MAP_B : ACTIVE_MAP_A, other_map);
    check_register(IRQ_STATUS, 8'h20);
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
  endtask

  // One bit of a link's map copy flips in mid-multiframe with no other event. Nothing may show, neither an
  // interrupt nor a fall of SYNC~ nor another ACTIVE_MAP, and the next boundary must write the copy over. An
  // upset of the active map in a later multiframe must then bring back the map in use.
  task automatic upset_map_copy_case(input int link, input int copy_bit, input int map_bit);
    string what = $sformatf("map_copy[%0d] upset with map %s %0h", copy_bit, link == 0 ? "A" : "B",
                            model_map[link]);
    int map_value = model_map[link];
    int other_map = model_map[1 - link];
    logic [9:0] loaded;
    logic [7:0] copy;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    wait_boundary();
    repeat (3 * model_frames / 2) @(negedge dev_clk);
    loaded = rx_map_state();
    copy = map_copy_state();
    if (copy !== loaded[7:0])
      fail($sformatf("%s: the copies hold %h before the upset, the maps %h", what, copy, loaded[7:0]));
    flip_rx_map_bit("map_copy", copy_bit);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    if (map_copy_state() === copy) fail($sformatf("%s: the register did not change", what));

    // the next boundary writes the copy over, and nothing else changes
    wait_boundary();
    if (map_copy_state() !== loaded[7:0])
      fail($sformatf("%s: the copies hold %h after the boundary, expected %h", what, map_copy_state(),
                     loaded[7:0]));
    if (rx_map_state() !== loaded)
      fail($sformatf("%s: the maps hold %h after the boundary, loaded %h", what, rx_map_state(), loaded));
    wait_boundary();
    repeat (12) @(negedge dev_clk);
    if (irq !== 1'b0) fail($sformatf("%s: irq rose", what));
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
    expect_events(0, 0, 0, what);
    check_register(IRQ_STATUS, 8'h00);
    check_register(link == 0 ? ACTIVE_MAP_A : ACTIVE_MAP_B, map_value);
    check_register(link == 0 ? ACTIVE_MAP_B : ACTIVE_MAP_A, other_map);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
    if (irq !== 1'b0) fail($sformatf("%s: irq rose after the boundary", what));

    // active map upset in a later multiframe
    wait_boundary();
    repeat (3 * model_frames / 2) @(negedge dev_clk);
    active_map_upset(link, map_bit, map_value, $sformatf("active_map[%0d] upset after the %s", map_bit, what));
  endtask

  // A write of the link's map lands after a boundary, and the active map is upset before the next one. That
  // boundary must load the written map, from the shadow.
  task automatic map_write_with_upset(input int link, input int written, input int map_bit);
    string what = $sformatf("active_map[%0d] upset with MAP_%s = %02h pending", map_bit, link == 0 ? "A" : "B",
                            written);
    longint start_cycle;
    bit boundary_seen = 0;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the write", what));
    spi_hold = 1;
    fork
      spi_write(link == 0 ? MAP_A : MAP_B, written);
    join_none
    wait_us(2.0);
    wait_boundary();
    start_cycle = cycle;
    spi_hold = 0;
    while (pending_map_writes()[link] !== 1'b1 && cycle < start_cycle + 3 * model_frames) begin
      @(negedge dev_clk);
      if (remap_boundary() === 1'b1) boundary_seen = 1;
    end
    if (pending_map_writes()[link] !== 1'b1 || boundary_seen) begin
      fail($sformatf("%s: the write was not pending inside one multiframe", what));
      return;
    end
    repeat (8) @(negedge dev_clk);
    if (pending_map_writes()[link] !== 1'b1 || remap_boundary() === 1'b1)
      fail($sformatf("%s: the write was taken before the upset", what));
    active_map_upset(link, map_bit, written, what);
  endtask

  task automatic test_upset_map_copy();
    start("start");
    spi_write(IRQ_ENABLE, 8'h27);
    steady(100, "before the map copy upsets");

    // map A as software wrote it, a copy bit that would name A1 twice
    upset_map_copy_case(0, 0, 2);

    // map B after B0 moved to the spare, which the shadow does not hold
    note_events();
    allow_link_disruption[1] = 1;
    inject_disparity[3] = 34;
    predict_failure(3);
    wait_link_event(1, events_before[1] + 1, 20.0, "B0 failure");
    wait_resumed(4'hC, "after the B0 failover");
    allow_link_disruption[1] = 0;
    expect_events(0, 1, 0, "B0 failover");
    check_register(ACTIVE_MAP_B, 8'h06);
    check_register(IRQ_STATUS, 8'h02);
    spi_write(IRQ_STATUS, 8'h02);
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    steady(100, "after the B0 failover");
    upset_map_copy_case(1, 7, 5);

    // map B restored, then a write of MAP_A that swaps A0 and A1 meets an upset of map A
    spi_write(LANE_FAIL, 8'h08);
    note_events();
    software_map(1, 8'h04);
    wait_resumed(4'hC, "map B restored");
    check_register(ACTIVE_MAP_B, 8'h04);
    check_register(IRQ_STATUS, 8'h00);
    note_events();
    steady(100, "map B restored");
    map_write_with_upset(0, 8'h01, 1);
    note_events();
    software_map(0, 8'h04);
    wait_resumed(4'h3, "map A restored");
    check_register(ACTIVE_MAP_A, 8'h04);
    check_register(IRQ_STATUS, 8'h00);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // The restart request or its copy is upset, so the two differ. That must set IRQ_STATUS[5] and restart the
  // output link exactly once, from CGS with a full ILAS at a multiframe start, while the payload receiver
  // holds tx_sync_n high. Both converter links keep SYNC~ high. With a fault value given, the request is
  // cleared by the upset just after the TX_FAULT write set it, before any entry carried its flag, and the
  // written map must be shown.
  task automatic upset_tx_restart_case(input string name, input int fault = -1);
    string what = fault < 0 ? $sformatf("%s set with no restart pending", name)
                  : $sformatf("%s cleared after TX_FAULT = %02h set it", name, fault);
    int starts = ilas_starts;
    tx_map_t map;
    realtime upset_time;
    bit flipped = 0;

    note_events();
    boundary_restarts_before = boundary_restarts;
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    allow_disruption = 1;
    allow_filler = 1;
    sync_held_high = 1;
    expect_boundary_restart = 1;
    if (fault < 0) begin
      wait_boundary();
      repeat (3 * model_frames / 2) @(negedge dev_clk);
      if (restart_pending() !== 1'b0 || restart_copy_pending() !== 1'b0 || entry_restart_state() !== 1'b0)
        fail($sformatf("%s: a restart is pending before the upset", what));
      flip_restart_request(name);
      flipped = 1;
    end else begin
      fork
        begin
          spi_write(TX_FAULT, fault);
          model_tx_fault = fault;
        end
        begin
          realtime limit = $realtime + 6000.0;
          do @(negedge dev_clk);
          while (restart_pending() !== 1'b1 && $realtime < limit);
          if (restart_pending() === 1'b1 && restart_copy_pending() === 1'b1 && entry_restart_state() === 1'b0) begin
            flip_restart_request(name);
            flipped = 1;
          end
        end
      join
    end
    upset_cycle = cycle;
    upset_time = $realtime;
    if (!flipped) fail($sformatf("%s: no cycle met the conditions for the upset", what));
    else if ((name == "tx_restart" ? restart_pending() : restart_copy_pending()) !== (fault < 0))
      fail($sformatf("%s: the register did not change", what));
    note($sformatf("upset: %s", what));
    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));

    while (restart_events == restarts_before && $realtime < upset_time + 4000.0) #20.0;
    if (restart_events == restarts_before) fail($sformatf("%s: the output link did not restart", what));
    wait_resumed(4'hF, what);
    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
    wait_us(4.0);
    expect_boundary_restart = 0;
    expect_boundary_count(1, what);
    sync_held_high = 0;
    allow_filler = 0;
    allow_disruption = 0;
    expect_events(0, 0, 1, what);
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
    map = tx_map(model_tx_fault);
    check_register(ACTIVE_TX_MAP, map.active_value);
    check_register(IRQ_STATUS, 8'h20);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
  endtask

  task automatic test_upset_tx_restart();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the restart request upsets");
    upset_tx_restart_case("tx_restart");
    upset_tx_restart_case("tx_restart_copy");

    // T1 faulty, then the fault cleared
    upset_tx_restart_case("tx_restart", 8'h02);
    upset_tx_restart_case("tx_restart", 8'h00);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // restart flag registers of the FIFO entries, the first-entry strobes and the mark registers, by their
  // names below u_core
`ifdef UPSET_NETLIST
  function automatic logic restart_flag(input string name);
    return netlist_bit({"u_core.", name});
  endfunction

  task automatic force_restart_flag(input string name, input logic value);
    if (netlist_bit({"u_core.", name}) !== value) netlist_flip({"u_core.", name});
  endtask
`else
  function automatic logic restart_flag(input string name);
    case (name)
      "entry_restart": return dut.u_core.entry_restart;
      "u_lmfc.entry_first": return dut.u_core.u_lmfc.entry_first;
      "entry_restart_copy": return dut.u_core.entry_restart_copy;
      "u_lmfc.entry_first_copy": return dut.u_core.u_lmfc.entry_first_copy;
      "u_lmfc.entry_first_second_copy": return dut.u_core.u_lmfc.entry_first_second_copy;
      "entry_multiframe": return dut.u_core.entry_multiframe;
`ifndef TX_FIFO_LANE_LEVELS
      "entry_multiframe_copy": return dut.u_core.entry_multiframe_copy;
      "entry_multiframe_second_copy": return dut.u_core.entry_multiframe_second_copy;
`endif
      default: fail($sformatf("no restart flag register %s", name));
    endcase
    return 1'bx;
  endfunction

  task automatic force_restart_flag(input string name, input logic value);
    case (name)
      "entry_restart": dut.u_core.entry_restart = value;
      "u_lmfc.entry_first": dut.u_core.u_lmfc.entry_first = value;
      "entry_restart_copy": dut.u_core.entry_restart_copy = value;
      "u_lmfc.entry_first_copy": dut.u_core.u_lmfc.entry_first_copy = value;
      "u_lmfc.entry_first_second_copy": dut.u_core.u_lmfc.entry_first_second_copy = value;
      "entry_multiframe": dut.u_core.entry_multiframe = value;
`ifndef TX_FIFO_LANE_LEVELS
      "entry_multiframe_copy": dut.u_core.entry_multiframe_copy = value;
      "entry_multiframe_second_copy": dut.u_core.entry_multiframe_second_copy = value;
`endif
      default: fail($sformatf("no restart flag register %s", name));
    endcase
  endtask
`endif

  // Cycles are counted from the first one after the LMFC boundary that loads a written transmit map, in
  // which the restart request is first pending. The old multiframe's last entry is written in cycle 1, the
  // strobe is high in cycle 3, and the new multiframe's first entry, which carries the flag, is written in
  // cycle 4.
  localparam int LAST_WRITE_CYCLE = 1;
  localparam int STROBE_CYCLE = 3;
  localparam int FIRST_WRITE_CYCLE = 4;

  realtime restart_reference_ns = -1.0;
  longint skipped_reference [4];

  function automatic bit strobe_register(input string name);
    return name == "u_lmfc.entry_first" || name == "u_lmfc.entry_first_copy"
           || name == "u_lmfc.entry_first_second_copy";
  endfunction

  // the mark registers, which load the strobes' vote as the flag registers do, from release 2.0
  function automatic bit mark_register(input string name);
    return name == "entry_multiframe" || name == "entry_multiframe_copy" || name == "entry_multiframe_second_copy";
  endfunction

  function automatic logic restart_flag_expected(input string name, input int cycle_number);
    if (strobe_register(name)) return cycle_number == STROBE_CYCLE;
    return cycle_number == FIRST_WRITE_CYCLE;
  endfunction

  // A TX_FAULT write sets the restart request, and one flag or strobe register is inverted in the given
  // cycle, or nothing with no register named. The request must stay pending, IRQ_STATUS[5] must be set,
  // and the output link must restart exactly once, at a multiframe start and with a full ILAS, while the
  // payload receiver holds tx_sync_n high. A register set must leave the restart where the case without
  // an upset has it, and a flag register cleared must delay it by one multiframe. A strobe register cleared
  // must not, because the three strobes are voted from release 1.4, nor a mark register, whose flags the
  // output link votes from release 2.0. Where the restart is not delayed, every logical lane must pass over
  // as many characters as without an upset. Both converter links keep SYNC~ high.
  task automatic restart_flag_upset_case(input string name, input int upset_at, input int fault);
    bit upset = name != "";
    logic value = restart_flag_expected(name, upset_at);
    bit delayed = upset && value && !strobe_register(name) && !mark_register(name);
    string what = !upset ? $sformatf("TX_FAULT = %02h without an upset", fault)
                  : $sformatf("%s %s in cycle %0d after the boundary of TX_FAULT = %02h", name,
                              value ? "cleared" : "set", upset_at, fault);
    bit writes = upset_at == LAST_WRITE_CYCLE || upset_at == FIRST_WRITE_CYCLE;
    real lmfc_ns = 3.0 * model_frames * period_ns;
    int starts = ilas_starts;
    realtime boundary_time = -1.0;
    realtime restart_ns;
    realtime expected_ns;
    tx_map_t map;
    logic register_value;
    bit forced = 0;
    longint skipped_before [4] = sb_skipped;
    longint skipped [4];

    note_events();
    boundary_restarts_before = boundary_restarts;
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the write", what));
    if (restart_pending() !== 1'b0) fail($sformatf("%s: a restart is pending before the write", what));
    allow_disruption = 1;
    sync_held_high = 1;
    expect_boundary_restart = 1;
    idle_ahead_of_restart = delayed;
    fork
      begin
        spi_write(TX_FAULT, fault);
        model_tx_fault = fault;
      end
      begin
        realtime limit = $realtime + 6000.0;
        logic boundary_before;
        do begin
          boundary_before = remap_boundary();
          @(negedge dev_clk);
        end while (restart_pending() !== 1'b1 && $realtime < limit);
        if (restart_pending() === 1'b1 && boundary_before === 1'b1) begin
          boundary_time = $realtime;
          repeat (upset_at) @(negedge dev_clk);
          register_value = upset ? restart_flag(name) : value;
          if (fifo_writing() !== writes || restart_pending() !== 1'b1
              || restart_flag("entry_restart") !== (upset_at == FIRST_WRITE_CYCLE) || register_value !== value)
            fail($sformatf("%s: FIFO write %b, request %b and flag %b in that cycle, expected %b, 1 and %b", what,
                           fifo_writing(), restart_pending(), restart_flag("entry_restart"), writes,
                           upset_at == FIRST_WRITE_CYCLE));
          else if (upset) begin
            force_restart_flag(name, !value);
            forced = 1;
            upset_cycle = cycle;
            note($sformatf("upset: %s", what));
            if (restart_flag(name) !== !value) fail($sformatf("%s: the register did not change", what));
            while (cycle - upset_cycle < FIRST_WRITE_CYCLE + delayed - upset_at) begin
              @(negedge dev_clk);
              if (restart_pending() !== 1'b1) begin
                fail($sformatf("%s: the restart request was cleared, %0d cycles after the boundary", what,
                               cycle - upset_cycle + upset_at));
                break;
              end
            end
          end
        end else begin
          fail($sformatf("%s: no restart request was pending in the cycle after an LMFC boundary", what));
        end
      end
    join
    if (upset && !forced) fail($sformatf("%s: no cycle met the conditions for the upset", what));
    if (!upset) begin
      repeat (8) @(negedge dev_clk);
      if (irq !== 1'b0) fail($sformatf("%s: irq rose", what));
    end else begin
      for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
      if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    end

    // one restart at a multiframe start, then ILAS and data
    while ((restart_events == restarts_before || boundary_restarts == boundary_restarts_before)
           && $realtime < boundary_time + 4.0 * lmfc_ns) #20.0;
    if (restart_events == restarts_before) fail($sformatf("%s: the output link did not restart", what));
    restart_ns = boundary_restarts == boundary_restarts_before ? -1.0 : u_receiver.restart_k_time - boundary_time;
    wait_resumed(4'hF, what);
    if (restart_events != restarts_before) expect_ilas_within(restart_time, 500.0, what);
    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
    wait_us(4.0);
    for (int l = 0; l < 4; l++) skipped[l] = sb_skipped[l] - skipped_before[l];
    expect_boundary_restart = 0;
    idle_ahead_of_restart = 0;
    expect_boundary_count(1, what);
    sync_held_high = 0;
    allow_disruption = 0;
    expect_events(0, 0, 1, what);
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));

    // restart time and characters passed over against the case without an upset
    if (!upset) begin
      restart_reference_ns = restart_ns;
      skipped_reference = skipped;
      note($sformatf("%s: the output link restarts %0.1f ns after the boundary", what, restart_ns));
    end else if (restart_reference_ns < 0.0) begin
      fail($sformatf("%s: no restart without an upset to compare with", what));
    end else begin
      if (restart_ns >= 0.0) begin
        expected_ns = restart_reference_ns + (delayed ? lmfc_ns : 0.0);
        if (restart_ns < expected_ns - lmfc_ns / 4.0 || restart_ns > expected_ns + lmfc_ns / 4.0)
          fail($sformatf("%s: the output link restarted %0.1f ns after the boundary, expected %0.1f ns", what,
                         restart_ns, expected_ns));
      end
      for (int l = 0; l < 4; l++)
        if (!delayed && skipped[l] != skipped_reference[l])
          fail($sformatf("%s: logical lane %0d passed over %0d characters in the restart, %0d without an upset",
                         what, l, skipped[l], skipped_reference[l]));
    end

    map = tx_map(model_tx_fault);
    check_register(ACTIVE_TX_MAP, map.active_value);
    if (!upset) begin
      check_register(IRQ_STATUS, 8'h00);
    end else begin
      check_register(IRQ_STATUS, 8'h20);
      if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
      spi_write(IRQ_STATUS, 8'h20);
      check_register(IRQ_STATUS, 8'h00);
      if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    end
    note_events();
    steady(100, {"after ", what});
  endtask

  // The fault moves between T1 and none, so that every write restarts the output link. The copy of the flag
  // register exists from release 1.3, and its cases run from release 1.3 on.
  task automatic test_upset_restart_early();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the restart flag upsets");
    restart_flag_upset_case("", FIRST_WRITE_CYCLE, 8'h02);
    restart_flag_upset_case("entry_restart", LAST_WRITE_CYCLE, 8'h00);
    restart_flag_upset_case("entry_restart", LAST_WRITE_CYCLE - 1, 8'h02);
    restart_flag_upset_case("entry_restart", LAST_WRITE_CYCLE + 1, 8'h00);
    restart_flag_upset_case("entry_restart", FIRST_WRITE_CYCLE, 8'h02);
    restart_flag_upset_case("entry_restart", FIRST_WRITE_CYCLE, 8'h00);
    restart_flag_upset_case("entry_restart_copy", LAST_WRITE_CYCLE, 8'h02);
    restart_flag_upset_case("entry_restart_copy", LAST_WRITE_CYCLE - 1, 8'h00);
    restart_flag_upset_case("entry_restart_copy", LAST_WRITE_CYCLE + 1, 8'h02);
    restart_flag_upset_case("entry_restart_copy", FIRST_WRITE_CYCLE, 8'h00);
    restart_flag_upset_case("entry_restart_copy", FIRST_WRITE_CYCLE, 8'h02);
    restart_flag_upset_case("", FIRST_WRITE_CYCLE, 8'h00);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // One strobe register is set in the cycle before a FIFO write, or cleared in its own cycle, with no
  // restart pending. No restart flag may be read from the FIFOs, the output link must not restart, and
  // every logical lane must carry its data on without a character passed over. IRQ_STATUS[5] is set.
  task automatic strobe_upset_case(input string name, input bit set_strobe);
    string what = $sformatf("%s %s with no restart pending", name, set_strobe ? "set" : "cleared");
    int starts = ilas_starts;
    longint skipped_before [4] = sb_skipped;
    int flags_read = 0;
    bit watching = 1;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    if (set_strobe) begin
      do begin
        do @(negedge dev_clk);
        while (fifo_writing() !== 1'b1);
        repeat (2) @(negedge dev_clk);
      end while (!(restart_flag(name) === 1'b0 && restart_pending() === 1'b0));
    end else begin
      do @(negedge dev_clk);
      while (!(restart_flag(name) === 1'b1 && restart_pending() === 1'b0));
    end
    if (fifo_writing() !== 1'b0 || restart_flag(name) !== !set_strobe)
      fail($sformatf("%s: FIFO write %b and register %b in that cycle", what, fifo_writing(), restart_flag(name)));
    force_restart_flag(name, set_strobe);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    fork
      while (watching) begin
        @(negedge tx_clk);
        if (read_flags() !== 5'b00000) flags_read++;
      end
      begin
        for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
        if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
        wait_us(4.0);
        watching = 0;
      end
    join

    if (flags_read != 0) fail($sformatf("%s: restart flags read from the FIFOs in %0d cycles", what, flags_read));
    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
    expect_events(0, 0, 0, what);
    for (int l = 0; l < 4; l++) begin
      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
      if (sb_skipped[l] != skipped_before[l])
        fail($sformatf("%s: logical lane %0d passed over %0d characters", what, l,
                       sb_skipped[l] - skipped_before[l]));
    end
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b and rxb_sync_n %b", what, rxa_sync_n, rxb_sync_n));
    check_register(IRQ_STATUS, 8'h20);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
  endtask

`ifndef UPSET_NETLIST
`ifndef TX_FIFO_LANE_LEVELS
  // From release 2.0 every register that takes the strobes has its own voter, so a single strobe upset must
  // leave the three mark registers equal and the two restart flag registers equal in every cycle, with or
  // without a restart pending. The RTL run watches them.
  bit vote_watch = 0;
  int vote_differences = 0;

  always @(negedge dev_clk) begin
    if (vote_watch) begin
      logic [2:0] marks;
      logic [1:0] flags;
      marks = {dut.u_core.entry_multiframe, dut.u_core.entry_multiframe_copy, dut.u_core.entry_multiframe_second_copy};
      flags = {dut.u_core.entry_restart, dut.u_core.entry_restart_copy};
      if (!(marks === 3'b000 || marks === 3'b111) || !(flags === 2'b00 || flags === 2'b11)) begin
        vote_differences++;
        if (vote_differences == 1)
          fail($sformatf("mark registers %b and restart flag registers %b after a strobe upset", marks, flags));
      end
    end
  end
`endif
`endif

  // The first-entry strobe, set in the cycle before the old multiframe's last write or cleared in the
  // cycle before the first write, and its copies from releases 1.3 and 1.4. The second copy exists from
  // release 1.4, and its cases run from release 1.4 on.
  task automatic test_upset_strobe_early();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the strobe upsets");
`ifndef UPSET_NETLIST
`ifndef TX_FIFO_LANE_LEVELS
    vote_watch = 1;
`endif
`endif
    restart_flag_upset_case("", FIRST_WRITE_CYCLE, 8'h02);
    restart_flag_upset_case("u_lmfc.entry_first", LAST_WRITE_CYCLE - 1, 8'h00);
    restart_flag_upset_case("u_lmfc.entry_first", LAST_WRITE_CYCLE - 1, 8'h02);
    restart_flag_upset_case("u_lmfc.entry_first", STROBE_CYCLE, 8'h00);
    restart_flag_upset_case("u_lmfc.entry_first", STROBE_CYCLE, 8'h02);
    restart_flag_upset_case("u_lmfc.entry_first_copy", LAST_WRITE_CYCLE - 1, 8'h00);
    restart_flag_upset_case("u_lmfc.entry_first_copy", LAST_WRITE_CYCLE - 1, 8'h02);
    restart_flag_upset_case("u_lmfc.entry_first_copy", STROBE_CYCLE, 8'h00);
    restart_flag_upset_case("u_lmfc.entry_first_copy", STROBE_CYCLE, 8'h02);
    restart_flag_upset_case("u_lmfc.entry_first_second_copy", LAST_WRITE_CYCLE - 1, 8'h00);
    restart_flag_upset_case("u_lmfc.entry_first_second_copy", LAST_WRITE_CYCLE - 1, 8'h02);
    restart_flag_upset_case("u_lmfc.entry_first_second_copy", STROBE_CYCLE, 8'h00);
    restart_flag_upset_case("u_lmfc.entry_first_second_copy", STROBE_CYCLE, 8'h02);

    // no restart pending
    strobe_upset_case("u_lmfc.entry_first", 1);
    strobe_upset_case("u_lmfc.entry_first", 0);
    strobe_upset_case("u_lmfc.entry_first_copy", 1);
    strobe_upset_case("u_lmfc.entry_first_copy", 0);
    strobe_upset_case("u_lmfc.entry_first_second_copy", 1);
    strobe_upset_case("u_lmfc.entry_first_second_copy", 0);
`ifndef UPSET_NETLIST
`ifndef TX_FIFO_LANE_LEVELS
    vote_watch = 0;
    if (vote_differences != 0)
      fail($sformatf("the voted registers differed in %0d cycles of the strobe upsets", vote_differences));
`endif
`endif
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // Transmit FIFO counts, multiframe marks and the output link's frame state, from release 2.0. These
  // registers are reached by name in the RTL and through the netlist map alike.
  localparam int ENTRY_MULTIFRAME_BIT = 9;

`ifdef UPSET_NETLIST
  function automatic logic [4:0] fifo_count(input int lane, input string side);
    logic [4:0] count;
    for (int n = 0; n < 5; n++) count[n] = netlist_bit($sformatf("u_tx_fifo_%0d.%s_count[%0d]", lane, side, n));
    return count;
  endfunction

  task automatic flip_fifo_count(input int lane, input string side, input int n);
    netlist_flip($sformatf("u_tx_fifo_%0d.%s_count[%0d]", lane, side, n));
  endtask

  function automatic logic [4:0] link_register(input string name);
    int width = name == "frame" ? 5
                : (name == "state" || name == "cgs_multiframes" || name == "ilas_multiframe") ? 2 : 1;
    logic [4:0] value = '0;
    for (int n = 0; n < width; n++)
      value[n] = netlist_bit(width == 1 ? {"u_tx_link.", name} : $sformatf("u_tx_link.%s[%0d]", name, n));
    return value;
  endfunction

  task automatic flip_link_bit(input string name, input int n);
    bit single = !(name == "frame" || name == "state" || name == "cgs_multiframes" || name == "ilas_multiframe");
    netlist_flip(single ? {"u_tx_link.", name} : $sformatf("u_tx_link.%s[%0d]", name, n));
  endtask

  function automatic logic [2:0] read_marks();
    logic [2:0] marks;
    for (int lane = 0; lane < 3; lane++)
      marks[lane] = netlist_bit($sformatf("u_tx_fifo_%0d.read_data[%0d]", lane, ENTRY_MULTIFRAME_BIT));
    return marks;
  endfunction

  task automatic flip_read_mark(input int lane);
    netlist_flip($sformatf("u_tx_fifo_%0d.read_data[%0d]", lane, ENTRY_MULTIFRAME_BIT));
  endtask

  function automatic logic stored_mark(input int lane);
    return netlist_bit($sformatf("u_tx_fifo_%0d.g_entry[%0d].value[%0d]", lane, STORED_ENTRY, ENTRY_MULTIFRAME_BIT));
  endfunction

  task automatic flip_stored_mark(input int lane);
    netlist_flip($sformatf("u_tx_fifo_%0d.g_entry[%0d].value[%0d]", lane, STORED_ENTRY, ENTRY_MULTIFRAME_BIT));
  endtask
`else
  function automatic logic [4:0] fifo_count(input int lane, input string side);
    bit write = side == "write";
    case (lane)
      0: return write ? dut.u_tx_fifo_0.write_count : dut.u_tx_fifo_0.read_count;
      1: return write ? dut.u_tx_fifo_1.write_count : dut.u_tx_fifo_1.read_count;
      2: return write ? dut.u_tx_fifo_2.write_count : dut.u_tx_fifo_2.read_count;
      3: return write ? dut.u_tx_fifo_3.write_count : dut.u_tx_fifo_3.read_count;
      default: return write ? dut.u_tx_fifo_4.write_count : dut.u_tx_fifo_4.read_count;
    endcase
  endfunction

  task automatic flip_fifo_count(input int lane, input string side, input int n);
    if (side == "write") begin
      case (lane)
        0: dut.u_tx_fifo_0.write_count[n] = !dut.u_tx_fifo_0.write_count[n];
        1: dut.u_tx_fifo_1.write_count[n] = !dut.u_tx_fifo_1.write_count[n];
        2: dut.u_tx_fifo_2.write_count[n] = !dut.u_tx_fifo_2.write_count[n];
        3: dut.u_tx_fifo_3.write_count[n] = !dut.u_tx_fifo_3.write_count[n];
        default: dut.u_tx_fifo_4.write_count[n] = !dut.u_tx_fifo_4.write_count[n];
      endcase
    end else begin
      case (lane)
        0: dut.u_tx_fifo_0.read_count[n] = !dut.u_tx_fifo_0.read_count[n];
        1: dut.u_tx_fifo_1.read_count[n] = !dut.u_tx_fifo_1.read_count[n];
        2: dut.u_tx_fifo_2.read_count[n] = !dut.u_tx_fifo_2.read_count[n];
        3: dut.u_tx_fifo_3.read_count[n] = !dut.u_tx_fifo_3.read_count[n];
        default: dut.u_tx_fifo_4.read_count[n] = !dut.u_tx_fifo_4.read_count[n];
      endcase
    end
  endtask

`ifndef TX_FIFO_LANE_LEVELS
  function automatic logic [4:0] link_register(input string name);
    case (name)
      "frame": return dut.u_tx_link.frame;
      "last_frame": return 5'(dut.u_tx_link.last_frame);
      "state": return 5'(dut.u_tx_link.state);
      "cgs_multiframes": return 5'(dut.u_tx_link.cgs_multiframes);
      "ilas_multiframe": return 5'(dut.u_tx_link.ilas_multiframe);
      "sequence_parity": return 5'(dut.u_tx_link.sequence_parity);
      "frame_aligned": return 5'(dut.u_tx_link.frame_aligned);
      default: fail($sformatf("no output link register %s", name));
    endcase
    return 'x;
  endfunction

  task automatic flip_link_bit(input string name, input int n);
    case (name)
      "frame": dut.u_tx_link.frame[n] = !dut.u_tx_link.frame[n];
      "last_frame": dut.u_tx_link.last_frame = !dut.u_tx_link.last_frame;
      "state": dut.u_tx_link.state[n] = !dut.u_tx_link.state[n];
      "cgs_multiframes": dut.u_tx_link.cgs_multiframes[n] = !dut.u_tx_link.cgs_multiframes[n];
      "ilas_multiframe": dut.u_tx_link.ilas_multiframe[n] = !dut.u_tx_link.ilas_multiframe[n];
      "sequence_parity": dut.u_tx_link.sequence_parity = !dut.u_tx_link.sequence_parity;
      default: fail($sformatf("no output link register %s", name));
    endcase
  endtask
`else
  // release 1.4 keeps no frame check, sequence parity or frame_aligned, so its frame state is not upset here
  function automatic logic [4:0] link_register(input string name);
    case (name)
      "frame": return dut.u_tx_link.frame;
      "last_frame": return 5'(dut.u_tx_link.last_frame);
      default: fail($sformatf("no output link register %s in release 1.4", name));
    endcase
    return 'x;
  endfunction

  task automatic flip_link_bit(input string name, input int n);
    fail("the output link frame state runs need the release 2.0 RTL");
  endtask
`endif

  function automatic logic [2:0] read_marks();
    return {dut.u_tx_fifo_2.read_data[ENTRY_MULTIFRAME_BIT], dut.u_tx_fifo_1.read_data[ENTRY_MULTIFRAME_BIT],
            dut.u_tx_fifo_0.read_data[ENTRY_MULTIFRAME_BIT]};
  endfunction

  task automatic flip_read_mark(input int lane);
    case (lane)
      0: dut.u_tx_fifo_0.read_data[ENTRY_MULTIFRAME_BIT] = !dut.u_tx_fifo_0.read_data[ENTRY_MULTIFRAME_BIT];
      1: dut.u_tx_fifo_1.read_data[ENTRY_MULTIFRAME_BIT] = !dut.u_tx_fifo_1.read_data[ENTRY_MULTIFRAME_BIT];
      default: dut.u_tx_fifo_2.read_data[ENTRY_MULTIFRAME_BIT] = !dut.u_tx_fifo_2.read_data[ENTRY_MULTIFRAME_BIT];
    endcase
  endtask

  function automatic logic stored_mark(input int lane);
    case (lane)
      0: return dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT];
      1: return dut.u_tx_fifo_1.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT];
      default: return dut.u_tx_fifo_2.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT];
    endcase
  endfunction

  task automatic flip_stored_mark(input int lane);
    case (lane)
      0: dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT] =
           !dut.u_tx_fifo_0.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT];
      1: dut.u_tx_fifo_1.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT] =
           !dut.u_tx_fifo_1.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT];
      default: dut.u_tx_fifo_2.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT] =
                 !dut.u_tx_fifo_2.g_entry[STORED_ENTRY].value[ENTRY_MULTIFRAME_BIT];
    endcase
  endtask
`endif

  function automatic bit counts_agree(input string side);
    for (int lane = 1; lane < 5; lane++) if (fifo_count(lane, side) !== fifo_count(0, side)) return 0;
    return 1;
  endfunction

  function automatic string count_list(input string side);
    return $sformatf("%0d %0d %0d %0d %0d", fifo_count(0, side), fifo_count(1, side), fifo_count(2, side),
                     fifo_count(3, side), fifo_count(4, side));
  endfunction

  // starts of the FIFO reads, counted from the running register
  int read_starts = 0;
  logic running_seen = 1'b0;

  always @(negedge tx_clk) begin
    logic running_now;
    running_now = reads_running();
    if (running_now === 1'b1 && running_seen !== 1'b1) read_starts++;
    running_seen = running_now;
  end

  // Multiframe starts of the output link: reads whose three stored flags have a majority. Each must come K
  // reads after the one before while the reads run, which a misplaced or lost start breaks. With frame
  // checking set, each must also find the frame count at K - 1 where the design's frame check applies,
  // except the first start after frame_upset_time, which realigns the count after an upset of it.
  bit mark_watch = 0;
  bit frame_watch = 0;
  int misplaced_starts = 0;
  int gap_reads = -1;
  realtime frame_upset_time = -1.0;
  int starts_after_upset = 0;
  int frame_misaligned = 0;
  int frame_misaligned_late = 0;

  function automatic bit majority3(input logic [2:0] bits);
    return (bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[1] && bits[2]);
  endfunction

  always @(negedge tx_clk) begin
    bit read;
    bit start;
    read = entry_reading() === 1'b1;
    start = read && majority3(read_marks());
    if (reads_running() !== 1'b1) gap_reads = -1;
    else if (read) begin
      if (gap_reads >= 0) gap_reads++;
      if (start) begin
        if (mark_watch && gap_reads >= 0 && gap_reads != model_frames) begin
          misplaced_starts++;
          fail($sformatf("a multiframe start of the output link came %0d reads after the last, not %0d", gap_reads,
                         model_frames));
        end
        gap_reads = 0;
      end
    end
    if (frame_watch && start && read_flags() === 5'b00000 && link_register("frame_aligned") === 5'd1
        && frame_upset_time >= 0.0) begin
      if (link_register("frame") !== 5'(model_frames - 1)) begin
        if (starts_after_upset == 0) frame_misaligned++;
        else begin
          frame_misaligned_late++;
          fail($sformatf("a multiframe start found frame %0d, not %0d, %0d starts after the upset",
                         link_register("frame"), model_frames - 1, starts_after_upset));
        end
      end
      starts_after_upset++;
    end
  end

  // The output link's frame count steps by one at each read and wraps only from K - 1, so a multiframe
  // start that the link takes out of place shows as a jump. The reads must run on both sides of the step.
  bit frame_step_watch = 0;
  int frame_jumps = 0;
  logic [4:0] frame_seen = 'x;
  logic running_before_step = 1'b0;

  always @(negedge tx_clk) begin
    logic [4:0] frame_now;
    logic running_now;
    frame_now = frame_step_watch ? link_register("frame") : 'x;
    running_now = reads_running();
    if (frame_step_watch && running_now === 1'b1 && running_before_step === 1'b1 && ^frame_seen !== 1'bx
        && frame_now !== frame_seen
        && frame_now !== ((frame_seen == 5'(model_frames - 1)) ? 5'd0 : frame_seen + 5'd1)) begin
      frame_jumps++;
      fail($sformatf("the output link's frame count jumped from %0d to %0d", frame_seen, frame_now));
    end
    frame_seen = frame_now;
    running_before_step = running_now;
  end

  // The sequence registers agree with each other in every cycle except the one that an upset hit.
  bit sequence_watch = 0;
  realtime sequence_exempt_until = -1.0;
  int sequence_differences = 0;

  function automatic string sequence_text();
    return $sformatf("state %b, cgs_multiframes %b, ilas_multiframe %b, sequence_parity %b, frame %0d, %s %b",
                     link_register("state")[1:0], link_register("cgs_multiframes")[1:0],
                     link_register("ilas_multiframe")[1:0], link_register("sequence_parity")[0],
                     link_register("frame"), "last_frame", link_register("last_frame")[0]);
  endfunction

  function automatic bit sequence_consistent();
    logic [1:0] state = link_register("state");
    logic parity = ^{state, link_register("cgs_multiframes")[1:0], link_register("ilas_multiframe")[1:0]};
    return state !== 2'b10 && link_register("sequence_parity") === 5'(parity)
           && link_register("last_frame") === 5'(link_register("frame") === 5'(model_frames - 1));
  endfunction

  always @(negedge tx_clk)
    if (sequence_watch && $realtime > sequence_exempt_until && !sequence_consistent()) begin
      sequence_differences++;
      if (sequence_differences == 1) fail($sformatf("output link registers disagree: %s", sequence_text()));
    end

  // One bit of one FIFO's write or read count flips in the data phase. The counts that differ must be
  // loaded from the others' majority within three cycles, IRQ_STATUS[7] set alone, the output link
  // restarted and the reads drained and started once again, and every lane must resume on one entry, which
  // the payload receiver checks against the converters' streams.
  localparam int COUNT_UPSET_LANE = 3;

  task automatic fifo_count_case(input string side, input int n);
    string what = $sformatf("%s_count[%0d] of T%0d flipped", side, n, COUNT_UPSET_LANE);
    int starts = read_starts;
    logic [4:0] original;
    realtime upset_time;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    if (!counts_agree("write") || !counts_agree("read"))
      fail($sformatf("%s: counts differ before the upset, write %s, read %s", what, count_list("write"),
                     count_list("read")));
    allow_disruption = 1;
    if (side == "write") @(negedge dev_clk);
    else @(negedge tx_clk);
    original = fifo_count(COUNT_UPSET_LANE, side);
    flip_fifo_count(COUNT_UPSET_LANE, side, n);
    upset_cycle = cycle;
    upset_time = $realtime;
    note($sformatf("upset: %s from %0d", what, original));
    if (fifo_count(COUNT_UPSET_LANE, side) === original) fail($sformatf("%s: the count did not change", what));
    repeat (3) begin
      if (side == "write") @(negedge dev_clk);
      else @(negedge tx_clk);
    end
    if (!counts_agree(side))
      fail($sformatf("%s: the %s counts are %s three cycles after the upset", what, side, count_list(side)));

    while ((irq !== 1'b1 || restart_events == restarts_before) && $realtime < upset_time + 4000.0) #20.0;
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    if (restart_events == restarts_before) fail($sformatf("%s: the output link did not restart", what));
    wait_resumed(4'hF, what);
    allow_disruption = 0;
    if (read_starts != starts + 1)
      fail($sformatf("%s: the FIFO reads started %0d times, expected once", what, read_starts - starts));
    expect_events(0, 0, 1, what);
    if (!counts_agree("write") || !counts_agree("read"))
      fail($sformatf("%s: counts differ after the restart, write %s, read %s", what, count_list("write"),
                     count_list("read")));
    expect_fifo_error_only(what);
    note_events();
    steady(200, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
`ifndef UPSET_NETLIST
    expect_fill(what);
`endif
  endtask

  task automatic test_upset_fifo_counts();
    start("start");
    spi_write(IRQ_ENABLE, 8'h80);
    steady(100, "before the FIFO count upsets");
    for (int n = 0; n < 5; n++) fifo_count_case("write", n);
    for (int n = 0; n < 5; n++) fifo_count_case("read", n);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // A mark register set in the write of an old multiframe's last entry, or cleared in the write of a
  // new multiframe's first, with no restart pending. One FIFO's stored flag differs from the other two,
  // which the output link's votes mask: no restart, no ILAS, no character passed over and no multiframe
  // start moved, with IRQ_STATUS[5] set.
  task automatic mark_upset_case(input string name, input int upset_at);
    logic value = upset_at == FIRST_WRITE_CYCLE;
    string what = $sformatf("%s %s in cycle %0d after an LMFC boundary with no restart pending", name,
                            value ? "cleared" : "set", upset_at);
    int starts = ilas_starts;
    int misplaced = misplaced_starts;
    int jumps = frame_jumps;
    longint skipped_before [4] = sb_skipped;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    wait_boundary();
    repeat (upset_at) @(negedge dev_clk);
    if (fifo_writing() !== 1'b1 || restart_flag(name) !== value || restart_pending() !== 1'b0) begin
      fail($sformatf("%s: FIFO write %b, register %b and request %b in that cycle", what, fifo_writing(),
                     restart_flag(name), restart_pending()));
      return;
    end
    force_restart_flag(name, !value);
    upset_cycle = cycle;
    note($sformatf("upset: %s", what));
    for (int i = 0; i < 8 && irq !== 1'b1; i++) @(negedge dev_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    wait_us(4.0);
    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
    if (misplaced_starts != misplaced || frame_jumps != jumps) fail($sformatf("%s: a multiframe start moved", what));
    expect_events(0, 0, 0, what);
    for (int l = 0; l < 4; l++) begin
      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
      if (sb_skipped[l] != skipped_before[l])
        fail($sformatf("%s: logical lane %0d passed over %0d characters", what, l,
                       sb_skipped[l] - skipped_before[l]));
    end
    check_register(IRQ_STATUS, 8'h20);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
  endtask

  // Each mark register set and cleared around a multiframe boundary, with a restart pending (the TX_FAULT
  // writes alternate between T1 faulty and none) and without. With a restart pending the restart must come
  // where the case without an upset has it, with as many characters passed over.
  task automatic test_upset_mark_registers();
    string marks [3] = '{"entry_multiframe", "entry_multiframe_copy", "entry_multiframe_second_copy"};
    int fault = 8'h02;
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the mark register upsets");
    mark_watch = 1;
    frame_step_watch = 1;
    restart_flag_upset_case("", FIRST_WRITE_CYCLE, fault);
    foreach (marks[m]) begin
      fault ^= 8'h02;
      restart_flag_upset_case(marks[m], LAST_WRITE_CYCLE, fault);
      fault ^= 8'h02;
      restart_flag_upset_case(marks[m], FIRST_WRITE_CYCLE, fault);
    end
    foreach (marks[m]) begin
      mark_upset_case(marks[m], LAST_WRITE_CYCLE);
      mark_upset_case(marks[m], FIRST_WRITE_CYCLE);
    end
    mark_watch = 0;
    frame_step_watch = 0;
    if (misplaced_starts != 0 || frame_jumps != 0)
      fail($sformatf("%0d multiframe starts of the output link moved, and its frame count jumped %0d times",
                     misplaced_starts, frame_jumps));
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // The multiframe flag of one of FIFOs 0 to 2 set or cleared, in a stored entry that is still to be
  // read or in the read data register as the output link takes it. The votes mask it: no restart, no ILAS,
  // no stop of the reads, no character passed over and no multiframe start moved, with IRQ_STATUS[5] set.
  task automatic stored_mark_case(input int lane, input bit set_flag, input bit stored);
    string what = $sformatf("multiframe flag of T%0d %s in its %s", lane, set_flag ? "set" : "cleared",
                            stored ? "stored entry" : "read data");
    int starts = ilas_starts;
    int misplaced = misplaced_starts;
    int jumps = frame_jumps;
    longint skipped_before [4] = sb_skipped;
    logic [3:0] read_address;
    realtime upset_time = $realtime;
    bit ready = 0;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));

    // The five FIFOs move together, so T0's addresses stand for the lane's. A stored entry is taken two
    // writes behind the write address and not next to be read. A flag that is set is found once in a
    // multiframe, at an entry that moves by K modulo the depth each time.
    if (stored) begin
      while (!ready && $realtime < upset_time + 30000.0) begin
        @(negedge dev_clk);
        read_address = fifo_address(0, "read");
        ready = fifo_address(0, "write") === 4'(STORED_ENTRY + 2) && read_address !== 4'(STORED_ENTRY)
                && read_address !== 4'(STORED_ENTRY + 1) && read_address !== 4'(STORED_ENTRY + 2)
                && stored_mark(lane) === !set_flag && restart_pending() === 1'b0;
      end
    end else begin
      while (!ready && $realtime < upset_time + 30000.0) begin
        @(negedge tx_clk);
        ready = entry_reading() === 1'b1 && read_marks() === {3{!set_flag}} && read_flags() === 5'b00000;
      end
    end
    if (!ready) begin
      fail($sformatf("%s: no cycle in 30 us met the conditions for the upset", what));
      return;
    end
    reads_stopped = 0;
    watch_reads = 1;
    if (stored) flip_stored_mark(lane);
    else flip_read_mark(lane);
    upset_cycle = cycle;
    upset_time = $realtime;
    note($sformatf("upset: %s", what));
    if (stored && stored_mark(lane) !== set_flag) fail($sformatf("%s: the flag did not change", what));

    while (irq !== 1'b1 && $realtime < upset_time + 2000.0) #20.0;
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    wait_us(3.0);
    watch_reads = 0;
    if (reads_stopped != 0) fail($sformatf("%s: the FIFO reads stopped for %0d cycles", what, reads_stopped));
    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
    if (misplaced_starts != misplaced || frame_jumps != jumps) fail($sformatf("%s: a multiframe start moved", what));
    expect_events(0, 0, 0, what);
    for (int l = 0; l < 4; l++) begin
      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
      if (sb_skipped[l] != skipped_before[l])
        fail($sformatf("%s: logical lane %0d passed over %0d characters", what, l,
                       sb_skipped[l] - skipped_before[l]));
    end
    check_register(IRQ_STATUS, 8'h20);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
  endtask

  task automatic test_upset_stored_marks();
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the multiframe flag upsets");
    mark_watch = 1;
    frame_step_watch = 1;
    for (int lane = 0; lane < 3; lane++) begin
      stored_mark_case(lane, 1, 1);
      stored_mark_case(lane, 0, 1);
      stored_mark_case(lane, 1, 0);
      stored_mark_case(lane, 0, 0);
    end
    mark_watch = 0;
    frame_step_watch = 0;
    if (misplaced_starts != 0 || frame_jumps != 0)
      fail($sformatf("%0d multiframe starts of the output link moved, and its frame count jumped %0d times",
                     misplaced_starts, frame_jumps));
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // One bit of the output link's frame state set or cleared in CGS, ILAS or DATA. The upset must set
  // IRQ_STATUS[5] alone and be repaired within one multiframe: a sequence register restarts the output link
  // at once, last_frame is rewritten at the next edge, and the frame count is realigned by the next
  // multiframe start, after which every start finds it at K - 1. The FIFO reads never stop, the output link
  // reaches the data phase again, every logical lane resumes, and the converter links are not touched. Until
  // the repair the output may carry wrong characters, and the payload receiver may ask for a resync.
  localparam logic [1:0] LINK_CGS = 2'b00;
  localparam logic [1:0] LINK_ILAS = 2'b01;
  localparam logic [1:0] LINK_DATA = 2'b11;

  function automatic string link_phase_name(input logic [1:0] phase);
    return phase == LINK_CGS ? "CGS" : phase == LINK_ILAS ? "ILAS" : "DATA";
  endfunction

  task automatic frame_state_case(input string name, input int n, input logic [1:0] phase, input bit set_bit);
    string what = $sformatf("%s%s %s in %s", name, (name == "last_frame" || name == "sequence_parity") ? ""
                            : $sformatf("[%0d]", n), set_bit ? "set" : "cleared", link_phase_name(phase));
    bit sequence_register = name == "state" || name == "cgs_multiframes" || name == "ilas_multiframe"
                            || name == "sequence_parity";
    real lmfc_ns = 3.0 * model_frames * period_ns;
    realtime limit;
    realtime upset_time;
    int restarts;
    bit ready = 0;
    bit broken;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    allow_disruption = 1;
    allow_ilas_errors = 1;

    // CGS is held by tx_sync_n low, and ILAS follows a short SYNC~ request
    if (phase == LINK_CGS) force_sync_low = 2000;
    else if (phase == LINK_ILAS) force_sync_low = 10;
    limit = $realtime + 12000.0;
    while (!ready && $realtime < limit) begin
      @(negedge tx_clk);
      ready = link_register("state") === 5'(phase) && link_register(name)[n] === !set_bit
              && reads_running() === 1'b1 && (phase != LINK_CGS || force_sync_low > 0);
    end
    if (!ready) begin
      fail($sformatf("%s: no cycle in 12 us met the conditions for the upset, %s", what, sequence_text()));
      force_sync_low = 0;
      allow_ilas_errors = 0;
      wait_resumed(4'hF, what);
      allow_disruption = 0;
      return;
    end
    reads_stopped = 0;
    watch_reads = 1;
    sequence_exempt_until = $realtime + 25.0;
    flip_link_bit(name, n);
    upset_cycle = cycle;
    upset_time = $realtime;
    frame_upset_time = $realtime;
    starts_after_upset = 0;
    frame_misaligned = 0;
    note($sformatf("upset: %s", what));
    if (link_register(name)[n] !== set_bit) fail($sformatf("%s: the register did not change", what));
    repeat (2) @(negedge tx_clk);
    if (sequence_register && link_register("state") !== 5'(LINK_CGS))
      fail($sformatf("%s: the output link did not restart, %s", what, sequence_text()));

    // reported, and repaired by the next multiframe start
    while ((irq !== 1'b1 || starts_after_upset < 2) && $realtime < upset_time + 2.5 * lmfc_ns) @(negedge tx_clk);
    if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    if (starts_after_upset < 2)
      fail($sformatf("%s: %0d multiframe starts in 2.5 multiframes", what, starts_after_upset));
    if (frame_misaligned != (name == "frame"))
      fail($sformatf("%s: %0d multiframe starts after the upset found the frame count off, expected %0d", what,
                     frame_misaligned, name == "frame"));
    force_sync_low = 0;

    // a lane that broke off must resume, and one that did not must still carry data
    broken = restart_events != restarts_before;
    for (int l = 0; l < 4; l++) if (sb_stops[l] != stops_before[l] || !sb_run[l]) broken = 1;
    if (broken) wait_resumed(4'hF, what);
    allow_ilas_errors = 0;
    allow_disruption = 0;
    watch_reads = 0;
    frame_upset_time = -1.0;
    if (reads_stopped != 0) fail($sformatf("%s: the FIFO reads stopped for %0d cycles", what, reads_stopped));
    restarts = restart_events - restarts_before;
    if (phase != LINK_DATA || sequence_register) begin
      if (restarts != 1) fail($sformatf("%s: the output link left the data phase %0d times, expected once", what,
                                        restarts));
    end else if (restarts > 1) begin
      fail($sformatf("%s: the output link left the data phase %0d times, expected once at most", what, restarts));
    end
    expect_events(0, 0, -1, what);
    check_register(IRQ_STATUS, 8'h20);
    if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
    spi_write(IRQ_STATUS, 8'h20);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq stayed high after IRQ_STATUS was cleared", what));
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  // Each case below can occur in its phase: state steps 00, 01, 11, cgs_multiframes 00, 01, 11 in CGS and
  // holds 11 after, ilas_multiframe is 00 in CGS after a restart, steps 00, 01, 11, 10 in the ILAS and
  // holds 10, and sequence_parity is 1 throughout the data phase.
  task automatic test_upset_frame_state();
    logic [1:0] phases [3] = '{LINK_CGS, LINK_ILAS, LINK_DATA};
    start("start");
    spi_write(IRQ_ENABLE, 8'h20);
    steady(100, "before the frame state upsets");
    frame_watch = 1;
    sequence_watch = 1;
    mark_watch = 1;
    foreach (phases[p]) begin
      logic [1:0] phase = phases[p];
      for (int n = 0; n < 5; n++) begin
        frame_state_case("frame", n, phase, 1);
        frame_state_case("frame", n, phase, 0);
      end
      frame_state_case("last_frame", 0, phase, 1);
      frame_state_case("last_frame", 0, phase, 0);
      for (int n = 0; n < 2; n++) frame_state_case("state", n, phase, !phase[n]);
      for (int n = 0; n < 2; n++) begin
        if (phase == LINK_CGS) frame_state_case("cgs_multiframes", n, phase, 1);
        frame_state_case("cgs_multiframes", n, phase, 0);
        if (phase != LINK_DATA || n == 0) frame_state_case("ilas_multiframe", n, phase, 1);
        if (phase == LINK_ILAS || (phase == LINK_DATA && n == 1)) frame_state_case("ilas_multiframe", n, phase, 0);
      end
      if (phase != LINK_DATA) frame_state_case("sequence_parity", 0, phase, 1);
      frame_state_case("sequence_parity", 0, phase, 0);
    end
    frame_watch = 0;
    sequence_watch = 0;
    mark_watch = 0;
    if (frame_misaligned_late != 0)
      fail($sformatf("%0d multiframe starts found the frame count off after its repair", frame_misaligned_late));
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

  // Configuration copies, from release 2.0. Each value that a domain takes only in or after its reset is
  // kept in the three registers of a config_keep (copy_0, copy_1 and copy_2), and each of them is loaded in
  // every cycle from the majority of the three. Copies that differ set IRQ_STATUS[5] in the core and the
  // output link, and are masked without a report in the receive lanes.
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_TX = 1;
  localparam int DOMAIN_RXA = 2;
  localparam int DOMAIN_RXB = 3;

  typedef struct {
    string name;
    int    width;
    int    domain;
  } config_keep_t;

  function automatic bit name_starts(input string name, input string prefix);
    return name.len() >= prefix.len() && name.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // the clock domain of an instance, from the unit that holds it, or -1 for a unit that the run does not know
  function automatic int keep_domain(input string name);
    if (name_starts(name, "u_core.")) return DOMAIN_CORE;
    if (name_starts(name, "u_tx_link.")) return DOMAIN_TX;
    if (name_starts(name, "u_rx_a")) return DOMAIN_RXA;
    if (name_starts(name, "u_rx_b")) return DOMAIN_RXB;
    return -1;
  endfunction

  function automatic config_keep_t keep_entry(input string name, input int width);
    config_keep_t keep;
    keep.name = name;
    keep.width = width;
    keep.domain = keep_domain(name);
    return keep;
  endfunction

  // the instances and widths that the specification lists
  function automatic void listed_keeps(ref config_keep_t keeps [$]);
    string lanes [6] = '{"a0", "a1", "a2", "b0", "b1", "b2"};
    keeps.delete();
    keeps.push_back(keep_entry("u_tx_link.u_keep_k_minus_1", 5));
    keeps.push_back(keep_entry("u_tx_link.u_keep_did", 8));
    keeps.push_back(keep_entry("u_tx_link.u_keep_configured", 1));
    keeps.push_back(keep_entry("u_core.u_lmfc.u_keep_k", 5));
    keeps.push_back(keep_entry("u_core.u_lmfc.u_keep_last", 7));
    keeps.push_back(keep_entry("u_core.u_lmfc.u_keep_last_minus_1", 7));
    keeps.push_back(keep_entry("u_core.u_lmfc.u_keep_last_minus_2", 7));
    foreach (lanes[l]) begin
      keeps.push_back(keep_entry($sformatf("u_rx_%s.u_keep_config_load", lanes[l]), 1));
      keeps.push_back(keep_entry($sformatf("u_rx_%s.u_keep_k_minus_1", lanes[l]), 5));
      keeps.push_back(keep_entry($sformatf("u_rx_%s.u_keep_threshold", lanes[l]), 8));
      keeps.push_back(keep_entry($sformatf("u_rx_%s.u_keep_window", lanes[l]), 8));
    end
  endfunction

`ifdef UPSET_NETLIST
  function automatic string copy_bit_name(input config_keep_t keep, input int copy, input int n);
    return keep.width == 1 ? $sformatf("%s.copy_%0d", keep.name, copy)
                           : $sformatf("%s.copy_%0d[%0d]", keep.name, copy, n);
  endfunction

  function automatic logic [15:0] keep_copy(input config_keep_t keep, input int copy);
    logic [15:0] value = '0;
    for (int n = 0; n < keep.width; n++) value[n] = netlist_bit(copy_bit_name(keep, copy, n));
    return value;
  endfunction

  task automatic flip_copy_bit(input config_keep_t keep, input int copy, input int n);
    netlist_flip(copy_bit_name(keep, copy, n));
  endtask

  // the majority is no register of the netlist, and only the RTL run reads it
  function automatic logic [15:0] keep_majority(input config_keep_t keep);
    return 'x;
  endfunction

  // the flat netlist has the listed instances only
  function automatic void design_keeps(ref config_keep_t keeps [$]);
    listed_keeps(keeps);
  endfunction
`else
`ifndef TX_FIFO_LANE_LEVELS
  bind config_keep config_keep_probe #(.WIDTH(WIDTH)) u_probe ();
`endif

  function automatic logic [15:0] keep_copy(input config_keep_t keep, input int copy);
    if (!config_keep_pkg::instances.exists(keep.name)) begin
      fail($sformatf("no config_keep %s in the design", keep.name));
      return 'x;
    end
    return config_keep_pkg::instances[keep.name].copy_value(copy);
  endfunction

  task automatic flip_copy_bit(input config_keep_t keep, input int copy, input int n);
    if (!config_keep_pkg::instances.exists(keep.name)) fail($sformatf("no config_keep %s in the design", keep.name));
    else config_keep_pkg::instances[keep.name].flip(copy, n);
  endtask

  // the value that the unit reads
  function automatic logic [15:0] keep_majority(input config_keep_t keep);
    return config_keep_pkg::instances.exists(keep.name) ? config_keep_pkg::instances[keep.name].majority_value() : 'x;
  endfunction

  // The listed instances must all be in the design with their widths. Any other config_keep of the design
  // is flipped as well, and named in the log.
  function automatic void design_keeps(ref config_keep_t keeps [$]);
    listed_keeps(keeps);
    foreach (keeps[k]) begin
      if (!config_keep_pkg::instances.exists(keeps[k].name))
        fail($sformatf("the design has no config_keep %s", keeps[k].name));
      else if (config_keep_pkg::instances[keeps[k].name].width != keeps[k].width)
        fail($sformatf("config_keep %s is %0d bits wide, not %0d", keeps[k].name,
                       config_keep_pkg::instances[keeps[k].name].width, keeps[k].width));
    end
    foreach (config_keep_pkg::instances[name]) begin
      bit listed = 0;
      foreach (keeps[k]) if (keeps[k].name == name) listed = 1;
      if (listed) continue;
      keeps.push_back(keep_entry(name, config_keep_pkg::instances[name].width));
      $display("config_keep %s, %0d bits, is not in the list and is flipped as well", name,
               config_keep_pkg::instances[name].width);
      if (keep_domain(name) < 0)
        fail($sformatf("config_keep %s lies in a unit whose clock the run does not know", name));
      if (config_keep_pkg::instances[name].width > 16) fail($sformatf("config_keep %s is wider than 16 bits", name));
    end
  endfunction
`endif

  // the falling edge of the instance's clock, at its pin
  task automatic domain_edge(input int domain);
    case (domain)
      DOMAIN_CORE: @(negedge dev_clk);
      DOMAIN_TX: @(negedge tx_clk);
      DOMAIN_RXA: @(negedge rxa_clk);
      default: @(negedge rxb_clk);
    endcase
  endtask

`ifndef UPSET_NETLIST
  // In the RTL run the copies of every instance whose values are known must agree at every falling edge of
  // its clock, in reset too, but for the instance that a case has just flipped. A copy that loads another
  // value than the other two, or keeps a difference, fails here.
  bit keep_watch = 0;
  string keep_flipped = "";
  int keep_differences = 0;

  task automatic watch_keeps(input int domain);
    forever begin
      domain_edge(domain);
      if (!keep_watch) continue;
      foreach (config_keep_pkg::instances[name]) begin
        logic [15:0] copies [3];
        if (keep_domain(name) != domain || name == keep_flipped) continue;
        for (int c = 0; c < 3; c++) copies[c] = config_keep_pkg::instances[name].copy_value(c);
        if ($isunknown({copies[0], copies[1], copies[2]})) continue;
        if (copies[1] !== copies[0] || copies[2] !== copies[0]) begin
          keep_differences++;
          if (keep_differences <= 3)
            fail($sformatf("config_keep %s holds copies %h, %h and %h with no upset", name, copies[0], copies[1],
                           copies[2]));
        end
      end
    end
  endtask

  initial begin
    fork
      watch_keeps(DOMAIN_CORE);
      watch_keeps(DOMAIN_TX);
      watch_keeps(DOMAIN_RXA);
      watch_keeps(DOMAIN_RXB);
    join_none
  end
`endif

  // One bit of one copy flips in the data phase. The unit must read the old value, which the RTL run checks
  // at the majority, and the copy must be loaded back from the other two within two cycles of its clock.
  // The RTL run also checks every copy one cycle after the upset, since each voter rewrites its copy at the
  // next edge. A short case stops there, and its instance's report is checked after its last case.
  // IRQ_STATUS must read exactly 20 for a copy of the core or the output link and 00 for one of a receive
  // lane. The output link and both converter links run on: no restart, no fall of SYNC~, no ILAS, no
  // character passed over or repeated and no multiframe start moved.
  task automatic config_copy_case(input config_keep_t keep, input int copy, input int n, input bit short_case = 0);
    bit reported = keep.domain == DOMAIN_CORE || keep.domain == DOMAIN_TX;
    logic [7:0] expected = reported ? 8'h20 : 8'h00;
    string what = $sformatf("%s.copy_%0d[%0d] flipped", keep.name, copy, n);
    int starts = ilas_starts;
    int misplaced = misplaced_starts;
    int jumps = frame_jumps;
    longint skipped_before [4] = sb_skipped;
    logic [15:0] original;
    realtime limit;

    note_events();
    if (!short_case && irq !== 1'b0) fail($sformatf("%s: irq is high before the upset", what));
    domain_edge(keep.domain);
    original = keep_copy(keep, 0);
    for (int c = 1; c < 3; c++)
      if (keep_copy(keep, c) !== original) begin
        fail($sformatf("%s: copy_%0d holds %h and copy_0 %h before the upset", what, c, keep_copy(keep, c),
                       original));
        return;
      end
`ifndef UPSET_NETLIST
    keep_flipped = keep.name;
`endif
    flip_copy_bit(keep, copy, n);
    upset_cycle = cycle;
    note($sformatf("upset: %s from %h", what, original));
    if (keep_copy(keep, copy) === original) fail($sformatf("%s: the copy did not change", what));
`ifndef UPSET_NETLIST
    #1.0;
    if (keep_majority(keep) !== original)
      fail($sformatf("%s: the unit reads %h after the upset, %h before it", what, keep_majority(keep), original));
    domain_edge(keep.domain);
    for (int c = 0; c < 3; c++)
      if (keep_copy(keep, c) !== original)
        fail($sformatf("%s: copy_%0d holds %h one cycle after the upset, %h before it", what, c, keep_copy(keep, c),
                       original));
    domain_edge(keep.domain);
`else
    repeat (2) domain_edge(keep.domain);
`endif
    for (int c = 0; c < 3; c++)
      if (keep_copy(keep, c) !== original)
        fail($sformatf("%s: copy_%0d holds %h two cycles after the upset, %h before it", what, c, keep_copy(keep, c),
                       original));
`ifndef UPSET_NETLIST
    keep_flipped = "";
`endif
    if (short_case) return;

    limit = $realtime + 2000.0;
    if (reported) begin
      while (irq !== 1'b1 && $realtime < limit) #20.0;
      if (irq !== 1'b1) fail($sformatf("%s: irq did not rise", what));
    end else begin
      while (irq === 1'b0 && $realtime < limit) #20.0;
      if (irq !== 1'b0) fail($sformatf("%s: irq rose", what));
    end
    check_register(IRQ_STATUS, expected);
    if (reported) begin
      if (irq !== 1'b1) fail($sformatf("%s: irq is low with IRQ_STATUS 20 enabled", what));
      spi_write(IRQ_STATUS, 8'h20);
      check_register(IRQ_STATUS, 8'h00);
    end
    if (irq !== 1'b0) fail($sformatf("%s: irq is high with IRQ_STATUS cleared", what));

    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
    if (misplaced_starts != misplaced || frame_jumps != jumps) fail($sformatf("%s: a multiframe start moved", what));
    expect_events(0, 0, 0, what);
    for (int l = 0; l < 4; l++) begin
      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
      if (sb_skipped[l] != skipped_before[l])
        fail($sformatf("%s: logical lane %0d passed over %0d characters", what, l,
                       sb_skipped[l] - skipped_before[l]));
    end
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1 || tx_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b, rxb_sync_n %b and tx_sync_n %b", what, rxa_sync_n, rxb_sync_n, tx_sync_n));
  endtask

  // Every bit of copy_0 of each instance flips, then the top bit of copy_1 and the middle bit of copy_2. The
  // RTL run adds a short case for every other bit of copy_1 and copy_2, with K_CONFIG, TX_DID, THRESHOLD
  // and WINDOW written meanwhile to values that no domain has taken, so that a copy that loads outside its
  // domain's reset differs from the other two. Its second pass flips every bit of every copy of the receive
  // lanes' THRESHOLD and WINDOW again in short cases, after both receive domains have taken the inverted
  // values, so that each of those bits is flipped at 0 and at 1.
  task automatic config_copy_pass(ref config_keep_t keeps [$], input bit receive_only, inout int cases);
    foreach (keeps[k]) begin
      if (receive_only && !((keeps[k].domain == DOMAIN_RXA || keeps[k].domain == DOMAIN_RXB)
                            && (name_ends(keeps[k].name, "u_keep_threshold") || name_ends(keeps[k].name, "u_keep_window"))))
        continue;
      if (!receive_only) begin
        for (int n = 0; n < keeps[k].width; n++) config_copy_case(keeps[k], 0, n);
        config_copy_case(keeps[k], 1, keeps[k].width - 1);
        config_copy_case(keeps[k], 2, keeps[k].width / 2);
        cases += keeps[k].width + 2;
      end
`ifndef UPSET_NETLIST
      begin
        int short_cases = 0;
        for (int copy = 0; copy < 3; copy++)
          for (int n = 0; n < keeps[k].width; n++)
            if (receive_only || (copy == 1 && n != keeps[k].width - 1) || (copy == 2 && n != keeps[k].width / 2)) begin
              config_copy_case(keeps[k], copy, n, 1);
              short_cases++;
            end
        if (short_cases > 0) config_short_cases_report(keeps[k], short_cases);
        cases += short_cases;
      end
`endif
      note_events();
      steady(50, {"after the upsets of ", keeps[k].name});
      expect_events(0, 0, 0, {"after the upsets of ", keeps[k].name});
    end
  endtask

  // after the short cases of one instance: the report of a core or output link copy, none of a receive lane
  task automatic config_short_cases_report(input config_keep_t keep, input int short_cases);
    bit reported = keep.domain == DOMAIN_CORE || keep.domain == DOMAIN_TX;
    string what = $sformatf("%0d short cases of %s", short_cases, keep.name);
    wait_us(2.0);
    check_register(IRQ_STATUS, reported ? 8'h20 : 8'h00);
    if (reported) begin
      spi_write(IRQ_STATUS, 8'h20);
      check_register(IRQ_STATUS, 8'h00);
    end
    if (irq !== 1'b0) fail($sformatf("%s: irq is high with IRQ_STATUS cleared", what));
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1 || tx_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b, rxb_sync_n %b and tx_sync_n %b", what, rxa_sync_n, rxb_sync_n, tx_sync_n));
  endtask

  function automatic bit name_ends(input string name, input string suffix);
    return name.len() >= suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  task automatic test_upset_config_copies();
    config_keep_t keeps [$];
    int cases = 0;
`ifndef UPSET_NETLIST
    keep_watch = 1;
`endif
    start("start");
    design_keeps(keeps);
    spi_write(IRQ_ENABLE, 8'hFF);
    steady(100, "before the configuration copy upsets");
`ifndef UPSET_NETLIST
    spi_write(K_CONFIG, 8'h00);
    spi_write(TX_DID, 8'hF3);
    spi_write(THRESHOLD, 8'hEF);
    spi_write(WINDOW, 8'hF0);
    note_events();
    steady(50, "with K_CONFIG, TX_DID, THRESHOLD and WINDOW written");
    expect_events(0, 0, 0, "with K_CONFIG, TX_DID, THRESHOLD and WINDOW written");
    check_register(IRQ_STATUS, 8'h00);
`endif
    mark_watch = 1;
    frame_step_watch = 1;
    config_copy_pass(keeps, 0, cases);
    mark_watch = 0;
    frame_step_watch = 0;
    if (misplaced_starts != 0 || frame_jumps != 0)
      fail($sformatf("%0d multiframe starts of the output link moved, and its frame count jumped %0d times",
                     misplaced_starts, frame_jumps));

`ifndef UPSET_NETLIST
    // K_CONFIG and TX_DID back to the values in use, so that only THRESHOLD and WINDOW change at the reset
    spi_write(K_CONFIG, 8'h1F);
    spi_write(TX_DID, 8'h0C);
    spi_write(IRQ_ENABLE, 8'h00);
    note_events();
    spi_write(CONTROL, 8'h06);
    wait_resumed(4'hF, "rxa and rxb reset with THRESHOLD EF and WINDOW F0");
    expect_events(1, 1, 0, "rxa and rxb reset with THRESHOLD EF and WINDOW F0");
    check_register(IRQ_STATUS, 8'h00, 8'hE0);
    spi_write(IRQ_STATUS, 8'hFF);
    check_register(IRQ_STATUS, 8'h00);
    spi_write(THRESHOLD, 8'h10);
    spi_write(WINDOW, 8'h0F);
    foreach (keeps[k]) begin
      logic [15:0] expected = name_ends(keeps[k].name, "u_keep_threshold") ? 16'h00EF : 16'h00F0;
      if ((keeps[k].domain == DOMAIN_RXA || keeps[k].domain == DOMAIN_RXB)
          && (name_ends(keeps[k].name, "u_keep_threshold") || name_ends(keeps[k].name, "u_keep_window"))
          && keep_majority(keeps[k]) !== expected)
        fail($sformatf("%s holds %h after its domain's reset, expected %h", keeps[k].name, keep_majority(keeps[k]),
                       expected));
    end
    spi_write(IRQ_ENABLE, 8'hFF);
    note_events();
    steady(100, "before the second pass of the configuration copy upsets");
    mark_watch = 1;
    frame_step_watch = 1;
    config_copy_pass(keeps, 1, cases);
    mark_watch = 0;
    frame_step_watch = 0;
    keep_watch = 0;
    if (keep_differences != 0)
      fail($sformatf("configuration copies differed without an upset at %0d clock edges", keep_differences));
`endif
    $display("%0d copy bits of %0d config_keep instances flipped", cases, keeps.size());
    spi_write(IRQ_ENABLE, 8'h00);
  endtask

`ifndef UPSET_NETLIST
  // SYSREF edges as the LMFC takes them: the count in the cycle of each edge and in the cycle after it
  int sysref_armed_edges = 0;
  int sysref_edge_count = -1;
  int sysref_count_after = -1;
  longint sysref_edge_cycle = -1;
  realtime sysref_edge_time = -1.0;
  bit sysref_edge_pending = 0;

  always @(negedge dut.core_clk) begin
    if (sysref_edge_pending) begin
      sysref_count_after = dut.u_core.u_lmfc.count;
      sysref_edge_pending = 0;
    end
    if (dut.u_core.u_lmfc.sysref_edge === 1'b1) begin
      if (dut.u_core.u_lmfc.armed === 1'b1) sysref_armed_edges++;
      sysref_edge_count = dut.u_core.u_lmfc.count;
      sysref_edge_cycle = cycle;
      sysref_edge_time = $realtime;
      sysref_edge_pending = 1;
    end
  end

  // cycles since the last rise of the bench's SYSREF
  function automatic longint sysref_phase();
    longint period = 12 * model_frames;
    longint phase = (cycle - sysref_base - sysref_shift) % period;
    return phase < 0 ? phase + period : phase;
  endfunction

  // the bench's SYSREF edges move by a number of cycles, where no rise can be made or lost by the move
  task automatic move_sysref(input int cycles);
    longint period = 12 * model_frames;
    do @(negedge dev_clk);
    while (sysref_phase() < 16 || sysref_phase() > period - 16);
    sysref_shift += cycles;
  endtask

  // CONTROL[4] is written just after a rise of the bench's SYSREF, and once the LMFC is armed the later
  // rises move by the given number of cycles, so that the armed edge lands that far from LMFC count 0.
  task automatic arm_sysref(input int offset, input string what, output bit landed);
    int armed_before;
    realtime limit;
    @(posedge sysref);
    armed_before = sysref_armed_edges;
    fork
      spi_write(CONTROL, 8'h10);
      begin
        while (dut.u_core.u_lmfc.armed !== 1'b1) @(negedge dev_clk);
        if (sysref_armed_edges == armed_before) move_sysref(offset);
      end
    join
    limit = $realtime + 24.0 * model_frames * period_ns;
    while (sysref_armed_edges == armed_before && $realtime < limit) @(negedge dev_clk);
    landed = sysref_armed_edges == armed_before + 1;
    if (!landed) fail($sformatf("%s: no armed SYSREF edge within two periods of SYSREF", what));
    repeat (2) @(negedge dev_clk);
  endtask

  // An armed SYSREF edge seen at LMFC count last, 0 or 1, within the tolerance. The LMFC must be aligned
  // and disarmed and keep its count, so that no write slot is lost or repeated: no fall of SYNC~, no
  // restart of the output link, no character passed over and no multiframe start moved, with IRQ_STATUS
  // at 00 and STATUS[3] set.
  task automatic sysref_tolerance_case(input int offset);
    int lmfc = 3 * model_frames;
    int target = (offset + lmfc) % lmfc;
    string what = $sformatf("armed SYSREF edge at LMFC count %0d", target);
    int starts = ilas_starts;
    int misplaced = misplaced_starts;
    int jumps = frame_jumps;
    longint skipped_before [4] = sb_skipped;
    bit landed;

    note_events();
    if (irq !== 1'b0) fail($sformatf("%s: irq is high before the edge", what));
    arm_sysref(offset, what, landed);
    if (landed) begin
      if (sysref_edge_count != target)
        fail($sformatf("%s: the edge came at count %0d", what, sysref_edge_count));
      if (sysref_count_after != (sysref_edge_count + 1) % lmfc)
        fail($sformatf("%s: the LMFC count went from %0d to %0d", what, sysref_edge_count, sysref_count_after));
      if (dut.u_core.u_lmfc.armed !== 1'b0) fail($sformatf("%s: the LMFC is still armed", what));
      if (dut.u_core.u_lmfc.aligned !== 1'b1) fail($sformatf("%s: the LMFC is not aligned", what));
      $display("%s: LMFC count %0d in the cycle of the edge and %0d after it", what, sysref_edge_count,
               sysref_count_after);
    end
    wait_us(3.0 * lmfc * period_ns / 1000.0);
    check_register(IRQ_STATUS, 8'h00);
    if (irq !== 1'b0) fail($sformatf("%s: irq is high", what));
    check_register(STATUS, 8'h7F);
    if (ilas_starts != starts) fail($sformatf("%s: %0d ILAS starts, expected none", what, ilas_starts - starts));
    if (misplaced_starts != misplaced || frame_jumps != jumps) fail($sformatf("%s: a multiframe start moved", what));
    expect_events(0, 0, 0, what);
    for (int l = 0; l < 4; l++) begin
      if (!sb_run[l] || sb_stops[l] != stops_before[l] || sb_resumes[l] != resumes_before[l])
        fail($sformatf("%s: logical lane %0d broke off its data", what, l));
      if (sb_skipped[l] != skipped_before[l])
        fail($sformatf("%s: logical lane %0d passed over %0d characters", what, l,
                       sb_skipped[l] - skipped_before[l]));
    end
    if (rxa_sync_n !== 1'b1 || rxb_sync_n !== 1'b1 || tx_sync_n !== 1'b1)
      fail($sformatf("%s: rxa_sync_n %b, rxb_sync_n %b and tx_sync_n %b", what, rxa_sync_n, rxb_sync_n, tx_sync_n));
    move_sysref(-offset);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  // An armed SYSREF edge outside the tolerance moves the LMFC. Both converter links resynchronize within a
  // multiframe, and the output link restarts once, at its first multiframe start after the move, with a full
  // ILAS, while IRQ_STATUS stays at 00.
  task automatic sysref_realign_case(input int offset);
    real lmfc_ns = 3.0 * model_frames * period_ns;
    string what = $sformatf("armed SYSREF edge at LMFC count %0d", offset);
    int starts = ilas_starts;
    realtime restart_ns;
    bit landed;

    note_events();
    boundary_restarts_before = boundary_restarts;
    allow_disruption = 1;
    expect_boundary_restart = 1;
    lmfc_reference = -1;
    arm_sysref(offset, what, landed);
    if (landed) begin
      if (sysref_edge_count != offset) fail($sformatf("%s: the edge came at count %0d", what, sysref_edge_count));
      if (sysref_count_after != 1)
        fail($sformatf("%s: the LMFC count went from %0d to %0d, not to 1", what, sysref_edge_count,
                       sysref_count_after));
    end
    wait_link_event(0, events_before[0] + 1, 4.0, what);
    wait_link_event(1, events_before[1] + 1, 4.0, what);
    for (int link = 0; link < 2; link++)
      if (sync_fall_cycle[link] < sysref_edge_cycle
          || sync_fall_cycle[link] > sysref_edge_cycle + 3 * model_frames + 12)
        fail($sformatf("%s: SYNC~ of link %s fell %0d cycles after the edge, more than a multiframe", what,
                       link == 0 ? "A" : "B", sync_fall_cycle[link] - sysref_edge_cycle));
    while (boundary_restarts == boundary_restarts_before && $realtime < sysref_edge_time + 3.0 * lmfc_ns) #20.0;
    if (boundary_restarts == boundary_restarts_before) begin
      fail($sformatf("%s: the output link did not restart at a multiframe start", what));
    end else begin
      restart_ns = u_receiver.restart_k_time - sysref_edge_time;
      $display("%s: SYNC~ of links A and B fell %0d and %0d cycles after the edge, %s %0.1f ns after it", what,
               sync_fall_cycle[0] - sysref_edge_cycle, sync_fall_cycle[1] - sysref_edge_cycle,
               "the output link restarted", restart_ns);
      if (restart_ns > lmfc_ns + 500.0)
        fail($sformatf("%s: the output link restarted %0.1f ns after the edge, more than a multiframe and 500 ns",
                       what, restart_ns));
    end
    wait_resumed(4'hF, what);
    expect_ilas_within(restart_time, 500.0, what);
    expect_boundary_restart = 0;
    expect_boundary_count(1, what);
    allow_disruption = 0;
    expect_events(1, 1, 1, what);
    if (ilas_starts - starts != 1) fail($sformatf("%s: %0d ILAS starts, expected 1", what, ilas_starts - starts));
    check_register(IRQ_STATUS, 8'h00);
    check_register(STATUS, 8'h7F);
    note_events();
    steady(100, {"after the ", what});
    expect_events(0, 0, 0, {"after the ", what});
  endtask

  task automatic test_sysref_tolerance();
    start("start");
    spi_write(IRQ_ENABLE, 8'hFF);
    steady(100, "before the armed SYSREF edges");
    check_register(STATUS, 8'h7F);
    mark_watch = 1;
    frame_step_watch = 1;
    sysref_tolerance_case(-1);
    sysref_tolerance_case(0);
    sysref_tolerance_case(1);
    mark_watch = 0;
    frame_step_watch = 0;
    sysref_realign_case(2);
    spi_write(IRQ_ENABLE, 8'h00);
  endtask
`endif

`ifndef UPSET_NETLIST
  // In reset_access, from release 2.0, every soft reset must be a pulse of 16 core_clk cycles, and a
  // converter link's SYNC~ must be low while its receive domain is in reset.
  localparam int SOFT_RESET_PULSE_CYCLES = 16;

  bit reset_watch = 0;
  int soft_reset_high [4] = '{0, 0, 0, 0};
  bit sync_high_in_reset [2] = '{0, 0};

  initial begin
    string run;
    if ($value$plusargs("test=%s", run)) reset_watch = run == "reset_access";
  end

  always @(negedge dev_clk) begin
    if (reset_watch) begin
      string names [4] = '{"core", "rxa", "rxb", "tx"};
      logic [3:0] pulses;
      logic [1:0] domain_rst_n;
      logic [1:0] sync_n;
      pulses = {dut.tx_soft_reset, dut.rxb_soft_reset, dut.rxa_soft_reset, dut.core_soft_reset};
      for (int r = 0; r < 4; r++) begin
        if (pulses[r] === 1'b1) begin
          soft_reset_high[r]++;
        end else if (soft_reset_high[r] > 0) begin
          if (soft_reset_high[r] != SOFT_RESET_PULSE_CYCLES)
            fail($sformatf("%s soft reset pulse of %0d core_clk cycles, expected %0d", names[r], soft_reset_high[r],
                           SOFT_RESET_PULSE_CYCLES));
          else
            note($sformatf("%s soft reset pulse of %0d core_clk cycles", names[r], soft_reset_high[r]));
          soft_reset_high[r] = 0;
        end
      end
      domain_rst_n = {dut.rxb_rst_n, dut.rxa_rst_n};
      sync_n = {rxb_sync_n, rxa_sync_n};
      for (int link = 0; link < 2; link++) begin
        if (domain_rst_n[link] === 1'b0 && sync_n[link] !== 1'b0) begin
          if (!sync_high_in_reset[link])
            fail($sformatf("SYNC~ of link %s is %b while its receive domain is in reset", link == 0 ? "A" : "B",
                           sync_n[link]));
          sync_high_in_reset[link] = 1;
        end else if (domain_rst_n[link] === 1'b1) begin
          sync_high_in_reset[link] = 0;
        end
      end
    end
  end
`endif
