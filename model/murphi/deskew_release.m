-- ---------------------------------------------------------------------------
-- deskew_release.m  Deskew release pipeline of one link, by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule set
-- ---------------------------------------------------------------------------

const
  LANES       : 2;
  EB_DEPTH    : 3;
  ROWS        : 2;
  WORDS       : 4;     -- ROWS * 2
  MAX_SKEW    : 2;
  MARKER      : 9;     -- marker interval in words
  SEQ         : 18;    -- 2 * MARKER
  LATENCY     : 4;     -- cycles from pop to the read data register

  -- words held by the write-through register
  THROUGH     : 1;

  -- false keeps the words already credited in the elastic buffers when
  -- the link realigns
  FLUSH_CREDITS : true;

  -- words a lane may hold in the link engine while it waits at a marker,
  -- counting the two pipeline registers ahead of the SRAM
  HOLD_LIMIT  : WORDS - 1;

type
  lane_t  : 0 .. LANES - 1;
  seq_t   : 0 .. SEQ - 1;
  addr_t  : 0 .. WORDS - 1;
  fill_t  : 0 .. WORDS;
  level_t : 0 .. EB_DEPTH;
  slot_t  : 0 .. EB_DEPTH - 1;
  age_t   : 0 .. LATENCY + 1;
  ahead_t : -MAX_SKEW .. MAX_SKEW + 1;
  depth_t : 0 .. WORDS + 2;
  wt_t    : 1 .. THROUGH;

  -- tag marks a word popped by joint pops, whose latency is fixed
  word_t : record
    valid : boolean;
    seq   : seq_t;
    tag   : boolean;
    age   : age_t;
  end;

  through_t : record
    valid : boolean;
    addr  : addr_t;
    word  : word_t;
  end;

  lane_state_t : record
    eb_count : level_t;
    eb       : array [slot_t] of seq_t;
    stage0   : word_t;
    stage1   : word_t;
    mem      : array [addr_t] of word_t;
    head     : addr_t;
    count    : fill_t;
    rd       : word_t;
    through  : array [wt_t] of through_t;
  end;

  phase_t : enum { SEARCH, DRAIN, JOINT };

var
  lane      : array [lane_t] of lane_state_t;
  phase     : phase_t;
  skew      : ahead_t;
  ahead      : ahead_t;
  src       : seq_t;
  expect    : seq_t;
  in_step   : boolean;
  delivered : boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function marker(s : seq_t) : boolean;
begin
  return s % MARKER = 0;
end;

function next_seq(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ;
end;

function row(a : addr_t) : addr_t;
begin
  return a / 2;
end;

function inflight(l : lane_t) : depth_t;
var n : depth_t;
begin
  n := lane[l].count;
  if lane[l].stage0.valid then n := n + 1; endif;
  if lane[l].stage1.valid then n := n + 1; endif;
  return n;
end;

procedure clear_word(var w : word_t);
begin
  w.valid := false;
  undefine w.seq;
  undefine w.tag;
  undefine w.age;
end;

procedure older(var w : word_t);
begin
  if w.valid & w.tag & w.age < LATENCY + 1 then
    w.age := w.age + 1;
  endif;
end;

-- both lanes drop their data together and search for the next markers
procedure realign();
begin
  for l : lane_t do
    if FLUSH_CREDITS then
      lane[l].eb_count := 0;
      undefine lane[l].eb;
    endif;
    clear_word(lane[l].stage0);
    clear_word(lane[l].stage1);
    clear_word(lane[l].rd);
    for a : addr_t do
      clear_word(lane[l].mem[a]);
    endfor;
    lane[l].head := 0;
    lane[l].count := 0;
    for k : wt_t do
      lane[l].through[k].valid := false;
      undefine lane[l].through[k].addr;
      clear_word(lane[l].through[k].word);
    endfor;
  endfor;
  phase := SEARCH;
  in_step := false;
  undefine expect;
end;

procedure check_pair(a : word_t; b : word_t);
begin
  assert a.seq = b.seq "lanes delivered words of different link words";
  if in_step then
    assert a.seq = expect "word lost or duplicated without a realign";
  endif;
  expect := next_seq(a.seq);
  in_step := true;
  if a.tag then
    assert a.age = LATENCY & b.age = LATENCY "aligned word missed its latency";
  endif;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

-- arrive0 and arrive1 write the next word of each lane into its elastic
-- buffer. Both lanes run at one frequency, so ahead stays within one word
-- of the skew.
ruleset arrive0 : boolean; arrive1 : boolean do
  rule "cycle"
    (arrive0 & !arrive1 -> ahead < skew + 1)
    & (arrive1 & !arrive0 -> ahead > skew)
  ==>
  var
    consume  : array [lane_t] of boolean;
    pop      : array [lane_t] of boolean;
    overflow : boolean;
    wait_out : boolean;
    write_at : addr_t;
    popped   : word_t;
    w        : word_t;
    found    : boolean;
  begin
    overflow := false;
    wait_out := false;
    delivered := false;

    -- pops from credits, decided on the state at the start of the cycle
    for l : lane_t do
      switch phase
      case SEARCH:
        pop[l] := lane[l].eb_count > 0 & inflight(l) < HOLD_LIMIT;
        if lane[l].eb_count > 0 & inflight(l) = HOLD_LIMIT
           & lane[l].rd.valid & marker(lane[l].rd.seq) then
          wait_out := true;
        endif;
      case DRAIN:
        pop[l] := lane[l].eb_count > 0 & inflight(l) < inflight(1 - l);
      case JOINT:
        pop[l] := lane[0].eb_count > 0 & lane[1].eb_count > 0;
      endswitch;
    endfor;

    -- release decision from both lanes' read data
    for l : lane_t do
      consume[l] := false;
    endfor;
    if phase = SEARCH then
      if lane[0].rd.valid & lane[1].rd.valid
         & marker(lane[0].rd.seq) & marker(lane[1].rd.seq) then
        assert lane[0].rd.seq = lane[1].rd.seq "lanes released on different markers";
        consume[0] := true;
        consume[1] := true;
        expect := next_seq(lane[0].rd.seq);
        in_step := true;
        phase := DRAIN;
      else
        for l : lane_t do
          consume[l] := lane[l].rd.valid & !marker(lane[l].rd.seq);
        endfor;
      endif;
    elsif lane[0].rd.valid & lane[1].rd.valid then
      consume[0] := true;
      consume[1] := true;
      if marker(lane[0].rd.seq) | marker(lane[1].rd.seq) then
        assert marker(lane[0].rd.seq) & marker(lane[1].rd.seq)
          "marker words left in different link words";
      endif;
      check_pair(lane[0].rd, lane[1].rd);
      delivered := lane[0].rd.tag;
    endif;

    for l : lane_t do
      -- read side
      if consume[l] then
        clear_word(lane[l].mem[lane[l].head]);
        lane[l].head := (lane[l].head + 1) % WORDS;
        lane[l].count := lane[l].count - 1;
      endif;
      write_at := (lane[l].head + lane[l].count) % WORDS;

      assert !(lane[l].stage1.valid & lane[l].count = WORDS) "deskew buffer overrun";

      -- SRAM read of the head, or re-read while held
      clear_word(w);
      if lane[l].count > 0 then
        if lane[l].stage1.valid & row(write_at) = row(lane[l].head) then
          found := false;
          for k : wt_t do
            if lane[l].through[k].valid & lane[l].through[k].addr = lane[l].head then
              w := lane[l].through[k].word;
              found := true;
            endif;
          endfor;
          assert found "row read on the edge that writes it, with no write-through";
        else
          w := lane[l].mem[lane[l].head];
        endif;
      endif;
      lane[l].rd := w;

      if lane[l].stage1.valid then
        lane[l].mem[write_at] := lane[l].stage1;
        lane[l].count := lane[l].count + 1;
        for k : wt_t do
          if k < THROUGH then
            lane[l].through[THROUGH - k + 1] := lane[l].through[THROUGH - k];
          endif;
        endfor;
        lane[l].through[1].valid := true;
        lane[l].through[1].addr := write_at;
        lane[l].through[1].word := lane[l].stage1;
      endif;

      -- pipeline into the SRAM
      lane[l].stage1 := lane[l].stage0;
      clear_word(popped);
      if pop[l] then
        popped.valid := true;
        popped.seq := lane[l].eb[0];
        popped.tag := phase = JOINT;
        if popped.tag then
          popped.age := 0;
        endif;
        for k : slot_t do
          if k + 1 < lane[l].eb_count then
            lane[l].eb[k] := lane[l].eb[k + 1];
          endif;
        endfor;
        lane[l].eb_count := lane[l].eb_count - 1;
        undefine lane[l].eb[lane[l].eb_count];
      endif;
      lane[l].stage0 := popped;

      -- ages of joint words
      older(lane[l].stage0);
      older(lane[l].stage1);
      older(lane[l].rd);
      for a : addr_t do
        older(lane[l].mem[a]);
      endfor;
      for k : wt_t do
        older(lane[l].through[k].word);
      endfor;
    endfor;

    -- line side, each lane's own recovered clock
    for l : lane_t do
      if (l = 0 & arrive0) | (l = 1 & arrive1) then
        if l = 0 then
          w.seq := src;
        else
          w.seq := (src - ahead + SEQ) % SEQ;
        endif;
        if lane[l].eb_count = EB_DEPTH then
          overflow := true;
        else
          lane[l].eb[lane[l].eb_count] := w.seq;
          lane[l].eb_count := lane[l].eb_count + 1;
        endif;
      endif;
    endfor;
    if arrive0 then
      src := next_seq(src);
    endif;
    if arrive0 & !arrive1 then
      ahead := ahead + 1;
    elsif arrive1 & !arrive0 then
      ahead := ahead - 1;
    endif;

    -- drain finished when both lanes hold the same number of words
    if phase = DRAIN & inflight(0) = inflight(1) then
      phase := JOINT;
    endif;

    if overflow | wait_out then
      realign();
    endif;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Start, one state for each lane skew
-- ---------------------------------------------------------------------------

ruleset s : -MAX_SKEW .. MAX_SKEW do
  startstate
  begin
    for l : lane_t do
      lane[l].eb_count := 0;
      undefine lane[l].eb;
      clear_word(lane[l].stage0);
      clear_word(lane[l].stage1);
      for a : addr_t do
        clear_word(lane[l].mem[a]);
      endfor;
      lane[l].head := 0;
      lane[l].count := 0;
      clear_word(lane[l].rd);
      for k : wt_t do
        lane[l].through[k].valid := false;
        undefine lane[l].through[k].addr;
        clear_word(lane[l].through[k].word);
      endfor;
    endfor;
    phase := SEARCH;
    skew := s;
    ahead := s;
    src := 0;
    undefine expect;
    in_step := false;
    delivered := false;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "joint state with unequal backlog"
  phase = JOINT -> inflight(0) = inflight(1);

liveness "aligned words keep leaving"
  delivered;
