-- Replay protocol of dtb_top at its ports, two threads

const
  THREADS : 2;
  ROWS : 2;
  LATENCY : 6;

  -- late change: the retiring row's tag joins the last freed tag in the compare
  ECO_FIX : false;

  -- a flush may name the row that retires in the same cycle: 0 never, 1 a
  -- misprediction at any slot and a memory-ordering flush only at the last
  -- valid slot, 2 both kinds at any slot
  COLLISION : 2;

  -- decoder that takes rpl_last as its release and ignores dec_stall for one cycle
  EARLY_RESUME : false;

  -- first group of a flush at exactly LATENCY even when the thread granted for it
  -- is flushed again in the cycle of that grant
  STRICT_LATENCY : false;

  -- flush options of one thread: none, misprediction at a held row, at the last
  -- retired row or matching nothing, then memory ordering at a held row (last
  -- valid slot or one with younger slots in the row), at the last retired row
  -- or matching nothing
  OPTIONS : 3*ROWS+5;
  MISPREDICT_FREED : ROWS+1;
  MISPREDICT_STRANGER : ROWS+2;
  ORDERING_ROW : ROWS+3;
  ORDERING_FREED : 3*ROWS+3;
  ORDERING_STRANGER : 3*ROWS+4;

  -- flush choices of a cycle: none, one thread alone, or both threads with a
  -- memory-ordering flush at held row 0 or matching nothing
  PAIRS : 2*OPTIONS-1;
  CHOICES : 2*OPTIONS+3;

type
  thread_t : 0..THREADS-1;
  count_t : 0..ROWS;
  offset_t : -1..ROWS;
  groups_t : 0..ROWS+1;
  option_t : 0..OPTIONS-1;
  choice_t : 0..CHOICES-1;
  quiet_t : 0..LATENCY+THREADS;
  kind_t : enum { NONE, MISPREDICT, ORDERING };
  phase_t : enum { IDLE, READ, FIRST, RUN };

  -- row offsets count from the oldest row in the buffer, as rename sees it
  thread_state_t : record
    -- rename, decoder and retirement unit
    count : count_t;
    held : count_t;
    part : boolean;
    retired : boolean;
    waiting : boolean;
    stall_seen : boolean;
    expect_active : boolean;
    expect_first : boolean;
    expect_shifted : boolean;
    expect_empty : boolean;
    expect_row : offset_t;
    quiet : quiet_t;
    released : boolean;

    -- top
    west : kind_t;
    flush_in : boolean;
    dec_stall : boolean;
    replay_term : boolean;
    replaying : boolean;

    -- partition: replay of the latest memory-ordering flush not yet at P1
    job_valid : boolean;
    job_start : offset_t;
    job_groups : groups_t;
    job_shifted : boolean;
    job_empty : boolean;

    -- partition: replay sequencer and the group due in its stage register
    phase : phase_t;
    row : offset_t;
    left : groups_t;
    first : boolean;
    shifted : boolean;
    empty : boolean;
  end;

var
  thread : array [thread_t] of thread_state_t;
  grant : 0..THREADS;
  last_granted : thread_t;
  gated : boolean;
  south : record
    valid : boolean;
    thread : thread_t;
    row : offset_t;
    first : boolean;
    last : boolean;
    shifted : boolean;
    empty : boolean;
  end;


-- Flush choices

function option_of(choice : choice_t; t : thread_t) : option_t;
begin
  if choice = 0 then
    return 0;
  elsif choice < OPTIONS then
    return t = 0 ? choice : 0;
  elsif choice < PAIRS then
    return t = 1 ? choice - OPTIONS + 1 : 0;
  endif;

  -- both threads, bit t of the pair picks a tag that matches nothing
  if ((choice - PAIRS) / (t + 1)) % 2 = 1 then
    return ORDERING_STRANGER;
  endif;
  return ORDERING_ROW + 1;
end;

function kind_of(option : option_t) : kind_t;
begin
  if option = 0 then
    return NONE;
  elsif option < ORDERING_ROW then
    return MISPREDICT;
  endif;
  return ORDERING;
end;

-- held row from the oldest, -1 for the last retired row, -2 for no match
function target_of(option : option_t) : -2..ROWS-1;
begin
  if option = MISPREDICT_FREED | option = ORDERING_FREED then
    return -1;
  elsif option = MISPREDICT_STRANGER | option = ORDERING_STRANGER then
    return -2;
  elsif option < ORDERING_ROW then
    return option - 1;
  endif;
  return (option - ORDERING_ROW) / 2;
end;

-- the named slot has younger valid slots in its row
function inside_of(option : option_t) : boolean;
begin
  return option >= ORDERING_ROW & option < ORDERING_FREED & (option - ORDERING_ROW) % 2 = 1;
end;

function option_allowed(t : thread_t; option : option_t; retire : boolean) : boolean;
var
  target : -2..ROWS-1;
begin
  if option = 0 then
    return true;
  endif;
  target := target_of(option);
  if target = -1 then
    return thread[t].retired;
  elsif target = -2 then
    return thread[t].held = thread[t].count & !thread[t].part;
  endif;
  if retire & target = 0 & (COLLISION = 0 | (COLLISION = 1 & inside_of(option))) then
    return false;
  endif;
  if target < thread[t].held then
    return true;
  endif;
  return target = thread[t].held & thread[t].part & (kind_of(option) = MISPREDICT | inside_of(option));
end;


-- Partition outputs

function requesting(t : thread_t) : boolean;
begin
  return (thread[t].phase = FIRST | thread[t].phase = RUN) & !thread[t].flush_in;
end;

function more(t : thread_t) : boolean;
begin
  return requesting(t) & thread[t].left >= 2;
end;

function first_new(t : thread_t) : boolean;
begin
  return thread[t].phase = FIRST & !thread[t].flush_in;
end;

function eligible(t : thread_t) : boolean;
begin
  return requesting(t) & (grant != t | more(t)) & thread[t].west = NONE;
end;

-- first groups, non-empty before empty, lowest thread first, else round-robin
function arbitrate() : 0..THREADS;
var
  t : thread_t;
begin
  for u : thread_t do
    if eligible(u) & first_new(u) & !thread[u].empty then
      return u;
    endif;
  endfor;
  for u : thread_t do
    if eligible(u) & first_new(u) then
      return u;
    endif;
  endfor;
  for step : 1..THREADS do
    t := (last_granted + step) % THREADS;
    if eligible(t) then
      return t;
    endif;
  endfor;
  return THREADS;
end;


-- Rename

procedure receive_group();
var
  t : thread_t;
begin
  t := south.thread;
  alias s : thread[t] do
    assert s.expect_active "replay group that rename does not expect";
    assert south.first = s.expect_first "rpl_first out of place";
    if south.first then
      assert s.quiet <= LATENCY + THREADS - 1 "first replay group late";
    else
      assert s.quiet <= THREADS "replay group late";
    endif;
    if s.expect_empty then
      assert south.empty & south.last "expected an empty group";
    else
      assert !south.empty & south.row = s.expect_row "replay out of order";
      assert south.shifted = (south.first & s.expect_shifted) "first group shifted wrongly";
      assert south.last = (south.row = s.count - 1) "rpl_last out of place";
      s.held := south.row + 1;
      s.part := false;
    endif;
    if south.last then
      s.waiting := false;
      s.expect_active := false;
      undefine s.expect_first;
      undefine s.expect_shifted;
      undefine s.expect_empty;
      undefine s.expect_row;
      undefine s.quiet;
    else
      s.expect_row := s.expect_row + 1;
      s.expect_first := false;
      s.quiet := 0;
    endif;
  endalias;
end;


-- Port events of one thread, applied by the specification's rules

procedure retire_row(t : thread_t; owns_south : boolean; var next_south_row : offset_t);
begin
  alias s : thread[t] do
    s.count := s.count - 1;
    s.held := s.held - 1;
    s.retired := true;
    if s.expect_active & !s.expect_empty then
      s.expect_row := s.expect_row - 1;
    endif;
    if s.job_valid & !s.job_empty then
      s.job_start := s.job_start - 1;
    endif;
    if s.phase != IDLE & !s.empty then
      s.row := s.row - 1;
    endif;
    if owns_south & !isundefined(next_south_row) then
      next_south_row := next_south_row - 1;
    endif;
  endalias;
end;

procedure port_events(t : thread_t; option : option_t; retire : boolean; enqueue : boolean; owns_south : boolean; var next_south_row : offset_t);
var
  kind : kind_t;
  target : -2..ROWS-1;
  inside : boolean;
  unmatched : boolean;
  from_head : boolean;
  from_head_design : boolean;
  start : offset_t;
  start_design : offset_t;
  cut : count_t;
  discard : boolean;
begin
  kind := kind_of(option);
  target := target_of(option);
  inside := inside_of(option);
  unmatched := target = -2;
  from_head := target = -1 | (retire & target = 0);
  from_head_design := target = -1 | (ECO_FIX & retire & target = 0);
  discard := false;

  alias s : thread[t] do
    if retire then
      retire_row(t, owns_south, next_south_row);
    endif;

    if kind != NONE & !unmatched then
      start := from_head ? 0 : target - (retire ? 1 : 0) + (inside ? 0 : 1);
      start_design := from_head_design ? 0 : target - (retire ? 1 : 0) + (inside ? 0 : 1);
      cut := from_head ? 0 : target - (retire ? 1 : 0) + 1;
    endif;

    -- misprediction
    if kind = MISPREDICT then
      discard := true;
      if !unmatched then
        s.count := cut;
      endif;
      s.held := s.count;
      s.part := false;
      s.waiting := false;
      s.expect_active := false;
      undefine s.expect_first;
      undefine s.expect_shifted;
      undefine s.expect_empty;
      undefine s.expect_row;
      undefine s.quiet;
      s.job_valid := false;
      undefine s.job_start;
      undefine s.job_groups;
      undefine s.job_shifted;
      undefine s.job_empty;
    endif;

    -- memory ordering, rows from the first younger micro-op
    if kind = ORDERING & !unmatched then
      s.held := start;
      s.part := inside & !from_head;
    endif;

    -- enqueue
    if enqueue & !discard then
      assert s.count < ROWS "group accepted with the buffer full";
      s.count := s.count + 1;
      if kind != ORDERING | unmatched then
        assert s.held = s.count - 1 & !s.part "group held behind a pending replay";
        s.held := s.count;
      endif;
    endif;

    -- replay of the new flush, up to the tail after the enqueue
    if kind = ORDERING then
      s.waiting := true;
      s.quiet := 0;
      s.expect_active := true;
      s.expect_first := true;
      s.job_valid := true;
      if unmatched then
        s.expect_empty := true;
        undefine s.expect_row;
        undefine s.expect_shifted;
        s.job_empty := true;
        undefine s.job_start;
        s.job_groups := 0;
        undefine s.job_shifted;
      else
        s.expect_empty := start = s.count;
        s.expect_row := start;
        s.expect_shifted := inside & !from_head;
        s.job_groups := s.count - start_design;
        s.job_empty := s.job_groups = 0;
        s.job_start := s.job_empty ? -1 : start_design;
        s.job_shifted := inside & !from_head_design;
      endif;
      if s.expect_empty then
        undefine s.expect_row;
        undefine s.expect_shifted;
      endif;
      if s.job_empty then
        undefine s.job_start;
        undefine s.job_shifted;
      endif;
    endif;
  endalias;
end;


-- Partition replay sequencer

procedure sequencer_step(t : thread_t);
begin
  alias s : thread[t] do
    if s.flush_in then
      -- P1 ends the replay in progress and starts the newest, unless a younger flush follows
      assert grant != t "grant in the cycle of the partition's flush";
      s.phase := IDLE;
      undefine s.row;
      undefine s.left;
      undefine s.first;
      undefine s.shifted;
      undefine s.empty;
      if s.west = NONE & s.job_valid then
        s.phase := READ;
        s.empty := s.job_empty;
        s.left := s.job_empty ? 1 : s.job_groups;
        s.first := true;
        if !s.job_empty then
          s.row := s.job_start;
          s.shifted := s.job_shifted;
        endif;
        s.job_valid := false;
        undefine s.job_start;
        undefine s.job_groups;
        undefine s.job_shifted;
        undefine s.job_empty;
      endif;
    else
      switch s.phase
      case READ:
        s.phase := FIRST;
      case FIRST:
        assert grant != t "grant before the first group is staged";
        s.phase := RUN;
      case RUN:
        if grant = t then
          s.left := s.left - 1;
          if s.left = 0 then
            s.phase := IDLE;
            undefine s.row;
            undefine s.left;
            undefine s.first;
            undefine s.shifted;
            undefine s.empty;
          else
            s.row := s.row + 1;
            s.first := false;
          endif;
        endif;
      else
      endswitch;
    endif;
  endalias;
end;


-- One core_clk cycle

procedure cycle(decode : 0..THREADS; retire : 0..THREADS; choice : choice_t);
var
  next_grant : 0..THREADS;
  next_south : boolean;
  next_south_row : offset_t;
  option : option_t;
  t : thread_t;
  due : boolean;
  due_data : boolean;
begin
  -- first group of a flush six cycles ago
  due := false;
  due_data := false;
  for u : thread_t do
    if thread[u].expect_active & thread[u].expect_first & thread[u].quiet = LATENCY then
      due := true;
      due_data := due_data | !thread[u].expect_empty;
    endif;
  endfor;
  -- A flush of the granted thread in the cycle of its first grant stops the
  -- south register from loading that group, and a group that does reach rpl_
  -- may belong to a thread flushed in the cycle before.
  if due & (STRICT_LATENCY | !gated) then
    assert south.valid & south.first
      & (thread[south.thread].west != NONE
         | (thread[south.thread].expect_active & thread[south.thread].quiet = LATENCY))
      "first replay group not at the fixed latency";
    assert !due_data | !south.empty "empty group ahead of a first group with data";
  endif;

  -- group on rpl_; one in the cycle after a flush belongs to the ended replay
  for u : thread_t do
    thread[u].released := false;
  endfor;
  if south.valid & thread[south.thread].west = NONE then
    receive_group();
    thread[south.thread].released := EARLY_RESUME & south.last;
  endif;

  -- drop rules
  if decode < THREADS then
    assert !thread[decode].replaying & !thread[decode].stall_seen "legal group dropped";
  endif;

  -- return path and arbiter
  next_south := false;
  undefine next_south_row;
  gated := false;
  if grant < THREADS then
    t := grant;
    assert thread[t].phase = RUN "grant without a group in the stage register";
    if thread[t].west = NONE then
      next_south := true;
    else
      gated := true;
    endif;
  endif;
  next_grant := arbitrate();
  if next_grant < THREADS then
    last_granted := next_grant;
  endif;

  -- stall and replaying state
  for u : thread_t do
    alias s : thread[u] do
      if s.west != NONE then
        s.replay_term := s.west = ORDERING;
      elsif south.valid & south.thread = u & south.last then
        s.replay_term := false;
      endif;
      option := option_of(choice, u);
      if kind_of(option) != NONE then
        s.replaying := kind_of(option) = ORDERING;
      elsif south.valid & south.thread = u & south.last & s.west = NONE then
        s.replaying := false;
      endif;
    endalias;
  endfor;

  -- south register loads the granted stage
  if next_south then
    t := grant;
    alias s : thread[t] do
      south.thread := t;
      south.first := s.first;
      south.last := s.left = 1;
      south.empty := s.empty;
      south.shifted := s.first & !s.empty & s.shifted;
      if !s.empty then
        next_south_row := s.row;
      endif;
    endalias;
  endif;

  -- partitions
  for u : thread_t do
    sequencer_step(u);
    thread[u].flush_in := thread[u].west != NONE;
  endfor;

  -- port events
  for u : thread_t do
    option := option_of(choice, u);
    thread[u].west := kind_of(option);
    port_events(u, option, retire = u, decode = u, next_south & south.thread = u, next_south_row);
  endfor;

  -- registers
  for u : thread_t do
    alias s : thread[u] do
      s.stall_seen := s.dec_stall;
      s.dec_stall := s.replay_term | s.count >= ROWS - 1;
      if s.expect_active then
        assert s.quiet < LATENCY + THREADS "thread never released";
        s.quiet := s.quiet + 1;
      endif;
    endalias;
  endfor;
  south.valid := next_south;
  if next_south then
    undefine south.row;
    if !isundefined(next_south_row) then
      south.row := next_south_row;
    endif;
  else
    undefine south;
    south.valid := false;
  endif;
  grant := next_grant;
end;

ruleset decode : 0..THREADS; retire : 0..THREADS; choice : choice_t do
  rule "cycle"
    (decode = THREADS | (!thread[decode].waiting & (!thread[decode].stall_seen | thread[decode].released)))
    & (retire = THREADS | thread[retire].held > 0)
    & option_allowed(0, option_of(choice, 0), retire = 0)
    & option_allowed(1, option_of(choice, 1), retire = 1)
  ==>
  begin
    cycle(decode, retire, choice);
  end;
endruleset;

startstate "reset"
begin
  for t : thread_t do
    undefine thread[t];
    alias s : thread[t] do
      s.count := 0;
      s.held := 0;
      s.part := false;
      s.retired := false;
      s.waiting := false;
      s.stall_seen := false;
      s.expect_active := false;
      s.west := NONE;
      s.flush_in := false;
      s.dec_stall := false;
      s.replay_term := false;
      s.replaying := false;
      s.job_valid := false;
      s.phase := IDLE;
      s.released := false;
    endalias;
  endfor;
  grant := THREADS;
  last_granted := THREADS - 1;
  gated := false;
  undefine south;
  south.valid := false;
end;


-- Checks

-- rename's copy runs two cycles ahead of P1, so a replay that a flush in flight
-- will end is not held to it
function settled(t : thread_t) : boolean;
begin
  return thread[t].west = NONE & !thread[t].flush_in;
end;

invariant "no replay of a freed row"
  forall t : thread_t do
    (thread[t].job_valid & !thread[t].job_empty -> thread[t].job_start >= 0)
    & (settled(t) & thread[t].phase != IDLE & !thread[t].empty -> thread[t].row >= 0)
  endforall;

invariant "replay stays inside the buffer"
  forall t : thread_t do
    (thread[t].job_valid & !thread[t].job_empty -> thread[t].job_start + thread[t].job_groups <= thread[t].count)
    & (settled(t) & thread[t].phase != IDLE & !thread[t].empty -> thread[t].row + thread[t].left <= thread[t].count)
  endforall;

invariant "decoder and rename agree on the replay"
  forall t : thread_t do
    thread[t].waiting = thread[t].expect_active
  endforall;

invariant "decoder waits only for a replay in flight"
  forall t : thread_t do
    thread[t].waiting ->
      thread[t].west = ORDERING
      | thread[t].flush_in
      | thread[t].phase != IDLE
      | (south.valid & south.thread = t & south.last)
  endforall;
