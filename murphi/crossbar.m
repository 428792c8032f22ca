-- ===========================================================================
-- crossbar.m - slice buffers, link loading, cancels and withdrawal
-- ===========================================================================

const
  WITHDRAW      : true;
  CANCEL_PASSES : true;
  SLICES        : 2;
  MPDUS         : 2;
  OTHER_MPDUS   : 1;
  FLOWS         : 1;
  BUFFER        : 2;
  WINDOW        : 1;
  LINK_SLOTS    : 3;
  STOP_MARGIN   : 3;
  ACK_DEPTH     : 1;
  CANCEL_DEPTH  : 1;
  CANCEL_WAIT   : 2;

type
  slice_t    : 0..SLICES-1;
  link_t     : 0..1;
  mpdu_t     : 0..MPDUS-1;
  issued_t   : 0..MPDUS;
  position_t : 0..BUFFER-1;
  held_t     : 0..SLICES*MPDUS;
  wait_t     : 0..CANCEL_WAIT;

  copy_state : enum { UNUSED, BUFFERED, LOADED, QUEUED, SENT,
                      DONE_ACKED, DONE_FAILED, DROPPED, WITHDRAWN };
  word_kind  : enum { EMPTY, COPY, CANCEL };
  decision_t : enum { DUPLICATE, SINGLE_0, SINGLE_1 };

  reference_t : record
    slice : slice_t;
    mpdu  : mpdu_t;
  end;

  entry_t : record
    mpdu : mpdu_t;
    copy : array [link_t] of boolean;
  end;

  buffer_t : record
    count : 0..BUFFER;
    entry : array [position_t] of entry_t;
  end;

  word_t : record
    kind  : word_kind;
    slice : slice_t;
    mpdu  : mpdu_t;
  end;

  cancel_queue_t : record
    count : 0..CANCEL_DEPTH;
    entry : array [0..CANCEL_DEPTH-1] of reference_t;
  end;

  ack_t : record
    mpdu : mpdu_t;
    link : link_t;
  end;

  ack_queue_t : record
    count : 0..ACK_DEPTH;
    entry : array [0..ACK_DEPTH-1] of ack_t;
  end;

var
  -- slices
  issued      : array [slice_t] of issued_t;
  buffer      : array [slice_t] of buffer_t;

  -- crossbar and output registers
  out         : array [link_t] of word_t;
  stop_seen   : array [link_t] of boolean;
  cancel_turn : array [link_t] of boolean;
  last_served : array [link_t] of slice_t;
  cancels     : array [link_t] of cancel_queue_t;
  waited      : array [link_t] of wait_t;

  -- copies, from buffer to feedback
  copy        : array [slice_t] of array [mpdu_t] of array [link_t] of copy_state;

  -- tracker banks
  acks        : array [slice_t] of ack_queue_t;
  resolved    : array [slice_t] of array [mpdu_t] of boolean;

  -- observers
  cancel_sent : array [slice_t] of array [mpdu_t] of array [link_t] of boolean;


-- ---------------------------------------------------------------------------
-- MPDU numbering
-- ---------------------------------------------------------------------------

function quota(s : slice_t) : issued_t;
begin
  return (s = 0 ? MPDUS : OTHER_MPDUS);
end;

-- MPDU m of a slice is accepted m-th, so flows share the order of acceptance.
function flow_of(m : mpdu_t) : 0..FLOWS-1;
begin
  return m % FLOWS;
end;

function seq_of(m : mpdu_t) : 0..MPDUS-1;
begin
  return m / FLOWS;
end;

function duplicate(s : slice_t; m : mpdu_t) : boolean;
begin
  return copy[s][m][0] != UNUSED & copy[s][m][1] != UNUSED;
end;


-- ---------------------------------------------------------------------------
-- Link state
-- ---------------------------------------------------------------------------

function delivered(state : copy_state) : boolean;
begin
  return state = QUEUED | state = SENT | state = DONE_ACKED
       | state = DONE_FAILED | state = DROPPED;
end;

function finished(state : copy_state) : boolean;
begin
  return state = UNUSED | state = DONE_ACKED | state = DONE_FAILED
       | state = DROPPED | state = WITHDRAWN;
end;

function held(link : link_t) : held_t;
var count : held_t;
begin
  count := 0;
  for s : slice_t do
    for m : mpdu_t do
      if copy[s][m][link] = QUEUED | copy[s][m][link] = SENT then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function stopping(link : link_t) : boolean;
begin
  return LINK_SLOTS - held(link) < STOP_MARGIN;
end;


-- ---------------------------------------------------------------------------
-- Slice buffers
-- ---------------------------------------------------------------------------

function in_window(s : slice_t; p : position_t) : boolean;
begin
  return p < WINDOW & p < buffer[s].count;
end;

function asks(s : slice_t; link : link_t) : boolean;
begin
  return exists p : position_t do
           in_window(s, p) & buffer[s].entry[p].copy[link]
         endexists;
end;

function candidate(s : slice_t; link : link_t) : position_t;
begin
  for p : position_t do
    if in_window(s, p) & buffer[s].entry[p].copy[link] then return p; endif;
  endfor;
  error "candidate of a slice that does not ask";
end;

function emptied(s : slice_t; p : position_t) : boolean;
begin
  return in_window(s, p)
       & !buffer[s].entry[p].copy[0] & !buffer[s].entry[p].copy[1];
end;

function leaves(s : slice_t) : boolean;
begin
  return exists p : position_t do emptied(s, p) endexists;
end;

function vacancy(s : slice_t) : position_t;
begin
  for p : position_t do
    if emptied(s, p) then return p; endif;
  endfor;
  error "no entry leaves";
end;


-- ---------------------------------------------------------------------------
-- Crossbar
-- ---------------------------------------------------------------------------

function takes(link : link_t) : boolean;
begin
  return out[link].kind = CANCEL
       | (out[link].kind = COPY & held(link) < LINK_SLOTS);
end;

function frees(link : link_t) : boolean;
begin
  return out[link].kind = EMPTY | takes(link);
end;

function asked(link : link_t) : boolean;
begin
  return exists s : slice_t do asks(s, link) endexists;
end;

-- The broken variant holds a cancel back while its copy is still buffered.
function cancel_ready(link : link_t) : boolean;
var target : reference_t;
begin
  if cancels[link].count = 0 then return false; endif;
  target := cancels[link].entry[0];
  return CANCEL_PASSES | copy[target.slice][target.mpdu][link] != BUFFERED;
end;

function loads_cancel(link : link_t) : boolean;
begin
  return frees(link) & cancel_ready(link)
       & (cancel_turn[link] | stop_seen[link] | !asked(link));
end;

function opens(link : link_t) : boolean;
begin
  return frees(link) & !loads_cancel(link) & !stop_seen[link];
end;

function served(link : link_t) : slice_t;
var s : slice_t;
begin
  s := last_served[link];
  for step : slice_t do
    s := (s + 1) % SLICES;
    if asks(s, link) then return s; endif;
  endfor;
  error "no slice asks";
end;

function edge_moves() : boolean;
begin
  return exists link : link_t do
           takes(link) | loads_cancel(link)
           | (opens(link) & asked(link))
           | stop_seen[link] != stopping(link)
         endexists
       | exists s : slice_t do leaves(s) endexists;
end;

procedure deliver(link : link_t; word : word_t);
var s : slice_t;
    m : mpdu_t;
begin
  s := word.slice;
  m := word.mpdu;
  switch word.kind
  case COPY:
    if copy[s][m][link] != LOADED then error "copy delivered twice"; endif;
    if cancel_sent[s][m][link] then
      error "copy leaves its link after its own cancel";
    endif;
    for later : mpdu_t do
      if later > m & flow_of(later) = flow_of(m) & delivered(copy[s][later][link]) then
        error "copies of a flow out of order on a link";
      endif;
    endfor;
    copy[s][m][link] := QUEUED;
  case CANCEL:
    cancel_sent[s][m][link] := true;
    if copy[s][m][link] = QUEUED then copy[s][m][link] := DROPPED; endif;
  else
    error "empty word delivered";
  endswitch;
end;

procedure withdraw(link : link_t; target : reference_t);
var s     : slice_t;
    m     : mpdu_t;
    found : boolean;
begin
  s := target.slice;
  found := false;
  for p : position_t do
    if !found & p < buffer[s].count then
      m := buffer[s].entry[p].mpdu;
      if buffer[s].entry[p].copy[link]
         & flow_of(m) = flow_of(target.mpdu) & seq_of(m) = seq_of(target.mpdu) then
        if p >= WINDOW then error "cancel loaded while its copy is behind the window"; endif;
        found := true;
        if WITHDRAW then
          buffer[s].entry[p].copy[link] := false;
          copy[s][m][link] := WITHDRAWN;
        endif;
      endif;
    endif;
  endfor;
end;


-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for s : slice_t do
    issued[s] := 0;
    buffer[s].count := 0;
    undefine buffer[s].entry;
    acks[s].count := 0;
    undefine acks[s].entry;
    for m : mpdu_t do
      resolved[s][m] := false;
      for link : link_t do
        copy[s][m][link] := UNUSED;
        cancel_sent[s][m][link] := false;
      endfor;
    endfor;
  endfor;

  for link : link_t do
    out[link].kind := EMPTY;
    undefine out[link].slice;
    undefine out[link].mpdu;
    stop_seen[link] := false;
    cancel_turn[link] := true;
    last_served[link] := SLICES - 1;
    cancels[link].count := 0;
    undefine cancels[link].entry;
    waited[link] := 0;
  endfor;
end;


-- ---------------------------------------------------------------------------
-- Slice decisions
-- ---------------------------------------------------------------------------

ruleset s : slice_t; decision : decision_t do
  rule "decision into the buffer"
    issued[s] < quota(s) & buffer[s].count < BUFFER
  ==>
  var m : mpdu_t;
      p : position_t;
  begin
    m := issued[s];
    p := buffer[s].count;
    buffer[s].entry[p].mpdu := m;
    for link : link_t do
      buffer[s].entry[p].copy[link] :=
        decision = DUPLICATE
        | (decision = SINGLE_0 & link = 0)
        | (decision = SINGLE_1 & link = 1);
      if buffer[s].entry[p].copy[link] then copy[s][m][link] := BUFFERED; endif;
    endfor;
    buffer[s].count := p + 1;
    issued[s] := m + 1;
  end;
endruleset;


-- ---------------------------------------------------------------------------
-- Clock edge at the output registers
-- ---------------------------------------------------------------------------

rule "edge"
  edge_moves()
==>
var take, free, load_cancel, load_copy, stop_next : array [link_t] of boolean;
    serve  : array [link_t] of slice_t;
    spot   : array [link_t] of position_t;
    leave  : array [slice_t] of boolean;
    gap    : array [slice_t] of position_t;
    target : reference_t;
    s      : slice_t;
    m      : mpdu_t;
begin
  -- decide from the state before the edge
  for link : link_t do
    take[link] := takes(link);
    free[link] := frees(link);
    load_cancel[link] := loads_cancel(link);
    load_copy[link] := opens(link) & asked(link);
    if load_copy[link] then
      serve[link] := served(link);
      spot[link] := candidate(serve[link], link);
    endif;
    stop_next[link] := stopping(link);
  endfor;
  for slice : slice_t do
    leave[slice] := leaves(slice);
    if leave[slice] then gap[slice] := vacancy(slice); endif;
  endfor;

  -- transfers to the links
  for link : link_t do
    if take[link] then
      deliver(link, out[link]);
      out[link].kind := EMPTY;
      undefine out[link].slice;
      undefine out[link].mpdu;
    endif;
  endfor;

  -- cancel queues and withdrawal
  for link : link_t do
    if load_cancel[link] then
      target := cancels[link].entry[0];
      out[link].kind := CANCEL;
      out[link].slice := target.slice;
      out[link].mpdu := target.mpdu;
      for i : 0..CANCEL_DEPTH-1 do
        if i + 1 < cancels[link].count then
          cancels[link].entry[i] := cancels[link].entry[i + 1];
        endif;
      endfor;
      cancels[link].count := cancels[link].count - 1;
      undefine cancels[link].entry[cancels[link].count];
      cancel_turn[link] := false;
      waited[link] := 0;
      withdraw(link, target);
    elsif free[link] & cancels[link].count > 0 & waited[link] < CANCEL_WAIT then
      waited[link] := waited[link] + 1;
    endif;
  endfor;

  -- copies from the windows
  for link : link_t do
    if load_copy[link] then
      s := serve[link];
      m := buffer[s].entry[spot[link]].mpdu;
      buffer[s].entry[spot[link]].copy[link] := false;
      copy[s][m][link] := LOADED;
      out[link].kind := COPY;
      out[link].slice := s;
      out[link].mpdu := m;
      cancel_turn[link] := true;
      last_served[link] := s;
    endif;
  endfor;

  -- emptied entries leave
  for slice : slice_t do
    if leave[slice] then
      for p : position_t do
        if p >= gap[slice] & p + 1 < buffer[slice].count then
          buffer[slice].entry[p] := buffer[slice].entry[p + 1];
        endif;
      endfor;
      buffer[slice].count := buffer[slice].count - 1;
      undefine buffer[slice].entry[buffer[slice].count];
    endif;
  endfor;

  -- stop sampled
  for link : link_t do
    stop_seen[link] := stop_next[link];
  endfor;
end;


-- ---------------------------------------------------------------------------
-- Links
-- ---------------------------------------------------------------------------

ruleset s : slice_t; m : mpdu_t; link : link_t do
  rule "transmit copy"
    copy[s][m][link] = QUEUED
  ==>
  begin
    copy[s][m][link] := SENT;
  end;
endruleset;

-- Every feedback word waits for fb_ready, tracked or not. A single copy is
-- reported as failed only, because its outcome changes nothing here.
ruleset s : slice_t; m : mpdu_t; link : link_t; acked : boolean do
  rule "report copy"
    copy[s][m][link] = SENT & acks[s].count < ACK_DEPTH
    & (duplicate(s, m) | !acked)
  ==>
  begin
    if acked then
      copy[s][m][link] := DONE_ACKED;
      if duplicate(s, m) then
        acks[s].entry[acks[s].count].mpdu := m;
        acks[s].entry[acks[s].count].link := link;
        acks[s].count := acks[s].count + 1;
      endif;
    else
      copy[s][m][link] := DONE_FAILED;
    endif;
  end;
endruleset;


-- ---------------------------------------------------------------------------
-- Tracker banks
-- ---------------------------------------------------------------------------

ruleset s : slice_t do
  rule "handle acknowledgment"
    acks[s].count > 0
    & (resolved[s][acks[s].entry[0].mpdu]
       | cancels[1 - acks[s].entry[0].link].count < CANCEL_DEPTH)
  ==>
  var m       : mpdu_t;
      partner : link_t;
  begin
    m := acks[s].entry[0].mpdu;
    partner := 1 - acks[s].entry[0].link;

    -- cancel for the partner
    if !resolved[s][m] then
      cancels[partner].entry[cancels[partner].count].slice := s;
      cancels[partner].entry[cancels[partner].count].mpdu := m;
      cancels[partner].count := cancels[partner].count + 1;
      resolved[s][m] := true;
    endif;

    -- pop
    for i : 0..ACK_DEPTH-1 do
      if i + 1 < acks[s].count then
        acks[s].entry[i] := acks[s].entry[i + 1];
      endif;
    endfor;
    acks[s].count := acks[s].count - 1;
    undefine acks[s].entry[acks[s].count];
  end;
endruleset;


-- ---------------------------------------------------------------------------
-- Completion
-- ---------------------------------------------------------------------------

rule "all copies resolved"
  (forall s : slice_t do
     issued[s] = quota(s) & buffer[s].count = 0 & acks[s].count = 0
     & forall m : mpdu_t do forall link : link_t do
         finished(copy[s][m][link])
       endforall endforall
   endforall)
  & (forall link : link_t do out[link].kind = EMPTY & cancels[link].count = 0 endforall)
==>
begin
end;


-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "a copy is cancelled only after its partner was acknowledged"
  forall s : slice_t do forall m : mpdu_t do forall link : link_t do
    (copy[s][m][link] = DROPPED | copy[s][m][link] = WITHDRAWN)
    -> copy[s][m][1 - link] = DONE_ACKED
  endforall endforall endforall;

invariant "a buffered copy is in its slice's buffer"
  forall s : slice_t do forall m : mpdu_t do forall link : link_t do
    (copy[s][m][link] = BUFFERED)
    = exists p : position_t do
        p < buffer[s].count & buffer[s].entry[p].mpdu = m
        & buffer[s].entry[p].copy[link]
      endexists
  endforall endforall endforall;

invariant "no copy waits for a full link"
  forall link : link_t do
    held(link) = LINK_SLOTS -> out[link].kind != COPY
  endforall;

invariant "the oldest cancel is loaded by the second free edge"
  CANCEL_PASSES
  -> forall link : link_t do waited[link] < CANCEL_WAIT endforall;
