-- Replay pipeline of one dtb_thread partition, cycle by cycle

const
  ROWS : 3;
  TAGS : 8;
  WATERMARK : 2;
  POINTS : 4*ROWS+2;

  -- late change: the retiring row's tag joins the last freed tag in the compare
  ECO_FIX : false;

  -- a flush may name the row that retires in the same cycle: 0 never, 1 a
  -- misprediction at any slot and a memory-ordering flush only at the last
  -- valid slot, 2 both kinds at any slot
  COLLISION : 2;

type
  row_t : 0..ROWS-1;
  count_t : 0..ROWS;
  groups_t : 0..ROWS+1;
  tag_t : 0..TAGS-1;
  slot_t : 0..3;
  lanes_t : 0..4;

  -- a micro-op is tag*4+slot of the group it was decoded in, -1 is a zeroed lane
  token_t : -1..4*TAGS-1;
  data_t : array [slot_t] of token_t;

  phase_t : enum { IDLE, READ, FIRST, RUN };

  -- masks are counted in lanes, since they are contiguous from lane 0
  group_t : record
    valid : boolean;
    mask : lanes_t;
    tag : tag_t;
  end;

  -- stranger is the flush source's intent, carried for checking only
  flush_t : record
    valid : boolean;
    replay : boolean;
    tag : tag_t;
    slot : slot_t;
    stranger : boolean;
  end;

  stage_t : record
    valid : boolean;
    first : boolean;
    last : boolean;
    mask : lanes_t;
    tag : tag_t;
    slot : slot_t;
    row : row_t;
    lane : data_t;
  end;

var
  -- decoder, rename's copy of the buffer, retirement unit and flush source
  copy_head : tag_t;
  copy_count : count_t;
  copy_mask : array [row_t] of lanes_t;
  copy_retired : boolean;
  held : count_t;
  held_part : boolean;
  held_slot : slot_t;
  waiting : boolean;
  stall_seen : boolean;
  expect : record
    active : boolean;
    empty : boolean;
    first : boolean;
    tag : tag_t;
    slot : slot_t;
  end;

  -- top registers of this thread
  decode_reg : group_t;
  west_flush : flush_t;
  west_retire : boolean;
  dec_stall : boolean;
  replay_term : boolean;
  replaying : boolean;
  grant : boolean;
  south : record
    valid : boolean;
    last : boolean;
    empty : boolean;
    tag : tag_t;
  end;

  -- partition input registers
  enq_in : group_t;
  flush_in : flush_t;
  retire_in : boolean;

  -- row state
  row_tag : array [row_t] of tag_t;
  row_valid : array [row_t] of lanes_t;
  head : row_t;
  tail : row_t;
  full : boolean;
  freed_valid : boolean;
  freed_tag : tag_t;
  occ_rows : count_t;
  sram : array [row_t] of data_t;

  -- replay sequencer
  phase : phase_t;
  job_empty : boolean;
  job_slot : slot_t;
  job_tag : tag_t;
  read_row : row_t;
  to_read : groups_t;
  left : groups_t;
  sram_out : record
    valid : boolean;
    row : row_t;
    data : data_t;
  end;
  stage : stage_t;
  req_reg : boolean;
  more_reg : boolean;
  first_new_reg : boolean;
  empty_reg : boolean;


-- Partition

function live_rows() : count_t;
begin
  if full then
    return ROWS;
  endif;
  return (tail + ROWS - head) % ROWS;
end;

function in_buffer(r : row_t) : boolean;
begin
  return (r + ROWS - head) % ROWS < live_rows();
end;

-- request outputs are forced low while the flush input register holds a flush
function rpl_req() : boolean;
begin
  return req_reg & !flush_in.valid;
end;

function rpl_more() : boolean;
begin
  return more_reg & !flush_in.valid;
end;

procedure clear_row(r : row_t);
begin
  row_valid[r] := 0;
  undefine row_tag[r];
  undefine sram[r];
end;

procedure clear_replay();
begin
  phase := IDLE;
  undefine job_empty;
  undefine job_slot;
  undefine job_tag;
  undefine read_row;
  undefine to_read;
  undefine left;
  undefine sram_out;
  sram_out.valid := false;
  undefine stage;
  stage.valid := false;
  req_reg := false;
  more_reg := false;
  first_new_reg := false;
  empty_reg := false;
end;

procedure read_next(var read_at : -1..ROWS-1);
begin
  read_at := read_row;
  sram_out.valid := true;
  sram_out.row := read_row;
  sram_out.data := sram[read_row];
  read_row := (read_row + 1) % ROWS;
  to_read := to_read - 1;
  if to_read = 0 then
    undefine read_row;
  endif;
end;

procedure prefetch(var read_at : -1..ROWS-1);
begin
  if to_read > 0 then
    read_next(read_at);
  else
    undefine sram_out;
    sram_out.valid := false;
  endif;
end;

-- replay alignment into the stage register
procedure load_stage(first : boolean; slot : slot_t);
var
  valid : lanes_t;
begin
  assert sram_out.valid "stage loaded without SRAM data";
  valid := row_valid[sram_out.row];
  stage.valid := true;
  stage.first := first;
  stage.last := left = 1;
  stage.row := sram_out.row;
  stage.tag := row_tag[sram_out.row];
  stage.slot := slot;
  stage.mask := valid - slot;
  for lane : slot_t do
    if slot + lane < valid then
      stage.lane[lane] := sram_out.data[slot + lane];
    else
      stage.lane[lane] := -1;
    endif;
  endfor;
end;

procedure load_empty_group();
begin
  stage.valid := true;
  stage.first := true;
  stage.last := true;
  undefine stage.row;
  stage.tag := job_tag;
  stage.slot := 0;
  stage.mask := 0;
  for lane : slot_t do
    stage.lane[lane] := -1;
  endfor;
end;

procedure sequencer_step(var read_at : -1..ROWS-1);
begin
  switch phase
  case IDLE:

  case READ:
    if !job_empty then
      read_next(read_at);
    endif;
    phase := FIRST;
    req_reg := true;
    more_reg := left >= 2;
    first_new_reg := true;
    empty_reg := job_empty;

  case FIRST:
    assert !grant "grant before the first group is staged";
    if job_empty then
      load_empty_group();
    else
      load_stage(true, job_slot);
      prefetch(read_at);
    endif;
    phase := RUN;
    req_reg := true;
    more_reg := left >= 2;
    first_new_reg := false;
    empty_reg := false;

  case RUN:
    if grant then
      left := left - 1;
      if left > 0 then
        load_stage(false, 0);
        prefetch(read_at);
        req_reg := true;
        more_reg := left >= 2;
      else
        clear_replay();
      endif;
    endif;
  endswitch;
end;

-- P1: retirement, then flush, then enqueue
procedure p1(var written : -1..ROWS-1);
var
  count : count_t;
  retiring : boolean;
  retired_tag : tag_t;
  match : -1..ROWS-1;
  matches : count_t;
  inside : boolean;
  offset : -1..ROWS-1;
  start : -1..ROWS;
  start_slot : slot_t;
  cut : count_t;
  unmatched : boolean;
  discard : boolean;
begin
  count := live_rows();
  match := -1;
  matches := 0;
  inside := false;
  unmatched := false;
  discard := false;

  -- retirement
  retiring := retire_in;
  if retiring then
    assert count > 0 "retirement on an empty buffer";
    retired_tag := row_tag[head];
  endif;

  -- compare, in which the frozen design still counts the retiring row as live
  if flush_in.valid then
    for r : row_t do
      if row_valid[r] > 0 & row_tag[r] = flush_in.tag & !(ECO_FIX & retiring & r = head) then
        match := r;
        matches := matches + 1;
      endif;
    endfor;
    assert matches <= 1 "flush tag matches two live rows";

    if match >= 0 then
      inside := flush_in.slot < 3 & flush_in.slot + 1 < row_valid[match];
      offset := (match + ROWS - head) % ROWS - (retiring ? 1 : 0);
      start := inside ? offset : offset + 1;
      start_slot := inside ? flush_in.slot + 1 : 0;
      cut := offset + 1;
    elsif (freed_valid & flush_in.tag = freed_tag) | (ECO_FIX & retiring & flush_in.tag = retired_tag) then
      start := 0;
      start_slot := 0;
      cut := 0;
    else
      unmatched := true;
    endif;
    assert unmatched = flush_in.stranger "fl_nomatch differs from the flush source";
  endif;

  -- free the retired row
  if retiring then
    clear_row(head);
    freed_valid := true;
    freed_tag := retired_tag;
    head := (head + 1) % ROWS;
    count := count - 1;
  endif;

  -- flush
  if flush_in.valid then
    clear_replay();
    if !flush_in.replay then
      discard := true;
      if !unmatched then
        if inside & row_valid[match] > 0 then
          row_valid[match] := flush_in.slot + 1;
          for s : slot_t do
            if s > flush_in.slot then
              undefine sram[match][s];
            endif;
          endfor;
        endif;
        for k : row_t do
          if k >= cut & k < count then
            clear_row((head + k) % ROWS);
          endif;
        endfor;
        count := cut;
      endif;
    endif;
  endif;

  -- enqueue
  if enq_in.valid & !discard then
    assert count < ROWS "enqueue into a full buffer";
    written := (head + count) % ROWS;
    row_tag[written] := enq_in.tag;
    row_valid[written] := enq_in.mask;
    for s : slot_t do
      if s < enq_in.mask then
        sram[written][s] := enq_in.tag * 4 + s;
      else
        undefine sram[written][s];
      endif;
    endfor;
    count := count + 1;
  endif;
  tail := (head + count) % ROWS;
  full := count = ROWS;
  occ_rows := count;

  -- new replay, up to the tail after the enqueue
  if flush_in.valid & flush_in.replay then
    phase := READ;
    job_tag := flush_in.tag;
    if unmatched | start = count then
      job_empty := true;
      to_read := 0;
      left := 1;
    else
      job_empty := false;
      job_slot := start_slot;
      read_row := (head + start + ROWS) % ROWS;
      to_read := count - start;
      left := count - start;
    endif;
  endif;
end;

procedure partition_cycle();
var
  written : -1..ROWS-1;
  read_at : -1..ROWS-1;
begin
  written := -1;
  read_at := -1;
  if flush_in.valid then
    assert !grant "grant in the cycle of the partition's flush";
  else
    sequencer_step(read_at);
  endif;
  p1(written);
  assert written < 0 | written != read_at "row read in the cycle it is written";
end;


-- Top and rename

-- rename's check of the group that the top takes from the stage register
procedure take_group();
var
  offset : 0..TAGS-1;
  mask : -4..4;
begin
  assert stage.valid "grant without a group in the stage register";
  assert expect.active "replay group that rename does not expect";
  assert stage.first = expect.first "rpl_first out of place";
  if expect.empty then
    assert stage.mask = 0 & stage.last & stage.slot = 0 & stage.tag = expect.tag "malformed empty group";
    expect.active := false;
  else
    assert stage.tag = expect.tag "replay out of order";
    offset := (stage.tag + TAGS - copy_head) % TAGS;
    assert offset < copy_count "replayed row no longer held";
    mask := copy_mask[offset] - expect.slot;
    assert stage.slot = expect.slot & stage.mask = mask "first group misaligned";
    for lane : slot_t do
      if lane < mask then
        assert stage.lane[lane] = expect.tag * 4 + expect.slot + lane "replayed micro-op differs from the one enqueued";
      else
        assert stage.lane[lane] = -1 "lane outside rpl_mask not zero";
      endif;
    endfor;
    assert stage.last = (offset = copy_count - 1) "rpl_last out of place";
    if stage.last then
      expect.active := false;
    else
      expect.tag := (expect.tag + 1) % TAGS;
      expect.slot := 0;
      expect.first := false;
    endif;
  endif;
end;

-- port events of this cycle, applied to rename's copy by the specification's rules
procedure port_cycle(group : 0..4; retire : boolean; kind : 0..2; target : -2..ROWS-1; slot : slot_t);
var
  index : -1..ROWS-1;
  from_head : boolean;
  unmatched : boolean;
  inside : boolean;
  start : count_t;
  discard : boolean;
begin
  -- flush and retirement fields into the west register
  west_retire := retire;
  undefine west_flush;
  west_flush.valid := kind > 0;
  if kind > 0 then
    west_flush.replay := kind = 2;
    west_flush.slot := slot;
    west_flush.stranger := target = -2;
    if target >= 0 then
      west_flush.tag := (copy_head + target) % TAGS;
    elsif target = -1 then
      west_flush.tag := (copy_head + TAGS - 1) % TAGS;
    else
      west_flush.tag := (copy_head + ROWS) % TAGS;
    endif;
  endif;

  -- retirement
  if retire then
    for k : row_t do
      if k + 1 < copy_count then
        copy_mask[k] := copy_mask[k + 1];
      else
        undefine copy_mask[k];
      endif;
    endfor;
    copy_head := (copy_head + 1) % TAGS;
    copy_count := copy_count - 1;
    held := held - 1;
    copy_retired := true;
  endif;

  -- flush
  discard := false;
  unmatched := target = -2;
  from_head := target = -1 | (target = 0 & retire);
  inside := false;
  if kind > 0 & target >= 0 & !from_head then
    index := target - (retire ? 1 : 0);
    inside := slot + 1 < copy_mask[index];
  endif;

  if kind = 1 then
    discard := true;
    if from_head then
      copy_count := 0;
    elsif !unmatched then
      if inside then
        copy_mask[index] := slot + 1;
      endif;
      copy_count := index + 1;
    endif;
    for k : row_t do
      if k >= copy_count then
        undefine copy_mask[k];
      endif;
    endfor;
    held := copy_count;
    held_part := false;
    undefine held_slot;
    undefine expect;
    expect.active := false;
    waiting := false;
  elsif kind = 2 then
    if !unmatched then
      start := from_head ? 0 : (inside ? index : index + 1);
      held := start;
      held_part := inside;
      undefine held_slot;
      if inside then
        held_slot := slot;
      endif;
    endif;
    waiting := true;
  endif;

  -- enqueue
  undefine decode_reg;
  decode_reg.valid := group > 0;
  if group > 0 then
    decode_reg.mask := group;
    decode_reg.tag := (copy_head + copy_count) % TAGS;
    if !discard then
      assert copy_count < ROWS "group accepted with the buffer full";
      copy_mask[copy_count] := group;
      copy_count := copy_count + 1;
      if kind != 2 | unmatched then
        assert held = copy_count - 1 & !held_part "group held behind a pending replay";
        held := copy_count;
      endif;
    endif;
  endif;

  -- rename's view of the new replay
  if kind = 2 then
    undefine expect;
    expect.active := true;
    expect.first := true;
    if unmatched | start = copy_count then
      expect.empty := true;
      expect.tag := west_flush.tag;
      expect.slot := 0;
    else
      expect.empty := false;
      expect.tag := (copy_head + start) % TAGS;
      expect.slot := inside ? slot + 1 : 0;
    endif;
  endif;
end;

function traffic(group : 0..4; retire : boolean; kind : 0..2; target : -2..ROWS-1; slot : slot_t; take : boolean) : boolean;
begin
  -- decoder: no group after a stall cycle or while the thread replays
  if group > 0 & (waiting | stall_seen) then
    return false;
  endif;

  -- retirement unit: whole rows that rename holds
  if retire & held = 0 then
    return false;
  endif;

  -- flush source: a micro-op that rename holds, the last retired row, or a tag that matches nothing
  if kind = 0 then
    if target != -2 | slot != 0 then
      return false;
    endif;
  elsif target >= 0 then
    if target < held then
      if slot >= copy_mask[target] then
        return false;
      endif;
    elsif target = held & held_part then
      if slot > held_slot then
        return false;
      endif;
    else
      return false;
    endif;
    if retire & target = 0 & (COLLISION = 0 | (COLLISION = 1 & kind = 2 & slot + 1 < copy_mask[0])) then
      return false;
    endif;
  elsif target = -1 then
    if !copy_retired | slot != 0 then
      return false;
    endif;
  else
    if slot != 0 | held != copy_count | held_part then
      return false;
    endif;
  endif;

  -- arbiter, standing in for every other partition
  if take & !(rpl_req() & (!grant | rpl_more()) & !west_flush.valid) then
    return false;
  endif;
  return true;
end;

-- Every tag is held relative to the oldest row that rename holds, so that states
-- differing only by a tag offset are stored once. The design compares tags for
-- equality only, so this loses no behaviour.
function shifted(tag : tag_t; delta : tag_t) : tag_t;
begin
  return (tag + TAGS - delta) % TAGS;
end;

procedure shift_token(var token : token_t; delta : tag_t);
begin
  if !isundefined(token) then
    if token >= 0 then
      token := shifted(token / 4, delta) * 4 + token % 4;
    endif;
  endif;
end;

procedure shift_tag(var tag : tag_t; delta : tag_t);
begin
  if !isundefined(tag) then
    tag := shifted(tag, delta);
  endif;
end;

procedure rebase();
var
  delta : tag_t;
begin
  delta := copy_head;
  if delta != 0 then
    copy_head := 0;
    shift_tag(expect.tag, delta);
    shift_tag(decode_reg.tag, delta);
    shift_tag(west_flush.tag, delta);
    shift_tag(south.tag, delta);
    shift_tag(enq_in.tag, delta);
    shift_tag(flush_in.tag, delta);
    shift_tag(freed_tag, delta);
    shift_tag(job_tag, delta);
    shift_tag(stage.tag, delta);
    for r : row_t do
      shift_tag(row_tag[r], delta);
      for s : slot_t do
        shift_token(sram[r][s], delta);
      endfor;
    endfor;
    for s : slot_t do
      shift_token(sram_out.data[s], delta);
      shift_token(stage.lane[s], delta);
    endfor;
  endif;
end;

-- decode groups of two or four micro-ops
function group_mask(group : 0..2) : lanes_t;
begin
  return group * 2;
end;

function flush_target(point : 0..POINTS-1) : -2..ROWS-1;
begin
  if point < 4 * ROWS then
    return point / 4;
  elsif point = 4 * ROWS then
    return -1;
  endif;
  return -2;
end;

function flush_slot(point : 0..POINTS-1) : slot_t;
begin
  if point < 4 * ROWS then
    return point % 4;
  endif;
  return 0;
end;

procedure cycle(group : 0..4; retire : boolean; kind : 0..2; target : -2..ROWS-1; slot : slot_t; take : boolean);
var
  free : -2..ROWS;
  next_stall : boolean;
  next_south : boolean;
  taken_last : boolean;
  taken_empty : boolean;
  taken_tag : tag_t;
begin
  -- group on rpl_; one in the cycle after a flush belongs to the ended replay
  if south.valid & !west_flush.valid then
    if south.last then
      waiting := false;
    endif;
    if !south.empty then
      held := (south.tag + TAGS - copy_head) % TAGS + 1;
      held_part := false;
      undefine held_slot;
    endif;
  endif;

  -- drop rules
  if group > 0 then
    assert !replaying & !stall_seen "legal group dropped";
  endif;

  -- return path
  next_south := false;
  if grant then
    assert stage.valid "grant without a group in the stage register";
    if !west_flush.valid then
      take_group();
      next_south := true;
      taken_last := stage.last;
      taken_empty := stage.mask = 0;
      taken_tag := stage.tag;
    endif;
  endif;

  -- stall and replaying state
  free := ROWS - occ_rows - (decode_reg.valid ? 1 : 0) - (enq_in.valid ? 1 : 0);
  if west_flush.valid then
    replay_term := west_flush.replay;
  elsif south.valid & south.last then
    replay_term := false;
  endif;
  next_stall := free <= WATERMARK | replay_term;
  if kind > 0 then
    replaying := kind = 2;
  elsif south.valid & south.last & !west_flush.valid then
    replaying := false;
  endif;

  -- partition, then the registers in front of it
  partition_cycle();
  enq_in := decode_reg;
  flush_in := west_flush;
  retire_in := west_retire;

  port_cycle(group, retire, kind, target, slot);

  stall_seen := dec_stall;
  dec_stall := next_stall;
  undefine south;
  south.valid := next_south;
  if next_south then
    south.last := taken_last;
    south.empty := taken_empty;
    south.tag := taken_tag;
  endif;
  grant := take;
  rebase();
end;

-- a flush names point 4*row+slot (row counted from the oldest held row), the last
-- retired row, or a tag that matches nothing
ruleset group : 0..2; retire : boolean; take : boolean do
  rule "cycle"
    traffic(group_mask(group), retire, 0, -2, 0, take)
  ==>
  begin
    cycle(group_mask(group), retire, 0, -2, 0, take);
  end;
endruleset;

ruleset group : 0..2; retire : boolean; kind : 1..2; point : 0..POINTS-1; take : boolean do
  rule "flush"
    traffic(group_mask(group), retire, kind, flush_target(point), flush_slot(point), take)
  ==>
  begin
    cycle(group_mask(group), retire, kind, flush_target(point), flush_slot(point), take);
  end;
endruleset;

startstate "reset"
begin
  copy_head := 0;
  copy_count := 0;
  undefine copy_mask;
  copy_retired := false;
  held := 0;
  held_part := false;
  undefine held_slot;
  waiting := false;
  stall_seen := false;
  undefine expect;
  expect.active := false;

  undefine decode_reg;
  decode_reg.valid := false;
  undefine west_flush;
  west_flush.valid := false;
  west_retire := false;
  dec_stall := false;
  replay_term := false;
  replaying := false;
  grant := false;
  undefine south;
  south.valid := false;

  undefine enq_in;
  enq_in.valid := false;
  undefine flush_in;
  flush_in.valid := false;
  retire_in := false;
  undefine row_tag;
  for r : row_t do
    row_valid[r] := 0;
  endfor;
  head := 0;
  tail := 0;
  full := false;
  freed_valid := false;
  undefine freed_tag;
  occ_rows := 0;
  undefine sram;
  clear_replay();
end;


-- Checks

invariant "no row both free and live"
  forall r : row_t do
    (row_valid[r] > 0) = in_buffer(r)
  endforall;

invariant "no replay of a freed row"
  (phase != IDLE & !job_empty ->
    forall k : 0..ROWS do
      k < to_read -> row_valid[(read_row + k) % ROWS] > 0
    endforall)
  & (sram_out.valid -> row_valid[sram_out.row] > 0)
  & (stage.valid & !isundefined(stage.row) -> row_valid[stage.row] > 0);

invariant "replay holds its next group while it runs"
  phase = RUN -> stage.valid & req_reg;

invariant "decoder waits only for a replay in flight"
  waiting ->
    (west_flush.valid & west_flush.replay)
    | (flush_in.valid & flush_in.replay)
    | phase != IDLE
    | (south.valid & south.last);

invariant "occupancy matches the rows held"
  occ_rows = live_rows();
