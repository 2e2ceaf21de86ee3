const
  LINK_COUNT: 2;
  LANE_COUNT: 3;
  SPARE_LANE: 2;
  LOGICAL_PER_LINK: 2;
  LOGICAL_COUNT: 4;
  TX_LANE_COUNT: 5;
  SLOT_CYCLES: 3;
  MULTIFRAME_CYCLES: 9;
  STAGE_COUNT: 5;
  MAP_WRITES: 1;
  LANE_FAILURES: 1;
  TX_FAULT_WRITES: 1;

type
  link_t: 0..LINK_COUNT-1;
  lane_t: 0..LANE_COUNT-1;
  local_t: 0..LOGICAL_PER_LINK-1;
  tx_lane_t: 0..TX_LANE_COUNT-1;
  stage_t: 0..STAGE_COUNT-1;
  cycle_t: 0..MULTIFRAME_CYCLES-1;
  tag_t: 0..1;

  rx_map_t: array[link_t] of array[local_t] of lane_t;
  -- logical lane carried by each transmit lane, LOGICAL_COUNT for none
  tx_map_t: array[tx_lane_t] of 0..LOGICAL_COUNT;

  -- one character slot of every lane, registered at the end of C0 to C4
  slot_entry_t: record
    valid: boolean;
    tag: tag_t;
    first: boolean;
    restart: boolean;
    read: array[link_t] of boolean;
    source: array[link_t] of array[local_t] of lane_t;
    carried: tx_map_t;
  end;

  routing_t: record
    rx_map: rx_map_t;
    tx_map: tx_map_t;
    released: array[link_t] of boolean;
    restart: boolean;
  end;

var
  cycle: cycle_t;
  tag: tag_t;
  pipe: array[stage_t] of slot_entry_t;

  -- tables
  active_rx_map: rx_map_t;
  shadow_rx_map: rx_map_t;
  shadow_pending: array[link_t] of boolean;
  map_write_lost: array[link_t] of boolean;
  active_tx_map: tx_map_t;
  stage1_rx_map: rx_map_t;
  stage2_tx_map: tx_map_t;
  tx_fault: array[tx_lane_t] of boolean;
  tx_fault_pending: boolean;
  restart_pending: boolean;
  lane_failed: array[link_t] of array[lane_t] of boolean;
  failure_new: array[link_t] of array[lane_t] of boolean;
  link_ready: array[link_t] of boolean;
  link_released: array[link_t] of boolean;
  release_register: array[link_t] of boolean;

  -- environment budgets
  map_writes_left: 0..MAP_WRITES;
  failures_left: 0..LANE_FAILURES;
  tx_fault_writes_left: 0..TX_FAULT_WRITES;

  -- reference: the routing that each multiframe must see
  expected: array[tag_t] of routing_t;

function names(link: link_t; lane: lane_t): boolean;
begin
  for local: local_t do
    if active_rx_map[link][local] = lane then
      return true;
    end;
  end;
  return false;
end;

procedure clear_entry(var entry: slot_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- remap_ctrl for one link; returns true when it changed the active map

function remap(link: link_t): boolean;
begin
  for local: local_t do
    if failure_new[link][active_rx_map[link][local]] then
      failure_new[link][active_rx_map[link][local]] := false;
      link_released[link] := false;
      link_ready[link] := false;
      if !names(link, SPARE_LANE) & !lane_failed[link][SPARE_LANE] then
        active_rx_map[link][local] := SPARE_LANE;
        return true;
      end;
      return false;
    end;
  end;
  return false;
end;

-- transmit map from TX_FAULT: the lowest faulty lane moves to T4

procedure build_tx_map();
var
  moved: boolean;
begin
  moved := false;
  active_tx_map[TX_LANE_COUNT-1] := LOGICAL_COUNT;
  for lane: tx_lane_t do
    if lane < TX_LANE_COUNT-1 then
      if tx_fault[lane] then
        active_tx_map[lane] := LOGICAL_COUNT;
        if !moved then
          active_tx_map[TX_LANE_COUNT-1] := lane;
          moved := true;
        end;
      else
        active_tx_map[lane] := lane;
      end;
    end;
  end;
end;

-- boundary decision: maps, release and restart for the multiframe that starts next
procedure boundary_decision();
var
  old_tx_map: tx_map_t;
begin
  for link: link_t do
    if remap(link) then
      if shadow_pending[link] then
        map_write_lost[link] := true;
      end;
    elsif shadow_pending[link] then
      active_rx_map[link] := shadow_rx_map[link];
      for local: local_t do
        lane_failed[link][shadow_rx_map[link][local]] := false;
        failure_new[link][shadow_rx_map[link][local]] := false;
      end;
      link_released[link] := false;
      link_ready[link] := false;
    end;
    shadow_pending[link] := false;
    undefine shadow_rx_map[link];

    if link_ready[link] then
      link_released[link] := true;
    end;
  end;

  old_tx_map := active_tx_map;
  if tx_fault_pending then
    tx_fault_pending := false;
    build_tx_map();
  end;
  if active_tx_map != old_tx_map then
    restart_pending := true;
  end;
end;

startstate
begin
  cycle := MULTIFRAME_CYCLES - 2;
  tag := 0;
  for stage: stage_t do
    clear_entry(pipe[stage]);
  end;
  for link: link_t do
    for local: local_t do
      active_rx_map[link][local] := local;
    end;
    shadow_pending[link] := false;
    map_write_lost[link] := false;
    link_ready[link] := false;
    link_released[link] := false;
    release_register[link] := false;
    for lane: lane_t do
      lane_failed[link][lane] := false;
      failure_new[link][lane] := false;
    end;
  end;
  undefine shadow_rx_map;
  for lane: tx_lane_t do
    tx_fault[lane] := false;
  end;
  build_tx_map();
  stage1_rx_map := active_rx_map;
  stage2_tx_map := active_tx_map;
  tx_fault_pending := false;
  restart_pending := false;
  map_writes_left := MAP_WRITES;
  failures_left := LANE_FAILURES;
  tx_fault_writes_left := TX_FAULT_WRITES;
  undefine expected;
end;

-- one core_clk cycle

rule "core clock"
  true
==>
var
  entry: slot_entry_t;
  next_cycle: cycle_t;
begin
  -- C5: transmit FIFO write, checked against the reference
  entry := pipe[STAGE_COUNT-1];
  if entry.valid then
    for link: link_t do
      assert entry.read[link] = expected[entry.tag].released[link] "slot read without its release, or release lost";
      if entry.read[link] then
        for local: local_t do
          assert entry.source[link][local] = expected[entry.tag].rx_map[link][local] "logical lane routed from the wrong receive lane";
        end;
      end;
    end;
    for lane: tx_lane_t do
      assert entry.carried[lane] = expected[entry.tag].tx_map[lane] "transmit lane carries the wrong logical lane";
    end;
    assert entry.restart = (entry.first & expected[entry.tag].restart) "restart flag not on the first entry of the new transmit map";
  end;

  -- C4: crossbar stage 2
  -- Each crossbar stage takes the new map with the first slot of the
  -- multiframe, so slots still in flight at the boundary keep their own map.
  entry := pipe[3];
  if entry.valid then
    if entry.first then
      stage2_tx_map := active_tx_map;
    end;
    entry.carried := stage2_tx_map;
  end;
  pipe[4] := entry;

  -- C3: unpack and crossbar stage 1
  entry := pipe[2];
  if entry.valid then
    if entry.first then
      stage1_rx_map := active_rx_map;
    end;
    for link: link_t do
      if entry.read[link] then
        entry.source[link] := stage1_rx_map[link];
      end;
    end;
  end;
  pipe[3] := entry;

  -- C1 and C2: SRAM read and capture
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];

  -- C0: port registers take the release
  next_cycle := (cycle + 1) % MULTIFRAME_CYCLES;
  clear_entry(pipe[0]);
  if next_cycle % SLOT_CYCLES = 0 then
    pipe[0].valid := true;
    pipe[0].first := next_cycle = 0;
    pipe[0].restart := next_cycle = 0 & restart_pending;
    if next_cycle = 0 then
      restart_pending := false;
    end;
    if next_cycle = 0 then
      pipe[0].tag := 1 - tag;
    else
      pipe[0].tag := tag;
    end;
    for link: link_t do
      pipe[0].read[link] := release_register[link];
    end;
  end;

  -- C-1: boundary decision and release register, one cycle ahead of the boundary
  cycle := next_cycle;
  if cycle = MULTIFRAME_CYCLES - 1 then
    boundary_decision();
    release_register := link_released;
    expected[1 - tag].rx_map := active_rx_map;
    expected[1 - tag].tx_map := active_tx_map;
    expected[1 - tag].released := link_released;
    expected[1 - tag].restart := restart_pending;
  end;
  if cycle = 0 then
    tag := 1 - tag;
  end;
end;

-- asynchronous requests, each taken between two clock edges

ruleset link: link_t do

  rule "link ready for release"
    !link_ready[link]
  ==>
  begin
    link_ready[link] := true;
  end;

  ruleset first: lane_t; second: lane_t do
    rule "SPI writes a map"
      map_writes_left > 0 & first != second
    ==>
    begin
      map_writes_left := map_writes_left - 1;
      shadow_pending[link] := true;
      shadow_rx_map[link][0] := first;
      shadow_rx_map[link][1] := second;
      map_write_lost[link] := false;
    end;
  end;

  ruleset lane: lane_t do
    rule "lane failure reaches remap_ctrl"
      failures_left > 0 & !lane_failed[link][lane]
    ==>
    begin
      failures_left := failures_left - 1;
      lane_failed[link][lane] := true;
      failure_new[link][lane] := true;
    end;
  end;
end;

ruleset lane: tx_lane_t do
  rule "SPI writes TX_FAULT"
    tx_fault_writes_left > 0 & lane < TX_LANE_COUNT-1
  ==>
  begin
    tx_fault_writes_left := tx_fault_writes_left - 1;
    tx_fault[lane] := true;
    tx_fault_pending := true;
  end;
end;

-- ownership: each logical lane has one receive lane and at most one transmit lane

invariant "receive lanes of a link are distinct"
  forall link: link_t do
    active_rx_map[link][0] != active_rx_map[link][1]
  end;

invariant "a logical lane leaves on one transmit lane"
  forall first: tx_lane_t do
    forall second: tx_lane_t do
      first != second & active_tx_map[first] != LOGICAL_COUNT
        -> active_tx_map[first] != active_tx_map[second]
    end
  end;

-- deadlock: both links can run again after any failure or write

liveness "both links released" link_released[0] & link_released[1];
