-- ----------------------------------------------------------------------------
-- gather.m: gather pipeline, one rule per core cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

-- Lane 0 is modelled in full. Lane 1 stands for every other lane and
-- requests any set of banks in any cycle, which covers whatever a real lane
-- could request.

const
  LANES       : 2;
  BANKS       : 2;
  BOXES       : 3;      -- box slot 0 is used twice
  BOX_WORDS   : 3;      -- most words the walker finds for one box
  QUEUE_DEPTH : 3;
  ISSUE_RATE  : 2;      -- words a cycle from the span evaluator

type
  lane_t    : 0..LANES-1;
  bank_t    : 0..BANKS-1;
  box_t     : 0..BOXES-1;
  slot_t    : 0..1;
  count_t   : 0..BOX_WORDS;
  depth_t   : 0..QUEUE_DEPTH;

  -- Walker push per cycle: 0 none, 1 end-of-box marker, 2 + 2 * bank + hit
  -- a word for that bank.
  push_t    : 0..1 + 2 * BANKS;
  request_t : 0..(1 << BANKS) - 1;     -- bank set of lane 1

  item_t : record
    marker : boolean;
    bank   : bank_t;
    hit    : boolean;
    box    : box_t;
  end;

  window_t : record
    full : boolean;
    box  : box_t;
    hit  : boolean;
  end;

  accumulator_t : record
    busy     : boolean;
    box      : box_t;
    hit      : boolean;
    issued   : count_t;
    returned : count_t;
    marker   : boolean;
  end;

  lane_state_t : record
    queue       : array [0..QUEUE_DEPTH-1] of item_t;
    queued      : depth_t;
    window      : array [bank_t] of window_t;
    accumulator : array [slot_t] of accumulator_t;
    walk_box    : 0..BOXES;
    walk_words  : count_t;
  end;

  grant_t : record
    full : boolean;
    lane : lane_t;
    box  : box_t;
    hit  : boolean;
  end;

  bank_state_t : record
    grant    : grant_t;
    priority : lane_t;
  end;

var
  lane    : lane_state_t;
  bank    : array [bank_t] of bank_state_t;
  waited  : boolean;    -- lane 0 held work and moved nothing last cycle

  -- reference state, not hardware
  any_hit : array [box_t] of boolean;
  retired : array [box_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_of(b : box_t) : slot_t;
begin
  return b % 2;
end;

function window_holds(s : lane_state_t; slot : slot_t) : boolean;
begin
  for k : bank_t do
    if s.window[k].full & slot_of(s.window[k].box) = slot then
      return true;
    end;
  end;
  return false;
end;

function retirable(s : lane_state_t; slot : slot_t) : boolean;
begin
  return s.accumulator[slot].busy
       & s.accumulator[slot].marker
       & !window_holds(s, slot)
       & s.accumulator[slot].issued = s.accumulator[slot].returned;
end;

function requests(r : request_t; k : bank_t) : boolean;
begin
  return (r >> k) % 2 = 1;
end;

procedure clear_window(var w : window_t);
begin
  undefine w;
  w.full := false;
end;

procedure clear_accumulator(var a : accumulator_t);
begin
  undefine a;
  a.busy := false;
end;

procedure clear_grant(var g : grant_t);
begin
  undefine g;
  g.full := false;
end;

procedure pop_queue(var s : lane_state_t);
begin
  for k := 0 to QUEUE_DEPTH - 2 do
    s.queue[k] := s.queue[k + 1];
  end;
  undefine s.queue[QUEUE_DEPTH - 1];
  s.queued := s.queued - 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine lane;
  lane.queued := 0;
  for k : bank_t do
    clear_window(lane.window[k]);
    clear_grant(bank[k].grant);
    bank[k].priority := 0;
  end;
  for slot : slot_t do
    clear_accumulator(lane.accumulator[slot]);
  end;
  lane.walk_box := 0;
  lane.walk_words := 0;
  waited := false;
  for b : box_t do
    any_hit[b] := false;
    retired[b] := false;
  end;
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

ruleset push : push_t; other : request_t do
rule "cycle"
  var now      : lane_state_t;
  var next     : lane_state_t;
  var slot     : slot_t;
  var moved    : 0..ISSUE_RATE;
  var stalled  : boolean;
  var item     : item_t;
  var busy     : boolean;
  var progress : boolean;
begin
  busy := lane.queued > 0;
  for s : slot_t do
    busy := busy | (lane.accumulator[s].busy & lane.accumulator[s].marker);
  end;
  progress := false;

  -- Flush boxes that hit
  -- The accumulator is registered, so the flush acts in the cycle after the
  -- hit lands and the read path carries no flush logic.
  now := lane;
  for k : bank_t do
    if now.window[k].full & now.accumulator[slot_of(now.window[k].box)].hit then
      clear_window(now.window[k]);
    end;
  end;
  next := now;

  -- Retire
  for s : slot_t do
    if retirable(now, s) then
      assert !retired[now.accumulator[s].box] "box retired twice";
      assert now.accumulator[s].hit = any_hit[now.accumulator[s].box]
        "box result differs from the OR of its words";
      retired[now.accumulator[s].box] := true;
      clear_accumulator(next.accumulator[s]);
      progress := true;
    end;
  end;

  -- Read cycle
  for k : bank_t do
    if bank[k].grant.full & bank[k].grant.lane = 0 then
      alias g : bank[k].grant do
        slot := slot_of(g.box);
        alias a : next.accumulator[slot] do
          assert a.busy "result for an empty box slot";
          if !now.accumulator[slot].hit then
            assert a.box = g.box "result reached another box in its slot";
            a.hit := a.hit | g.hit;
          end;
          a.returned := a.returned + 1;
        end;
      end;
      progress := true;
    end;
    clear_grant(bank[k].grant);
  end;

  -- Grant cycle
  for k : bank_t do
    if now.window[k].full & (bank[k].priority = 0 | !requests(other, k)) then
      bank[k].grant.full := true;
      bank[k].grant.lane := 0;
      bank[k].grant.box  := now.window[k].box;
      bank[k].grant.hit  := now.window[k].hit;
      bank[k].priority   := 1;
      slot := slot_of(now.window[k].box);
      assert next.accumulator[slot].busy & next.accumulator[slot].box = now.window[k].box
        "word issued after its box retired";
      next.accumulator[slot].issued := next.accumulator[slot].issued + 1;
      clear_window(next.window[k]);
      progress := true;
    elsif requests(other, k) then
      bank[k].grant.full := true;
      bank[k].grant.lane := 1;
      bank[k].priority   := 0;
    end;
  end;

  -- Span evaluator
  -- A window slot freed by a grant is refilled in the next cycle at the
  -- earliest, because the evaluator sees the window as it was at the edge.
  moved := 0;
  stalled := false;
  while moved < ISSUE_RATE & !stalled & next.queued > 0 do
    item := next.queue[0];
    slot := slot_of(item.box);
    alias a : next.accumulator[slot] do
      if now.accumulator[slot].busy & now.accumulator[slot].box != item.box then
        stalled := true;
      elsif a.busy & a.hit then
        if item.marker then
          a.marker := true;
        end;
        pop_queue(next);
        moved := moved + 1;
      elsif !item.marker & (now.window[item.bank].full | next.window[item.bank].full) then
        stalled := true;
      else
        if !a.busy then
          a.busy     := true;
          a.box      := item.box;
          a.hit      := false;
          a.issued   := 0;
          a.returned := 0;
          a.marker   := false;
        end;
        if item.marker then
          a.marker := true;
        else
          next.window[item.bank].full := true;
          next.window[item.bank].box  := item.box;
          next.window[item.bank].hit  := item.hit;
        end;
        pop_queue(next);
        moved := moved + 1;
      end;
    end;
  end;
  progress := progress | moved > 0;
  -- Lane 1 can win a bank once, and rotating priority then hands it to lane 0.
  assert !busy | progress | !waited "lane stalled two cycles with work queued";
  waited := busy & !progress;

  -- Walker
  -- A box that has already hit is abandoned, so only its marker follows.
  if push != 0 & next.walk_box < BOXES & next.queued < QUEUE_DEPTH then
    slot := slot_of(next.walk_box);
    if push = 1
       | (next.walk_words < BOX_WORDS
          & !(next.accumulator[slot].busy & next.accumulator[slot].box = next.walk_box
              & next.accumulator[slot].hit)) then
      item.box := next.walk_box;
      if push = 1 then
        item.marker := true;
        undefine item.bank;
        undefine item.hit;
        next.walk_box := next.walk_box + 1;
        next.walk_words := 0;
      else
        item.marker := false;
        item.bank := (push - 2) / 2;
        item.hit := (push - 2) % 2 = 1;
        next.walk_words := next.walk_words + 1;
        any_hit[item.box] := any_hit[item.box] | item.hit;
      end;
      next.queue[next.queued] := item;
      next.queued := next.queued + 1;
    end;
  end;

  lane := next;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every box retires once the walker is done"
  (lane.walk_box = BOXES & lane.queued = 0
   & forall s : slot_t do !lane.accumulator[s].busy end)
  ->
  forall b : box_t do retired[b] end;
