-- -----------------------------------------------------------------------------
-- messages.m  Miss, fill and writeback link protocol model
-- -----------------------------------------------------------------------------

-- Every operation adds one to its word, so the old word of the n-th operation
-- on a line is n modulo VALUES. Every line falls into the one modelled set.
-- Three lines are needed so that an eviction can meet a full writeback
-- buffer, because a line with a waiting writeback cannot be filled again.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LINES        : 3;
  WAYS         : 2;
  MSHRS        : 2;
  REPLAY       : 2;
  MISS_CREDITS : 2;
  WB_CREDITS   : 1;
  FILL_CREDITS : 2;
  WB_ENTRIES   : 1;
  VALUES       : 4;

type
  Line       : 0..LINES-1;
  Way        : 0..WAYS-1;
  Mshr       : 0..MSHRS-1;
  Value      : 0..VALUES-1;
  Slot       : 0..REPLAY-1;
  WbSlot     : 0..WB_ENTRIES-1;
  FillSlot   : 0..FILL_CREDITS-1;

  MshrState  : enum { Idle, Waiting, Sent, Arrived };
  ReadState  : enum { NoRead, Queued, Reading };

  WayEntry : record
    valid : boolean;
    line  : Line;
    dirty : boolean;
    data  : Value;
  end;

  MshrEntry : record
    state : MshrState;
    line  : Line;
    way   : Way;
    count : 0..REPLAY;
    order : array [Slot] of Value;
  end;

  LineData : record
    line : Line;
    data : Value;
  end;

  FillEntry : record
    id   : Mshr;
    data : Value;
  end;

  FabricRead : record
    state : ReadState;
    line  : Line;
    data  : Value;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  cache          : array [Way] of WayEntry;
  mshr           : array [Mshr] of MshrEntry;
  parked         : 0..REPLAY;
  wb_count       : 0..WB_ENTRIES;
  wb_buffer      : array [WbSlot] of LineData;
  wb_credits     : 0..WB_CREDITS;
  miss_credits   : 0..MISS_CREDITS;
  fill_count     : 0..FILL_CREDITS;
  fill_buffer    : array [FillSlot] of FillEntry;

  fabric_credits : 0..FILL_CREDITS;
  fabric_read    : array [Mshr] of FabricRead;
  fabric_wb_held : 0..WB_CREDITS;
  memory         : array [Line] of Value;

  arrived        : array [Line] of Value;
  executed       : array [Line] of Value;

-- ============================================================================
-- Helpers
-- ============================================================================

function line_busy(l : Line) : boolean;
begin
  return exists m : Mshr do mshr[m].state != Idle & mshr[m].line = l endexists;
end;

function way_reserved(w : Way) : boolean;
begin
  return exists m : Mshr do mshr[m].state != Idle & mshr[m].way = w endexists;
end;

function writeback_waiting(l : Line) : boolean;
begin
  return exists s : WbSlot do s < wb_count & wb_buffer[s].line = l endexists;
end;

procedure clear_mshr(m : Mshr);
begin
  mshr[m].state := Idle;
  undefine mshr[m].line;
  undefine mshr[m].way;
  mshr[m].count := 0;
  undefine mshr[m].order;
end;

procedure execute(w : Way; seq : Value);
var l : Line;
begin
  l := cache[w].line;
  assert seq = executed[l] "order: operation on one word out of arrival order";
  assert cache[w].data = executed[l] "data: old word is not the last written value";
  cache[w].data := (cache[w].data + 1) % VALUES;
  cache[w].dirty := true;
  executed[l] := (executed[l] + 1) % VALUES;
end;

procedure park(m : Mshr; seq : Value);
begin
  assert parked < REPLAY "replay buffer overflow";
  mshr[m].order[mshr[m].count] := seq;
  mshr[m].count := mshr[m].count + 1;
  parked := parked + 1;
end;

procedure return_fill_credit();
begin
  if fabric_credits = FILL_CREDITS then
    error "fill credit above its start value";
  endif;
  fabric_credits := fabric_credits + 1;
end;

-- Block side of a fill transfer, by the state of the named MSHR
procedure receive_fill(id : Mshr; data : Value);
begin
  switch mshr[id].state
  case Idle:
    return_fill_credit();
  case Sent:
    if fill_count = FILL_CREDITS then
      error "fill buffer overflow";
    endif;
    fill_buffer[fill_count].id := id;
    fill_buffer[fill_count].data := data;
    fill_count := fill_count + 1;
    mshr[id].state := Arrived;
  else
    error "fill for an MSHR that expects none";
  endswitch;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for w : Way do
    cache[w].valid := false;
    undefine cache[w].line;
    cache[w].dirty := false;
    undefine cache[w].data;
  endfor;
  for m : Mshr do
    clear_mshr(m);
    fabric_read[m].state := NoRead;
    undefine fabric_read[m].line;
    undefine fabric_read[m].data;
  endfor;
  parked := 0;
  wb_count := 0;
  undefine wb_buffer;
  wb_credits := WB_CREDITS;
  miss_credits := MISS_CREDITS;
  fill_count := 0;
  undefine fill_buffer;
  fabric_credits := FILL_CREDITS;
  fabric_wb_held := 0;
  for l : Line do
    memory[l] := 0;
    arrived[l] := 0;
    executed[l] := 0;
  endfor;
end;

-- ============================================================================
-- Requests
-- ============================================================================

-- Admission reserves, as if the request missed, an MSHR, a replay entry and
-- an unreserved way. The way index only matters for a new MSHR.
ruleset l : Line; victim : Way do
  rule "request"
    (exists m : Mshr do mshr[m].state = Idle endexists)
    & parked < REPLAY
    & !way_reserved(victim)
  ==>
  var seq : Value;
  var free : Mshr;
  begin
    seq := arrived[l];
    arrived[l] := (arrived[l] + 1) % VALUES;

    if line_busy(l) then
      for m : Mshr do
        if mshr[m].state != Idle & mshr[m].line = l then
          park(m, seq);
        endif;
      endfor;

    elsif exists w : Way do cache[w].valid & cache[w].line = l endexists then
      for w : Way do
        if cache[w].valid & cache[w].line = l then
          execute(w, seq);
        endif;
      endfor;

    else
      for m : Mshr do
        if mshr[m].state = Idle then
          free := m;
        endif;
      endfor;
      mshr[free].state := Waiting;
      mshr[free].line := l;
      mshr[free].way := victim;
      park(free, seq);
    endif;
  end;
endruleset;

-- ============================================================================
-- Miss link
-- ============================================================================

ruleset m : Mshr do
  rule "send miss"
    mshr[m].state = Waiting
    & miss_credits > 0
    & !writeback_waiting(mshr[m].line)
  ==>
  begin
    if fabric_read[m].state != NoRead then
      error "miss names an MSHR whose read is still open";
    endif;
    miss_credits := miss_credits - 1;
    mshr[m].state := Sent;
    fabric_read[m].state := Queued;
    fabric_read[m].line := mshr[m].line;
    fabric_read[m].data := memory[mshr[m].line];
  end;

  rule "fabric takes miss"
    fabric_read[m].state = Queued
  ==>
  begin
    if miss_credits = MISS_CREDITS then
      error "miss credit above its start value";
    endif;
    miss_credits := miss_credits + 1;
    fabric_read[m].state := Reading;
  end;

-- ============================================================================
-- Fill link
-- ============================================================================

  rule "fabric sends fill"
    fabric_read[m].state = Reading
    & fabric_credits > 0
  ==>
  var data : Value;
  begin
    data := fabric_read[m].data;
    fabric_read[m].state := NoRead;
    undefine fabric_read[m].line;
    undefine fabric_read[m].data;
    fabric_credits := fabric_credits - 1;
    receive_fill(m, data);
  end;

  rule "fabric sends stray fill"
    mshr[m].state = Idle
    & fabric_read[m].state = NoRead
    & fabric_credits > 0
  ==>
  begin
    fabric_credits := fabric_credits - 1;
    receive_fill(m, 0);
  end;
endruleset;

-- ============================================================================
-- Fill sequence
-- ============================================================================

-- The victim is evicted, the line installed and its parked requests replayed
-- in order. Requests are closed meanwhile, so one rule is exact here.
rule "install fill"
  fill_count > 0
  & wb_count < WB_ENTRIES
==>
var id : Mshr;
var w : Way;
var l : Line;
begin
  id := fill_buffer[0].id;
  w := mshr[id].way;
  l := mshr[id].line;
  assert mshr[id].state = Arrived "fill buffer names an MSHR that has no fill";
  assert fill_buffer[0].data = executed[l] "data: fill misses an earlier writeback";

  if cache[w].valid then
    assert cache[w].data = executed[cache[w].line] "data: victim word is not the last written value";
    if cache[w].dirty then
      if wb_count = WB_ENTRIES then
        error "writeback buffer overflow";
      endif;
      wb_buffer[wb_count].line := cache[w].line;
      wb_buffer[wb_count].data := cache[w].data;
      wb_count := wb_count + 1;
    else
      assert memory[cache[w].line] = cache[w].data "data: clean victim differs from memory";
    endif;
  endif;

  cache[w].valid := true;
  cache[w].line := l;
  cache[w].dirty := false;
  cache[w].data := fill_buffer[0].data;

  for s : Slot do
    if s < mshr[id].count then
      execute(w, mshr[id].order[s]);
    endif;
  endfor;
  parked := parked - mshr[id].count;
  clear_mshr(id);

  for s : FillSlot do
    if s + 1 < fill_count then
      fill_buffer[s] := fill_buffer[s + 1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
  return_fill_credit();
end;

-- ============================================================================
-- Writeback link
-- ============================================================================

rule "send writeback"
  wb_count > 0
  & wb_credits > 0
==>
begin
  assert wb_buffer[0].data = executed[wb_buffer[0].line] "data: writeback is not the last written value";
  memory[wb_buffer[0].line] := wb_buffer[0].data;
  wb_credits := wb_credits - 1;
  fabric_wb_held := fabric_wb_held + 1;
  for s : WbSlot do
    if s + 1 < wb_count then
      wb_buffer[s] := wb_buffer[s + 1];
    endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb_buffer[wb_count];
end;

rule "fabric returns wb credit"
  fabric_wb_held > 0
==>
begin
  if wb_credits = WB_CREDITS then
    error "wb credit above its start value";
  endif;
  fabric_wb_held := fabric_wb_held - 1;
  wb_credits := wb_credits + 1;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "a line in at most one way"
  forall a : Way do forall b : Way do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].line != cache[b].line
  endforall endforall;

invariant "a line in at most one MSHR, a way reserved once"
  forall a : Mshr do forall b : Mshr do
    (a != b & mshr[a].state != Idle & mshr[b].state != Idle)
      -> (mshr[a].line != mshr[b].line & mshr[a].way != mshr[b].way)
  endforall endforall;

invariant "a missing line is not cached"
  forall m : Mshr do forall w : Way do
    (mshr[m].state != Idle & cache[w].valid) -> cache[w].line != mshr[m].line
  endforall endforall;

invariant "a waiting writeback is not cached"
  forall s : WbSlot do forall w : Way do
    (s < wb_count & cache[w].valid) -> cache[w].line != wb_buffer[s].line
  endforall endforall;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every miss completes and every writeback leaves"
  parked = 0
  & wb_count = 0
  & fill_count = 0
  & forall m : Mshr do mshr[m].state = Idle endforall;
