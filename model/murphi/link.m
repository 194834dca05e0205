-- ----------------------------------------------------------------------------
-- link.m: host link, bridge, core queues and recovery
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  STEPS       : 6;      -- host program length
  POSES       : 2;
  MAPS        : 2;
  FIFO_DEPTH  : 3;      -- bridge chip buffers and clock-crossing FIFOs
  POSE_SLOTS  : 2;      -- pose queue
  LANES       : 2;
  LIST_DEPTH  : 7;      -- unanswered requests, bridge and host
  LOSSES      : 2;
  CORE_RESETS : 2;

type
  seq_t    : 0..POSES-1;
  map_t    : 1..MAPS;
  step_t   : 0..STEPS;

  opcode_t : enum { POSE, REG_WRITE, LOAD_BEGIN, MAP_BRICK, MAP_COMMIT, SYNC };
  status_t : enum { OK, IN_RESET, BAD_COUNT, NOT_LOADING };
  part_t   : enum { WHOLE, HEAD, TAIL, SYNC_RUN };

  -- LINK_MARGIN0 values. WIDE stands for the reset value 0xC00.
  margin_t : enum { ZERO, WIDE };

  -- A request packet, or one part of it on the wire. The sync run stands
  -- for the 96 words of 0xFFFFFFFF.
  request_t : record
    part   : part_t;
    opcode : opcode_t;
    map    : map_t;
    seq    : seq_t;
    margin : margin_t;
  end;

  response_t : record
    opcode : opcode_t;
    status : status_t;
    seq    : seq_t;
    map    : map_t;
    hit    : boolean;
    graze  : boolean;
    error_flag : boolean;
    reason : enum { NONE, INVALID, MISMATCH };
  end;

  entry_t : record
    opcode   : opcode_t;
    seq      : seq_t;
    map      : map_t;
    in_reset : boolean;
  end;

  pose_t : record
    barrier : boolean;
    map     : map_t;
    seq     : seq_t;
    margin  : margin_t;
  end;

  flight_t : record
    done   : boolean;
    margin : margin_t;
    result : response_t;
  end;

var
  -- host
  host          : enum { LINKED, DOWN, SYNCING };
  step          : step_t;
  reload        : 0..3;         -- load steps still to send before step
  reload_map    : map_t;
  half_sent     : boolean;
  outstanding   : array [0..LIST_DEPTH-1] of entry_t;
  out_count     : 0..LIST_DEPTH;
  received      : array [seq_t] of boolean;
  known_map     : 0..MAPS;      -- 0 when the host cannot tell
  replay        : boolean;
  restore       : boolean;      -- margin write-back still to send

  -- bridge chip
  chip_rx       : array [0..FIFO_DEPTH-1] of request_t;
  rx_count      : 0..FIFO_DEPTH;
  chip_tx       : array [0..FIFO_DEPTH-1] of response_t;
  tx_count      : 0..FIFO_DEPTH;
  chip_reset    : boolean;      -- seen by the host as a disconnect

  -- host domain
  link          : enum { UP, LOST, HUNT, RUN_SEEN };
  mid_packet    : boolean;
  list          : array [0..LIST_DEPTH-1] of entry_t;
  list_count    : 0..LIST_DEPTH;
  to_core       : array [0..FIFO_DEPTH-1] of request_t;
  to_core_count : 0..FIFO_DEPTH;

  -- core
  in_reset      : boolean;
  draining      : boolean;
  reader_held   : boolean;
  queue         : array [0..POSE_SLOTS-1] of pose_t;
  queued        : 0..POSE_SLOTS;
  flight        : array [0..LANES-1] of flight_t;
  flying        : 0..LANES;
  results       : array [0..FIFO_DEPTH-1] of response_t;
  result_count  : 0..FIFO_DEPTH;
  replies       : array [0..FIFO_DEPTH-1] of response_t;
  reply_count   : 0..FIFO_DEPTH;
  map_number    : 0..MAPS;
  map_valid     : boolean;
  loading       : boolean;
  bricks        : 0..1;
  contents      : map_t;        -- map whose bricks are in the banks
  margin        : margin_t;

  losses        : 0..LOSSES;
  core_resets   : 0..CORE_RESETS;

-- ============================================================================
-- Host program
-- ============================================================================

-- Map 1 is loaded before the program starts. A pose has two boxes. The
-- first hits in map 1 and is clear in map 2, so a pose checked against the
-- wrong map gives a wrong hit bit. The second grazes an occupied voxel in
-- both maps and hits only with the wide margin.

function program_opcode(s : step_t) : opcode_t;
begin
  switch s
    case 0: return POSE;
    case 1: return REG_WRITE;
    case 2: return LOAD_BEGIN;
    case 3: return MAP_BRICK;
    case 4: return MAP_COMMIT;
  else
    return POSE;
  end;
end;

function program_map(s : step_t) : map_t;
begin
  return (s <= 1 ? 1 : 2);
end;

function program_seq(s : step_t) : seq_t;
begin
  return (s = 5 ? 1 : 0);
end;

function pose_step(q : seq_t) : step_t;
begin
  return (q = 0 ? 0 : 5);
end;

-- Margin in force before step s of the program, starting from the reset value
function program_margin(s : step_t) : margin_t;
begin
  return (s <= 1 ? WIDE : ZERO);
end;

function expected_hit(m : map_t) : boolean;
begin
  return m = 1;
end;

function two_part(o : opcode_t) : boolean;
begin
  return o = POSE | o = MAP_BRICK;
end;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure shift_entries(var a : array [0..LIST_DEPTH-1] of entry_t; var n : 0..LIST_DEPTH);
begin
  for k := 0 to LIST_DEPTH - 2 do
    a[k] := a[k + 1];
  end;
  undefine a[LIST_DEPTH - 1];
  n := n - 1;
end;

procedure shift_requests(var a : array [0..FIFO_DEPTH-1] of request_t; var n : 0..FIFO_DEPTH);
begin
  for k := 0 to FIFO_DEPTH - 2 do
    a[k] := a[k + 1];
  end;
  undefine a[FIFO_DEPTH - 1];
  n := n - 1;
end;

procedure shift_responses(var a : array [0..FIFO_DEPTH-1] of response_t; var n : 0..FIFO_DEPTH);
begin
  for k := 0 to FIFO_DEPTH - 2 do
    a[k] := a[k + 1];
  end;
  undefine a[FIFO_DEPTH - 1];
  n := n - 1;
end;

procedure push_reply(o : opcode_t; s : status_t);
var r : response_t;
begin
  undefine r;
  r.opcode := o;
  r.status := s;
  replies[reply_count] := r;
  reply_count := reply_count + 1;
end;

-- A commit answered after a later load-begin was sent says nothing about
-- the map now in force.
function load_outstanding() : boolean;
begin
  for k := 1 to LIST_DEPTH - 1 do
    if k < out_count & outstanding[k].opcode = LOAD_BEGIN then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Resets and recovery
-- ============================================================================

procedure clear_core_queues();
begin
  undefine to_core;
  to_core_count := 0;
  undefine queue;
  queued := 0;
  undefine results;
  result_count := 0;
  undefine replies;
  reply_count := 0;
  reader_held := false;
end;

-- Poses already in a lane run to the end, and draining drops their results.
-- The loader abandons an open load, so the map stays not valid until the
-- host loads it again.
procedure lose_link();
begin
  link := LOST;
  mid_packet := false;
  undefine list;
  list_count := 0;
  clear_core_queues();
  draining := flying > 0;
  loading := false;
  undefine chip_rx;
  rx_count := 0;
  undefine chip_tx;
  tx_count := 0;
  chip_reset := true;
  losses := losses - 1;
end;

-- Resend from the first pose without a result of its own, reloading the map
-- that it was sent for unless that map is known to be current. The margin in
-- force at the resend point is written back first on every resend. The core
-- keeps the margin written last across a link loss, and a write that follows
-- a pose answered IN_RESET can still take effect after the core reset.
procedure start_replay();
var first : step_t;
begin
  first := step;
  for q : seq_t do
    if !received[q] & pose_step(q) < first then
      first := pose_step(q);
    end;
  end;
  if first = 3 | first = 4 then
    first := 2;
  end;
  step := first;
  if step < STEPS & program_opcode(step) != LOAD_BEGIN & known_map != program_map(step) then
    reload := 3;
    reload_map := program_map(step);
  end;
  restore := step < STEPS;
  replay := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  host := LINKED;
  step := 0;
  reload := 0;
  undefine reload_map;
  half_sent := false;
  undefine outstanding;
  out_count := 0;
  for q : seq_t do received[q] := false; end;
  known_map := 1;
  replay := false;
  restore := false;

  undefine chip_rx;
  rx_count := 0;
  undefine chip_tx;
  tx_count := 0;
  chip_reset := false;

  link := UP;
  mid_packet := false;
  undefine list;
  list_count := 0;

  in_reset := false;
  draining := false;
  undefine flight;
  flying := 0;
  clear_core_queues();
  map_number := 1;
  map_valid := true;
  loading := false;
  bricks := 0;
  contents := 1;
  margin := WIDE;

  losses := LOSSES;
  core_resets := CORE_RESETS;
end;

-- ============================================================================
-- Host
-- ============================================================================

rule "host sends"
  host = LINKED & (half_sent | (!replay & (restore | reload > 0 | step < STEPS)))
  & rx_count < FIFO_DEPTH & out_count < LIST_DEPTH
==>
var r : request_t;
var e : entry_t;
begin
  undefine r;
  if restore then
    r.opcode := REG_WRITE;
    r.margin := program_margin(step);
  elsif reload > 0 then
    r.opcode := (reload = 3 ? LOAD_BEGIN : (reload = 2 ? MAP_BRICK : MAP_COMMIT));
    r.map := reload_map;
  else
    r.opcode := program_opcode(step);
    if r.opcode != REG_WRITE then
      r.map := program_map(step);
    end;
    if r.opcode = POSE then
      r.seq := program_seq(step);
    elsif r.opcode = REG_WRITE then
      r.margin := program_margin(step + 1);
    end;
  end;

  if half_sent then
    r.part := TAIL;
    half_sent := false;
  elsif two_part(r.opcode) then
    r.part := HEAD;
    half_sent := true;
  else
    r.part := WHOLE;
  end;

  if r.part != TAIL then
    undefine e;
    e.opcode := r.opcode;
    if !isundefined(r.map) then e.map := r.map; end;
    if r.opcode = POSE then e.seq := r.seq; end;
    e.in_reset := false;
    outstanding[out_count] := e;
    out_count := out_count + 1;
    if r.opcode = LOAD_BEGIN then
      known_map := 0;
    end;
  end;

  if !half_sent then
    if restore then
      restore := false;
    elsif reload > 0 then
      reload := reload - 1;
    else
      step := step + 1;
    end;
  end;

  chip_rx[rx_count] := r;
  rx_count := rx_count + 1;
end;

rule "host receives"
  tx_count > 0 & host != DOWN
==>
begin
  alias r : chip_tx[0] do
    assert out_count > 0 "response with no request outstanding";
    assert r.opcode = outstanding[0].opcode "response out of request order";

    if host = SYNCING then
      assert r.opcode = SYNC "stale response after reconnect";
      host := LINKED;
      start_replay();
    elsif r.status = IN_RESET then
      known_map := 0;
      replay := true;
    elsif r.opcode = POSE then
      assert r.seq = outstanding[0].seq "result for another pose";
      assert r.map = outstanding[0].map "result for another map";
      assert r.error_flag | r.hit = expected_hit(r.map) "result from the wrong map";
      assert r.error_flag | r.graze | program_margin(pose_step(r.seq)) = ZERO
        "result checked with less margin than the host set";
      cover "result checked with more margin than the host set"
        !r.error_flag & r.graze & program_margin(pose_step(r.seq)) = ZERO;
      if r.reason != NONE then
        known_map := 0;
        replay := true;
      else
        received[r.seq] := true;
      end;
    elsif r.opcode = MAP_COMMIT then
      if r.status = OK & !load_outstanding() then
        known_map := outstanding[0].map;
      else
        replay := true;
      end;
    elsif r.status != OK then
      replay := true;
    end;
  end;

  shift_entries(outstanding, out_count);
  shift_responses(chip_tx, tx_count);
end;

rule "host resends"
  host = LINKED & replay & out_count = 0
==>
begin
  start_replay();
end;

rule "host sees disconnect"
  chip_reset & host != DOWN
==>
begin
  host := DOWN;
  chip_reset := false;
  half_sent := false;
  undefine outstanding;
  out_count := 0;
  known_map := 0;
  replay := false;
  restore := false;
end;

-- The host may start this before the bridge has come back up, so the sync
-- run waits in the bridge chip.
rule "host reconnects"
  host = DOWN & !chip_reset & rx_count = 0
==>
var e : entry_t;
begin
  chip_rx[0].part := SYNC_RUN;
  chip_rx[1].part := WHOLE;
  chip_rx[1].opcode := SYNC;
  rx_count := 2;
  undefine e;
  e.opcode := SYNC;
  e.in_reset := false;
  outstanding[0] := e;
  out_count := 1;
  host := SYNCING;
end;

-- ============================================================================
-- Host domain
-- ============================================================================

rule "bridge parses"
  link = UP & rx_count > 0
  & (chip_rx[0].part = HEAD
     | (list_count < LIST_DEPTH & (in_reset | to_core_count < FIFO_DEPTH)))
==>
var e : entry_t;
begin
  alias r : chip_rx[0] do
    assert r.part != SYNC_RUN & r.opcode != SYNC "sync while the link is up";
    if r.part = HEAD then
      assert !mid_packet "header inside a packet";
      mid_packet := true;
    else
      assert (r.part = TAIL) = mid_packet "packet framing lost";
      mid_packet := false;

      undefine e;
      e.opcode := r.opcode;
      if !isundefined(r.map) then e.map := r.map; end;
      if r.opcode = POSE then e.seq := r.seq; end;
      e.in_reset := in_reset;
      list[list_count] := e;
      list_count := list_count + 1;

      if !in_reset then
        to_core[to_core_count] := r;
        to_core_count := to_core_count + 1;
      end;
    end;
  end;
  shift_requests(chip_rx, rx_count);
end;

rule "bridge hunts for sync"
  (link = HUNT | link = RUN_SEEN) & rx_count > 0
==>
var e : entry_t;
begin
  alias r : chip_rx[0] do
    if r.part = SYNC_RUN then
      link := RUN_SEEN;
    elsif link = RUN_SEEN & r.part = WHOLE & r.opcode = SYNC then
      undefine e;
      e.opcode := SYNC;
      e.in_reset := false;
      list[0] := e;
      list_count := 1;
      link := UP;
    else
      link := HUNT;
    end;
  end;
  shift_requests(chip_rx, rx_count);
end;

rule "bridge responds"
  link = UP & list_count > 0 & tx_count < FIFO_DEPTH
  & (list[0].in_reset | list[0].opcode = SYNC
     | (list[0].opcode = POSE & result_count > 0)
     | (list[0].opcode != POSE & reply_count > 0))
==>
var r : response_t;
begin
  if list[0].in_reset | list[0].opcode = SYNC then
    undefine r;
    r.opcode := list[0].opcode;
    r.status := (list[0].in_reset ? IN_RESET : OK);
  elsif list[0].opcode = POSE then
    r := results[0];
    shift_responses(results, result_count);
  else
    r := replies[0];
    assert r.opcode = list[0].opcode "core reply out of order";
    shift_responses(replies, reply_count);
  end;
  chip_tx[tx_count] := r;
  tx_count := tx_count + 1;
  shift_entries(list, list_count);
end;

-- ============================================================================
-- Link loss and core reset
-- ============================================================================

rule "host clock stops"
  losses > 0 & link = UP
==>
begin
  lose_link();
end;

rule "packet timeout"
  losses > 0 & link = UP & mid_packet & rx_count = 0
==>
begin
  lose_link();
end;

rule "drain timeout"
  losses > 0 & link = UP & tx_count = FIFO_DEPTH & list_count > 0
==>
begin
  lose_link();
end;

rule "link comes up"
  link = LOST & !draining
==>
begin
  link := HUNT;
end;

-- Every request that the bridge has not answered yet gets IN_RESET, and so
-- does every request parsed while the core is held in reset.
rule "core reset"
  core_resets > 0 & !in_reset
==>
begin
  in_reset := true;
  for k := 0 to LIST_DEPTH - 1 do
    if k < list_count then
      list[k].in_reset := true;
    end;
  end;
  clear_core_queues();
  undefine flight;
  flying := 0;
  draining := false;
  map_number := 0;
  map_valid := false;
  loading := false;
  bricks := 0;
  margin := WIDE;
  core_resets := core_resets - 1;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
end;

-- ============================================================================
-- Core
-- ============================================================================

rule "core reads request"
  !in_reset & !reader_held & to_core_count > 0
  & queued < POSE_SLOTS & reply_count < FIFO_DEPTH
==>
begin
  alias r : to_core[0] do
    switch r.opcode
      case POSE, LOAD_BEGIN:
        queue[queued].barrier := r.opcode = LOAD_BEGIN;
        queue[queued].map := r.map;
        if r.opcode = POSE then
          queue[queued].seq := r.seq;
          queue[queued].margin := margin;
        else
          reader_held := true;
        end;
        queued := queued + 1;
      case MAP_BRICK:
        if loading then
          bricks := 1;
          contents := r.map;
          push_reply(MAP_BRICK, OK);
        else
          push_reply(MAP_BRICK, NOT_LOADING);
        end;
      case MAP_COMMIT:
        if !loading then
          push_reply(MAP_COMMIT, NOT_LOADING);
        elsif bricks = 1 then
          map_valid := true;
          loading := false;
          push_reply(MAP_COMMIT, OK);
        else
          loading := false;
          push_reply(MAP_COMMIT, BAD_COUNT);
        end;
      case REG_WRITE:
        margin := r.margin;
        push_reply(REG_WRITE, OK);
    end;
  end;
  shift_requests(to_core, to_core_count);
end;

-- The map number and valid flag are tested at dispatch, and the banks are
-- read while the pose is in its lane.
rule "core dispatches pose"
  !in_reset & queued > 0 & !queue[0].barrier & flying < LANES
==>
var r : response_t;
begin
  undefine r;
  r.opcode := POSE;
  r.status := OK;
  r.seq := queue[0].seq;
  r.map := queue[0].map;
  if !map_valid then
    r.hit := true;
    r.graze := true;
    r.error_flag := true;
    r.reason := INVALID;
  elsif map_number != queue[0].map then
    r.hit := true;
    r.graze := true;
    r.error_flag := true;
    r.reason := MISMATCH;
  else
    r.error_flag := false;
    r.reason := NONE;
  end;
  flight[flying].done := false;
  flight[flying].margin := queue[0].margin;
  flight[flying].result := r;
  flying := flying + 1;

  for k := 0 to POSE_SLOTS - 2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[POSE_SLOTS - 1];
  queued := queued - 1;
end;

-- The barrier takes the new number and frame only when every lane is idle.
rule "core takes load barrier"
  !in_reset & queued > 0 & queue[0].barrier & flying = 0 & reply_count < FIFO_DEPTH
==>
begin
  map_number := queue[0].map;
  map_valid := false;
  loading := true;
  bricks := 0;
  push_reply(LOAD_BEGIN, OK);
  reader_held := false;

  for k := 0 to POSE_SLOTS - 2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[POSE_SLOTS - 1];
  queued := queued - 1;
end;

ruleset lane : 0..LANES-1 do
rule "lane finishes"
  lane < flying & !flight[lane].done
==>
begin
  flight[lane].done := true;
  if flight[lane].result.reason = NONE then
    flight[lane].result.hit := expected_hit(contents);
    flight[lane].result.graze := flight[lane].margin = WIDE;
  end;
  undefine flight[lane].margin;
end;
end;

rule "core returns result"
  flying > 0 & flight[0].done & (draining | result_count < FIFO_DEPTH)
==>
begin
  if !draining then
    results[result_count] := flight[0].result;
    result_count := result_count + 1;
  end;
  for k := 0 to LANES - 2 do
    flight[k] := flight[k + 1];
  end;
  undefine flight[LANES - 1];
  flying := flying - 1;
  draining := draining & flying > 0;
end;

-- ============================================================================
-- End
-- ============================================================================

rule "finished"
  host = LINKED & step = STEPS & !restore & reload = 0 & !replay & out_count = 0 & tx_count = 0
  & forall q : seq_t do received[q] end
==>
begin
end;

invariant "an open load has no valid map"
  loading -> !map_valid;

invariant "every pose answered when the host is done"
  (host = LINKED & step = STEPS & !restore & reload = 0 & !replay & out_count = 0)
  -> forall q : seq_t do received[q] end;
