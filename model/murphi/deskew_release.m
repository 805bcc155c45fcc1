-- ---------------------------------------------------------------------------
-- deskew_release.m  Deskew release pipeline of one link, by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and rule set
-- ---------------------------------------------------------------------------

const
  LANES       : 2;
  EB_DEPTH    : 3;
  ROWS        : 5;
  WORDS       : 10;    -- ROWS * 2
  MAX_SKEW    : 2;
  MARKER      : 13;    -- marker interval in words
  SEQ         : 26;    -- 2 * MARKER
  LATENCY     : 4;     -- cycles from pop to the read data register
  UNTIMED     : 6;     -- age of a joint word popped behind a backlog

  -- words held by the write-through register
  THROUGH     : 1;

  -- deskew buffer words ahead of a joint pop that still give the fixed
  -- latency, as many as the last two writes
  BACKLOG     : 2;

  -- false keeps the words already credited in the elastic buffers when
  -- the link realigns
  FLUSH_CREDITS : true;

  -- words a lane may hold in the link engine while it waits at a marker,
  -- counting the two pipeline registers ahead of the SRAM
  HOLD_LIMIT  : WORDS - 1;

  -- Marker wait in words of the other lane, the skew that the early
  -- lane's elastic buffer takes after the release. Pops follow the credits
  -- within the cycle, so no words in flight come off it.
  WAIT_LIMIT  : EB_DEPTH;

  -- While the other lane is quiet, a lane reads past its read word once
  -- more words than this stand behind it. The limit is the marker wait and
  -- the words of crossing latency, of which there are none, since credits,
  -- lock and pops meet within the cycle.
  AGE_LIMIT   : WAIT_LIMIT;

  -- wire cuts on either lane or both, and the return of a cut lane
  LANE_CUT    : true;
  RELOCK      : true;

  -- Aged flags and the lock gate on the marker flags. Both false give the
  -- wait of releases 1.0 and 1.1.
  AGED_FLAGS  : true;
  LOCK_GATE   : true;

  -- An end of alignment waits while the pair register holds a pair, the
  -- rule of release 3.1. False gives the end of release 3.0.
  PAIR_WAIT   : true;

type
  lane_t  : 0 .. LANES - 1;
  seq_t   : 0 .. SEQ - 1;
  addr_t  : 0 .. WORDS - 1;
  fill_t  : 0 .. WORDS;
  level_t : 0 .. EB_DEPTH;
  slot_t  : 0 .. EB_DEPTH - 1;
  age_t   : 0 .. UNTIMED;
  ahead_t : -MAX_SKEW .. MAX_SKEW + 1;
  depth_t : 0 .. WORDS + 2;
  wt_t    : 1 .. THROUGH;
  wait_t  : 0 .. WAIT_LIMIT + 1;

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
    locked   : boolean;
  end;

  pair_t : record
    valid : boolean;
    seq   : seq_t;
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
  wait      : wait_t;
  aged      : array [lane_t] of boolean;
  pair      : pair_t;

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

function line_seq(l : lane_t) : seq_t;
begin
  if l = 0 then
    return src;
  else
    return (src - ahead + SEQ) % SEQ;
  endif;
end;

-- words that stand behind the read word, from the deskew buffer to the
-- elastic buffer, beyond the age limit
function aged_words(l : lane_t) : boolean;
begin
  return inflight(l) + lane[l].eb_count > AGE_LIMIT + 1;
end;

-- A cut lane locks again on a marker, and only once it holds no word from
-- before the cut, the pair register included
function may_flip(l : lane_t) : boolean;
begin
  return lane[l].locked
         | (RELOCK & marker(line_seq(l)) & lane[l].eb_count = 0 & inflight(l) = 0
            & !pair.valid);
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

procedure clear_pair();
begin
  pair.valid := false;
  undefine pair.seq;
end;

procedure clear_buffer(l : lane_t);
begin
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
    clear_buffer(l);
  endfor;
  clear_pair();
  phase := SEARCH;
  in_step := false;
  undefine expect;
  wait := 0;
end;

-- End of the alignment after a burst end. The deskew buffers are dropped,
-- but the words still in the elastic buffers and the pipeline are searched,
-- not skipped, since no word was lost ahead of them. The flush also stops
-- the pair register, so a pair still there would be lost.
procedure end_alignment();
begin
  assert !pair.valid "pair dropped at the end of alignment";
  for l : lane_t do
    clear_buffer(l);
  endfor;
  clear_pair();
  phase := SEARCH;
  in_step := false;
  undefine expect;
end;

-- States that differ only by a rotation of the buffer rows, or of the
-- sequence numbers by one marker interval, behave alike. Each is kept in
-- one form with the head in row 0 and src below MARKER, so a trace shows
-- every sequence number shifted by MARKER after each wrap of src.
procedure rotate_rows(l : lane_t);
var
  shift : addr_t;
  old   : array [addr_t] of word_t;
begin
  shift := lane[l].head - lane[l].head % 2;
  if shift > 0 then
    old := lane[l].mem;
    for a : addr_t do
      lane[l].mem[a] := old[(a + shift) % WORDS];
    endfor;
    for k : wt_t do
      if lane[l].through[k].valid then
        lane[l].through[k].addr := (lane[l].through[k].addr + WORDS - shift) % WORDS;
      endif;
    endfor;
    lane[l].head := lane[l].head - shift;
  endif;
end;

procedure shift_interval(var w : word_t);
begin
  if w.valid then
    w.seq := (w.seq + MARKER) % SEQ;
  endif;
end;

procedure rotate_seq();
begin
  if src >= MARKER then
    src := src - MARKER;
    if in_step then
      expect := (expect + MARKER) % SEQ;
    endif;
    if pair.valid then
      pair.seq := (pair.seq + MARKER) % SEQ;
    endif;
    for l : lane_t do
      for k : slot_t do
        if k < lane[l].eb_count then
          lane[l].eb[k] := (lane[l].eb[k] + MARKER) % SEQ;
        endif;
      endfor;
      shift_interval(lane[l].stage0);
      shift_interval(lane[l].stage1);
      shift_interval(lane[l].rd);
      for a : addr_t do
        shift_interval(lane[l].mem[a]);
      endfor;
      for k : wt_t do
        shift_interval(lane[l].through[k].word);
      endfor;
    endfor;
  endif;
end;

procedure forget(var w : word_t);
begin
  if w.valid then
    w.seq := 1;
  endif;
end;

-- While the link searches, the lock gate reads past every word of a lane
-- without lock, and the lane locks again only once they are gone, so only
-- their number matters
procedure forget_words(l : lane_t);
begin
  for k : slot_t do
    if k < lane[l].eb_count then
      lane[l].eb[k] := 1;
    endif;
  endfor;
  forget(lane[l].stage0);
  forget(lane[l].stage1);
  forget(lane[l].rd);
  for a : addr_t do
    forget(lane[l].mem[a]);
  endfor;
  for k : wt_t do
    forget(lane[l].through[k].word);
  endfor;
end;

-- pair in the read data of both lanes
procedure check_read(a : word_t; b : word_t);
begin
  assert a.seq = b.seq "lanes delivered words of different link words";
  if a.tag then
    if a.age != UNTIMED then
      assert a.age = LATENCY & b.age = LATENCY "aligned word missed its latency";
    endif;
  endif;
end;

-- pair into the destripe register
procedure check_pair(s : seq_t);
begin
  if in_step then
    assert s = expect "word lost or duplicated without a realign";
  endif;
  expect := next_seq(s);
  in_step := true;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------

-- arrive0 and arrive1 write the next word of each lane into its elastic
-- buffer. Both lanes run at one frequency, so ahead stays within one word
-- of the skew. flip0 and flip1 cut a lane's wire on the word arriving in
-- this cycle, or lock the lane again on it. Either lane or both can be cut
-- at any time. The lock rises with the marker word's arrival, so a lane is
-- quiet exactly while it has no lock.
ruleset arrive0 : boolean; arrive1 : boolean; flip0 : boolean; flip1 : boolean do
  rule "cycle"
    (arrive0 & !arrive1 -> ahead < skew + 1)
    & (arrive1 & !arrive0 -> ahead > skew)
    & (flip0 -> LANE_CUT & arrive0 & may_flip(0))
    & (flip1 -> LANE_CUT & arrive1 & may_flip(1))
  ==>
  var
    consume  : array [lane_t] of boolean;
    pop      : array [lane_t] of boolean;
    arrive   : array [lane_t] of boolean;
    seen     : array [lane_t] of boolean;
    gate     : array [lane_t] of boolean;
    overflow : boolean;
    wait_out : boolean;
    waiting  : boolean;
    held     : lane_t;
    write_at : addr_t;
    popped   : word_t;
    w        : word_t;
    found    : boolean;
    timed    : boolean;
  begin
    overflow := false;
    wait_out := false;
    arrive[0] := arrive0;
    arrive[1] := arrive1;

    -- aged flags, registered from the counts at the start of the cycle
    for l : lane_t do
      gate[l] := aged[l];
      aged[l] := AGED_FLAGS & !lane[1 - l].locked & aged_words(l);
    endfor;

    -- pops from credits, decided on the state at the start of the cycle
    for l : lane_t do
      switch phase
      case SEARCH:
        pop[l] := lane[l].eb_count > 0 & inflight(l) < HOLD_LIMIT;
      case DRAIN:
        pop[l] := lane[l].eb_count > 0 & inflight(l) < inflight(1 - l);
      case JOINT:
        pop[l] := lane[0].eb_count > 0 & lane[1].eb_count > 0;
      endswitch;
    endfor;

    -- Joint pops have the fixed latency once no backlog is left ahead of
    -- them in the deskew buffers. A lane that read past an aged marker can
    -- bring a backlog into the joint pops, which the design drains because
    -- the line is slower than the core clock. Words popped behind it are
    -- marked untimed.
    timed := phase = JOINT & lane[0].count <= BACKLOG & lane[1].count <= BACKLOG;

    -- pair register into the destripe register
    if pair.valid then
      check_pair(pair.seq);
    endif;
    clear_pair();

    -- release decision from both lanes' read data
    for l : lane_t do
      consume[l] := false;
    endfor;
    waiting := false;

    -- marker flags, gated by each lane's lock and aged flag
    for l : lane_t do
      seen[l] := lane[l].rd.valid & marker(lane[l].rd.seq)
                 & (lane[l].locked | !LOCK_GATE) & !gate[l];
    endfor;
    if phase = SEARCH then
      if seen[0] & seen[1] then
        assert lane[0].rd.seq = lane[1].rd.seq "lanes released on different markers";
        consume[0] := true;
        consume[1] := true;
        pair.valid := true;
        pair.seq := lane[0].rd.seq;
        phase := DRAIN;
      else
        for l : lane_t do
          consume[l] := lane[l].rd.valid & !seen[l];
          if seen[l] then
            waiting := true;
            held := l;
          endif;
        endfor;
      endif;
    elsif lane[0].rd.valid & lane[1].rd.valid then
      consume[0] := true;
      consume[1] := true;
      if marker(lane[0].rd.seq) | marker(lane[1].rd.seq) then
        assert marker(lane[0].rd.seq) & marker(lane[1].rd.seq)
          "marker words left in different link words";
      endif;
      check_read(lane[0].rd, lane[1].rd);
      pair.valid := true;
      pair.seq := lane[0].rd.seq;
    endif;

    -- marker wait, in words that the other lane discards
    if waiting then
      if consume[1 - held] & wait < WAIT_LIMIT + 1 then
        wait := wait + 1;
      endif;
      wait_out := wait > WAIT_LIMIT;
    else
      wait := 0;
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
        if timed then
          popped.age := 0;
        elsif popped.tag then
          popped.age := UNTIMED;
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
    if flip0 then
      lane[0].locked := !lane[0].locked;
    endif;
    if flip1 then
      lane[1].locked := !lane[1].locked;
    endif;
    for l : lane_t do
      if arrive[l] & lane[l].locked then
        if lane[l].eb_count = EB_DEPTH then
          overflow := true;
        else
          lane[l].eb[lane[l].eb_count] := line_seq(l);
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

    -- Alignment ends once a lane without lock has no word left to pair.
    -- The idle count of the design is left out.
    if phase != SEARCH then
      for l : lane_t do
        if !lane[l].locked & lane[l].eb_count = 0 & inflight(l) = 0
           & !(PAIR_WAIT & pair.valid) then
          end_alignment();
        endif;
      endfor;
    endif;

    if overflow | wait_out then
      realign();
    endif;

    -- An aged flag is read only with its lane's marker in the read data,
    -- and a write-through word only while it is still in the buffer, so
    -- each is stored only then, which keeps one state for each case.
    for l : lane_t do
      aged[l] := aged[l] & lane[l].rd.valid & marker(lane[l].rd.seq);
      for k : wt_t do
        if lane[l].through[k].valid
           & (lane[l].through[k].addr + WORDS - lane[l].head) % WORDS >= lane[l].count then
          lane[l].through[k].valid := false;
          undefine lane[l].through[k].addr;
          clear_word(lane[l].through[k].word);
        endif;
      endfor;
      rotate_rows(l);
    endfor;
    rotate_seq();
    for l : lane_t do
      if LOCK_GATE & phase = SEARCH & !lane[l].locked then
        forget_words(l);
      endif;
    endfor;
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
      clear_buffer(l);
      lane[l].locked := true;
    endfor;
    phase := SEARCH;
    skew := s;
    ahead := s;
    src := 0;
    undefine expect;
    in_step := false;
    wait := 0;
    for l : lane_t do
      aged[l] := false;
    endfor;
    clear_pair();
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "joint state with unequal backlog"
  phase = JOINT -> inflight(0) = inflight(1);

-- a jointly popped pair in the read data leaves in the next cycle
liveness "aligned words keep leaving"
  phase != SEARCH & lane[0].rd.valid & lane[1].rd.valid & lane[0].rd.tag;
