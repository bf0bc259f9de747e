-- Resequencer bundle-state pipeline, cycle by cycle
--
-- An event is chosen in an odd cycle, which loads the macro's input
-- registers, and the bundle word is read in the next even cycle (R0). In R1
-- (odd) the word is taken from the macro output, or from the write-data
-- register when the event two cycles ahead is of the same bundle, and the
-- valid and activity flops are read. R2 (even) computes the new word and
-- flops, writes the flops and loads the macro's input registers, and R3
-- (odd) writes the macro. A sequential reference applies each event at R2,
-- and the word and flops seen at R1 must equal it.
--
-- The model leaves out: the release and free outputs (the same function of
-- the same word and event), the bundle enable and format (register inputs
-- read at R2 by both), and all 128 bundles but two. Two pages and sequence
-- numbers kept relative to each bundle's expected number keep the state
-- space small. A uniform renumbering of one bundle cannot hide a stale copy,
-- because every copy of that bundle moves by the same amount.

const
  BUNDLE_COUNT: 2;
  PAGE_COUNT: 2;
  WINDOW: 4;
  SEQ_SPACE: 16;
  HALF_SPACE: 8;
  REGISTER_CHOICES: 7;

type
  bundle_t: scalarset(BUNDLE_COUNT);
  page_t: scalarset(PAGE_COUNT);
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..WINDOW-1;
  choice_t: 0..REGISTER_CHOICES-1;

  slot_state_t: enum { SLOT_EMPTY, SLOT_OPEN, SLOT_DONE, SLOT_DEAD };

  slot_rec: record
    state: slot_state_t;
    head: page_t;
  end;

  word_rec: record
    expect: seq_t;
    window: array[slot_t] of slot_rec;
  end;

  flags_rec: record
    valid: boolean;
    active: boolean;
  end;

  event_kind_t: enum { OP_CLEAR, EV_REGISTER, EV_END, EV_SWEEP };

  event_rec: record
    kind: event_kind_t;
    bundle: bundle_t;
    seq: seq_t;
    head: page_t;
    err: boolean;
  end;

  stage_rec: record
    full: boolean;
    event: event_rec;
  end;

  update_rec: record
    full: boolean;
    event: event_rec;
    word: word_rec;
    flags: flags_rec;
  end;

var
  odd: boolean;

  -- bundle state macro and its input and output registers
  ram: array[bundle_t] of word_rec;
  ram_ce: boolean;
  ram_we: boolean;
  ram_addr: bundle_t;
  ram_wdata: word_rec;
  rdata: word_rec;
  rdata_bundle: bundle_t;

  -- flop tables
  valid: array[bundle_t] of boolean;
  active: array[bundle_t] of boolean;

  -- pipeline registers
  r0: stage_rec;
  r1: stage_rec;
  r2: update_rec;
  r3: stage_rec;

  -- sequential reference
  reference: array[bundle_t] of word_rec;
  reference_flags: array[bundle_t] of flags_rec;

-- Window rules, as in ml_order.m

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

procedure shift_window(var w: word_rec);
begin
  for k: slot_t do
    if k < WINDOW - 1 then
      w.window[k] := w.window[k + 1];
    end;
  end;
  undefine w.window[WINDOW - 1];
  w.window[WINDOW - 1].state := SLOT_EMPTY;
  w.expect := (w.expect + 1) % SEQ_SPACE;
end;

procedure settle(var w: word_rec);
begin
  while w.window[0].state = SLOT_DONE | w.window[0].state = SLOT_DEAD do
    shift_window(w);
  end;
end;

procedure clear_word(var w: word_rec);
begin
  undefine w;
  w.expect := 0;
  for k: slot_t do
    w.window[k].state := SLOT_EMPTY;
  end;
end;

procedure apply(var w: word_rec; var f: flags_rec; e: event_rec);
var
  d: seq_t;
  found: boolean;
  k: slot_t;
begin
  switch e.kind
  case OP_CLEAR:
    clear_word(w);
    f.valid := false;
    f.active := false;

  case EV_REGISTER:
    f.active := true;
    if !f.valid then
      f.valid := true;
      w.expect := e.seq;
    end;
    if distance(e.seq, w.expect) < HALF_SPACE then
      while distance(e.seq, w.expect) >= WINDOW & w.window[0].state = SLOT_EMPTY do
        shift_window(w);
        settle(w);
      end;
      d := distance(e.seq, w.expect);
      if d < WINDOW then
        if w.window[d].state = SLOT_EMPTY then
          w.window[d].state := SLOT_OPEN;
          w.window[d].head := e.head;
        end;
      end;
    end;

  case EV_END:
    f.active := true;
    found := false;
    for i: slot_t do
      if w.window[i].state = SLOT_OPEN then
        if w.window[i].head = e.head then
          found := true;
          k := i;
        end;
      end;
    end;
    if found then
      if e.err then
        undefine w.window[k];
        w.window[k].state := SLOT_DEAD;
      else
        w.window[k].state := SLOT_DONE;
      end;
      settle(w);
    end;

  case EV_SWEEP:
    if f.active then
      f.active := false;
    elsif f.valid & w.window[0].state = SLOT_EMPTY &
          exists j: slot_t do w.window[j].state = SLOT_DONE end then
      shift_window(w);
      settle(w);
    end;
  end;
end;

-- Heads of empty and dead slots are the null page in hardware and are not
-- compared.
function same_word(a: word_rec; b: word_rec): boolean;
begin
  if a.expect != b.expect then
    return false;
  end;
  for k: slot_t do
    if a.window[k].state != b.window[k].state then
      return false;
    end;
    if a.window[k].state = SLOT_OPEN | a.window[k].state = SLOT_DONE then
      if a.window[k].head != b.window[k].head then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Keep bundle b's numbers relative to its reference expected number

procedure renumber_word(var w: word_rec; delta: seq_t);
begin
  w.expect := distance(w.expect, delta);
end;

procedure renumber_event(var s: stage_rec; b: bundle_t; delta: seq_t);
begin
  if s.full then
    if s.event.bundle = b & s.event.kind = EV_REGISTER then
      s.event.seq := distance(s.event.seq, delta);
    end;
  end;
end;

procedure renumber(b: bundle_t);
var
  delta: seq_t;
begin
  delta := reference[b].expect;
  if delta != 0 then
    renumber_word(reference[b], delta);
    renumber_word(ram[b], delta);
    if !isundefined(rdata_bundle) then
      if rdata_bundle = b then
        renumber_word(rdata, delta);
      end;
    end;
    if ram_ce & ram_we & ram_addr = b then
      renumber_word(ram_wdata, delta);
    end;
    renumber_event(r0, b, delta);
    renumber_event(r1, b, delta);
    renumber_event(r3, b, delta);
  end;
end;

-- Even cycle: R0 reads, R2 updates and loads the write

rule "even cycle"
  !odd
==>
var
  w: word_rec;
  f: flags_rec;
  rf: flags_rec;
  b: bundle_t;
begin
  assert !(ram_ce & ram_we) "macro write in an even cycle";
  if ram_ce then
    rdata := ram[ram_addr];
    rdata_bundle := ram_addr;
  else
    undefine rdata;
    undefine rdata_bundle;
  end;

  r1 := r0;
  undefine r0;
  r0.full := false;

  if r2.full then
    b := r2.event.bundle;
    w := r2.word;
    f := r2.flags;
    apply(w, f, r2.event);
    valid[b] := f.valid;
    active[b] := f.active;
    ram_ce := true;
    ram_we := true;
    ram_addr := b;
    ram_wdata := w;
    r3.full := true;
    r3.event := r2.event;

    rf := reference_flags[b];
    apply(reference[b], rf, r2.event);
    reference_flags[b] := rf;
    renumber(b);
  else
    ram_ce := false;
    ram_we := false;
    undefine ram_addr;
    undefine ram_wdata;
    undefine r3;
    r3.full := false;
  end;
  undefine r2;
  r2.full := false;

  odd := true;
end;

-- Odd cycle: R3 writes, R1 selects the word, a new event may issue

procedure odd_cycle(issue: boolean; e: event_rec);
var
  b: bundle_t;
begin
  if r1.full then
    b := r1.event.bundle;
    r2.full := true;
    r2.event := r1.event;
    if r3.full & r3.event.bundle = b then
      r2.word := ram_wdata;
    else
      r2.word := rdata;
    end;
    r2.flags.valid := valid[b];
    r2.flags.active := active[b];
    assert same_word(r2.word, reference[b]) "word seen at R1 differs from the sequential reference";
    assert r2.flags.valid = reference_flags[b].valid "valid flop seen at R1 differs from the reference";
    assert r2.flags.active = reference_flags[b].active "activity flop seen at R1 differs from the reference";
  end;
  undefine r1;
  r1.full := false;
  undefine r3;
  r3.full := false;

  -- The output after a write (the old word) is never used, so it is left
  -- undefined, as after an idle cycle.
  assert !(ram_ce & !ram_we) "macro read in an odd cycle";
  if ram_ce then
    ram[ram_addr] := ram_wdata;
  end;
  undefine rdata;
  undefine rdata_bundle;

  if issue then
    r0.full := true;
    r0.event := e;
    ram_ce := true;
    ram_we := false;
    ram_addr := e.bundle;
    undefine ram_wdata;
  else
    ram_ce := false;
    ram_we := false;
    undefine ram_addr;
    undefine ram_wdata;
  end;

  odd := false;
end;

rule "odd cycle, no event"
  odd
==>
var
  e: event_rec;
begin
  undefine e;
  odd_cycle(false, e);
end;

ruleset b: bundle_t do

  rule "odd cycle, bundle register write"
    odd
  ==>
  var
    e: event_rec;
  begin
    undefine e;
    e.kind := OP_CLEAR;
    e.bundle := b;
    odd_cycle(true, e);
  end;

  rule "odd cycle, sweep visit"
    odd
  ==>
  var
    e: event_rec;
  begin
    undefine e;
    e.kind := EV_SWEEP;
    e.bundle := b;
    odd_cycle(true, e);
  end;

end;

-- A page heads one fragment at a time
function head_in_use(p: page_t): boolean;
begin
  for b: bundle_t do
    for k: slot_t do
      if reference[b].window[k].state = SLOT_OPEN | reference[b].window[k].state = SLOT_DONE then
        if reference[b].window[k].head = p then
          return true;
        end;
      end;
    end;
  end;
  if r0.full & r0.event.kind = EV_REGISTER & r0.event.head = p then
    return true;
  end;
  if r1.full & r1.event.kind = EV_REGISTER & r1.event.head = p then
    return true;
  end;
  return false;
end;

-- Register numbers: late by one, the window, and two beyond it
ruleset b: bundle_t; c: choice_t; p: page_t do

  rule "odd cycle, fragment register"
    odd & !head_in_use(p)
  ==>
  var
    e: event_rec;
  begin
    undefine e;
    e.kind := EV_REGISTER;
    e.bundle := b;
    e.seq := (c + SEQ_SPACE - 1) % SEQ_SPACE;
    e.head := p;
    odd_cycle(true, e);
  end;

end;

ruleset b: bundle_t; p: page_t; err: boolean do

  rule "odd cycle, fragment end"
    odd
  ==>
  var
    e: event_rec;
  begin
    undefine e;
    e.kind := EV_END;
    e.bundle := b;
    e.head := p;
    e.err := err;
    odd_cycle(true, e);
  end;

end;

-- After the reset sweep every bundle word is clear
startstate "reset"
begin
  odd := true;
  for b: bundle_t do
    clear_word(ram[b]);
    clear_word(reference[b]);
    valid[b] := false;
    active[b] := false;
    reference_flags[b].valid := false;
    reference_flags[b].active := false;
  end;
  ram_ce := false;
  ram_we := false;
  undefine ram_addr;
  undefine ram_wdata;
  undefine rdata;
  undefine rdata_bundle;
  undefine r0;
  r0.full := false;
  undefine r1;
  r1.full := false;
  undefine r2;
  r2.full := false;
  undefine r3;
  r3.full := false;
end;

invariant "at most one event in each half of the pipeline"
  odd -> (!r0.full & !r2.full);

invariant "macro holds the reference when no write is pending"
  forall b: bundle_t do
    (r3.full & r3.event.bundle = b) | same_word(ram[b], reference[b])
  end;

cover "same bundle back to back" odd & r1.full & r3.full & r1.event.bundle = r3.event.bundle;
cover "other bundle back to back" odd & r1.full & r3.full & r1.event.bundle != r3.event.bundle;
