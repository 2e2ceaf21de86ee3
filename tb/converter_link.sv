module converter_link #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        sync_n,
  output logic [11:0] data
);

  import jesd_code_pkg::*;
  import jesd_link_pkg::*;
  import bench_pkg::*;

  logic [127:0] bits [3];
  int    count [3] = '{0, 0, 0};
  logic  disparity [3] = '{1'b0, 1'b0, 1'b0};
  int    previous [3] = '{-1, -1, -1};
  bit    previous_aligned [3] = '{0, 0, 0};
  bit    injecting [3] = '{0, 0, 0};
  int    frame_count = 0;
  int    data_index = 0;
  int    ilas_index = 0;
  int    frames = 32;
  byte unsigned octets [3][14];
  bit    sync_history [64];
  bit    sync_previous = 0;
  int    search_run [3] = '{0, 0, 0};
  bit    dying [3] = '{0, 0, 0};
  int    random_count [3] = '{0, 0, 0};

  initial begin
    data = 12'h000;
    for (int lane = 0; lane < 3; lane++) begin
      bits[lane] = '1;
      count[lane] = 3 * lane + 2 * LINK;
    end
  end

  function automatic void send_bits(input int lane, input logic [9:0] code);
    for (int i = 0; i < 10; i++) bits[lane][count[lane] + i] = code[9 - i];
    count[lane] += 10;
  endfunction

  // a lane with lead 1 starts dying at the middle of a data multiframe
  function automatic bit sends_random(input int lane);
    int global_lane = LINK * 3 + lane;
    if (!lane_random[global_lane]) begin
      dying[lane] = 0;
      return 0;
    end
    if (!dying[lane] && lane_random_lead[global_lane] == 1
        && !(link_state[LINK] == 2 && data_index % frames == frames / 2))
      return 0;
    if (!dying[lane]) begin
      note($sformatf("lane %0d dies, lead %0d", global_lane, lane_random_lead[global_lane]));
      dying[lane] = 1;
      random_count[lane] = 0;
    end
    return 1;
  endfunction

  function automatic void send_random(input int lane);
    int global_lane = LINK * 3 + lane;
    int lead = lane_random_lead[global_lane];
    coded_t coded;
    if ((lead == 1 && random_count[lane] == 0) || (lead == 2 && random_count[lane] < 4)) begin
      coded = encode(lead == 1 ? K28_3 : K28_5, 1, disparity[lane]);
      disparity[lane] = coded.rd;
      send_bits(lane, coded.code);
    end else begin
      send_bits(lane, 10'(mix(global_lane, random_count[lane], 32'h3C5A)));
    end
    random_count[lane]++;
  endfunction

  function automatic void send(input int lane, input logic [9:0] code);
    if (sends_random(lane)) send_random(lane);
    else send_bits(lane, code);
  endfunction

  function automatic void send_character(input int lane, input bit control, input byte unsigned octet);
    coded_t coded;
    if (sends_random(lane)) begin
      send_random(lane);
      return;
    end
    coded = encode(octet, control, disparity[lane]);
    disparity[lane] = coded.rd;
    send_bits(lane, coded.code);
  endfunction

  function automatic void send_error(input int lane, input bit not_in_table);
    if (not_in_table) send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
    else send(lane, encode(8'h20, 0, !disparity[lane]).code);
  endfunction

  function automatic void start_ilas();
    link_config_t config_value;
    frames = conv_frames[LINK];
    for (int lane = 0; lane < 3; lane++) begin
      config_value = converter_link_config(conv_did[LINK][lane], lane, frames);
      if (conv_other_bid[LINK][lane]) config_value.bid = config_value.bid ^ 1;
      config_octets(config_value, octets[lane]);
      if (conv_bad_checksum[LINK][lane]) octets[lane][13] = octets[lane][13] + 8'd1;
    end
    ilas_index = 0;
    link_state[LINK] = 1;
    link_epoch[LINK]++;
    note($sformatf("link %s ILAS starts, epoch %0d", LINK == 0 ? "A" : "B", link_epoch[LINK]));
  endfunction

  // data octets are never zero and repeat now and then, so that /F/ and /A/ are sent
  function automatic byte unsigned data_octet(input int lane, input int index);
    int hash = mix(LINK * 3 + lane, link_epoch[LINK], index);
    int value = 1 + hash % 255;
    bit repeated = index > 0 && previous[lane] >= 0
                   && ((hash >> 8) % 8 == 0 || (index % frames == frames - 1 && (index / frames) % 2 == 0));
    return repeated ? byte'(previous[lane]) : byte'(value);
  endfunction

  function automatic void step();
    bit high_now = sync_n === 1'b1;
    bit low;
    int global_lane;
    character_t ch;
    sent_t entry;

    // late view of SYNC~
    for (int i = 63; i > 0; i--) sync_history[i] = sync_history[i - 1];
    sync_history[0] = high_now;
    low = !sync_history[conv_tail[LINK]];
    if (conv_hold_cgs[LINK] > 0) begin
      conv_hold_cgs[LINK]--;
      low = 1;
    end
    if (high_now && !sync_previous && conv_phase_on_rise[LINK] >= 0) begin
      frame_count = (conv_frames[LINK] - conv_phase_on_rise[LINK] % conv_frames[LINK]) % conv_frames[LINK];
      conv_phase_on_rise[LINK] = -1;
    end
    sync_previous = high_now;

    if (!conv_enable[LINK]) begin
      for (int lane = 0; lane < 3; lane++) send(lane, 10'b0000000000);
      link_state[LINK] = 0;
      frame_count = (frame_count + 1) % conv_frames[LINK];
      link_characters[LINK]++;
      return;
    end

    if (low && link_state[LINK] != 0) begin
      link_state[LINK] = 0;
      for (int lane = 0; lane < 3; lane++) begin
        inject_disparity[LINK * 3 + lane] = 0;
        inject_nit[LINK * 3 + lane] = 0;
      end
    end
    if (link_state[LINK] == 0 && !low && frame_count % conv_frames[LINK] == 0) start_ilas();

    case (link_state[LINK])
      0: begin
        for (int lane = 0; lane < 3; lane++) begin
          global_lane = LINK * 3 + lane;
          if (inject_cgs_nit[global_lane] > 0) begin
            inject_cgs_nit[global_lane]--;
            send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
          end else if (inject_search_nit[global_lane] > 0 && search_run[lane] >= 3) begin
            inject_search_nit[global_lane]--;
            search_run[lane] = 0;
            send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
          end else if (inject_cgs_stray[global_lane] > 0 && !low && frame_count % conv_frames[LINK] == conv_frames[LINK] - 4) begin
            inject_cgs_stray[global_lane]--;
            send_character(lane, 0, 8'hB5);
          end else if (inject_ilas_error[global_lane] > 0 && !low
                       && frame_count % conv_frames[LINK] == conv_frames[LINK] - inject_ilas_error[global_lane]) begin
            inject_ilas_error[global_lane] = -1;
            search_run[lane] = 0;
            send_error(lane, inject_ilas_error_nit[global_lane]);
          end else begin
            search_run[lane]++;
            send_character(lane, 1, K28_5);
          end
        end
      end
      1: begin
        for (int lane = 0; lane < 3; lane++) begin
          global_lane = LINK * 3 + lane;
          ch = ilas_character(octets[lane], frames, ilas_index / frames, ilas_index % frames);
          if (ilas_index == 0 && inject_ilas_error[global_lane] == 0) begin
            inject_ilas_error[global_lane] = -1;
            send_error(lane, inject_ilas_error_nit[global_lane]);
          end else if (inject_ilas_commas[global_lane] >= 0 && ilas_index >= inject_ilas_commas[global_lane]) begin
            if (ilas_index == inject_ilas_commas[global_lane] + 3) inject_ilas_commas[global_lane] = -1;
            send_character(lane, 1, K28_5);
          end else begin
            send_character(lane, ch.control, ch.octet);
          end
        end
        ilas_index++;
        if (ilas_index == 4 * frames) begin
          link_state[LINK] = 2;
          data_index = 0;
          for (int lane = 0; lane < 3; lane++) begin
            previous[lane] = -1;
            previous_aligned[lane] = 0;
          end
        end
      end
      default: begin
        for (int lane = 0; lane < 3; lane++) begin
          global_lane = LINK * 3 + lane;
          entry.epoch = link_epoch[LINK];
          entry.index = data_index;
          entry.frames = frames;
          entry.wild = 0;
          entry.octet = data_octet(lane, data_index);
          if ((inject_disparity[global_lane] > 0 || inject_nit[global_lane] > 0) && data_index > 0
              && !injecting[lane])
            note($sformatf("errors injected on lane %0d from index %0d of epoch %0d", global_lane, data_index,
                           link_epoch[LINK]));
          injecting[lane] = inject_disparity[global_lane] > 0 || inject_nit[global_lane] > 0;

          // K28.3 in its other form, in mid-multiframe, is an /A/ with a disparity error. D0.1 in its
          // other form is a disparity error and 1111000010 (0000111101 at rd+) is not in the table.
          // None of them moves the running disparity, so each counts exactly once.
          if (inject_align_error[global_lane] > 0 && data_index % frames == frames / 2) begin
            inject_align_error[global_lane]--;
            send(lane, encode(K28_3, 1, !disparity[lane]).code);
            entry.wild = 1;
            previous[lane] = -1;
            previous_aligned[lane] = 0;
          end else if (inject_misplaced_align[global_lane] > 0 && data_index % frames == frames / 2
                       && previous[lane] >= 0) begin
            inject_misplaced_align[global_lane]--;
            entry.octet = byte'(previous[lane]);
            send_character(lane, 1, K28_3);
            previous_aligned[lane] = 1;
          end else if (inject_control[global_lane] > 0 && data_index % 4 == 3 && data_index % frames != 0
                       && data_index % frames != frames - 1) begin
            inject_control[global_lane]--;
            entry.octet = UNUSED_CONTROLS[inject_control[global_lane] % 4];
            send_character(lane, 1, entry.octet);
            previous[lane] = entry.octet;
            previous_aligned[lane] = 0;
          end else if (inject_disparity[global_lane] > 0 && data_index > 0) begin
            inject_disparity[global_lane]--;
            send(lane, encode(8'h20, 0, !disparity[lane]).code);
            entry.wild = 1;
            previous[lane] = -1;
            previous_aligned[lane] = 0;
          end else if (inject_nit[global_lane] > 0 && data_index > 0) begin
            inject_nit[global_lane]--;
            send(lane, disparity[lane] ? 10'b0000111101 : 10'b1111000010);
            entry.wild = 1;
            previous[lane] = -1;
            previous_aligned[lane] = 0;
          end else begin
            if (conv_repeat[global_lane] > 0 && previous[lane] >= 0) begin
              conv_repeat[global_lane]--;
              entry.octet = byte'(previous[lane]);
            end
            ch = align_insert(entry.octet, previous[lane], previous_aligned[lane], data_index % frames, frames);
            send_character(lane, ch.control, ch.octet);
            if (slip[global_lane]) begin
              slip[global_lane] = 0;
              note($sformatf("lane %0d slips by one character at index %0d", global_lane, data_index));
              send_character(lane, ch.control, ch.octet);
            end
            previous[lane] = entry.octet;
            previous_aligned[lane] = ch.control;
          end
          if (dying[lane]) entry.wild = 1;
          sent_push(global_lane, entry);
        end
        data_index++;
      end
    endcase
    frame_count = (frame_count + 1) % conv_frames[LINK];
    link_characters[LINK]++;
  endfunction

  // reset probe, counted in rising edges after probe_time
  int    probe_rises = 0;
  bit    probe_sending [3] = '{0, 0, 0};
  logic  probe_disparity [3];
  logic [9:0] probe_code [3];
  int    probe_bit [3];
  int    probe_characters [3];

  // The bits ahead of the commas, 1101 repeated, hold no comma even after the zeros of a reset, and a
  // decoder that took them would be left at positive disparity.
  function automatic logic [3:0] probe_nibble(input int lane, input bit rising);
    logic [3:0] nibble = 4'b1011;
    bit start = rising ? (probe_rises == RX_RELEASE_EDGE + probe_delay && !probe_early[LINK * 3 + lane])
                       : (probe_rises == RX_RELEASE_EDGE - 1 && probe_early[LINK * 3 + lane]);
    if (start && !probe_sending[lane]) begin
      probe_sending[lane] = 1;
      probe_disparity[lane] = 1'b0;
      probe_characters[lane] = 0;
      probe_bit[lane] = 10;
    end
    if (!probe_sending[lane]) return nibble;
    for (int i = 0; i < 4; i++) begin
      if (probe_bit[lane] == 10) begin
        coded_t coded = encode(probe_characters[lane] < 4 ? K28_5 : 8'hB5, probe_characters[lane] < 4,
                               probe_disparity[lane]);
        probe_disparity[lane] = coded.rd;
        probe_code[lane] = coded.code;
        probe_characters[lane]++;
        probe_bit[lane] = 0;
      end
      nibble[i] = probe_code[lane][9 - probe_bit[lane]];
      probe_bit[lane]++;
    end
    return nibble;
  endfunction

  // a nibble leaves 2.5 ns after each edge, inside the input delay window of the next edge
  always @(posedge clk or negedge clk) begin
    logic [11:0] nibbles;
    bit rising;
    int skew;
    rising = clk;
    if (!probe_active) begin
      probe_rises = 0;
      probe_sending = '{0, 0, 0};
    end else if (rising && $realtime > probe_time) begin
      probe_rises++;
    end
    #2.5;
    for (int lane = 0; lane < 3; lane++) begin
      skew = conv_skew_bits[LINK * 3 + lane];
      if (skew > 0 && count[lane] + skew < 128) begin
        bits[lane] = (bits[lane] << skew) | ((128'd1 << skew) - 128'd1);
        count[lane] += skew;
        conv_skew_bits[LINK * 3 + lane] = 0;
      end
    end
    while (count[0] < 4 || count[1] < 4 || count[2] < 4) step();
    for (int lane = 0; lane < 3; lane++) begin
      nibbles[4 * lane +: 4] = probe_active ? probe_nibble(lane, rising) : bits[lane][3:0];
      if (lane_dead[LINK * 3 + lane]) nibbles[4 * lane +: 4] = 4'b0000;
      bits[lane] = bits[lane] >> 4;
      count[lane] -= 4;
    end
    data = nibbles;
  end

endmodule
