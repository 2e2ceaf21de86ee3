const
  -- One converter link is checked. Link A and link B share nothing but the LMFC
  -- boundary, and both together run far past five minutes.
  LINK_COUNT: 1;
  LANE_COUNT: 3;
  LOGICAL_COUNT: 2;
  CHANNEL_DEPTH: 2;
  ILAS_MULTIFRAMES: 2;
  LANE_FAILURES: 2;
  MAP_WRITES: 1;

type
  link_t: scalarset(LINK_COUNT);
  lane_t: scalarset(LANE_COUNT);
  logical_t: 0..LOGICAL_COUNT-1;
  epoch_t: 0..1;
  slot_t: 1..CHANNEL_DEPTH;

  -- what a lane carries from one phase change to the next
  kind_t: enum { MSG_K, MSG_R, MSG_D };
  message_t: record
    kind: kind_t;
    epoch: epoch_t;
  end;
  channel_t: record
    count: 0..CHANNEL_DEPTH;
    old_count: 0..CHANNEL_DEPTH;
    slot: array[slot_t] of message_t;
  end;

  source_phase_t: enum { SRC_CGS, SRC_ILAS, SRC_DATA };
  sink_phase_t: enum { SINK_SEARCH, SINK_WAIT_ILAS, SINK_ILAS, SINK_DATA };
  map_t: array[logical_t] of lane_t;

var
  -- converters
  conv_phase: array[link_t] of source_phase_t;
  conv_epoch: array[link_t] of epoch_t;
  conv_ilas_count: array[link_t] of 0..ILAS_MULTIFRAMES;
  conv_sync_high: array[link_t] of boolean;
  conv_sync_old: array[link_t] of boolean;
  lane_channel: array[link_t] of array[lane_t] of channel_t;

  -- receive lanes
  rx_phase: array[link_t] of array[lane_t] of sink_phase_t;
  rx_epoch: array[link_t] of array[lane_t] of epoch_t;
  fail_crossing: array[link_t] of array[lane_t] of boolean;
  failures_left: 0..LANE_FAILURES;

  -- core: synchronized lane state, link control and remap
  seen_phase: array[link_t] of array[lane_t] of sink_phase_t;
  seen_epoch: array[link_t] of array[lane_t] of epoch_t;
  seen_old: array[link_t] of array[lane_t] of boolean;
  sync_high: array[link_t] of boolean;
  sync_low_multiframes: array[link_t] of 0..2;
  released: array[link_t] of boolean;
  released_epoch: array[link_t] of epoch_t;
  active_map: array[link_t] of map_t;
  spare_lane: array[link_t] of lane_t;
  shadow_map: array[link_t] of map_t;
  shadow_pending: array[link_t] of boolean;
  map_write_lost: array[link_t] of boolean;
  map_writes_left: 0..MAP_WRITES;
  lane_failed: array[link_t] of array[lane_t] of boolean;
  failure_new: array[link_t] of array[lane_t] of boolean;
  remapped_irq: array[link_t] of boolean;
  spare_unavailable_irq: boolean;

-- channels

procedure push(var channel: channel_t; kind: kind_t; epoch: epoch_t);
begin
  assert channel.count < CHANNEL_DEPTH "lane channel overflow";
  channel.count := channel.count + 1;
  channel.slot[channel.count].kind := kind;
  if kind = MSG_R then
    channel.slot[channel.count].epoch := epoch;
  end;
end;

procedure pop(var channel: channel_t);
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

function link_has_room(link: link_t): boolean;
begin
  for lane: lane_t do
    if lane_channel[link][lane].count = CHANNEL_DEPTH then
      return false;
    end;
  end;
  return true;
end;

function lane_seen_differs(link: link_t; lane: lane_t): boolean;
begin
  if seen_phase[link][lane] != rx_phase[link][lane] then
    return true;
  end;
  if isundefined(rx_epoch[link][lane]) then
    return false;
  end;
  if isundefined(seen_epoch[link][lane]) then
    return true;
  end;
  return seen_epoch[link][lane] != rx_epoch[link][lane];
end;

-- A message, a lane status and a SYNC~ change each arrive within one
-- multiframe. Link delay, synchronizers and the converter's response are all
-- far shorter, so the boundary waits for whatever is older.
function delays_bounded(): boolean;
begin
  for link: link_t do
    if conv_sync_old[link] & conv_sync_high[link] != sync_high[link] then
      return false;
    end;
    for lane: lane_t do
      if lane_channel[link][lane].old_count > 0 then
        return false;
      end;
      if seen_old[link][lane] & lane_seen_differs(link, lane) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure age_delays();
begin
  for link: link_t do
    conv_sync_old[link] := conv_sync_high[link] != sync_high[link];
    for lane: lane_t do
      lane_channel[link][lane].old_count := lane_channel[link][lane].count;
      seen_old[link][lane] := lane_seen_differs(link, lane);
    end;
  end;
end;

procedure send_to_link(link: link_t; kind: kind_t);
begin
  for lane: lane_t do
    push(lane_channel[link][lane], kind, conv_epoch[link]);
  end;
end;

-- receiver of one lane
-- A receiver without code-group sync discards all but K28.5. Any other message
-- that its phase does not expect stops the check.

procedure receive(var phase: sink_phase_t; var epoch: epoch_t; message: message_t);
begin
  switch message.kind
  case MSG_K:
    if phase != SINK_SEARCH then
      undefine epoch;
    end;
    phase := SINK_WAIT_ILAS;
  case MSG_R:
    if phase = SINK_WAIT_ILAS then
      phase := SINK_ILAS;
      epoch := message.epoch;
    elsif phase != SINK_SEARCH then
      error "ILAS start in the ILAS or data phase";
    end;
  case MSG_D:
    if phase = SINK_ILAS then
      phase := SINK_DATA;
    elsif phase != SINK_SEARCH then
      error "data without its ILAS";
    end;
  end;
end;

-- core link control

function map_names(link: link_t; lane: lane_t): boolean;
begin
  for logical: logical_t do
    if active_map[link][logical] = lane then
      return true;
    end;
  end;
  return false;
end;

procedure drop_sync(link: link_t; at_boundary: boolean);
begin
  sync_high[link] := false;
  conv_sync_old[link] := false;
  if at_boundary then
    sync_low_multiframes[link] := 1;
  else
    sync_low_multiframes[link] := 0;
  end;
  released[link] := false;
  undefine released_epoch[link];
end;

function map_lanes_waiting_ilas(link: link_t): boolean;
begin
  for logical: logical_t do
    if seen_phase[link][active_map[link][logical]] != SINK_WAIT_ILAS then
      return false;
    end;
  end;
  return true;
end;

function map_lanes_in_ilas(link: link_t): boolean;
begin
  for logical: logical_t do
    if seen_phase[link][active_map[link][logical]] != SINK_ILAS
       & seen_phase[link][active_map[link][logical]] != SINK_DATA then
      return false;
    end;
  end;
  return true;
end;

-- remap_ctrl at a boundary; returns true when it changed the active map

function remap_link(link: link_t): boolean;
var
  spare: lane_t;
begin
  spare := spare_lane[link];
  for logical: logical_t do
    if failure_new[link][active_map[link][logical]] then
      failure_new[link][active_map[link][logical]] := false;
      drop_sync(link, true);
      if map_names(link, spare) | lane_failed[link][spare] then
        spare_unavailable_irq := true;
        return false;
      end;
      active_map[link][logical] := spare;
      remapped_irq[link] := true;
      return true;
    end;
  end;
  return false;
end;

startstate
var
  assigned: 0..LOGICAL_COUNT;
begin
  for link: link_t do
    conv_phase[link] := SRC_CGS;
    conv_epoch[link] := 0;
    undefine conv_ilas_count[link];
    conv_sync_high[link] := false;
    sync_high[link] := false;
    sync_low_multiframes[link] := 0;
    conv_sync_old[link] := false;
    released[link] := false;
    undefine released_epoch[link];
    assigned := 0;
    for lane: lane_t do
      if assigned < LOGICAL_COUNT then
        active_map[link][assigned] := lane;
        assigned := assigned + 1;
      else
        spare_lane[link] := lane;
      end;
    end;
    undefine shadow_map[link];
    shadow_pending[link] := false;
    map_write_lost[link] := false;
    remapped_irq[link] := false;
    for lane: lane_t do
      lane_channel[link][lane].count := 1;
      undefine lane_channel[link][lane].slot;
      lane_channel[link][lane].slot[1].kind := MSG_K;
      lane_channel[link][lane].old_count := 0;
      rx_phase[link][lane] := SINK_SEARCH;
      undefine rx_epoch[link][lane];
      seen_phase[link][lane] := SINK_SEARCH;
      undefine seen_epoch[link][lane];
      seen_old[link][lane] := false;
      fail_crossing[link][lane] := false;
      lane_failed[link][lane] := false;
      failure_new[link][lane] := false;
    end;
  end;
  failures_left := LANE_FAILURES;
  map_writes_left := MAP_WRITES;
  spare_unavailable_irq := false;
end;

-- LMFC boundary: converter and core act together

rule "lmfc boundary"
  (forall link: link_t do link_has_room(link) end)
  & delays_bounded()
==>
var
  remapped: boolean;
begin
  for link: link_t do
    if !sync_high[link] & sync_low_multiframes[link] < 2 then
      sync_low_multiframes[link] := sync_low_multiframes[link] + 1;
    end;
  end;

  -- converters start or end their ILAS
  for link: link_t do
    if conv_phase[link] = SRC_CGS & conv_sync_high[link] then
      conv_phase[link] := SRC_ILAS;
      conv_epoch[link] := 1 - conv_epoch[link];
      conv_ilas_count[link] := 0;
      send_to_link(link, MSG_R);
    elsif conv_phase[link] = SRC_ILAS then
      conv_ilas_count[link] := conv_ilas_count[link] + 1;
      if conv_ilas_count[link] = ILAS_MULTIFRAMES then
        conv_phase[link] := SRC_DATA;
        undefine conv_ilas_count[link];
        send_to_link(link, MSG_D);
      end;
    end;
  end;

  -- core: remap, map write, release, SYNC~ rise, in that order per link
  for link: link_t do
    remapped := remap_link(link);
    if shadow_pending[link] then
      if remapped then
        map_write_lost[link] := true;
      else
        active_map[link] := shadow_map[link];
        for logical: logical_t do
          lane_failed[link][shadow_map[link][logical]] := false;
          failure_new[link][shadow_map[link][logical]] := false;
        end;
        drop_sync(link, true);
      end;
      shadow_pending[link] := false;
      undefine shadow_map[link];
    end;

    if sync_high[link] & !released[link] & map_lanes_in_ilas(link) then
      released[link] := true;
      released_epoch[link] := seen_epoch[link][active_map[link][0]];
    elsif !sync_high[link] & sync_low_multiframes[link] = 2
        & map_lanes_waiting_ilas(link) then
      sync_high[link] := true;
      conv_sync_old[link] := false;
    end;
  end;

  age_delays();
end;

-- converter side of each link

ruleset link: link_t do

  rule "converter sees SYNC~"
    conv_sync_high[link] != sync_high[link] & link_has_room(link)
  ==>
  begin
    conv_sync_high[link] := sync_high[link];
    conv_sync_old[link] := false;
    -- the converter answers SYNC~ low within a few frames, well inside the multiframe
    if !sync_high[link] & conv_phase[link] != SRC_CGS then
      conv_phase[link] := SRC_CGS;
      undefine conv_ilas_count[link];
      send_to_link(link, MSG_K);
      for lane: lane_t do
        lane_channel[link][lane].old_count := lane_channel[link][lane].count;
      end;
    end;
  end;

  ruleset first: lane_t; second: lane_t do
    rule "software writes a map"
      map_writes_left > 0 & !shadow_pending[link] & first != second
    ==>
    begin
      map_writes_left := map_writes_left - 1;
      shadow_pending[link] := true;
      shadow_map[link][0] := first;
      shadow_map[link][1] := second;
    end;
  end;

  ruleset lane: lane_t do

    rule "lane receives"
      lane_channel[link][lane].count > 0
    ==>
    begin
      receive(rx_phase[link][lane], rx_epoch[link][lane], lane_channel[link][lane].slot[1]);
      seen_old[link][lane] := false;
      pop(lane_channel[link][lane]);
    end;

    rule "lane monitor fails the lane"
      failures_left > 0 & rx_phase[link][lane] != SINK_SEARCH & !fail_crossing[link][lane]
    ==>
    begin
      failures_left := failures_left - 1;
      fail_crossing[link][lane] := true;
    end;

    rule "lane state reaches the core"
      lane_seen_differs(link, lane)
    ==>
    begin
      -- a lane of a running link that is back in CGS has lost its link
      if sync_high[link] & map_names(link, lane)
         & (seen_phase[link][lane] = SINK_ILAS | seen_phase[link][lane] = SINK_DATA)
         & (rx_phase[link][lane] = SINK_WAIT_ILAS | rx_phase[link][lane] = SINK_SEARCH) then
        drop_sync(link, false);
      end;
      seen_old[link][lane] := false;
      seen_phase[link][lane] := rx_phase[link][lane];
      if isundefined(rx_epoch[link][lane]) then
        undefine seen_epoch[link][lane];
      else
        seen_epoch[link][lane] := rx_epoch[link][lane];
      end;
    end;

    rule "lane failure reaches the core"
      fail_crossing[link][lane]
    ==>
    begin
      fail_crossing[link][lane] := false;
      lane_failed[link][lane] := true;
      failure_new[link][lane] := true;
    end;

  end;
end;

-- ownership: each logical lane has its own receive lane

invariant "logical lanes have distinct sources"
  forall link: link_t do
    active_map[link][0] != active_map[link][1]
  end;

-- data: a released link reads the ILAS that the converter sent last

invariant "release reads the current ILAS"
  forall link: link_t do
    released[link] ->
      (conv_phase[link] != SRC_CGS
       & released_epoch[link] = conv_epoch[link]
       & forall logical: logical_t do
           rx_phase[link][active_map[link][logical]] = SINK_ILAS
           | rx_phase[link][active_map[link][logical]] = SINK_DATA
           | lane_channel[link][active_map[link][logical]].count > 0
         end)
  end;

-- order: SYNC~ high means every lane of the map has code-group sync

invariant "SYNC~ high only after code-group sync"
  forall link: link_t do
    sync_high[link] ->
      forall logical: logical_t do
        rx_phase[link][active_map[link][logical]] != SINK_SEARCH
      end
  end;

-- deadlock: every link can still reach its data phase

liveness "the converter link reaches data"
  forall link: link_t do released[link] & conv_phase[link] = SRC_DATA end;
