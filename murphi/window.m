-- ===========================================================================
-- window.m - slice cost macro and forwarding window
-- ===========================================================================

const
  VICTIM_VISIBLE : true;
  FLOWS          : 3;
  DEPTH          : 2;
  UPDATES        : 4;
  EARLY_AGE      : 3;
  LATE_AGE       : 13;
  SETTLE_AGE     : 12;

type
  flow_t   : 0..FLOWS-1;
  choice_t : 0..FLOWS;
  count_t  : 0..UPDATES;
  age_t    : 0..LATE_AGE;
  slot_t   : 0..DEPTH-1;
  step_t   : 0..3;
  source_t : enum { FROM_MACRO, FROM_SLOT, FROM_VICTIM };

  entry_t : record
    valid   : boolean;
    flow    : flow_t;
    value   : count_t;
    pending : boolean;
  end;

  victim_t : record
    valid : boolean;
    flow  : flow_t;
    value : count_t;
  end;

  word_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  apply_t : record
    valid : boolean;
    flow  : flow_t;
    slot  : slot_t;
  end;

  read_t : record
    valid  : boolean;
    flow   : flow_t;
    source : source_t;
    slot   : slot_t;
    data   : count_t;
  end;

  update_t : record
    flow : flow_t;
    age  : age_t;
  end;

var
  -- storage
  macro     : array [flow_t] of count_t;
  window    : array [slot_t] of entry_t;
  oldest    : slot_t;
  victim    : victim_t;

  -- miss in flight
  miss_step : step_t;
  fill_slot : slot_t;
  fill_data : count_t;

  -- feedback path
  port      : word_t;
  compare   : word_t;
  apply     : apply_t;

  -- descriptor path
  stage_w   : word_t;
  stage_r   : read_t;

  -- observers
  accepted  : count_t;
  log       : array [0..UPDATES-1] of update_t;


-- ---------------------------------------------------------------------------
-- Window lookups
-- ---------------------------------------------------------------------------

function in_slot(slot : slot_t; flow : flow_t) : boolean;
begin
  return window[slot].valid & window[slot].flow = flow;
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

function in_victim(flow : flow_t) : boolean;
begin
  return victim.valid & victim.flow = flow;
end;

function insert_slot() : slot_t;
begin
  if !window[0].valid then return 0; endif;
  if !window[1].valid then return 1; endif;
  return oldest;
end;


-- ---------------------------------------------------------------------------
-- Feedback control
-- ---------------------------------------------------------------------------

-- A new miss may start at the edge that ends the one in flight.
function miss_free() : boolean;
begin
  return miss_step = 0 | miss_step = 3;
end;

function ports_open() : boolean;
begin
  return miss_step != 1 & miss_step != 2;
end;

function compare_hits() : boolean;
begin
  return compare.valid & in_window(compare.flow)
       & !window[slot_of(compare.flow)].pending;
end;

function compare_misses() : boolean;
begin
  return compare.valid & !in_window(compare.flow) & miss_free();
end;

function compare_moves() : boolean;
begin
  return !compare.valid | compare_hits() | compare_misses();
end;

function port_moves() : boolean;
begin
  return !port.valid | compare_moves();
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
  if compare.valid & compare.flow = flow then count := count + 1; endif;
  if apply.valid & apply.flow = flow then count := count + 1; endif;
  return count;
end;

-- value that a descriptor read can return now
function committed(flow : flow_t) : count_t;
begin
  if in_window(flow) then
    if !window[slot_of(flow)].pending then
      return window[slot_of(flow)].value;
    endif;
  endif;
  if in_victim(flow) then return victim.value; endif;
  return macro[flow];
end;

-- committed value plus a miss update still waiting for its read
function held_value(flow : flow_t) : count_t;
begin
  if in_window(flow) then
    if window[slot_of(flow)].pending then
      return committed(flow) + 1;
    endif;
  endif;
  return committed(flow);
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for flow : flow_t do macro[flow] := 0; endfor;
  for slot : slot_t do
    window[slot].valid := false;
    undefine window[slot].flow;
    undefine window[slot].value;
    undefine window[slot].pending;
  endfor;
  oldest := 0;
  victim.valid := false;
  undefine victim.flow;
  undefine victim.value;

  miss_step := 0;
  undefine fill_slot;
  undefine fill_data;

  port.valid := false;
  undefine port.flow;
  compare.valid := false;
  undefine compare.flow;
  apply.valid := false;
  undefine apply.flow;
  undefine apply.slot;

  stage_w.valid := false;
  undefine stage_w.flow;
  stage_r.valid := false;
  undefine stage_r.flow;
  undefine stage_r.source;
  undefine stage_r.slot;
  undefine stage_r.data;

  accepted := 0;
  undefine log;
end;


-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- Choice FLOWS means no word at this edge.
ruleset descriptor : choice_t; feedback : choice_t do
  rule "edge"
    (descriptor = FLOWS | ports_open())
    & (feedback = FLOWS | (ports_open() & port_moves() & accepted < UPDATES))
  ==>
  var accesses   : 0..3;
      value      : count_t;
      hit        : boolean;
      allocate   : boolean;
      evict      : boolean;
      target     : slot_t;
      next_r     : read_t;
      evicted    : victim_t;
      next_step  : step_t;
  begin
    accesses := 0;

    -- stage F: check the value read
    if stage_r.valid then
      switch stage_r.source
      case FROM_MACRO:
        value := stage_r.data;
      case FROM_SLOT:
        assert in_slot(stage_r.slot, stage_r.flow) & !window[stage_r.slot].pending
          "window match lost before F";
        value := window[stage_r.slot].value;
      case FROM_VICTIM:
        assert in_victim(stage_r.flow) "victim match lost before F";
        value := victim.value;
      endswitch;
      assert value >= updates_aged(stage_r.flow, LATE_AGE)
        "descriptor misses an update accepted 12 or more cycles earlier";
      assert value <= updates_aged(stage_r.flow, EARLY_AGE)
        "descriptor sees an update accepted fewer than 2 cycles earlier";
    endif;

    -- feedback compare
    hit := compare_hits();
    allocate := compare_misses();
    if allocate then
      target := insert_slot();
      evict := window[target].valid;
      if evict then
        assert !(miss_step = 3 & fill_slot = target) "eviction of an entry being filled";
        evicted.valid := true;
        evicted.flow := window[target].flow;
        evicted.value := window[target].value;
        if apply.valid & apply.slot = target then
          evicted.value := evicted.value + 1;
        endif;
      endif;
    else
      evict := false;
    endif;

    -- stage R: macro read and tag compare
    if stage_w.valid then
      next_r.valid := true;
      next_r.flow := stage_w.flow;
      next_r.data := macro[stage_w.flow];
      accesses := accesses + 1;
      if in_window(stage_w.flow) & !window[slot_of(stage_w.flow)].pending then
        next_r.source := FROM_SLOT;
        next_r.slot := slot_of(stage_w.flow);
        if evict & next_r.slot = target then
          undefine next_r.slot;
          next_r.source := (VICTIM_VISIBLE ? FROM_VICTIM : FROM_MACRO);
        endif;
        if next_r.source != FROM_MACRO then undefine next_r.data; endif;
      elsif VICTIM_VISIBLE & in_victim(stage_w.flow) then
        next_r.source := FROM_VICTIM;
        undefine next_r.data;
      else
        next_r.source := FROM_MACRO;
      endif;
    else
      next_r.valid := false;
    endif;

    -- miss in flight
    next_step := 0;
    switch miss_step
    case 1:
      next_step := 2;
    case 2:
      fill_data := macro[window[fill_slot].flow];
      accesses := accesses + 1;
      next_step := 3;
    case 3:
      window[fill_slot].value := fill_data + 1;
      window[fill_slot].pending := false;
      undefine fill_data;
      undefine fill_slot;
      if victim.valid then
        macro[victim.flow] := victim.value;
        accesses := accesses + 1;
        victim.valid := false;
        undefine victim.flow;
        undefine victim.value;
      endif;
    endswitch;
    assert victim.valid -> !allocate | !evict "second victim before write-back";
    assert accesses <= 1 "two macro accesses in one cycle";

    -- hit update
    if apply.valid then
      if !(evict & apply.slot = target) then
        assert in_slot(apply.slot, apply.flow) "hit update lost its entry";
        window[apply.slot].value := window[apply.slot].value + 1;
      endif;
    endif;
    apply.valid := false;
    undefine apply.flow;
    undefine apply.slot;

    -- window allocation
    if allocate then
      if evict then victim := evicted; endif;
      window[target].valid := true;
      window[target].flow := compare.flow;
      window[target].pending := true;
      undefine window[target].value;
      if window[1 - target].valid then
        oldest := 1 - target;
      else
        oldest := target;
      endif;
      fill_slot := target;
      next_step := 1;
    elsif hit then
      apply.valid := true;
      apply.flow := compare.flow;
      apply.slot := slot_of(compare.flow);
    endif;
    miss_step := next_step;

    -- feedback registers
    if hit | allocate then
      compare.valid := false;
      undefine compare.flow;
    endif;
    if port.valid & !compare.valid then
      compare := port;
      port.valid := false;
      undefine port.flow;
    endif;

    -- update ages
    for i : 0..UPDATES-1 do
      if i < accepted then
        if log[i].age < LATE_AGE then log[i].age := log[i].age + 1; endif;
      endif;
    endfor;

    -- new feedback word
    if feedback != FLOWS then
      port.valid := true;
      port.flow := feedback;
      log[accepted].flow := feedback;
      log[accepted].age := 0;
      accepted := accepted + 1;
    endif;

    -- descriptor registers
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
    held_value(flow) + in_flight(flow) = updates_aged(flow, 0)
  endforall;

invariant "accepted updates settle within 12 cycles"
  forall flow : flow_t do
    updates_aged(flow, SETTLE_AGE) <= committed(flow)
  endforall;

invariant "window flows distinct"
  (window[0].valid & window[1].valid -> window[0].flow != window[1].flow)
  & (victim.valid -> !in_window(victim.flow));
