-- -----------------------------------------------------------------------------
-- pipeline.m  Cycle model of admission, tag, bank and fill
-- -----------------------------------------------------------------------------

-- One rule firing is one clk edge. The register values seen inside the rule
-- are those of the cycle before the edge, and updates made at H are already
-- in the tables that the request in T reads, which is the same-cycle bypass.
-- Every operation adds one to its word, so the old word of the n-th operation
-- on a line is n modulo VALUES. One set, one word per line, one bank. Words
-- are one bit wide because two bits ran past fifteen minutes.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LINES        : 3;
  WAYS         : 2;
  MSHRS        : 2;
  REPLAY       : 2;
  WBUF         : 2;
  RSPQ         : 2;
  EVQ          : 4;
  WB_ENTRIES   : 2;
  FILL_ENTRIES : 2;
  WB_CREDITS   : 1;
  VALUES       : 2;

type
  Line      : scalarset(LINES);
  Way       : 0..WAYS-1;
  Mshr      : 0..MSHRS-1;
  Value     : 0..VALUES-1;
  Slot      : 0..REPLAY-1;
  WbufSlot  : 0..WBUF-1;
  WbSlot    : 0..WB_ENTRIES-1;
  FillSlot  : 0..FILL_ENTRIES-1;

  MshrState : enum { Idle, Waiting, Sent, Arrived, Replaying };
  FillPhase : enum { FillIdle, FillDrain, FillInstall, FillReplay };

  FrontOp : record
    valid  : boolean;
    line   : Line;
    expect : Value;
    replay : boolean;
    mshr   : Mshr;
    last   : boolean;
  end;

  BankOp : record
    valid  : boolean;
    way    : Way;
    line   : Line;
    expect : Value;
    word   : Value;
  end;

  TagEntry : record
    valid : boolean;
    line  : Line;
    dirty : boolean;
  end;

  MshrEntry : record
    state : MshrState;
    line  : Line;
    way   : Way;
    count : 0..REPLAY;
    order : array [Slot] of Value;
  end;

  BufferEntry : record
    way  : Way;
    word : Value;
  end;

  LineData : record
    line : Line;
    data : Value;
  end;

  FillEntry : record
    id   : Mshr;
    data : Value;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  port         : FrontOp;
  stage_a      : FrontOp;
  stage_t      : FrontOp;
  stage_h      : BankOp;
  stage_r      : BankOp;
  stage_m      : BankOp;
  tag_port     : boolean;

  tags         : array [Way] of TagEntry;
  plru         : Way;
  macro        : array [Way] of Value;
  wbuf_count   : 0..WBUF;
  wbuf         : array [WbufSlot] of BufferEntry;

  mshr         : array [Mshr] of MshrEntry;
  parked       : 0..REPLAY;
  fill_phase   : FillPhase;
  fill_mshr    : Mshr;
  fill_count   : 0..FILL_ENTRIES;
  fill_buffer  : array [FillSlot] of FillEntry;
  wb_count     : 0..WB_ENTRIES;
  wb_buffer    : array [WbSlot] of LineData;
  wb_credits   : 0..WB_CREDITS;

  rspq_count   : 0..RSPQ;
  event_valid  : boolean;
  event_line   : Line;
  window_valid : boolean;
  window_line  : Line;
  evq_count    : 0..EVQ;

  memory       : array [Line] of Value;
  arrived      : array [Line] of Value;
  done         : array [Line] of Value;

-- ============================================================================
-- Helpers
-- ============================================================================

function bit_count(b : boolean) : 0..1;
begin
  return b ? 1 : 0;
end;

-- Bits of a two-bit word that are set in new and clear in old
function newly_set(old : Value; new : Value) : boolean;
begin
  return (new % 2 = 1 & old % 2 = 0) | (new / 2 = 1 & old / 2 = 0);
end;

function way_reserved(w : Way) : boolean;
begin
  return exists m : Mshr do mshr[m].state != Idle & mshr[m].way = w endexists;
end;

function writeback_waiting(l : Line) : boolean;
begin
  return exists s : WbSlot do s < wb_count & wb_buffer[s].line = l endexists;
end;

function buffer_holds(w : Way) : boolean;
begin
  return exists s : WbufSlot do s < wbuf_count & wbuf[s].way = w endexists;
end;

-- Youngest buffered word of a way
function buffer_word(w : Way) : Value;
var word : Value;
begin
  for s : WbufSlot do
    if s < wbuf_count & wbuf[s].way = w then
      word := wbuf[s].word;
    endif;
  endfor;
  return word;
end;

function free_mshrs() : 0..MSHRS;
var n : 0..MSHRS;
begin
  n := 0;
  for m : Mshr do
    if mshr[m].state = Idle then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_ways() : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : Way do
    if !way_reserved(w) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_front(var op : FrontOp);
begin
  op.valid := false;
  undefine op.line;
  undefine op.expect;
  undefine op.replay;
  undefine op.mshr;
  undefine op.last;
end;

procedure clear_bank(var op : BankOp);
begin
  op.valid := false;
  undefine op.way;
  undefine op.line;
  undefine op.expect;
  undefine op.word;
end;

procedure clear_mshr(m : Mshr);
begin
  mshr[m].state := Idle;
  undefine mshr[m].line;
  undefine mshr[m].way;
  mshr[m].count := 0;
  undefine mshr[m].order;
end;

procedure park(m : Mshr; expect : Value);
begin
  assert parked < REPLAY "replay buffer overflow";
  assert mshr[m].state != Replaying "request parks on an MSHR that is replaying";
  mshr[m].order[mshr[m].count] := expect;
  mshr[m].count := mshr[m].count + 1;
  parked := parked + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  clear_front(port);
  clear_front(stage_a);
  clear_front(stage_t);
  clear_bank(stage_h);
  clear_bank(stage_r);
  clear_bank(stage_m);
  tag_port := false;
  for w : Way do
    tags[w].valid := false;
    undefine tags[w].line;
    tags[w].dirty := false;
  endfor;
  plru := 0;
  undefine macro;
  wbuf_count := 0;
  undefine wbuf;
  for m : Mshr do
    clear_mshr(m);
  endfor;
  parked := 0;
  fill_phase := FillIdle;
  undefine fill_mshr;
  fill_count := 0;
  undefine fill_buffer;
  wb_count := 0;
  undefine wb_buffer;
  wb_credits := WB_CREDITS;
  rspq_count := 0;
  event_valid := false;
  undefine event_line;
  window_valid := false;
  undefine window_line;
  evq_count := 0;
  for l : Line do
    memory[l] := 0;
    arrived[l] := 0;
    done[l] := 0;
  endfor;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The one input of the edge is whether an aged or idle window entry asks to
-- leave. Requests, rsp_ready and evt_ready are rules of their own below.
ruleset leave : boolean do
  rule "clock edge"
    !leave | window_valid
  ==>
  var in_flight        : 0..4;
  var reserved         : 0..5;
  var claims           : 0..1;
  var room             : boolean;
  var admit_new        : boolean;
  var admit_replay     : boolean;
  var victim           : Way;
  var victim_access    : boolean;
  var macro_read       : boolean;
  var capture          : Value;
  var old              : Value;
  var new              : Value;
  var depart           : boolean;
  var hit              : boolean;
  var way              : Way;
  var free             : Mshr;
  var dirty_write      : boolean;
  var next_h           : BankOp;
  var next_r           : BankOp;
  var next_m           : BankOp;
  var next_t           : FrontOp;
  var next_event_valid : boolean;
  var next_event_line  : Line;
  begin

    -- Admission at A
    in_flight := bit_count(stage_t.valid) + bit_count(stage_h.valid)
               + bit_count(stage_r.valid) + bit_count(stage_m.valid);
    reserved := in_flight + bit_count(event_valid);
    claims := bit_count(stage_t.valid & !stage_t.replay);
    room := rspq_count + in_flight < RSPQ
          & wbuf_count + in_flight < WBUF
          & EVQ - evq_count >= reserved + 2
          & !tag_port;
    admit_replay := fill_phase = FillReplay
                  & mshr[fill_mshr].count > 0
                  & room;
    admit_new := fill_phase = FillIdle
               & stage_a.valid
               & room
               & free_mshrs() >= claims + 1
               & REPLAY - parked >= claims + 1
               & free_ways() >= claims + 1;

    assert !((admit_new | admit_replay) & tag_port) "tag port: lookup in the cycle of a dirty-bit write";

    -- Fill sequence access to the victim way
    victim_access := false;
    if fill_phase = FillDrain | fill_phase = FillInstall then
      victim := mshr[fill_mshr].way;
    endif;

    -- Bank R to M with the M-to-M forward
    clear_bank(next_m);
    if stage_r.valid then
      if stage_m.valid & stage_m.way = stage_r.way then
        old := stage_m.word;
      else
        old := stage_r.word;
      endif;
      assert stage_r.expect = done[stage_r.line] "order: operations on one word out of arrival order";
      assert old = stage_r.expect "data: old word differs from the sequential memory";
      new := (old + 1) % VALUES;
      done[stage_r.line] := (done[stage_r.line] + 1) % VALUES;
      next_m := stage_r;
      next_m.word := new;
    endif;

    -- Bank H to R: the word leaving M, the youngest buffered word, or the macro
    clear_bank(next_r);
    macro_read := false;
    if stage_h.valid then
      next_r := stage_h;
      if stage_m.valid & stage_m.way = stage_h.way then
        capture := stage_m.word;
      elsif buffer_holds(stage_h.way) then
        capture := buffer_word(stage_h.way);
      else
        assert tags[stage_h.way].valid "data: read of a way that holds no line";
        macro_read := true;
        capture := macro[stage_h.way];
      endif;
      next_r.word := capture;
    endif;

    -- Event of the operation leaving M, settled a cycle later
    next_event_valid := false;
    undefine next_event_line;
    if stage_m.valid then
      if newly_set(stage_m.expect, stage_m.word) then
        next_event_valid := true;
        next_event_line := stage_m.line;
      endif;
    endif;

    -- Window departures and merge
    depart := false;
    if window_valid then
      if event_valid & event_line != window_line then
        depart := true;
      elsif leave & EVQ - evq_count >= reserved + 2 then
        depart := true;
      endif;
    endif;
    if depart then
      assert evq_count < EVQ "event queue overflow";
      window_valid := false;
      undefine window_line;
    endif;
    if event_valid & !(window_valid & window_line = event_line) then
      assert !window_valid "event finds no window entry";
      window_valid := true;
      window_line := event_line;
    endif;
    evq_count := evq_count + bit_count(depart);
    event_valid := next_event_valid;
    if next_event_valid then
      event_line := next_event_line;
    else
      undefine event_line;
    endif;

    -- Response queue
    if stage_m.valid then
      assert rspq_count < RSPQ "response queue overflow";
      rspq_count := rspq_count + 1;
    endif;

    -- Fill sequence
    switch fill_phase
    case FillIdle:
      if fill_count > 0 & wb_count < WB_ENTRIES then
        fill_phase := FillDrain;
        fill_mshr := fill_buffer[0].id;
      endif;

    case FillDrain:
      if !stage_t.valid & !stage_h.valid & !stage_r.valid & !stage_m.valid
         & !buffer_holds(victim)
         & wb_count < WB_ENTRIES then
        victim_access := true;
        if tags[victim].valid then
          assert macro[victim] = done[tags[victim].line] "data: victim word differs from the sequential memory";
          if tags[victim].dirty then
            assert wb_count < WB_ENTRIES "writeback buffer overflow";
            wb_buffer[wb_count].line := tags[victim].line;
            wb_buffer[wb_count].data := macro[victim];
            wb_count := wb_count + 1;
          else
            assert memory[tags[victim].line] = macro[victim] "data: clean victim differs from memory";
          endif;
        endif;
        tags[victim].valid := false;
        undefine tags[victim].line;
        tags[victim].dirty := false;
        fill_phase := FillInstall;
      endif;

    case FillInstall:
      victim_access := true;
      assert fill_buffer[0].id = fill_mshr "fill buffer order";
      assert fill_buffer[0].data = done[mshr[fill_mshr].line] "data: fill misses an earlier writeback";
      macro[victim] := fill_buffer[0].data;
      tags[victim].valid := true;
      tags[victim].line := mshr[fill_mshr].line;
      tags[victim].dirty := false;
      mshr[fill_mshr].state := Replaying;
      for s : FillSlot do
        if s + 1 < fill_count then
          fill_buffer[s] := fill_buffer[s + 1];
        endif;
      endfor;
      fill_count := fill_count - 1;
      undefine fill_buffer[fill_count];
      fill_phase := FillReplay;

    case FillReplay:
      if admit_replay & mshr[fill_mshr].count = 1 then
        fill_phase := FillIdle;
      endif;
    endswitch;

    -- Write buffer drain and insert
    if wbuf_count > 0 then
      if !(macro_read & wbuf[0].way = stage_h.way)
         & !(victim_access & wbuf[0].way = victim) then
        macro[wbuf[0].way] := wbuf[0].word;
        for s : WbufSlot do
          if s + 1 < wbuf_count then
            wbuf[s] := wbuf[s + 1];
          endif;
        endfor;
        wbuf_count := wbuf_count - 1;
        undefine wbuf[wbuf_count];
      endif;
    endif;
    if stage_m.valid then
      assert wbuf_count < WBUF "write buffer overflow";
      wbuf[wbuf_count].way := stage_m.way;
      wbuf[wbuf_count].word := stage_m.word;
      wbuf_count := wbuf_count + 1;
    endif;

    -- T to H: hit, park or allocate, with the tables as updated at H
    clear_bank(next_h);
    dirty_write := false;
    if stage_t.valid then
      hit := false;
      if stage_t.replay then
        way := mshr[stage_t.mshr].way;
        assert tags[way].valid & tags[way].line = stage_t.line "replay finds its line missing";
        hit := true;
        if stage_t.last then
          clear_mshr(stage_t.mshr);
        endif;

      elsif exists m : Mshr do mshr[m].state != Idle & mshr[m].line = stage_t.line endexists then
        for m : Mshr do
          if mshr[m].state != Idle & mshr[m].line = stage_t.line then
            park(m, stage_t.expect);
          endif;
        endfor;

      elsif exists w : Way do tags[w].valid & tags[w].line = stage_t.line endexists then
        for w : Way do
          if tags[w].valid & tags[w].line = stage_t.line then
            way := w;
          endif;
        endfor;
        hit := true;

      else
        assert free_mshrs() > 0 "no free MSHR at H";
        assert free_ways() > 0 "no unreserved way at H";
        for m : Mshr do
          if mshr[m].state = Idle then
            free := m;
          endif;
        endfor;
        if way_reserved(plru) then
          way := (plru + 1) % WAYS;
        else
          way := plru;
        endif;
        mshr[free].state := Waiting;
        mshr[free].line := stage_t.line;
        mshr[free].way := way;
        park(free, stage_t.expect);
      endif;

      if hit then
        next_h.valid := true;
        next_h.way := way;
        next_h.line := stage_t.line;
        next_h.expect := stage_t.expect;
        plru := (way + 1) % WAYS;
        if !tags[way].dirty then
          tags[way].dirty := true;
          dirty_write := true;
        endif;
      endif;
    endif;

    -- A to T
    clear_front(next_t);
    if admit_replay then
      next_t.valid := true;
      next_t.line := mshr[fill_mshr].line;
      next_t.expect := mshr[fill_mshr].order[0];
      next_t.replay := true;
      next_t.mshr := fill_mshr;
      next_t.last := mshr[fill_mshr].count = 1;
      for s : Slot do
        if s + 1 < mshr[fill_mshr].count then
          mshr[fill_mshr].order[s] := mshr[fill_mshr].order[s + 1];
        endif;
      endfor;
      mshr[fill_mshr].count := mshr[fill_mshr].count - 1;
      undefine mshr[fill_mshr].order[mshr[fill_mshr].count];
      parked := parked - 1;
      if mshr[fill_mshr].count = 0 then
        undefine fill_mshr;
      endif;
    elsif admit_new then
      next_t := stage_a;
      next_t.replay := false;
      clear_front(stage_a);
    endif;

    -- Request transfer into A
    if port.valid & !stage_a.valid then
      stage_a := port;
      clear_front(port);
    endif;

    stage_t := next_t;
    stage_h := next_h;
    stage_r := next_r;
    stage_m := next_m;
    tag_port := dirty_write;
  end;
endruleset;

-- ============================================================================
-- West ports
-- ============================================================================

-- The expected old word is fixed when the request is offered, which is its
-- place in arrival order.
ruleset l : Line do
  rule "offer request"
    !port.valid
  ==>
  begin
    port.valid := true;
    port.line := l;
    port.expect := arrived[l];
    arrived[l] := (arrived[l] + 1) % VALUES;
  end;
endruleset;

rule "rsp accepted"
  rspq_count > 0
==>
begin
  rspq_count := rspq_count - 1;
end;

rule "evt accepted"
  evq_count > 0
==>
begin
  evq_count := evq_count - 1;
end;

-- ============================================================================
-- East ports
-- ============================================================================

ruleset m : Mshr do
  rule "send miss"
    mshr[m].state = Waiting
    & !writeback_waiting(mshr[m].line)
  ==>
  begin
    mshr[m].state := Sent;
  end;

  rule "fill arrives"
    mshr[m].state = Sent
    & fill_count < FILL_ENTRIES
  ==>
  begin
    fill_buffer[fill_count].id := m;
    fill_buffer[fill_count].data := memory[mshr[m].line];
    fill_count := fill_count + 1;
    mshr[m].state := Arrived;
  end;
endruleset;

rule "send writeback"
  wb_count > 0
  & wb_credits > 0
==>
begin
  assert wb_buffer[0].data = done[wb_buffer[0].line] "data: writeback differs from the sequential memory";
  memory[wb_buffer[0].line] := wb_buffer[0].data;
  wb_credits := wb_credits - 1;
  for s : WbSlot do
    if s + 1 < wb_count then
      wb_buffer[s] := wb_buffer[s + 1];
    endif;
  endfor;
  wb_count := wb_count - 1;
  undefine wb_buffer[wb_count];
end;

rule "wb credit returns"
  wb_credits < WB_CREDITS
==>
begin
  wb_credits := wb_credits + 1;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "a line in at most one way"
  forall a : Way do forall b : Way do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].line != tags[b].line
  endforall endforall;

invariant "a line in at most one MSHR, a way reserved once"
  forall a : Mshr do forall b : Mshr do
    (a != b & mshr[a].state != Idle & mshr[b].state != Idle)
      -> (mshr[a].line != mshr[b].line & mshr[a].way != mshr[b].way)
  endforall endforall;

invariant "a missing line is not cached"
  forall m : Mshr do forall w : Way do
    (mshr[m].state != Idle & mshr[m].state != Replaying & tags[w].valid)
      -> tags[w].line != mshr[m].line
  endforall endforall;

-- ============================================================================
-- No lost request
-- ============================================================================

function held(l : Line) : 0..9;
var n : 0..9;
begin
  n := 0;
  if port.valid & port.line = l then n := n + 1; endif;
  if stage_a.valid & stage_a.line = l then n := n + 1; endif;
  if stage_t.valid & stage_t.line = l then n := n + 1; endif;
  if stage_h.valid & stage_h.line = l then n := n + 1; endif;
  if stage_r.valid & stage_r.line = l then n := n + 1; endif;
  for m : Mshr do
    if mshr[m].state != Idle & mshr[m].line = l then
      n := n + mshr[m].count;
    endif;
  endfor;
  return n;
end;

-- Operations leave the count at R, where they execute
invariant "every accepted request is held or executed"
  forall l : Line do
    (done[l] + held(l)) % VALUES = arrived[l]
  endforall;

function parked_total() : 0..REPLAY * MSHRS;
var n : 0..REPLAY * MSHRS;
begin
  n := 0;
  for m : Mshr do
    n := n + mshr[m].count;
  endfor;
  return n;
end;

invariant "replay entries add up"
  parked = parked_total();
