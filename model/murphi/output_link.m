const
  CHANNEL_DEPTH: 2;
  ILAS_MULTIFRAMES: 2;
  TX_FAULT_WRITES: 2;
  RESYNC_REQUESTS: 2;

type
  slot_t: 1..CHANNEL_DEPTH;
  kind_t: enum { MSG_K, MSG_R, MSG_D };
  channel_t: record
    count: 0..CHANNEL_DEPTH;
    old_count: 0..CHANNEL_DEPTH;
    slot: array[slot_t] of kind_t;
  end;
  source_phase_t: enum { SRC_CGS, SRC_ILAS, SRC_DATA };
  sink_phase_t: enum { SINK_SEARCH, SINK_WAIT_ILAS, SINK_ILAS, SINK_DATA };

var
  -- core side: TX_FAULT takes effect at a boundary and travels in the FIFO
  tx_fault_pending: boolean;
  tx_fault_writes_left: 0..TX_FAULT_WRITES;
  restart_in_fifo: boolean;
  restart_in_fifo_old: boolean;

  -- transmit link
  tx_phase: source_phase_t;
  tx_ilas_count: 0..ILAS_MULTIFRAMES;
  tx_cgs_multiframes: 0..2;
  tx_sync_seen_high: boolean;
  tx_sync_old: boolean;
  channel: channel_t;

  -- payload processor
  pp_phase: sink_phase_t;
  pp_sync_high: boolean;
  resync_requests_left: 0..RESYNC_REQUESTS;

procedure push(kind: kind_t);
begin
  assert channel.count < CHANNEL_DEPTH "output lane overflow";
  channel.count := channel.count + 1;
  channel.slot[channel.count] := kind;
end;

procedure pop();
begin
  for slot: slot_t do
    if slot < channel.count then
      channel.slot[slot] := channel.slot[slot + 1];
    end;
  end;
  undefine channel.slot[channel.count];
  channel.count := channel.count - 1;
  if channel.old_count > 0 then
    channel.old_count := channel.old_count - 1;
  end;
end;

procedure restart_link();
begin
  if tx_phase != SRC_CGS then
    push(MSG_K);
  end;
  tx_phase := SRC_CGS;
  undefine tx_ilas_count;
  tx_cgs_multiframes := 0;
end;

startstate
begin
  tx_fault_pending := false;
  tx_fault_writes_left := TX_FAULT_WRITES;
  restart_in_fifo := false;
  restart_in_fifo_old := false;
  tx_phase := SRC_CGS;
  undefine tx_ilas_count;
  tx_cgs_multiframes := 0;
  tx_sync_seen_high := false;
  tx_sync_old := false;
  channel.count := 1;
  channel.old_count := 0;
  undefine channel.slot;
  channel.slot[1] := MSG_K;
  pp_phase := SINK_SEARCH;
  pp_sync_high := false;
  resync_requests_left := RESYNC_REQUESTS;
end;

-- A character, a tx_sync_n change and a FIFO entry each arrive within one
-- multiframe, so the boundary waits for whatever is older.
rule "lmfc boundary"
  channel.count < CHANNEL_DEPTH & channel.old_count = 0
  & !(tx_sync_old & tx_sync_seen_high != pp_sync_high)
  & !(restart_in_fifo & restart_in_fifo_old)
==>
begin
  if tx_fault_pending then
    tx_fault_pending := false;
    restart_in_fifo := true;
  end;

  if tx_phase = SRC_CGS then
    if tx_cgs_multiframes = 2 & tx_sync_seen_high then
      tx_phase := SRC_ILAS;
      tx_ilas_count := 0;
      push(MSG_R);
    elsif tx_cgs_multiframes < 2 then
      tx_cgs_multiframes := tx_cgs_multiframes + 1;
    end;
  elsif tx_phase = SRC_ILAS then
    tx_ilas_count := tx_ilas_count + 1;
    if tx_ilas_count = ILAS_MULTIFRAMES then
      tx_phase := SRC_DATA;
      undefine tx_ilas_count;
      push(MSG_D);
    end;
  end;

  channel.old_count := channel.count;
  tx_sync_old := tx_sync_seen_high != pp_sync_high;
  restart_in_fifo_old := restart_in_fifo;
end;

rule "software writes TX_FAULT"
  tx_fault_writes_left > 0 & !tx_fault_pending
==>
begin
  tx_fault_writes_left := tx_fault_writes_left - 1;
  tx_fault_pending := true;
end;

rule "transmit link takes the restart flag"
  restart_in_fifo & channel.count < CHANNEL_DEPTH
==>
begin
  restart_in_fifo := false;
  restart_in_fifo_old := false;
  restart_link();
end;

-- only a low of five cycles or more reaches here; shorter error reports are filtered
rule "tx_sync_n reaches the transmit link"
  tx_sync_seen_high != pp_sync_high & channel.count < CHANNEL_DEPTH
==>
begin
  tx_sync_seen_high := pp_sync_high;
  tx_sync_old := false;
  if !pp_sync_high then
    restart_link();
  end;
end;

-- A receiver without code-group sync discards all but K28.5. Any other message
-- that its phase does not expect stops the check.
rule "payload processor receives"
  channel.count > 0
==>
begin
  switch channel.slot[1]
  case MSG_K:
    pp_phase := SINK_WAIT_ILAS;
  case MSG_R:
    if pp_phase = SINK_WAIT_ILAS & !pp_sync_high then
      error "ILAS start while tx_sync_n is low";
    elsif pp_phase = SINK_WAIT_ILAS then
      pp_phase := SINK_ILAS;
    elsif pp_phase != SINK_SEARCH then
      error "ILAS start in the ILAS or data phase";
    end;
  case MSG_D:
    if pp_phase = SINK_ILAS then
      pp_phase := SINK_DATA;
    elsif pp_phase != SINK_SEARCH then
      error "data without its ILAS";
    end;
  end;
  pop();
end;

-- the processor may hold tx_sync_n low for as long as it likes
rule "payload processor releases tx_sync_n"
  pp_phase = SINK_WAIT_ILAS & !pp_sync_high
==>
begin
  pp_sync_high := true;
  tx_sync_old := false;
end;

rule "payload processor requests a resync"
  resync_requests_left > 0 & (pp_phase = SINK_ILAS | pp_phase = SINK_DATA)
==>
begin
  resync_requests_left := resync_requests_left - 1;
  pp_phase := SINK_SEARCH;
  pp_sync_high := false;
  tx_sync_old := false;
end;

-- order: the processor only sees an ILAS after code-group sync

invariant "ILAS only towards a synchronized receiver"
  tx_phase != SRC_CGS & pp_phase != SINK_SEARCH -> pp_sync_high;

liveness "output link reaches data" tx_phase = SRC_DATA & pp_phase = SINK_DATA & channel.count = 0;
