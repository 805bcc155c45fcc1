-- ---------------------------------------------------------------------------
-- pacp_power.m  PACP power-mode exchange between two link ends
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule set
-- ---------------------------------------------------------------------------

const
  ENDS        : 2;
  GEARS       : 2;
  QUEUE_DEPTH : 2;

  -- false gives the first rule, kept to reproduce its counterexample
  DRAIN_RULE  : true;
  RESUME_RULE : true;

type
  end_t   : 0 .. ENDS - 1;
  gear_t  : 0 .. GEARS - 1;
  slot_t  : 0 .. QUEUE_DEPTH - 1;
  count_t : 0 .. QUEUE_DEPTH;

  kind_t  : enum { DATA, PWR_REQ, PWR_CNF, BURST_END, BURST_START };

  token_t : record
    kind : kind_t;
    gear : gear_t;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of token_t;
  end;

  -- RESUME waits for the far end's new burst after the gates reopen
  state_t : enum { IDLE, REQUEST, DRAIN, WAIT, GATED, RESUME };

  end_state_t : record
    state      : state_t;
    primary    : boolean;
    gear       : gear_t;
    target     : gear_t;
    burst      : boolean;
    gates_open : boolean;
    aligned    : boolean;
    end_status : boolean;
    end_taken  : boolean;
    start_seen : boolean;
  end;

var
  link : array [end_t] of end_state_t;

  -- transmit path, line up to the lane status tap, and elastic buffer up
  -- to the link interface, each indexed by the sending end
  txq  : array [end_t] of queue_t;
  line : array [end_t] of queue_t;
  pipe : array [end_t] of queue_t;

-- ---------------------------------------------------------------------------
-- Queue helpers
-- ---------------------------------------------------------------------------

function full(q : queue_t) : boolean;
begin
  return q.count = QUEUE_DEPTH;
end;

function holds(q : queue_t; k : kind_t) : boolean;
begin
  for i : slot_t do
    if i < q.count & q.entry[i].kind = k then
      return true;
    endif;
  endfor;
  return false;
end;

-- words of the far end's next burst may wait in the elastic buffer
function old_words(q : queue_t) : boolean;
begin
  for i : slot_t do
    if i < q.count then
      if q.entry[i].kind = BURST_START then
        return false;
      elsif q.entry[i].kind != BURST_END then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure push(var q : queue_t; k : kind_t; g : gear_t);
begin
  assert q.count < QUEUE_DEPTH "queue overrun";
  q.entry[q.count].kind := k;
  if k = PWR_REQ | k = PWR_CNF then
    q.entry[q.count].gear := g;
  endif;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function words_in_flight(e : end_t) : boolean;
begin
  return holds(txq[e], DATA) | holds(line[e], DATA) | holds(pipe[e], DATA);
end;

-- ---------------------------------------------------------------------------
-- Change steps
-- ---------------------------------------------------------------------------

procedure enter_change(e : end_t; g : gear_t);
begin
  link[e].state := DRAIN;
  link[e].target := g;
end;

procedure reopen(e : end_t);
begin
  link[e].gates_open := true;
  link[e].gear := link[e].target;
  undefine link[e].target;
  link[e].burst := true;
  push(line[e], BURST_START, 0);
  link[e].end_status := false;
  link[e].start_seen := false;
  if RESUME_RULE & link[e].end_taken & link[e].aligned then
    link[e].end_taken := false;
    link[e].state := IDLE;
  elsif RESUME_RULE then
    link[e].state := RESUME;
  else
    link[e].state := IDLE;
    link[e].end_taken := false;
  endif;
end;

-- ---------------------------------------------------------------------------
-- User side
-- ---------------------------------------------------------------------------

ruleset e : end_t; g : gear_t do
  rule "pm_request"
    link[e].state = IDLE & link[e].burst & !full(txq[e])
  ==>
  begin
    push(txq[e], PWR_REQ, g);
    link[e].state := REQUEST;
    link[e].target := g;
  end;
endruleset;

-- one user word in flight each way is enough to see a stranded word
ruleset e : end_t do
  rule "user word accepted"
    (link[e].state = IDLE | link[e].state = REQUEST | link[e].state = RESUME)
    & link[e].burst & !full(txq[e]) & !words_in_flight(e)
  ==>
  begin
    push(txq[e], DATA, 0);
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Transmit and line
-- ---------------------------------------------------------------------------

ruleset e : end_t do
  rule "send word"
    link[e].burst & txq[e].count > 0 & !full(line[e])
  ==>
  begin
    line[e].entry[line[e].count] := txq[e].entry[0];
    line[e].count := line[e].count + 1;
    pop(txq[e]);
  end;

  rule "end burst"
    link[e].state = DRAIN & link[e].burst & txq[e].count = 0 & !full(line[e])
  ==>
  begin
    link[e].burst := false;
    push(line[e], BURST_END, 0);
    link[e].state := WAIT;
  end;

  -- the lane status sees a burst edge as it reaches the lane, ahead of the
  -- words still in the elastic buffer and the link pipeline
  rule "lane takes word"
    line[e].count > 0 & !full(pipe[e])
  ==>
  var f : end_t;
  begin
    f := 1 - e;
    if line[e].entry[0].kind = BURST_END then
      link[f].end_status := true;
    elsif line[e].entry[0].kind = BURST_START then
      link[f].start_seen := true;
    endif;
    pipe[e].entry[pipe[e].count] := line[e].entry[0];
    pipe[e].count := pipe[e].count + 1;
    pop(line[e]);
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Receive side
-- ---------------------------------------------------------------------------

ruleset f : end_t do
  -- the parser holds a PWR_REQ until there is room for the answer
  rule "receive"
    link[f].gates_open & pipe[1 - f].count > 0
    & (pipe[1 - f].entry[0].kind = PWR_REQ -> !full(txq[f]))
  ==>
  var t : token_t;
  begin
    t := pipe[1 - f].entry[0];
    pop(pipe[1 - f]);

    switch t.kind
    case DATA:
      assert link[f].aligned "word delivered without alignment";

    case BURST_START:
      link[f].aligned := true;
      if link[f].state = RESUME & link[f].end_taken then
        link[f].end_taken := false;
        link[f].state := IDLE;
      endif;

    case BURST_END:
      link[f].aligned := false;
      link[f].end_taken := true;

    case PWR_REQ:
      if link[f].state = IDLE then
        push(txq[f], PWR_CNF, t.gear);
        enter_change(f, t.gear);
      elsif link[f].state = REQUEST & link[f].primary then
        -- collision: the primary ignores the secondary's request
      elsif link[f].state = REQUEST then
        push(txq[f], PWR_CNF, t.gear);
        enter_change(f, t.gear);
      else
        error "PWR_REQ not expected in this state";
      endif;

    case PWR_CNF:
      if link[f].state = REQUEST then
        assert t.gear = link[f].target "PWR_CNF carries another gear";
        enter_change(f, t.gear);
      else
        error "PWR_CNF not expected in this state";
      endif;
    endswitch;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Gates
-- ---------------------------------------------------------------------------

ruleset e : end_t do
  -- the first rules waited for the burst end on the lane status and for
  -- rx_valid low, which is true in about half the cycles of a burst
  rule "close gates"
    link[e].state = WAIT
    & (DRAIN_RULE -> (link[e].end_taken & !link[e].start_seen))
    & (!DRAIN_RULE -> link[e].end_status)
  ==>
  begin
    link[e].gates_open := false;
    link[e].state := GATED;
  end;

  rule "far burst already back"
    DRAIN_RULE & link[e].state = WAIT & link[e].end_taken & link[e].start_seen
    & !full(line[e])
  ==>
  begin
    reopen(e);
  end;

  rule "gate timer expires"
    link[e].state = GATED & !full(line[e])
  ==>
  begin
    reopen(e);
  end;

  rule "new burst seen"
    link[e].state = GATED & link[e].start_seen & !full(line[e])
  ==>
  begin
    reopen(e);
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate
begin
  for e : end_t do
    link[e].state := IDLE;
    link[e].primary := e = 0;
    link[e].gear := 0;
    undefine link[e].target;
    link[e].burst := true;
    link[e].gates_open := true;
    link[e].aligned := true;
    link[e].end_status := false;
    link[e].end_taken := false;
    link[e].start_seen := false;
    txq[e].count := 0;
    undefine txq[e].entry;
    line[e].count := 0;
    undefine line[e].entry;
    pipe[e].count := 0;
    undefine pipe[e].entry;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "gates closed with a word in flight"
  forall e : end_t do
    !link[e].gates_open -> (txq[e].count = 0 & !link[e].burst & !old_words(pipe[1 - e]))
  endforall;

invariant "ends settled on different gears"
  (link[0].state = IDLE & link[1].state = IDLE & link[0].burst & link[1].burst
   & link[0].aligned & link[1].aligned)
  -> link[0].gear = link[1].gear;

liveness "both ends idle with bursts running"
  forall e : end_t do
    link[e].state = IDLE & link[e].burst & link[e].aligned
  endforall;
