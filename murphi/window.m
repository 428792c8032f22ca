-- ===========================================================================
-- window.m - slice cost macro, forwarding window and miss sequence
-- ===========================================================================

const
  VICTIM_VISIBLE : true;
  FLOWS          : 3;
  DEPTH          : 2;
  UPDATES        : 4;
  EARLY_AGE      : 3;
  LATE_AGE       : 13;
  SETTLE_AGE     : 12;
  DESC_GAP       : 2;
  FEEDBACK_GAP   : 9;

type
  flow_t   : 0..FLOWS-1;
  choice_t : 0..FLOWS;
  count_t  : 0..UPDATES;
  age_t    : 0..LATE_AGE;
  slot_t   : 0..DEPTH-1;
  place_t  : 0..1;

  entry_t : record
    valid : boolean;
    tag   : flow_t;
    value : count_t;
  end;

  word_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  victim_t : record
    used  : boolean;
    tag   : flow_t;
    value : count_t;
  end;

  update_t : record
    valid : boolean;
    fill  : boolean;
    slot  : slot_t;
    old   : count_t;
  end;

  read_t : record
    valid : boolean;
    flow  : flow_t;
    hit   : boolean;
    slot  : slot_t;
    data  : count_t;
  end;

  sample_t : record
    flow : flow_t;
    age  : age_t;
  end;

var
  -- storage
  macro       : array [flow_t] of count_t;
  window      : array [slot_t] of entry_t;
  pointer     : slot_t;

  -- feedback input
  port        : word_t;
  input       : word_t;
  queue       : array [place_t] of word_t;
  fb_ready    : boolean;

  -- miss sequence
  phase_one   : boolean;
  phase_two   : boolean;
  phase_three : boolean;
  pending     : boolean;
  missed      : flow_t;
  fill_slot   : slot_t;
  victim      : victim_t;
  fetched     : count_t;
  update      : update_t;

  -- descriptor path
  desc_ready  : boolean;
  stage_w     : word_t;
  stage_r     : read_t;

  -- observers
  accepted    : count_t;
  log         : array [0..UPDATES-1] of sample_t;
  desc_closed : 0..DESC_GAP;
  fb_closed   : 0..FEEDBACK_GAP;


-- ---------------------------------------------------------------------------
-- Window lookups
-- ---------------------------------------------------------------------------

function in_slot(slot : slot_t; flow : flow_t) : boolean;
begin
  return window[slot].valid & window[slot].tag = flow;
end;

function in_window(flow : flow_t) : boolean;
begin
  return exists slot : slot_t do in_slot(slot, flow) endexists;
end;

function slot_of(flow : flow_t) : slot_t;
begin
  for slot : slot_t do
    if in_slot(slot, flow) then return slot; endif;
  endfor;
  error "flow not in window";
end;

function filling(slot : slot_t) : boolean;
begin
  if pending then return fill_slot = slot; endif;
  return false;
end;

function updating(flow : flow_t) : boolean;
begin
  if update.valid then return in_slot(update.slot, flow); endif;
  return false;
end;

function draining(flow : flow_t) : boolean;
begin
  if victim.used then
    return victim.tag = flow
         & (phase_two | phase_three | (phase_one & !VICTIM_VISIBLE));
  endif;
  return false;
end;


-- ---------------------------------------------------------------------------
-- Observers
-- ---------------------------------------------------------------------------

function updates_aged(flow : flow_t; age : age_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : 0..UPDATES-1 do
    if i < accepted then
      if log[i].flow = flow & log[i].age >= age then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function in_flight(flow : flow_t) : count_t;
var count : count_t;
begin
  count := 0;
  if port.valid & port.flow = flow then count := count + 1; endif;
  if input.valid & input.flow = flow then count := count + 1; endif;
  for place : place_t do
    if queue[place].valid & queue[place].flow = flow then count := count + 1; endif;
  endfor;
  if (phase_one | phase_two | phase_three) & missed = flow then
    count := count + 1;
  endif;
  if updating(flow) then count := count + 1; endif;
  return count;
end;

-- latest value of a flow, wherever it is held
function committed(flow : flow_t) : count_t;
begin
  if updating(flow) then return update.old; endif;
  if in_window(flow) then
    if filling(slot_of(flow)) then return macro[flow]; endif;
    return window[slot_of(flow)].value;
  endif;
  if draining(flow) then
    if phase_one then return window[fill_slot].value; endif;
    return victim.value;
  endif;
  return macro[flow];
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for flow : flow_t do macro[flow] := 0; endfor;
  for slot : slot_t do
    window[slot].valid := false;
    undefine window[slot].tag;
    undefine window[slot].value;
  endfor;
  pointer := 0;

  port.valid := false;
  undefine port.flow;
  input.valid := false;
  undefine input.flow;
  for place : place_t do
    queue[place].valid := false;
    undefine queue[place].flow;
  endfor;
  fb_ready := true;

  phase_one := false;
  phase_two := false;
  phase_three := false;
  pending := false;
  undefine missed;
  undefine fill_slot;
  victim.used := false;
  undefine victim.tag;
  undefine victim.value;
  undefine fetched;
  update.valid := false;
  update.fill := false;
  undefine update.slot;
  undefine update.old;

  desc_ready := true;
  stage_w.valid := false;
  undefine stage_w.flow;
  stage_r.valid := false;
  undefine stage_r.flow;
  undefine stage_r.hit;
  undefine stage_r.slot;
  undefine stage_r.data;

  accepted := 0;
  undefine log;
  desc_closed := 0;
  fb_closed := 0;
end;


-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- Choice FLOWS means no word at this edge.
ruleset descriptor : choice_t; feedback : choice_t do
  rule "edge"
    (descriptor = FLOWS | desc_ready)
    & (feedback = FLOWS | (fb_ready & accepted < UPDATES))
  ==>
  var head        : word_t;
      hit         : boolean;
      match       : slot_t;
      consume     : boolean;
      take_hit    : boolean;
      take_miss   : boolean;
      retag       : boolean;
      retag_flow  : flow_t;
      accesses    : 0..3;
      value       : count_t;
      next_update : update_t;
      next_r      : read_t;
      next_queue  : array [place_t] of word_t;
      captured    : victim_t;
      fb_open     : boolean;
      desc_open   : boolean;
  begin
    -- queue head lookup
    if queue[0].valid then head := queue[0]; else head := input; endif;
    hit := false;
    if head.valid then
      hit := in_window(head.flow);
      if hit then match := slot_of(head.flow); endif;
    endif;
    consume := head.valid & !phase_one & (hit ? !phase_three : !phase_two);
    if hit then
      if filling(match) then consume := false; endif;
    endif;
    take_hit := consume & hit;
    take_miss := consume & !hit;
    -- The broken variant retags at the edge that registers the miss, one
    -- edge before the last descriptor ahead of the gap has compared.
    retag := (VICTIM_VISIBLE ? phase_one : take_miss);
    fb_open := !(take_miss | phase_one | phase_two);
    desc_open := !(take_miss | phase_one);

    -- cost macro port
    accesses := 0;
    if stage_w.valid then accesses := accesses + 1; endif;
    if phase_two then accesses := accesses + 1; endif;
    if phase_three & victim.used then accesses := accesses + 1; endif;
    assert accesses <= 1 "two cost macro accesses in one cycle";

    -- stage F
    if stage_r.valid then
      if stage_r.hit then
        assert !isundefined(window[stage_r.slot].value)
          "descriptor reads an entry before its fill";
        value := window[stage_r.slot].value;
      else
        value := stage_r.data;
      endif;
      assert value >= updates_aged(stage_r.flow, LATE_AGE)
        "descriptor misses an update accepted 12 or more cycles earlier";
      assert value <= updates_aged(stage_r.flow, EARLY_AGE)
        "descriptor sees an update accepted fewer than 2 cycles earlier";
    endif;

    -- stage R
    -- The match has no pending term, as in the slice. W is empty in the two
    -- cycles after a retag, so a match on the new tag reads the filled entry.
    next_r.valid := stage_w.valid;
    if stage_w.valid then
      next_r.flow := stage_w.flow;
      next_r.hit := in_window(stage_w.flow);
      if next_r.hit then
        next_r.slot := slot_of(stage_w.flow);
      else
        next_r.data := macro[stage_w.flow];
      endif;
    endif;

    -- update stage
    assert !(phase_three & take_hit) "fill and hit in one update stage";
    next_update.valid := phase_three | take_hit;
    next_update.fill := phase_three;
    if phase_three then
      assert in_slot(fill_slot, missed) "fill takes the sample of another word";
      next_update.slot := fill_slot;
      next_update.old := fetched;
    elsif take_hit then
      next_update.slot := match;
      if update.valid & update.slot = match then
        next_update.old := update.old + 1;
      else
        next_update.old := window[match].value;
      endif;
    endif;

    -- victim read
    captured := victim;
    if phase_three then
      captured.used := false;
      undefine captured.tag;
      undefine captured.value;
    endif;
    if retag then
      captured.used := window[pointer].valid;
      if captured.used then captured.tag := window[pointer].tag; endif;
      retag_flow := (phase_one ? missed : head.flow);
    endif;
    if phase_one then
      if VICTIM_VISIBLE then
        if window[pointer].valid then captured.value := window[pointer].value; endif;
      elsif victim.used then
        captured.value := window[fill_slot].value;
      endif;
    endif;

    -- write-back
    if phase_three & victim.used then
      macro[victim.tag] := victim.value;
    endif;
    victim := captured;

    -- macro read for the fill
    if phase_two then
      fetched := macro[missed];
    else
      undefine fetched;
    endif;

    -- lane writes
    -- A fill clears only its own pending mark, so a retag at the same edge
    -- keeps the new one.
    if update.valid then
      window[update.slot].value := update.old + 1;
      if update.fill & filling(update.slot) then
        pending := false;
        undefine fill_slot;
      endif;
    endif;
    update := next_update;
    if !update.valid then
      undefine update.slot;
      undefine update.old;
    endif;

    -- retag
    if retag then
      window[pointer].valid := true;
      window[pointer].tag := retag_flow;
      fill_slot := pointer;
      pending := true;
      pointer := (pointer + 1) % DEPTH;
    endif;

    -- miss phases
    if take_miss then
      missed := head.flow;
    elsif !phase_one & !phase_two then
      undefine missed;
    endif;
    phase_three := phase_two;
    phase_two := phase_one;
    phase_one := take_miss;

    -- feedback queue
    next_queue := queue;
    if consume & queue[0].valid then
      next_queue[0] := queue[1];
      next_queue[1].valid := false;
      undefine next_queue[1].flow;
      if input.valid & queue[1].valid then
        next_queue[1] := input;
      elsif input.valid then
        next_queue[0] := input;
      endif;
    elsif !consume & input.valid then
      if !queue[0].valid then
        next_queue[0] := input;
      else
        assert !queue[1].valid "feedback queue overflow";
        next_queue[1] := input;
      endif;
    endif;
    queue := next_queue;

    -- ready registers
    fb_ready := fb_open & !queue[0].valid & !queue[1].valid;
    if fb_ready then
      fb_closed := 0;
    else
      assert fb_closed < FEEDBACK_GAP "fb_ready held low too long";
      fb_closed := fb_closed + 1;
    endif;

    desc_ready := desc_open;
    if desc_ready then
      desc_closed := 0;
    else
      assert desc_closed < DESC_GAP "desc_ready held low too long";
      desc_closed := desc_closed + 1;
    endif;

    -- update ages
    for i : 0..UPDATES-1 do
      if i < accepted then
        if log[i].age < LATE_AGE then log[i].age := log[i].age + 1; endif;
      endif;
    endfor;

    -- feedback transfer
    input := port;
    if feedback != FLOWS then
      port.valid := true;
      port.flow := feedback;
      log[accepted].flow := feedback;
      log[accepted].age := 0;
      accepted := accepted + 1;
    else
      port.valid := false;
      undefine port.flow;
    endif;

    -- descriptor transfer
    stage_r := next_r;
    if descriptor != FLOWS then
      stage_w.valid := true;
      stage_w.flow := descriptor;
    else
      stage_w.valid := false;
      undefine stage_w.flow;
    endif;
  end;
endruleset;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no update lost"
  forall flow : flow_t do
    committed(flow) + in_flight(flow) = updates_aged(flow, 0)
  endforall;

invariant "accepted updates settle within 12 cycles"
  forall flow : flow_t do
    updates_aged(flow, SETTLE_AGE) <= committed(flow)
  endforall;

invariant "window flows distinct"
  (window[0].valid & window[1].valid -> window[0].tag != window[1].tag)
  & (victim.used & (phase_two | phase_three) -> !in_window(victim.tag));
