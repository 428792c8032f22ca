-- ===========================================================================
-- tracker.m - duplicate tracker, cancels and output registers
-- ===========================================================================

const
  KEEP_STOP      : true;
  RESTART        : true;
  FAILED_TRACKED : true;
  LINK_SLOTS     : 3;
  STOP_MARGIN    : 3;
  SINGLES        : 2;
  ACK_DEPTH      : 1;
  CANCEL_DEPTH   : 1;
  WINDOW         : 2;
  SEQ_RANGE      : 8;
  HALF_RANGE     : 4;
  BETWEEN        : 2;

type
  link_t     : 0..1;
  mpdu_t     : 0..1;
  single_t   : 0..SINGLES-1;
  index_t    : 0..1;
  seq_t      : 0..SEQ_RANGE-1;
  bit_t      : 0..WINDOW-1;
  held_t     : 0..LINK_SLOTS;

  copy_state : enum { ABSENT, QUEUED, SENT_ACKED, SENT_FAILED,
                      DONE_ACKED, DONE_FAILED, DROPPED };
  word_kind  : enum { EMPTY, DUP_COPY, SINGLE_COPY, CANCEL };
  head_kind  : enum { NO_HEAD, DUP_HEAD, SINGLE_HEAD };

  word_t : record
    kind  : word_kind;
    index : index_t;
  end;

  cancel_queue_t : record
    count : 0..CANCEL_DEPTH;
    entry : array [0..CANCEL_DEPTH-1] of mpdu_t;
  end;

  -- mpdu and link are kept for acknowledgments only
  report_t : record
    acked : boolean;
    seq   : seq_t;
    mpdu  : mpdu_t;
    link  : link_t;
  end;

  ack_queue_t : record
    count : 0..ACK_DEPTH;
    entry : array [0..ACK_DEPTH-1] of report_t;
  end;

var
  -- sequence numbers of the flow
  seq           : array [mpdu_t] of seq_t;
  next_seq      : seq_t;
  between       : 0..BETWEEN;

  -- slice: duplicate flag of the flow and FIFO head
  last_dup      : boolean;
  head          : record kind : head_kind; index : index_t; end;
  next_dup      : 0..2;
  next_single   : 0..SINGLES;

  -- crossbar and output registers
  out           : array [link_t] of word_t;
  stop_seen     : array [link_t] of boolean;
  cancel_turn   : array [link_t] of boolean;
  cancels       : array [link_t] of cancel_queue_t;

  -- links
  dup           : array [mpdu_t] of array [link_t] of copy_state;
  single        : array [single_t] of copy_state;

  -- tracker
  restart       : boolean;
  restart_seq   : seq_t;
  acks          : ack_queue_t;
  base          : seq_t;
  resolved      : array [bit_t] of boolean;

  -- observers
  handled       : array [mpdu_t] of array [link_t] of boolean;
  cancel_issued : array [mpdu_t] of array [link_t] of boolean;


-- ---------------------------------------------------------------------------
-- Link state
-- ---------------------------------------------------------------------------

function holds(state : copy_state) : boolean;
begin
  return state = QUEUED | state = SENT_ACKED | state = SENT_FAILED;
end;

function held(link : link_t) : held_t;
var count : held_t;
begin
  count := 0;
  for m : mpdu_t do
    if holds(dup[m][link]) then count := count + 1; endif;
  endfor;
  if link = 0 then
    for s : single_t do
      if holds(single[s]) then count := count + 1; endif;
    endfor;
  endif;
  return count;
end;

-- The broken link raises stop only when it is full.
function stopping(link : link_t) : boolean;
begin
  if KEEP_STOP then
    return LINK_SLOTS - held(link) < STOP_MARGIN;
  else
    return LINK_SLOTS - held(link) < 1;
  endif;
end;

function finished(state : copy_state) : boolean;
begin
  return state = DONE_ACKED | state = DONE_FAILED | state = DROPPED;
end;


-- ---------------------------------------------------------------------------
-- Crossbar
-- ---------------------------------------------------------------------------

function takes(link : link_t) : boolean;
begin
  return out[link].kind = CANCEL
       | (out[link].kind != EMPTY & held(link) < LINK_SLOTS);
end;

function frees(link : link_t) : boolean;
begin
  return out[link].kind = EMPTY | takes(link);
end;

function asks(link : link_t) : boolean;
begin
  return head.kind = DUP_HEAD | (head.kind = SINGLE_HEAD & link = 0);
end;

function loads_cancel(link : link_t) : boolean;
begin
  return frees(link) & cancels[link].count > 0
       & (cancel_turn[link] | stop_seen[link] | !asks(link));
end;

function opens(link : link_t) : boolean;
begin
  return frees(link) & !loads_cancel(link) & !stop_seen[link];
end;

function granted() : boolean;
begin
  return (head.kind = DUP_HEAD & !restart & opens(0) & opens(1))
       | (head.kind = SINGLE_HEAD & opens(0));
end;

function edge_moves() : boolean;
begin
  return granted()
       | exists link : link_t do
           takes(link) | loads_cancel(link) | stop_seen[link] != stopping(link)
         endexists;
end;

procedure deliver(link : link_t; word : word_t);
begin
  switch word.kind
  case DUP_COPY:
    if dup[word.index][link] != ABSENT then error "copy delivered twice"; endif;
    if word.index = 1 & dup[0][link] = ABSENT then error "copies out of order"; endif;
    dup[word.index][link] := QUEUED;
  case SINGLE_COPY:
    if link != 0 then error "single copy on the wrong link"; endif;
    if single[word.index] != ABSENT then error "single copy delivered twice"; endif;
    single[word.index] := QUEUED;
  case CANCEL:
    if dup[word.index][link] = ABSENT then error "cancel ahead of its copy"; endif;
    if dup[word.index][link] = QUEUED then dup[word.index][link] := DROPPED; endif;
  else
    error "empty word delivered";
  endswitch;
end;


-- ---------------------------------------------------------------------------
-- Tracker
-- ---------------------------------------------------------------------------

function offset_of(number : seq_t) : seq_t;
begin
  return (number + SEQ_RANGE - base) % SEQ_RANGE;
end;

function sends_cancel(number : seq_t) : boolean;
var offset : seq_t;
begin
  offset := offset_of(number);
  if offset < WINDOW then
    return !resolved[offset];
  else
    return true;
  endif;
end;

-- A failed copy needs no place in a cancel queue.
function tracker_ready() : boolean;
var partner : link_t;
begin
  if restart | acks.count = 0 then return false; endif;
  if !acks.entry[0].acked then return true; endif;
  partner := 1 - acks.entry[0].link;
  return !sends_cancel(acks.entry[0].seq) | cancels[partner].count < CANCEL_DEPTH;
end;

-- Moves the base so that the number at offset lands on the top bit
procedure advance(offset : seq_t);
var shift : seq_t;
    moved : array [bit_t] of boolean;
begin
  shift := offset - (WINDOW - 1);
  for b : bit_t do
    if b + shift < WINDOW then
      moved[b] := resolved[b + shift];
    else
      moved[b] := false;
    endif;
  endfor;
  resolved := moved;
  base := (base + shift) % SEQ_RANGE;
end;

procedure queue_ack(m : mpdu_t; link : link_t);
begin
  acks.entry[acks.count].acked := true;
  acks.entry[acks.count].seq := seq[m];
  acks.entry[acks.count].mpdu := m;
  acks.entry[acks.count].link := link;
  acks.count := acks.count + 1;
end;

procedure queue_failed(number : seq_t);
begin
  acks.entry[acks.count].acked := false;
  acks.entry[acks.count].seq := number;
  acks.count := acks.count + 1;
end;

procedure pop();
begin
  for i : 0..ACK_DEPTH-1 do
    if i + 1 < acks.count then
      acks.entry[i] := acks.entry[i + 1];
    endif;
  endfor;
  acks.count := acks.count - 1;
  undefine acks.entry[acks.count];
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- A previous pass of the flow left duplicates up to WINDOW - 1 resolved.
-- Then 'passed' single copies moved its numbers on unseen, so that A may
-- come after a wrap onto resolved numbers, or behind the window.
ruleset passed : 0..SEQ_RANGE-1 do
  startstate "reset"
  begin
    base := 0;
    for b : bit_t do resolved[b] := true; endfor;
    next_seq := (WINDOW + passed) % SEQ_RANGE;
    last_dup := (passed = 0);
    between := 0;
    restart := false;
    undefine restart_seq;
    undefine seq;

    head.kind := NO_HEAD;
    undefine head.index;
    next_dup := 0;
    next_single := 0;

    for link : link_t do
      out[link].kind := EMPTY;
      undefine out[link].index;
      stop_seen[link] := false;
      cancel_turn[link] := false;
      cancels[link].count := 0;
      undefine cancels[link].entry;
    endfor;

    for m : mpdu_t do
      for link : link_t do
        dup[m][link] := ABSENT;
        handled[m][link] := false;
        cancel_issued[m][link] := false;
      endfor;
    endfor;
    for s : single_t do single[s] := ABSENT; endfor;

    acks.count := 0;
    undefine acks.entry;
  end;
endruleset;


-- ---------------------------------------------------------------------------
-- Slice decisions
-- ---------------------------------------------------------------------------

-- A duplicate of a flow whose last decision was not a duplicate restarts
-- the flow's word in the tracker.
rule "duplicate decision"
  head.kind = NO_HEAD & next_dup < 2
==>
begin
  head.kind := DUP_HEAD;
  head.index := next_dup;
  seq[next_dup] := next_seq;
  if RESTART & !last_dup then
    restart := true;
    restart_seq := next_seq;
  endif;
  next_seq := (next_seq + 1) % SEQ_RANGE;
  last_dup := true;
  next_dup := next_dup + 1;
end;

-- Other duplicates of the flow, whose copies fail on both links. Their
-- copies are left off the links, and one report is queued at the decision.
-- A delayed or second report would find its number in the window or behind
-- it and leave the word unchanged.
rule "failed duplicate of the flow"
  (next_dup = 0 | (next_dup = 1 & between < BETWEEN))
  & acks.count < ACK_DEPTH & (last_dup | !restart)
==>
begin
  if RESTART & !last_dup then
    restart := true;
    restart_seq := next_seq;
  endif;
  if FAILED_TRACKED then queue_failed(next_seq); endif;
  next_seq := (next_seq + 1) % SEQ_RANGE;
  last_dup := true;
  if next_dup = 1 then between := between + 1; endif;
end;

-- Single copies of the flow between A and B, which the tracker never sees
rule "untracked single of the flow"
  next_dup = 1 & between < BETWEEN
==>
begin
  next_seq := (next_seq + 1) % SEQ_RANGE;
  last_dup := false;
  between := between + 1;
end;

rule "single decision for link 0"
  head.kind = NO_HEAD & next_single < SINGLES
==>
begin
  head.kind := SINGLE_HEAD;
  head.index := next_single;
  next_single := next_single + 1;
end;


-- ---------------------------------------------------------------------------
-- Clock edge at the output registers
-- ---------------------------------------------------------------------------

rule "edge"
  edge_moves()
==>
var take, load, stop_next : array [link_t] of boolean;
    grant : boolean;
begin
  -- decide from the state before the edge
  for link : link_t do
    take[link] := takes(link);
    load[link] := loads_cancel(link);
    stop_next[link] := stopping(link);
  endfor;
  grant := granted();

  -- transfers to the links
  for link : link_t do
    if take[link] then
      deliver(link, out[link]);
      out[link].kind := EMPTY;
      undefine out[link].index;
    endif;
  endfor;

  -- cancel queues
  for link : link_t do
    if load[link] then
      out[link].kind := CANCEL;
      out[link].index := cancels[link].entry[0];
      for i : 0..CANCEL_DEPTH-1 do
        if i + 1 < cancels[link].count then
          cancels[link].entry[i] := cancels[link].entry[i + 1];
        endif;
      endfor;
      cancels[link].count := cancels[link].count - 1;
      undefine cancels[link].entry[cancels[link].count];
      cancel_turn[link] := false;
    endif;
  endfor;

  -- FIFO head
  if grant then
    if head.kind = DUP_HEAD then
      for link : link_t do
        out[link].kind := DUP_COPY;
        out[link].index := head.index;
        cancel_turn[link] := true;
      endfor;
    else
      out[0].kind := SINGLE_COPY;
      out[0].index := head.index;
      cancel_turn[0] := true;
    endif;
    head.kind := NO_HEAD;
    undefine head.index;
  endif;

  -- stop sampled
  for link : link_t do
    stop_seen[link] := stop_next[link];
  endfor;
end;


-- ---------------------------------------------------------------------------
-- Links
-- ---------------------------------------------------------------------------

ruleset m : mpdu_t; link : link_t; acked : boolean do
  rule "transmit duplicate copy"
    dup[m][link] = QUEUED
  ==>
  begin
    dup[m][link] := (acked ? SENT_ACKED : SENT_FAILED);
  end;
endruleset;

ruleset s : single_t; acked : boolean do
  rule "transmit single copy"
    single[s] = QUEUED
  ==>
  begin
    single[s] := (acked ? SENT_ACKED : SENT_FAILED);
  end;
endruleset;

ruleset m : mpdu_t; link : link_t do
  rule "report duplicate copy"
    (dup[m][link] = SENT_ACKED | dup[m][link] = SENT_FAILED)
    & acks.count < ACK_DEPTH
  ==>
  begin
    if dup[m][link] = SENT_ACKED then
      queue_ack(m, link);
      dup[m][link] := DONE_ACKED;
    else
      if FAILED_TRACKED then queue_failed(seq[m]); endif;
      dup[m][link] := DONE_FAILED;
    endif;
  end;
endruleset;

ruleset s : single_t do
  rule "report single copy"
    (single[s] = SENT_ACKED | single[s] = SENT_FAILED)
    & acks.count < ACK_DEPTH
  ==>
  begin
    single[s] := (single[s] = SENT_ACKED ? DONE_ACKED : DONE_FAILED);
  end;
endruleset;


-- ---------------------------------------------------------------------------
-- Tracker
-- ---------------------------------------------------------------------------

-- The restart write goes ahead of every acknowledgment, and the
-- duplicate's copies wait for it in the FIFO head.
rule "restart write"
  restart
==>
begin
  base := (restart_seq + SEQ_RANGE - (WINDOW - 1)) % SEQ_RANGE;
  for b : bit_t do resolved[b] := false; endfor;
  restart := false;
  undefine restart_seq;
end;

rule "handle acknowledgment"
  tracker_ready() & acks.entry[0].acked
==>
var m       : mpdu_t;
    link    : link_t;
    partner : link_t;
    offset  : seq_t;
    send    : boolean;
begin
  m := acks.entry[0].mpdu;
  link := acks.entry[0].link;
  partner := 1 - link;
  offset := offset_of(seq[m]);

  -- word update
  if offset < WINDOW then
    send := !resolved[offset];
    if !send & !handled[m][partner] then
      error "first acknowledgment of a duplicate without a cancel";
    endif;
    resolved[offset] := true;
  elsif offset < HALF_RANGE then
    advance(offset);
    resolved[WINDOW - 1] := true;
    send := true;
  else
    send := true;
  endif;

  -- cancel for the partner
  if send then
    cancels[partner].entry[cancels[partner].count] := m;
    cancels[partner].count := cancels[partner].count + 1;
    cancel_issued[m][partner] := true;
  endif;
  handled[m][link] := true;
  pop();
end;

-- A failed copy ahead moves the window and resolves nothing. Any other
-- failed copy leaves the word as it is.
rule "handle failed copy"
  tracker_ready() & !acks.entry[0].acked
==>
var offset : seq_t;
begin
  offset := offset_of(acks.entry[0].seq);
  if offset >= WINDOW & offset < HALF_RANGE then
    advance(offset);
  endif;
  pop();
end;


-- ---------------------------------------------------------------------------
-- Completion
-- ---------------------------------------------------------------------------

rule "all copies resolved"
  head.kind = NO_HEAD & next_dup = 2 & next_single = SINGLES
  & acks.count = 0 & !restart
  & (forall link : link_t do out[link].kind = EMPTY & cancels[link].count = 0 endforall)
  & (forall m : mpdu_t do forall link : link_t do finished(dup[m][link]) endforall endforall)
  & (forall s : single_t do finished(single[s]) endforall)
==>
begin
end;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no MPDU cancelled on both links"
  forall m : mpdu_t do
    !(dup[m][0] = DROPPED & dup[m][1] = DROPPED)
  endforall;

invariant "a copy is dropped only after its partner was acknowledged"
  forall m : mpdu_t do forall link : link_t do
    dup[m][link] = DROPPED
    -> (dup[m][1 - link] = SENT_ACKED | dup[m][1 - link] = DONE_ACKED)
  endforall endforall;

invariant "every handled acknowledgment cancels a waiting partner"
  forall m : mpdu_t do forall link : link_t do
    (handled[m][link]
     & (dup[m][1 - link] = ABSENT | dup[m][1 - link] = QUEUED))
    -> cancel_issued[m][1 - link]
  endforall endforall;

invariant "no copy waits for a full link that keeps the stop rule"
  KEEP_STOP
  -> forall link : link_t do
       held(link) = LINK_SLOTS -> out[link].kind = EMPTY | out[link].kind = CANCEL
     endforall;
