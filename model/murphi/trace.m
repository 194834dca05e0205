-- ----------------------------------------------------------------------------
-- trace.m: trace capture, status snapshots and readback
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  NUMBERS        : 16;     -- capture numbers, as in the marker
  ADDRESSES      : 3;      -- buffer, wrapping
  CAPTURE_DEPTH  : 1;
  RECORD_DEPTH   : 1;
  RECORDS        : 4;      -- most records formed by one capture
  POST_COUNT     : 1;
  COUNT          : 2;      -- records per TRACE_READ
  REQUEST_DEPTH  : 2;      -- bridge to dispatcher
  JOB_DEPTH      : 2;      -- responses queued for the writer
  OUTSTANDING    : 3;      -- requests the host has not had answered
  ARMS           : 2;
  STOPS          : 1;
  READS          : 2;
  LOSSES         : 1;
  CORE_RESETS    : 1;
  SDRAM_RESETS   : 1;

type
  number_t  : 0..NUMBERS-1;
  address_t : 0..ADDRESSES-1;
  index_t   : 0..RECORDS-1;
  formed_t  : 0..RECORDS;
  word_t    : 0..COUNT;

  -- A record stands for the arm that formed it and its place in that
  -- capture. Arms are counted apart from the capture number, which a core
  -- reset sets back. A cell that is not known holds whatever the SDRAM held.
  value_t : record
    capture : 0..ARMS;
    index   : index_t;
  end;

  cell_t : record
    known : boolean;
    value : value_t;
  end;

  entry_t : record
    is_record : boolean;
    value     : value_t;
    trigger   : boolean;
    start     : boolean;
    finish    : boolean;
    number    : number_t;
  end;

  snapshot_t : record
    number : number_t;
    ended  : boolean;
  end;

  kind_t     : enum { READ, ARM, STOP };
  status_t   : enum { OK, IN_RESET, ABORTED };
  capture_t  : enum { IDLE, ARMED, TRIGGERED, STOPPED };
  progress_t : enum { NONE, BUSY, DRAIN };

  request_t : record
    kind  : kind_t;
    first : address_t;
  end;

  job_t : record
    kind        : kind_t;
    status      : status_t;
    header_sent : boolean;
    sent        : word_t;
    cut         : boolean;
    expected    : array [0..COUNT-1] of cell_t;
    -- conditions when the dispatcher took the read
    was_up      : boolean;
    was_active  : boolean;
  end;

var
  -- host and bridge
  link_up           : boolean;
  requests          : array [0..REQUEST_DEPTH-1] of request_t;
  request_count     : 0..REQUEST_DEPTH;
  outstanding       : array [0..OUTSTANDING-1] of kind_t;
  out_count         : 0..OUTSTANDING;
  rx_open           : boolean;             -- header received, words still due
  rx_status         : status_t;
  rx_left           : word_t;
  rx_filler         : boolean;             -- a filler word has been received
  arms_left         : 0..ARMS;
  stops_left        : 0..STOPS;
  reads_left        : 0..READS;
  losses_left       : 0..LOSSES;

  -- core capture
  core_in_reset     : boolean;
  seen_down         : boolean;             -- the core has seen trace_up low
  capture           : capture_t;
  number            : number_t;
  generation        : 0..ARMS;             -- ghost, arms so far
  formed            : formed_t;
  dropped           : formed_t;
  post_left         : 0..POST_COUNT;
  closing           : boolean;             -- last record formed
  end_pending       : boolean;             -- end marker not yet loaded
  start_pending     : boolean;             -- start marker behind a waiting one
  marker_waiting    : boolean;             -- entry register holds a marker
  marker            : entry_t;
  trigger_moved     : boolean;             -- trigger flag waits for the next entry
  trigger_index     : formed_t;            -- ghost, undefined until the trigger

  -- core readback
  jobs              : array [0..JOB_DEPTH-1] of job_t;
  job_count         : 0..JOB_DEPTH;
  read_state        : progress_t;
  read_left         : word_t;              -- records still due from the SDRAM side
  command_valid     : boolean;
  command_first     : address_t;

  -- crossings
  capture_fifo      : array [0..CAPTURE_DEPTH-1] of entry_t;
  capture_count     : 0..CAPTURE_DEPTH;
  record_fifo       : array [0..RECORD_DEPTH-1] of cell_t;
  record_count      : 0..RECORD_DEPTH;
  snapshot_pending  : boolean;
  snapshot          : snapshot_t;

  -- SDRAM side
  trace_up          : boolean;
  sdram_open        : boolean;             -- a start marker has been handled
  sdram_number      : number_t;
  sdram_ended       : boolean;
  sdram_address     : address_t;
  sdram_triggered   : boolean;
  sdram_trigger     : address_t;
  sdram_written     : formed_t;            -- ghost, records of this capture written
  engine_busy       : boolean;
  engine_address    : address_t;
  engine_left       : word_t;
  buffer            : array [address_t] of cell_t;

  core_resets_left  : 0..CORE_RESETS;
  sdram_resets_left : 0..SDRAM_RESETS;

-- ============================================================================
-- Helpers
-- ============================================================================

function same_cell(a : cell_t; b : cell_t) : boolean;
begin
  if !a.known | !b.known then
    return true;
  end;
  return a.value.capture = b.value.capture & a.value.index = b.value.index;
end;

procedure pop_request();
begin
  for k := 0 to REQUEST_DEPTH - 1 do
    if k + 1 < REQUEST_DEPTH then
      requests[k] := requests[k + 1];
    end;
  end;
  undefine requests[REQUEST_DEPTH - 1];
  request_count := request_count - 1;
end;

procedure pop_job();
begin
  for k := 0 to JOB_DEPTH - 1 do
    if k + 1 < JOB_DEPTH then
      jobs[k] := jobs[k + 1];
    end;
  end;
  undefine jobs[JOB_DEPTH - 1];
  job_count := job_count - 1;
end;

procedure pop_outstanding();
begin
  for k := 0 to OUTSTANDING - 2 do
    if isundefined(outstanding[k + 1]) then
      undefine outstanding[k];
    else
      outstanding[k] := outstanding[k + 1];
    end;
  end;
  undefine outstanding[OUTSTANDING - 1];
  out_count := out_count - 1;
end;

procedure pop_capture();
begin
  for k := 0 to CAPTURE_DEPTH - 1 do
    if k + 1 < CAPTURE_DEPTH then
      capture_fifo[k] := capture_fifo[k + 1];
    end;
  end;
  undefine capture_fifo[CAPTURE_DEPTH - 1];
  capture_count := capture_count - 1;
end;

procedure pop_record();
begin
  for k := 0 to RECORD_DEPTH - 1 do
    if k + 1 < RECORD_DEPTH then
      record_fifo[k] := record_fifo[k + 1];
    end;
  end;
  undefine record_fifo[RECORD_DEPTH - 1];
  record_count := record_count - 1;
end;

procedure push_capture(e : entry_t);
begin
  capture_fifo[capture_count] := e;
  capture_count := capture_count + 1;
end;

procedure send_snapshot();
begin
  snapshot_pending := true;
  snapshot.number := sdram_number;
  snapshot.ended := sdram_ended;
end;

-- Capture state of the core after arming, stopping or a reset
procedure clear_capture();
begin
  formed := 0;
  dropped := 0;
  post_left := 0;
  closing := false;
  undefine trigger_index;
end;

-- Entry register and pending entries, cleared when trace_up is seen low
procedure clear_entries();
begin
  end_pending := false;
  start_pending := false;
  marker_waiting := false;
  undefine marker;
  trigger_moved := false;
end;

-- Ended resets clear. Were it set, a core at number 15 would arm number 0
-- after an SDRAM reset and stop at the first snapshot.
procedure forget_sdram_capture();
begin
  sdram_open := false;
  sdram_number := 0;
  sdram_ended := false;
  undefine sdram_address;
  sdram_triggered := false;
  undefine sdram_trigger;
  sdram_written := 0;
  engine_busy := false;
  undefine engine_address;
  engine_left := 0;
end;

procedure clear_crossings();
begin
  undefine capture_fifo;
  capture_count := 0;
  undefine record_fifo;
  record_count := 0;
  snapshot_pending := false;
  undefine snapshot;
  command_valid := false;
  undefine command_first;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- Every word reaches the host as the writer sends it.

procedure host_header(kind : kind_t; status : status_t);
begin
  assert out_count > 0 "response with no request outstanding";
  assert !rx_open "header inside a response";
  assert outstanding[0] = kind "response out of request order";
  if kind = READ then
    rx_open := true;
    rx_status := status;
    rx_left := COUNT;
    rx_filler := false;
  else
    pop_outstanding();
  end;
end;

procedure host_word(filler : boolean);
begin
  assert rx_open "word outside a response";
  if filler then
    rx_filler := true;
  else
    assert rx_status = OK "record in a response that is not OK";
    assert !rx_filler "record after a filler word";
  end;
  rx_left := rx_left - 1;
  if rx_left = 0 then
    rx_open := false;
    undefine rx_status;
    undefine rx_left;
    rx_filler := false;
    pop_outstanding();
  end;
end;

procedure clear_host();
begin
  undefine requests;
  request_count := 0;
  undefine outstanding;
  out_count := 0;
  rx_open := false;
  undefine rx_status;
  undefine rx_left;
  rx_filler := false;
end;

procedure host_send(r : request_t);
begin
  requests[request_count] := r;
  request_count := request_count + 1;
  outstanding[out_count] := r.kind;
  out_count := out_count + 1;
end;

-- A read starts at address 0 or crosses the end of the buffer.
ruleset last : boolean do
  rule "host sends TRACE_READ"
    link_up & !core_in_reset & reads_left > 0
    & request_count < REQUEST_DEPTH & out_count < OUTSTANDING
  ==>
  var r : request_t;
  begin
    r.kind := READ;
    r.first := (last ? ADDRESSES - 1 : 0);
    host_send(r);
    reads_left := reads_left - 1;
  end;
end;

ruleset stop : boolean do
  rule "host sends a TRACE_CONTROL write"
    link_up & !core_in_reset & (stop ? stops_left > 0 : arms_left > 0)
    & request_count < REQUEST_DEPTH & out_count < OUTSTANDING
  ==>
  var r : request_t;
  begin
    r.kind := (stop ? STOP : ARM);
    undefine r.first;
    host_send(r);
    if stop then
      stops_left := stops_left - 1;
    else
      arms_left := arms_left - 1;
    end;
  end;
end;

-- ============================================================================
-- Core capture
-- ============================================================================

-- A marker that finds the capture FIFO full waits in the entry register
procedure load_marker(start : boolean; finish : boolean; trigger : boolean);
var e : entry_t;
begin
  e.is_record := false;
  undefine e.value;
  e.trigger := trigger;
  e.start := start;
  e.finish := finish;
  e.number := number;
  if trace_up & capture_count < CAPTURE_DEPTH then
    push_capture(e);
  else
    marker_waiting := true;
    marker := e;
  end;
end;

-- A waiting marker is always sent, so the new start marker follows it. The
-- end marker and trigger flag of the old capture are discarded.
procedure arm();
begin
  clear_capture();
  number := (number + 1) % NUMBERS;
  generation := generation + 1;
  capture := ARMED;
  end_pending := false;
  trigger_moved := false;
  if marker_waiting then
    start_pending := true;
  else
    load_marker(true, false, false);
  end;
end;

procedure issue_end();
begin
  closing := true;
  end_pending := true;
end;

procedure form(trigger : boolean);
var e : entry_t;
begin
  e.is_record := true;
  e.value.capture := generation;
  e.value.index := formed;
  e.trigger := trigger | trigger_moved;
  e.start := false;
  e.finish := false;
  undefine e.number;
  formed := formed + 1;

  -- offer
  if !marker_waiting & !start_pending & trace_up & capture_count < CAPTURE_DEPTH then
    push_capture(e);
    trigger_moved := false;
  else
    dropped := dropped + 1;
    trigger_moved := e.trigger;
  end;
end;

-- The model forms at most RECORDS records a capture and keeps room for the
-- trigger record and the post-trigger records, so every capture can end.
rule "core forms a record"
  !core_in_reset & capture = ARMED & !closing & formed < RECORDS - 1 - POST_COUNT
==>
begin
  form(false);
end;

rule "core forms the trigger record"
  !core_in_reset & capture = ARMED & !closing & formed < RECORDS - POST_COUNT
==>
begin
  trigger_index := formed;
  form(true);
  capture := TRIGGERED;
  post_left := POST_COUNT;
  if post_left = 0 then
    issue_end();
  end;
end;

rule "core forms a post-trigger record"
  !core_in_reset & capture = TRIGGERED & !closing & post_left > 0
==>
begin
  form(false);
  post_left := post_left - 1;
  if post_left = 0 then
    issue_end();
  end;
end;

-- A pending start marker is loaded in the cycle that frees the register
rule "core offers the waiting marker"
  !core_in_reset & marker_waiting & trace_up & capture_count < CAPTURE_DEPTH
==>
begin
  push_capture(marker);
  marker_waiting := false;
  undefine marker;
  if start_pending then
    start_pending := false;
    load_marker(true, false, false);
  end;
end;

-- An arm can still come first and discard the end marker
rule "core loads the end marker"
  !core_in_reset & end_pending & !marker_waiting & !start_pending
==>
begin
  end_pending := false;
  load_marker(false, true, trigger_moved);
  trigger_moved := false;
end;

rule "core takes a snapshot"
  !core_in_reset & snapshot_pending
==>
begin
  if (capture = ARMED | capture = TRIGGERED) & snapshot.number = number & snapshot.ended then
    assert closing & !end_pending & !marker_waiting "capture ended before its end marker was sent";

    -- every record formed is written or counted
    assert sdram_open & sdram_number = number & sdram_ended "snapshot ahead of the SDRAM side";
    assert sdram_written + dropped = formed "capture stopped with records unaccounted";
    assert !trigger_moved "trigger flag lost";
    assert sdram_triggered = !isundefined(trigger_index) "trigger address valid without a trigger";
    if sdram_triggered then
      if buffer[sdram_trigger].known & buffer[sdram_trigger].value.capture = generation then
        assert buffer[sdram_trigger].value.index >= trigger_index "trigger address before the trigger record";
      else
        assert sdram_trigger = sdram_address "trigger address on a record of another capture";
      end;
    end;

    capture := STOPPED;
    clear_capture();
  end;
  snapshot_pending := false;
  undefine snapshot;
end;

-- ============================================================================
-- Core dispatcher
-- ============================================================================

rule "dispatcher takes TRACE_READ"
  !core_in_reset & link_up & request_count > 0 & requests[0].kind = READ
  & job_count < JOB_DEPTH & read_state = NONE
==>
var j : job_t;
begin
  j.kind := READ;
  j.header_sent := false;
  j.sent := 0;
  j.cut := false;
  j.was_up := trace_up;
  j.was_active := capture = ARMED | capture = TRIGGERED;
  if !trace_up then
    j.status := IN_RESET;
  elsif j.was_active then
    j.status := ABORTED;
  else
    j.status := OK;
  end;

  if j.status = OK then
    for k := 0 to COUNT - 1 do
      j.expected[k] := buffer[(requests[0].first + k) % ADDRESSES];
    end;
    read_state := BUSY;
    read_left := COUNT;
    command_valid := true;
    command_first := requests[0].first;
  else
    undefine j.expected;
  end;

  jobs[job_count] := j;
  job_count := job_count + 1;
  pop_request();
end;

rule "dispatcher takes a TRACE_CONTROL write"
  !core_in_reset & link_up & request_count > 0 & requests[0].kind != READ
  & job_count < JOB_DEPTH
  & read_state = NONE
==>
var j : job_t;
begin
  if requests[0].kind = ARM then
    arm();
  elsif (capture = ARMED | capture = TRIGGERED) & !closing then
    issue_end();
  end;

  undefine j;
  j.kind := requests[0].kind;
  j.status := OK;
  j.header_sent := false;
  jobs[job_count] := j;
  job_count := job_count + 1;
  pop_request();
end;

-- ============================================================================
-- Core response writer
-- ============================================================================

rule "writer sends a header"
  !core_in_reset & link_up & job_count > 0 & !jobs[0].header_sent
==>
begin
  host_header(jobs[0].kind, jobs[0].status);
  if jobs[0].kind = READ then
    assert (jobs[0].status = IN_RESET) = !jobs[0].was_up "IN_RESET against the rule";
    assert jobs[0].status = ABORTED -> (jobs[0].was_active | jobs[0].cut) "ABORTED against the rule";
    assert jobs[0].status = OK -> !jobs[0].cut "OK header on a cut read";
    jobs[0].header_sent := true;
  else
    pop_job();
  end;
end;

rule "writer sends a filler word"
  !core_in_reset & link_up & job_count > 0 & jobs[0].header_sent
  & (jobs[0].status != OK | jobs[0].cut)
==>
begin
  host_word(true);
  jobs[0].sent := jobs[0].sent + 1;
  if jobs[0].sent = COUNT then
    pop_job();
  end;
end;

rule "writer passes a record"
  !core_in_reset & link_up & job_count > 0 & jobs[0].header_sent
  & jobs[0].status = OK & !jobs[0].cut & record_count > 0
==>
begin
  assert read_state = BUSY "record passed with no read in progress";
  assert same_cell(record_fifo[0], jobs[0].expected[jobs[0].sent]) "record differs from the buffer at its address";
  host_word(false);
  pop_record();
  read_left := read_left - 1;
  if read_left = 0 then
    read_state := NONE;
    undefine read_left;
  end;
  jobs[0].sent := jobs[0].sent + 1;
  if jobs[0].sent = COUNT then
    pop_job();
  end;
end;

rule "core drains a record of a lost read"
  !core_in_reset & read_state = DRAIN & record_count > 0
==>
begin
  pop_record();
  read_left := read_left - 1;
  if read_left = 0 then
    read_state := NONE;
    undefine read_left;
  end;
end;

-- ============================================================================
-- SDRAM side
-- ============================================================================

rule "SDRAM side handles a capture entry"
  trace_up & capture_count > 0
==>
var e : entry_t;
begin
  e := capture_fifo[0];
  pop_capture();

  if e.is_record then
    assert sdram_open "record with no capture started";
    assert !engine_busy & read_state = NONE "record written while a read holds the buffer";
    buffer[sdram_address].known := true;
    buffer[sdram_address].value := e.value;
    if e.trigger then
      sdram_triggered := true;
      sdram_trigger := sdram_address;
    end;
    sdram_address := (sdram_address + 1) % ADDRESSES;
    sdram_written := sdram_written + 1;
  else
    if e.start then
      sdram_open := true;
      sdram_number := e.number;
      sdram_ended := false;
      sdram_address := 0;
      sdram_triggered := false;
      undefine sdram_trigger;
      sdram_written := 0;
    else
      assert sdram_open & e.number = sdram_number "end marker for another capture";
      assert !sdram_ended "second end marker";
    end;
    if e.trigger then
      sdram_triggered := true;
      sdram_trigger := sdram_address;
    end;
    if e.finish then
      sdram_ended := true;
    end;
    send_snapshot();
  end;
end;

rule "SDRAM side takes a read command"
  trace_up & command_valid & !engine_busy
==>
begin
  engine_busy := true;
  engine_address := command_first;
  engine_left := COUNT;
  command_valid := false;
  undefine command_first;
end;

rule "SDRAM side reads a record"
  trace_up & engine_busy & record_count < RECORD_DEPTH
==>
begin
  assert read_state != NONE "record sent with no read in progress";
  record_fifo[record_count] := buffer[engine_address];
  record_count := record_count + 1;
  engine_address := (engine_address + 1) % ADDRESSES;
  engine_left := engine_left - 1;
  if engine_left = 0 then
    engine_busy := false;
    undefine engine_address;
  end;
end;

-- ============================================================================
-- Resets and link loss
-- ============================================================================

-- Every trace crossing is reset on both sides, and the SDRAM is not
-- refreshed during the reset, so the buffer is lost.
rule "SDRAM reset"
  trace_up & sdram_resets_left > 0
==>
begin
  sdram_resets_left := sdram_resets_left - 1;
  trace_up := false;
  seen_down := false;
  clear_crossings();
  forget_sdram_capture();
  for a : address_t do
    buffer[a].known := false;
    undefine buffer[a].value;
  end;
end;

-- trace_up stays low through SDRAM initialization, far longer than the
-- core takes to see it, so it rises only after the core has seen it low.
rule "SDRAM side comes up"
  !trace_up & seen_down
==>
begin
  trace_up := true;
  send_snapshot();
end;

rule "core sees trace_up low"
  !core_in_reset & !trace_up & !seen_down
==>
begin
  seen_down := true;
  clear_entries();
  if capture != IDLE then
    capture := IDLE;
    clear_capture();
  end;

  -- cut the read
  if read_state != NONE then
    for k := 0 to JOB_DEPTH - 1 do
      if k < job_count then
        if jobs[k].kind = READ & jobs[k].status = OK & !jobs[k].cut then
          jobs[k].cut := true;
          if !jobs[k].header_sent then
            jobs[k].status := ABORTED;
          end;
        end;
      end;
    end;
    read_state := NONE;
    undefine read_left;
  end;
end;

-- The bridge completes the open response and answers the rest IN_RESET.
-- That is taken as given, so the host's list is simply cleared. The SDRAM
-- side forgets in the same step, while its side of the crossings is held
-- in reset, because forgetting later loses a start marker sent at once.
rule "core reset"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;

  capture := IDLE;
  number := 0;
  clear_capture();
  clear_entries();
  undefine jobs;
  job_count := 0;
  read_state := NONE;
  undefine read_left;
  clear_host();

  clear_crossings();
  forget_sdram_capture();
  if trace_up then
    send_snapshot();
  end;
end;

rule "core leaves reset"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "link loss"
  link_up & losses_left > 0
==>
begin
  losses_left := losses_left - 1;
  link_up := false;
  clear_host();

  -- drop the open response and drain its records
  undefine jobs;
  job_count := 0;
  if read_state = BUSY then
    read_state := DRAIN;
  end;
end;

rule "link comes up"
  !link_up & read_state != DRAIN
==>
begin
  link_up := true;
end;

-- ============================================================================
-- End state
-- ============================================================================

rule "finished"
  link_up & !core_in_reset & trace_up & seen_down
  & request_count = 0 & out_count = 0 & job_count = 0 & read_state = NONE
  & !command_valid & !engine_busy & record_count = 0 & capture_count = 0
  & !marker_waiting & !start_pending & !end_pending & !snapshot_pending
  & (capture = IDLE | capture = STOPPED)
==>
begin
end;

invariant "read state matches the record count"
  read_state = NONE -> (record_count = 0 & !engine_busy & !command_valid);

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  link_up := true;
  clear_host();
  arms_left := ARMS;
  stops_left := STOPS;
  reads_left := READS;
  losses_left := LOSSES;

  core_in_reset := false;
  seen_down := true;
  capture := IDLE;
  number := 0;
  generation := 0;
  clear_capture();
  clear_entries();

  undefine jobs;
  job_count := 0;
  read_state := NONE;
  undefine read_left;

  clear_crossings();
  trace_up := true;
  forget_sdram_capture();
  for a : address_t do
    buffer[a].known := false;
    undefine buffer[a].value;
  end;

  core_resets_left := CORE_RESETS;
  sdram_resets_left := SDRAM_RESETS;
end;
