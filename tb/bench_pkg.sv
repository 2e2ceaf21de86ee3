package bench_pkg;

  import jesd_code_pkg::*;
  import jesd_link_pkg::*;

  int error_count = 0;
  bit checking = 0;

  // failures are counted and printed here and raised once with $error at the end of the run,
  // because a simulator may stop at the first $error
  function automatic void fail(input string text);
    error_count++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  bit verbose = 0;

  function automatic void note(input string text);
    if (verbose) $display("note %0t: %s", $time, text);
  endfunction

  function automatic int mix(input int a, input int b, input int c);
    int unsigned x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ 32'h27D4EB2F;
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    x *= 32'h297A2D39;
    x ^= x >> 15;
    return int'(x & 32'h7FFFFFFF);
  endfunction

  // converter controls
  int conv_frames [2] = '{32, 32};
  bit conv_enable [2] = '{1, 1};
  int conv_did [2][3] = '{'{10, 10, 10}, '{11, 11, 11}};
  bit conv_bad_checksum [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  bit conv_other_bid [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int inject_disparity [6] = '{0, 0, 0, 0, 0, 0};
  int inject_nit [6] = '{0, 0, 0, 0, 0, 0};
  int inject_cgs_nit [6] = '{0, 0, 0, 0, 0, 0};
  int inject_search_nit [6] = '{0, 0, 0, 0, 0, 0};
  int inject_cgs_stray [6] = '{0, 0, 0, 0, 0, 0};
  bit slip [6] = '{0, 0, 0, 0, 0, 0};
  int inject_align_error [6] = '{0, 0, 0, 0, 0, 0};
  int inject_control [6] = '{0, 0, 0, 0, 0, 0};

  // K23.7, K27.7, K29.7 and K30.7, which no link phase uses
  localparam byte unsigned UNUSED_CONTROLS [4] = '{8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // A dead lane reaches the design as a nibble stuck low, which holds no comma, so the lane never again
  // completes code group sync.
  bit lane_dead [6] = '{0, 0, 0, 0, 0, 0};

  // A lane set to random sends random 10-bit code groups in place of every character from then on. Its
  // first characters can be a valid /A/ (lead 1), which must then fall inside a multiframe of the data
  // phase, or four K28.5 (lead 2).
  bit lane_random [6] = '{0, 0, 0, 0, 0, 0};
  int lane_random_lead [6] = '{0, 0, 0, 0, 0, 0};

  // one errored code group on a lane, that many characters ahead of the /R/ that follows SYNC~ high, or in
  // place of the /R/ at 0; a not-in-table code where inject_ilas_error_nit is set, else a disparity error
  int inject_ilas_error [6] = '{-1, -1, -1, -1, -1, -1};
  bit inject_ilas_error_nit [6] = '{0, 0, 0, 0, 0, 0};

  // four K28.5 in place of the characters of the next ILAS from this index on
  int inject_ilas_commas [6] = '{-1, -1, -1, -1, -1, -1};

  // one /A/ with the right disparity in the middle of a data multiframe, where the last octet repeats
  int inject_misplaced_align [6] = '{0, 0, 0, 0, 0, 0};

  // a lane sends that many more bits ahead of its characters, once, which delays it against the others
  int conv_skew_bits [6] = '{0, 0, 0, 0, 0, 0};

  // the next data octets of a lane repeat its last octet
  int conv_repeat [6] = '{0, 0, 0, 0, 0, 0};

  // a converter sees SYNC~ conv_tail characters late, so it keeps sending its current phase that
  // long after SYNC~ falls. A phase value moves its multiframe boundary to that many characters after
  // the next rise of SYNC~.
  int conv_tail [2] = '{0, 0};
  int conv_phase_on_rise [2] = '{-1, -1};
  int conv_hold_cgs [2] = '{0, 0};
  int link_state [2] = '{0, 0};
  int link_epoch [2] = '{0, 0};
  longint link_characters [2] = '{0, 0};

  // After rst_n rises at probe_time, each lane sends idle bits, then four K28.5 and then D21.5. A lane marked
  // early starts the commas one nibble ahead of the first nibble that the design takes, the others at it
  // or probe_delay rising edges later.
  bit probe_active = 0;
  realtime probe_time = 0.0;
  bit probe_early [6] = '{0, 0, 0, 0, 0, 0};
  int probe_delay = 0;

  // characters sent in the data phase, per receive lane
  typedef struct {
    int epoch;
    int index;
    byte unsigned octet;
    bit wild;
    int frames;
  } sent_t;

  // kept in a ring per lane, searched by absolute position
  localparam int SENT_DEPTH = 32768;
  sent_t sent_store [6][SENT_DEPTH];
  int sent_count [6] = '{0, 0, 0, 0, 0, 0};

  function automatic void sent_push(input int lane, input sent_t entry);
    sent_store[lane][sent_count[lane] % SENT_DEPTH] = entry;
    sent_count[lane]++;
  endfunction

  function automatic sent_t sent_at(input int lane, input int position);
    return sent_store[lane][position % SENT_DEPTH];
  endfunction

  // events that allow a gap in a logical lane
  int link_events [2] = '{0, 0};
  int restart_events = 0;

  // model state that the scoreboard follows
  int model_map [2] = '{4, 4};
  int model_tx_fault = 0;
  int model_tx_did = 12;
  int model_frames = 32;

  // receiver controls and observations
  bit allow_disruption = 1;
  bit allow_link_disruption [2] = '{0, 0};
  bit allow_filler = 0;

  // /F/ in the frame after an alignment character is a failure of the output link
  bit check_filler_rule = 1;

  // An upset of the output link's frame state may send wrong ILAS characters until it is repaired. With
  // allow_ilas_errors set, the payload receiver takes such a character as a loss of sync, as a JESD204B
  // receiver does, instead of a failure.
  bit allow_ilas_errors = 0;
  int wrong_allowed [4] = '{0, 0, 0, 0};
  int force_sync_low = 0;
  bit sync_held_high = 0;
  bit output_in_ilas = 0;
  bit expect_boundary_restart = 0;
  bit idle_ahead_of_restart = 0;
  int boundary_restarts = 0;
  int ilas_starts = 0;
  realtime restart_time = -1.0;
  realtime ilas_start_time = -1.0;

  // scoreboard of the four logical lanes
  int sb_run [4] = '{0, 0, 0, 0};
  int sb_source [4] = '{-1, -1, -1, -1};
  int sb_pointer [4] = '{0, 0, 0, 0};
  int sb_epoch [4] = '{-1, -1, -1, -1};
  int sb_link_seen [4] = '{0, 0, 0, 0};
  int sb_restart_seen [4] = '{0, 0, 0, 0};
  longint sb_good [4] = '{0, 0, 0, 0};
  longint sb_skipped [4] = '{0, 0, 0, 0};
  int sb_resumes [4] = '{0, 0, 0, 0};
  bit sb_reported [4] = '{0, 0, 0, 0};
  int sb_stops [4] = '{0, 0, 0, 0};
  int sb_stop_position [4] = '{-1, -1, -1, -1};
  int sb_mismatches [4] = '{0, 0, 0, 0};
  int sb_zero_run [4] = '{0, 0, 0, 0};
  int sb_zero_first [4] = '{0, 0, 0, 0};
  byte unsigned sb_buffer [4][$];
  int sb_buffer_position [4];

  function automatic bit disruption_allowed(input int logical);
    return allow_disruption || allow_link_disruption[logical / 2];
  endfunction

  function automatic int logical_source(input int logical);
    int link = logical / 2;
    return link * 3 + map_source(model_map[link], logical % 2);
  endfunction

  bit output_in_data = 0;

  function automatic void sb_restart();
    if (output_in_data) begin
      restart_events++;
      restart_time = $realtime;
    end
    output_in_data = 0;
    note("output link leaves the data phase");
    for (int l = 0; l < 4; l++) begin
      sb_run[l] = 0;
      sb_buffer[l].delete();
    end
  endfunction

  function automatic bit entry_matches(input int source, input int start, input int logical);
    int frames;
    if (start + 4 > sent_count[source]) return 0;
    frames = sent_at(source, start).frames;
    if (sent_at(source, start).index % frames != sb_buffer_position[logical]) return 0;
    for (int i = 0; i < 4; i++) begin
      sent_t entry = sent_at(source, start + i);
      if (entry.epoch != sent_at(source, start).epoch) return 0;
      if (!entry.wild && entry.octet != sb_buffer[logical][i]) return 0;
    end
    return 1;
  endfunction

  function automatic void sb_resolve(input int logical);
    int source = logical_source(logical);
    int link = logical / 2;
    bit resynced = link_events[link] != sb_link_seen[logical] || source != sb_source[logical];
    bit restarted = restart_events != sb_restart_seen[logical];
    int first = (source == sb_source[logical]) ? sb_pointer[logical] : 0;
    int found = -1;
    if (first < sent_count[source] - SENT_DEPTH + 8) first = sent_count[source] - SENT_DEPTH + 8;
    if (first < 0) first = 0;

    for (int start = first; start + 4 <= sent_count[source]; start++) begin
      if (resynced && sent_at(source, start).epoch <= sb_epoch[logical]) continue;
      if (entry_matches(source, start, logical)) begin
        found = start;
        break;
      end
    end

    if (found < 0) begin
      if (!sb_reported[logical] && !disruption_allowed(logical))
        fail($sformatf("logical lane %0d: characters %h %h %h %h at position %0d match nothing from lane %0d",
                       logical, sb_buffer[logical][0], sb_buffer[logical][1], sb_buffer[logical][2],
                       sb_buffer[logical][3], sb_buffer_position[logical], source));
      if (verbose && !sb_reported[logical]) begin
        string text = "";
        int shown = 0;
        for (int i = first; i < sent_count[source] && shown < 12; i++) begin
          if (resynced && sent_at(source, i).epoch <= sb_epoch[logical]) continue;
          text = {text, $sformatf(" %h", sent_at(source, i).octet)};
          shown++;
        end
        note($sformatf("logical lane %0d: lane %0d sent%s", logical, source, text));
      end
      sb_reported[logical] = 1;
      void'(sb_buffer[logical].pop_front());
      sb_buffer_position[logical] = (sb_buffer_position[logical] + 1) % model_frames;
      return;
    end

    if (resynced && !restarted && sent_at(source, found).index != 0)
      fail($sformatf("logical lane %0d: data resumed at character %0d of epoch %0d, not at its first",
                     logical, sent_at(source, found).index, sent_at(source, found).epoch));
    if (!resynced && !restarted && found != sb_pointer[logical])
      fail($sformatf("logical lane %0d: %0d characters lost with no restart", logical,
                     found - sb_pointer[logical]));

    note($sformatf("logical lane %0d resumes from lane %0d epoch %0d index %0d", logical, source,
                   sent_at(source, found).epoch, sent_at(source, found).index));
    if (source == sb_source[logical] && found > sb_pointer[logical])
      sb_skipped[logical] += found - sb_pointer[logical];
    sb_run[logical] = 1;
    sb_source[logical] = source;
    sb_pointer[logical] = found + 4;
    sb_epoch[logical] = sent_at(source, found).epoch;
    sb_link_seen[logical] = link_events[link];

    // a lane that carries on after another one has left the data phase may still stop for that restart
    sb_restart_seen[logical] = output_in_data ? restart_events : restart_events - 1;
    sb_good[logical] += 4;
    sb_resumes[logical]++;
    sb_reported[logical] = 0;
    sb_buffer[logical].delete();
  endfunction

  // filler may follow characters sent with injected errors, which match any octet, so the stop is
  // placed at the first of the zeros in a row
  function automatic void sb_stop(input int logical);
    sb_stops[logical]++;
    sb_stop_position[logical] = sb_zero_first[logical];
    note($sformatf("logical lane %0d carries filler from position %0d", logical, sb_zero_first[logical]));
  endfunction

  // one restored data character of a logical lane from the payload receiver
  function automatic void sb_character(input int logical, input byte unsigned octet, input int position);
    int source;
    sent_t entry;
    if (logical < 0 || logical > 3) begin
      fail($sformatf("received data on logical lane %0d", logical));
      return;
    end

    if (octet != 8'h00) sb_zero_run[logical] = 0;
    else if (sb_zero_run[logical]++ == 0) sb_zero_first[logical] = position;

    if (sb_run[logical]) begin
      source = sb_source[logical];
      if (sb_pointer[logical] >= sent_count[source] && octet == 8'h00) begin
        sb_stop(logical);
        sb_run[logical] = 0;
        sb_buffer[logical].delete();
        return;
      end
      if (sb_pointer[logical] >= sent_count[source]) begin
        fail($sformatf("logical lane %0d: character %h arrived before it was sent", logical, octet));
        sb_run[logical] = 0;
        return;
      end
      entry = sent_at(source, sb_pointer[logical]);
      if (!entry.wild && octet == 8'h00) begin
        if (link_events[logical / 2] == sb_link_seen[logical] && restart_events == sb_restart_seen[logical]
            && !allow_filler)
          fail($sformatf("logical lane %0d: filler in the data stream with no resynchronization", logical));
        sb_stop(logical);
        sb_run[logical] = 0;
        sb_buffer[logical].delete();
        return;
      end
      // a stored character upset in the receive buffer is passed on as read, in its own place
      if (entry.epoch == sb_epoch[logical] && !entry.wild && entry.octet != octet
          && entry.index % entry.frames == position && wrong_allowed[logical] > 0) begin
        note($sformatf("logical lane %0d: %h in place of %h at position %0d", logical, octet, entry.octet, position));
        wrong_allowed[logical]--;
        sb_pointer[logical]++;
        return;
      end
      if (entry.epoch != sb_epoch[logical] || (!entry.wild && entry.octet != octet)
          || entry.index % entry.frames != position) begin
        sb_mismatches[logical]++;
        if (!disruption_allowed(logical))
          fail($sformatf("logical lane %0d: got %h at position %0d, expected %h at %0d (lane %0d epoch %0d index %0d)",
                         logical, octet, position, entry.octet, entry.index % entry.frames, source,
                         entry.epoch, entry.index));
        // after a mismatch the lane may resume anywhere in its stream, so one error is reported once
        sb_run[logical] = 0;
        sb_buffer[logical].delete();
        sb_link_seen[logical] = link_events[logical / 2];
        sb_restart_seen[logical] = restart_events - 1;
        return;
      end
      sb_pointer[logical]++;
      sb_good[logical]++;
      return;
    end

    if (octet == 8'h00) begin
      sb_buffer[logical].delete();
      return;
    end
    if (sb_buffer[logical].size() == 0) sb_buffer_position[logical] = position;
    sb_buffer[logical].push_back(octet);
    if (sb_buffer[logical].size() == 4) sb_resolve(logical);
  endfunction

endpackage
