module payload_receiver (
  input  logic        clk,
  input  logic [19:0] data,
  input  logic        enable,
  output logic        sync_n
);

  import jesd_code_pkg::*;
  import jesd_link_pkg::*;
  import bench_pkg::*;

  localparam int ALIGN = 0;
  localparam int CGS = 1;
  localparam int ILAS = 2;
  localparam int DATA = 3;

  logic [63:0] bits [5];
  int    count [5] = '{0, 0, 0, 0, 0};
  int    state [5] = '{ALIGN, ALIGN, ALIGN, ALIGN, ALIGN};
  logic  disparity [5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int    k_count [5] = '{0, 0, 0, 0, 0};
  int    index [5] = '{0, 0, 0, 0, 0};
  int    lid [5] = '{-1, -1, -1, -1, -1};
  int    previous [5] = '{-1, -1, -1, -1, -1};
  bit    previous_aligned [5] = '{0, 0, 0, 0, 0};
  int    filler_rule_errors [5] = '{0, 0, 0, 0, 0};
  int    repeats_after_alignment [5] = '{0, 0, 0, 0, 0};
  bit    ilas_bad [5] = '{0, 0, 0, 0, 0};
  realtime ilas_time [5];
  int    hold_low = 0;
  int    frames = 32;
  byte unsigned octets [5][14];
  realtime last_restart_time = -1.0;
  realtime last_data_time = -1.0;
  realtime last_ilas_start = -1.0;
  bit    restarted [5] = '{0, 0, 0, 0, 0};
  realtime sync_rise_time = -1.0;
  realtime restart_k_time = -1.0;

  function automatic void restart_once();
    if ($realtime != last_restart_time) sb_restart();
    last_restart_time = $realtime;
  endfunction

  initial sync_n = 1'b0;

  function automatic void lose_sync(input int lane, input string why);
    if (state[lane] >= ILAS) note($sformatf("output lane T%0d loses sync: %s", lane, why));
    if (state[lane] >= ILAS) begin
      if (!allow_disruption)
        fail($sformatf("output lane T%0d: %s in %s", lane, why, state[lane] == ILAS ? "ILAS" : "data"));
      restart_once();
    end
    state[lane] = ALIGN;
    k_count[lane] = 0;
  endfunction

  function automatic void check_lanes();
    tx_map_t map = tx_map(model_tx_fault);
    for (int lane = 0; lane < 5; lane++) begin
      if ((map.logical[lane] >= 0) != (state[lane] >= ILAS))
        fail($sformatf("output lane T%0d: %s, expected logical lane %0d", lane,
                       state[lane] >= ILAS ? "sends ILAS or data" : "sends no ILAS", map.logical[lane]));
      if (state[lane] >= ILAS && state[0] >= ILAS
          && (ilas_time[lane] > ilas_time[0] + 12.0 || ilas_time[lane] < ilas_time[0] - 12.0))
        fail($sformatf("output lane T%0d started its ILAS %0t after T0", lane, ilas_time[lane] - ilas_time[0]));
    end
  endfunction

  function automatic void character(input int lane, input logic [9:0] code);
    decoded_t d = decode(code, disparity[lane]);
    tx_map_t map;
    character_t ch;
    character_t expected;
    byte unsigned octet;
    int position;
    link_config_t config_value;

    disparity[lane] = d.rd;
    if (d.not_in_table || d.disparity_error) begin
      lose_sync(lane, d.not_in_table ? "code group not in table" : "disparity error");
      return;
    end
    ch.control = d.control;
    ch.octet = d.octet;

    // A lane that the new transmit map leaves idle sends K28.5 from the map's first multiframe. Where the
    // restart follows a multiframe later, that lane alone is not a restart.
    if (state[lane] >= ILAS && ch.control && ch.octet == K28_5 && idle_ahead_of_restart
        && tx_map(model_tx_fault).logical[lane] < 0) begin
      note($sformatf("output lane T%0d sends K28.5 ahead of the restart", lane));
      state[lane] = CGS;
      k_count[lane] = 1;
      return;
    end

    if (state[lane] >= ILAS && ch.control && ch.octet == K28_5) begin
      if ($realtime != last_restart_time) note($sformatf("output lane T%0d sends K28.5", lane));

      // a change of the transmit map stops every lane in the first character of a multiframe
      if (expect_boundary_restart) begin
        if (state[lane] != DATA || index[lane] % frames != 0)
          fail($sformatf("output lane T%0d: transmit map change at %s %0d, not at a multiframe start", lane,
                         state[lane] == DATA ? "data position" : "ILAS character", index[lane] % frames));
        if (restart_k_time >= 0.0 && $realtime - restart_k_time > 12.0 && $realtime - restart_k_time < 2000.0)
          fail($sformatf("output lane T%0d: K28.5 %0t after the first lane", lane, $realtime - restart_k_time));
        if (restart_k_time < 0.0 || $realtime - restart_k_time >= 2000.0) begin
          restart_k_time = $realtime;
          boundary_restarts++;
        end
      end
      restart_once();
      restarted[lane] = 1;
      state[lane] = CGS;
      k_count[lane] = 1;
      return;
    end

    case (state[lane])
      CGS: begin
        if (ch.control && ch.octet == K28_5) begin
          k_count[lane]++;
        end else if (k_count[lane] >= 4 && ch.control && ch.octet == K28_0) begin
          if (allow_ilas_errors && ((restarted[lane] && k_count[lane] < 2 * model_frames) || sync_n !== 1'b1
                                    || sync_rise_time < 0.0 || $realtime - sync_rise_time < 40.0)) begin
            lose_sync(lane, "ILAS start out of place");
            return;
          end
          if (restarted[lane] && k_count[lane] < 2 * model_frames)
            fail($sformatf("output lane T%0d: restart sent %0d K28.5, fewer than two multiframes", lane,
                           k_count[lane]));
          restarted[lane] = 0;
          if (sync_n !== 1'b1 || sync_rise_time < 0.0 || $realtime - sync_rise_time < 40.0)
            fail($sformatf("output lane T%0d: ILAS starts %0t after tx_sync_n rose", lane,
                           sync_rise_time < 0.0 ? 0 : $realtime - sync_rise_time));
          map = tx_map(model_tx_fault);
          frames = model_frames;
          state[lane] = ILAS;
          index[lane] = 0;
          ilas_bad[lane] = 0;
          ilas_time[lane] = $realtime;
          output_in_ilas = 1;
          if ($realtime != last_ilas_start) begin
            note($sformatf("output ILAS starts, TX_FAULT model %0h", model_tx_fault));
            ilas_starts++;
            ilas_start_time = $realtime;
          end
          last_ilas_start = $realtime;
          config_value = output_link_config(model_tx_did, map.logical[lane] < 0 ? 15 : map.logical[lane],
                                            frames);
          config_octets(config_value, octets[lane]);
          index[lane] = 1;
        end else begin
          if (k_count[lane] >= 4 && !allow_disruption)
            fail($sformatf("output lane T%0d: %s%h after CGS", lane, ch.control ? "K" : "D", ch.octet));
          k_count[lane] = 0;
        end
      end
      ILAS: begin
        expected = ilas_character(octets[lane], frames, index[lane] / frames, index[lane] % frames);
        if (index[lane] / frames == 1 && index[lane] % frames == 4) lid[lane] = ch.octet & 31;
        if ((expected.control != ch.control || expected.octet != ch.octet) && allow_ilas_errors) begin
          lose_sync(lane, $sformatf("ILAS multiframe %0d frame %0d is %s%h, expected %s%h", index[lane] / frames,
                                    index[lane] % frames, ch.control ? "K" : "D", ch.octet,
                                    expected.control ? "K" : "D", expected.octet));
          return;
        end
        if ((expected.control != ch.control || expected.octet != ch.octet) && !ilas_bad[lane]) begin
          fail($sformatf("output lane T%0d: ILAS multiframe %0d frame %0d is %s%h, expected %s%h", lane,
                         index[lane] / frames, index[lane] % frames, ch.control ? "K" : "D", ch.octet,
                         expected.control ? "K" : "D", expected.octet));
          ilas_bad[lane] = 1;
        end
        index[lane]++;
        if (index[lane] == 4 * frames) begin
          state[lane] = DATA;
          previous[lane] = -1;
          previous_aligned[lane] = 0;
          if ($realtime != last_data_time) begin
            output_in_data = 1;
            output_in_ilas = 0;
            note("output link enters the data phase");
            check_lanes();
          end
          last_data_time = $realtime;
        end
      end
      DATA: begin
        position = index[lane] % frames;
        if (ch.control && !(ch.octet == K28_3 || ch.octet == K28_7)) begin
          lose_sync(lane, $sformatf("control character K%h", ch.octet));
          return;
        end
        if (ch.control && ch.octet == K28_3 && position != frames - 1) begin
          lose_sync(lane, $sformatf("/A/ at frame %0d", position));
          return;
        end
        if (ch.control && ch.octet == K28_7 && position == frames - 1) begin
          lose_sync(lane, "/F/ at the end of a multiframe");
          return;
        end

        // after an alignment character a repeated octet is sent as itself, except at the end of a multiframe
        if (ch.control && ch.octet == K28_7 && previous_aligned[lane] && check_filler_rule && !allow_ilas_errors) begin
          if (filler_rule_errors[lane] == 0)
            fail($sformatf("output lane T%0d: /F/ at frame %0d right after an alignment character", lane, position));
          filler_rule_errors[lane]++;
        end
        if (!ch.control && previous[lane] >= 0 && int'(ch.octet) == previous[lane]
            && (position == frames - 1 || !previous_aligned[lane])) begin
          lose_sync(lane, $sformatf("repeated octet %h without %s", ch.octet,
                                    position == frames - 1 ? "/A/" : "/F/ or /A/"));
          return;
        end
        if (!align_restore(ch, previous[lane], octet)) begin
          lose_sync(lane, "alignment character as the first data character");
          return;
        end
        if (!ch.control && previous_aligned[lane] && int'(ch.octet) == previous[lane]) repeats_after_alignment[lane]++;
        previous[lane] = octet;
        previous_aligned[lane] = ch.control;
        index[lane]++;
        if (lid[lane] >= 0 && lid[lane] < 4) sb_character(lid[lane], octet, position);
        else fail($sformatf("output lane T%0d: data on LID %0d", lane, lid[lane]));
      end
      default: ;
    endcase
  endfunction

  function automatic void drop(input int lane, input int number);
    bits[lane] = bits[lane] >> number;
    count[lane] -= number;
  endfunction

  function automatic void take(input int lane);
    logic [9:0] code;
    if (state[lane] == ALIGN) begin
      while (count[lane] >= 10) begin
        logic [6:0] head;
        for (int i = 0; i < 7; i++) head[6 - i] = bits[lane][i];
        if (is_comma(head)) begin
          state[lane] = CGS;
          k_count[lane] = 0;
          disparity[lane] = head[6] ? 1'b1 : 1'b0;
          break;
        end
        drop(lane, 1);
      end
    end
    while (state[lane] != ALIGN && count[lane] >= 10) begin
      for (int i = 0; i < 10; i++) code[9 - i] = bits[lane][i];
      drop(lane, 10);
      character(lane, code);
    end
  endfunction

  // sample 1.5 ns after each edge of the forwarded clock, where a zero-delay model holds the nibble
  always @(posedge clk or negedge clk) begin
    logic [19:0] nibbles;
    #1.5;
    nibbles = data;
    if (enable) begin
      for (int lane = 0; lane < 5; lane++) begin
        for (int i = 0; i < 4; i++) bits[lane][count[lane] + i] = nibbles[4 * lane + i] === 1'b1;
        count[lane] += 4;
        take(lane);
      end
    end else begin
      for (int lane = 0; lane < 5; lane++) begin
        count[lane] = 0;
        state[lane] = ALIGN;
      end
    end
  end

  // SYNC~ stays low until every lane has code group sync, and for a multiframe after a loss. While
  // sync_held_high is set a lost lane drops no SYNC~, so that only the design can restart the link.
  always @(posedge clk) begin
    bit synced;
    synced = 1;
    for (int lane = 0; lane < 5; lane++)
      if (state[lane] == ALIGN || (state[lane] == CGS && k_count[lane] < 4)) synced = 0;
    if (!enable || (!synced && !sync_held_high)) hold_low = 40;
    if (force_sync_low > 0) begin
      force_sync_low--;
      sync_n <= 1'b0;
    end else if (hold_low > 0) begin
      hold_low--;
      sync_n <= 1'b0;
    end else begin
      if (sync_n !== 1'b1) sync_rise_time = $realtime;
      sync_n <= 1'b1;
    end
  end

endmodule
