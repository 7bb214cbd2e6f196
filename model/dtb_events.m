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

  -- first group of every memory-ordering flush within BOUND cycles, with micro-ops
  -- when a named thread that is not flushed again has any, unless the group granted
  -- for it LATENCY cycles after the flush is lost to a flush of its thread
  STRICT_LATENCY : false;
  BOUND : 8;

  -- traffic cut down to what the arbiter sees, for runs with more threads: one
  -- row in each thread, no retirement, and flushes at an inner slot of that row
  -- or at a tag that matches nothing
  ARBITER_ONLY : false;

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

  -- flush choices of a cycle: none, one thread alone, or two threads or more with
  -- a memory-ordering flush each at held row 0 or matching nothing (SETS is
  -- 3^THREADS, one digit for each thread: none, held row, no match)
  SINGLES : THREADS*(OPTIONS-1);
  SETS : 9;
  CHOICES : 1+SINGLES+SETS;

type
  thread_t : 0..THREADS-1;
  count_t : 0..ROWS;
  offset_t : -1..ROWS;
  groups_t : 0..ROWS+1;
  option_t : 0..OPTIONS-1;
  choice_t : 0..CHOICES-1;
  quiet_t : 0..LATENCY+2*THREADS;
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
    met : boolean;
    excused : boolean;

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
  late_grant : 0..THREADS;
  cohort_aged : array [thread_t] of boolean;
  cohort_due : array [thread_t] of boolean;
  early_kept : array [thread_t] of boolean;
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

function set_digit(choice : choice_t; t : thread_t) : 0..2;
var
  rest : 0..SETS;
begin
  rest := choice - 1 - SINGLES;
  for u : thread_t do
    if u < t then
      rest := rest / 3;
    endif;
  endfor;
  return rest % 3;
end;

function option_of(choice : choice_t; t : thread_t) : option_t;
begin
  if choice = 0 then
    return 0;
  elsif choice <= SINGLES then
    return (choice - 1) / (OPTIONS - 1) = t ? (choice - 1) % (OPTIONS - 1) + 1 : 0;
  endif;

  -- several threads, digit t picks none, held row 0 or a tag that matches nothing
  switch set_digit(choice, t)
  case 1:
    return ORDERING_ROW + 1;
  case 2:
    return ORDERING_STRANGER;
  else
    return 0;
  endswitch;
end;

function arbiter_option(option : option_t) : boolean;
begin
  return option = 0 | option = MISPREDICT_STRANGER | option = ORDERING_ROW + 1
    | option = ORDERING_STRANGER;
end;

-- a set choice names two threads or more, the others repeat a single flush
function choice_allowed(choice : choice_t) : boolean;
var
  named : 0..THREADS;
begin
  if choice <= SINGLES then
    return true;
  endif;
  named := 0;
  for u : thread_t do
    if set_digit(choice, u) != 0 then
      named := named + 1;
    endif;
  endfor;
  return named >= 2;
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

function fresh(t : thread_t) : boolean;
begin
  return eligible(t) & first_new(t);
end;

-- a grant is lost when its thread is flushed in the cycle of the grant or the next
function aged_met() : boolean;
begin
  return exists u : thread_t do cohort_aged[u] & grant = u & thread[u].west = NONE endexists;
end;

function due_met() : boolean;
begin
  return exists u : thread_t do early_kept[u] & thread[u].west = NONE endexists;
end;

function aged(t : thread_t) : boolean;
begin
  return cohort_aged[t] & eligible(t) & grant != t & !aged_met();
end;

function due(t : thread_t) : boolean;
begin
  return cohort_due[t] & eligible(t) & grant != t & !due_met();
end;

function waiting(t : thread_t) : boolean;
begin
  return eligible(t) & !first_new(t) & grant != t & thread[t].first;
end;

-- priority classes: the cohort in its last cycle, the cohort of the cycle before,
-- the new cohort, then first groups still waiting, each with micro-ops first
function in_class(t : thread_t; class : 0..7) : boolean;
begin
  switch class
  case 0:
    return due(t) & !thread[t].empty;
  case 1:
    return due(t);
  case 2:
    return aged(t) & !thread[t].empty;
  case 3:
    return aged(t);
  case 4:
    return fresh(t) & !thread[t].empty;
  case 5:
    return fresh(t);
  case 6:
    return waiting(t) & !thread[t].empty;
  else
    return waiting(t);
  endswitch;
end;

-- lowest thread of the first class that has one, else round-robin
function arbitrate() : 0..THREADS;
var
  t : thread_t;
begin
  for class : 0..7 do
    for u : thread_t do
      if in_class(u, class) then
        return u;
      endif;
    endfor;
  endfor;
  for step : 1..THREADS do
    t := (last_granted + step) % THREADS;
    if eligible(t) then
      return t;
    endif;
  endfor;
  return THREADS;
end;

-- members of the cohort of a flush quiet cycles ago that still wait for a first group
procedure excuse(quiet : quiet_t);
begin
  for u : thread_t do
    if thread[u].expect_active & thread[u].expect_first & thread[u].quiet = quiet then
      thread[u].excused := true;
    endif;
  endfor;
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
      assert s.quiet <= LATENCY + THREADS - 1 | s.excused "first replay group late";
      for u : thread_t do
        alias o : thread[u] do
          if u != t & o.expect_active & o.expect_first & o.quiet = s.quiet then
            o.met := o.met | !south.empty | o.expect_empty;
          endif;
        endalias;
      endfor;
      undefine s.met;
      undefine s.excused;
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
      undefine s.met;
      undefine s.excused;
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
      s.met := false;
      s.excused := false;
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
  older : boolean;
  next_aged : array [thread_t] of boolean;
  next_due : array [thread_t] of boolean;
  next_kept : array [thread_t] of boolean;
begin
  -- first group of a flush six cycles ago
  due := false;
  due_data := false;
  older := false;
  for u : thread_t do
    if thread[u].expect_active & thread[u].expect_first & thread[u].quiet = LATENCY then
      due := true;
      due_data := due_data | !thread[u].expect_empty;
    endif;
    if thread[u].expect_active & thread[u].expect_first & thread[u].quiet > LATENCY then
      older := true;
    endif;
  endfor;
  -- A flush of the granted thread in the cycle of its first grant stops the
  -- south register from loading that group, and a group that does reach rpl_
  -- may belong to a thread flushed in the cycle before. First groups of older
  -- flushes still on their way may go first.
  if due & !gated then
    assert south.valid & south.first
      & (older
         | thread[south.thread].west != NONE
         | (thread[south.thread].expect_active & thread[south.thread].quiet = LATENCY))
      "first replay group not at the fixed latency";
    if thread[south.thread].west = NONE & thread[south.thread].expect_active
       & thread[south.thread].quiet = LATENCY then
      assert !due_data | !south.empty "empty group ahead of a first group with data";
    endif;
  endif;

  -- group on rpl_; one in the cycle after a flush belongs to the ended replay
  for u : thread_t do
    thread[u].released := false;
  endfor;
  if south.valid & thread[south.thread].west = NONE then
    receive_group();
    thread[south.thread].released := EARLY_RESUME & south.last;
  endif;

  -- first group of each flush within BOUND cycles
  for u : thread_t do
    alias s : thread[u] do
      if s.expect_active & s.expect_first & s.quiet >= BOUND then
        assert s.met | (s.excused & !STRICT_LATENCY) "first replay group later than the bound";
      endif;
    endalias;
  endfor;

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
  for u : thread_t do
    next_aged[u] := fresh(u);
    next_due[u] := cohort_aged[u] & eligible(u) & grant != u;
    next_kept[u] := cohort_aged[u] & grant = u & thread[u].west = NONE;
  endfor;

  -- A first group granted LATENCY cycles after its flush and lost to a flush of
  -- its thread in this cycle or the next leaves the flush's other first groups
  -- no cycle within the bound.
  for u : thread_t do
    if kind_of(option_of(choice, u)) != NONE then
      if next_grant = u & thread[u].expect_active & thread[u].expect_first & thread[u].quiet = LATENCY then
        excuse(LATENCY);
      endif;
      if late_grant = u then
        excuse(LATENCY + 1);
      endif;
    endif;
  endfor;
  late_grant := THREADS;
  if next_grant < THREADS then
    if thread[next_grant].expect_active & thread[next_grant].expect_first
       & thread[next_grant].quiet = LATENCY then
      late_grant := next_grant;
    endif;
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
  cohort_aged := next_aged;
  cohort_due := next_due;
  early_kept := next_kept;
end;

ruleset decode : 0..THREADS; retire : 0..THREADS; choice : choice_t do
  rule "cycle"
    (decode = THREADS | (!thread[decode].waiting & (!thread[decode].stall_seen | thread[decode].released)))
    & (retire = THREADS | thread[retire].held > 0)
    & (!ARBITER_ONLY | ((decode = THREADS | thread[decode].count = 0) & retire = THREADS
       & forall u : thread_t do arbiter_option(option_of(choice, u)) endforall))
    & choice_allowed(choice)
    & forall u : thread_t do option_allowed(u, option_of(choice, u), retire = u) endforall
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
  late_grant := THREADS;
  for t : thread_t do
    cohort_aged[t] := false;
    cohort_due[t] := false;
    early_kept[t] := false;
  endfor;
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
