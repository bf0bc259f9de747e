-- Multilink fragment ordering at the smallest size where requests collide
--
-- Two member links of one bundle send fragments through their slices' event
-- queues to the resequencer, which holds a window of four fragments from the
-- expected number and releases whole fragments to the output reader. Every
-- page is followed from allocation to free, and each message is checked
-- against the state of the unit that receives it. A pool of three pages
-- stands for the member quota, so the pool runs dry with a fragment waiting.
--
-- The model leaves out: plain channels (they share no state with fragments),
-- more than one bundle, fragments of more than two pages, the B and E bits
-- (carried, never used for ordering), the cycle timing of the resequencer
-- (reseq_pipe.m covers it) and the counters. A dropped chain is walked and a
-- released fragment is checked in one step.
--
-- A 16-number space gives the window (distance 0 to 3), the region beyond it
-- and the late half (8 to 15), as the 4096 and 16M spaces of the real formats
-- do. The far end never runs more than SKEW numbers ahead of the oldest
-- number in flight or expected, because past half the space a late fragment
-- looks new. Every stored number is kept relative to the far end's next
-- number (always 0), so the state space is not repeated for each rotation of
-- the space. Numbers still wrap from 15 to 0 as they come up to it.

const
  LINK_COUNT: 2;
  PAGE_COUNT: 3;
  WINDOW: 4;
  SEQ_SPACE: 16;
  HALF_SPACE: 8;
  SKEW: 5;
  FRAGMENT_PAGES: 2;
  EVENT_DEPTH: 2;
  RELEASE_DEPTH: 3;

type
  link_t: scalarset(LINK_COUNT);
  page_t: scalarset(PAGE_COUNT);
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..WINDOW-1;
  length_t: 1..FRAGMENT_PAGES;
  event_index_t: 0..EVENT_DEPTH-1;
  event_count_t: 0..EVENT_DEPTH;
  release_index_t: 0..RELEASE_DEPTH-1;
  release_count_t: 0..RELEASE_DEPTH;

  page_state_t: enum { PAGE_FREE, PAGE_OPEN, PAGE_CLOSED, PAGE_SENT };

  -- Slot fields are what the reorder slot holds: first (the start flag),
  -- linked, next and last, and while a later page of a fragment is open its
  -- head page. The rest is reference state of the checker and has no
  -- hardware.
  page_rec: record
    state: page_state_t;
    first: boolean;
    head: page_t;
    linked: boolean;
    next: page_t;
    last: boolean;
    seq: seq_t;
    errored: boolean;
    accepted: boolean;
  end;

  slot_state_t: enum { SLOT_EMPTY, SLOT_OPEN, SLOT_DONE, SLOT_DEAD };

  window_rec: record
    state: slot_state_t;
    head: page_t;
  end;

  event_kind_t: enum { EV_REGISTER, EV_END };

  event_rec: record
    kind: event_kind_t;
    seq: seq_t;
    head: page_t;
    last: page_t;
    err: boolean;
  end;

  queue_rec: record
    count: event_count_t;
    entry: array[event_index_t] of event_rec;
  end;

  link_rec: record
    open: boolean;
    seq: seq_t;
    head: page_t;
    tail: page_t;
    length: length_t;
  end;

  release_rec: record
    head: page_t;
    seq: seq_t;
  end;

var
  page: array[page_t] of page_rec;
  link: array[link_t] of link_rec;
  queue: array[link_t] of queue_rec;

  enabled: boolean;
  expect_valid: boolean;
  expect: seq_t;
  window: array[slot_t] of window_rec;
  active: boolean;

  release: array[release_index_t] of release_rec;
  release_count: release_count_t;
  sending: boolean;
  cursor: page_t;

  released_valid: boolean;
  released_seq: seq_t;
  draining: boolean;

-- Sequence arithmetic

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function behind(a: seq_t): seq_t;
begin
  return distance(0, a);
end;

-- The far end may send its next number only while every number in flight
-- and the expected number stay within SKEW of it.
function sequence_room(): boolean;
begin
  if expect_valid then
    if behind(expect) >= SKEW then
      return false;
    end;
  end;
  for l: link_t do
    if link[l].open then
      if behind(link[l].seq) >= SKEW then
        return false;
      end;
    end;
    for i: event_index_t do
      if i < queue[l].count then
        if queue[l].entry[i].kind = EV_REGISTER then
          if behind(queue[l].entry[i].seq) >= SKEW then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function older(a: seq_t): seq_t;
begin
  return (a + SEQ_SPACE - 1) % SEQ_SPACE;
end;

-- The far end moves to its next number: renumber everything stored. A
-- released number half the space behind is forgotten, because every later
-- release is of a number in flight, which is newer.
procedure far_end_advances();
begin
  for p: page_t do
    if page[p].state != PAGE_FREE then
      page[p].seq := older(page[p].seq);
    end;
  end;
  for l: link_t do
    if link[l].open then
      link[l].seq := older(link[l].seq);
    end;
    for i: event_index_t do
      if i < queue[l].count then
        if queue[l].entry[i].kind = EV_REGISTER then
          queue[l].entry[i].seq := older(queue[l].entry[i].seq);
        end;
      end;
    end;
  end;
  if expect_valid then
    expect := older(expect);
  end;
  for i: release_index_t do
    if i < release_count then
      release[i].seq := older(release[i].seq);
    end;
  end;
  if released_valid then
    released_seq := older(released_seq);
    if behind(released_seq) >= HALF_SPACE then
      released_valid := false;
      undefine released_seq;
    end;
  end;
end;

-- Page pool

procedure allocate(p: page_t; l: link_t; s: seq_t; first: boolean);
begin
  assert page[p].state = PAGE_FREE "allocated page is not free";
  undefine page[p];
  page[p].state := PAGE_OPEN;
  page[p].first := first;
  page[p].linked := false;
  page[p].last := false;
  page[p].seq := s;
  page[p].errored := false;
  page[p].accepted := false;
end;

procedure free_page(p: page_t; holder: page_state_t);
begin
  assert page[p].state != PAGE_FREE "page freed twice";
  assert page[p].state != PAGE_OPEN "page freed while its slice writes it";
  assert page[p].state = holder "page freed by a unit that does not hold it";
  undefine page[p];
  page[p].state := PAGE_FREE;
end;

-- The head page as the page store finds it in a page's slot. The slice no
-- longer keeps it.
function slot_head(p: page_t): page_t;
begin
  if page[p].first then
    return p;
  end;
  return page[p].head;
end;

-- Walk a dropped fragment's slots from its head and free every page
procedure free_chain(head: page_t);
var
  p: page_t;
  following: page_t;
  more: boolean;
  steps: 0..FRAGMENT_PAGES;
begin
  p := head;
  more := true;
  steps := 0;
  while more do
    assert steps < FRAGMENT_PAGES "fragment chain runs past its last page";
    steps := steps + 1;
    assert page[p].state = PAGE_CLOSED "dropped chain holds a page that is not closed";
    if page[p].last then
      more := false;
      free_page(p, PAGE_CLOSED);
    else
      assert page[p].linked "dropped chain breaks before its last page";
      following := page[p].next;
      free_page(p, PAGE_CLOSED);
      p := following;
    end;
  end;
end;

-- Event queues from the slices

procedure push_event(l: link_t; e: event_rec);
begin
  assert queue[l].count < EVENT_DEPTH "event queue overflow";
  queue[l].entry[queue[l].count] := e;
  queue[l].count := queue[l].count + 1;
end;

procedure pop_event(l: link_t);
begin
  for i: event_index_t do
    if i < EVENT_DEPTH - 1 then
      queue[l].entry[i] := queue[l].entry[i + 1];
    end;
  end;
  undefine queue[l].entry[EVENT_DEPTH - 1];
  queue[l].count := queue[l].count - 1;
end;

-- Release to the output reader, with the order and data checks

procedure release_head();
var
  p: page_t;
  more: boolean;
  steps: 0..FRAGMENT_PAGES;
begin
  if released_valid then
    assert expect != released_seq "sequence number released twice";
    assert behind(expect) < behind(released_seq) "fragment released out of order";
  end;
  released_valid := true;
  released_seq := expect;

  p := window[0].head;
  assert page[p].accepted "released head never took a window slot";
  page[p].accepted := false;
  more := true;
  steps := 0;
  while more do
    assert steps < FRAGMENT_PAGES "released chain runs past its last page";
    steps := steps + 1;
    assert page[p].state = PAGE_CLOSED "released fragment is not complete";
    assert page[p].seq = expect "released page belongs to another sequence number";
    assert !page[p].errored "released fragment ended in error";
    page[p].state := PAGE_SENT;
    if page[p].last then
      more := false;
    else
      cover "two-page fragment released" true;
      assert page[p].linked "released chain breaks before its last page";
      p := page[p].next;
    end;
  end;

  assert release_count < RELEASE_DEPTH "release queue overflow";
  release[release_count].head := window[0].head;
  release[release_count].seq := expect;
  release_count := release_count + 1;
end;

-- Window

procedure shift_window();
begin
  for k: slot_t do
    if k < WINDOW - 1 then
      window[k] := window[k + 1];
    end;
  end;
  undefine window[WINDOW - 1];
  window[WINDOW - 1].state := SLOT_EMPTY;
  expect := (expect + 1) % SEQ_SPACE;
end;

-- Release complete fragments from the bottom of the window, and pass over
-- numbers whose fragment ended in error (declared lost).
procedure settle();
begin
  while window[0].state = SLOT_DONE | window[0].state = SLOT_DEAD do
    if window[0].state = SLOT_DONE then
      release_head();
    end;
    shift_window();
  end;
end;

procedure clear_window();
begin
  for k: slot_t do
    undefine window[k];
    window[k].state := SLOT_EMPTY;
  end;
end;

-- Resequencer event handling

procedure on_register(e: event_rec);
var
  d: seq_t;
begin
  active := true;
  if !enabled then
    cover "disabled bundle drops a fragment" true;
    return;
  end;

  if !expect_valid then
    expect_valid := true;
    expect := e.seq;
  end;

  d := distance(e.seq, expect);
  if d >= HALF_SPACE then
    cover "late fragment dropped" true;
    return;
  end;

  -- beyond the window: declare the expected number lost while it never started
  while distance(e.seq, expect) >= WINDOW & window[0].state = SLOT_EMPTY do
    cover "newcomer declares the expected number lost" true;
    shift_window();
    settle();
  end;
  d := distance(e.seq, expect);
  assert d < HALF_SPACE "window moved past the registering fragment";

  if d >= WINDOW then
    cover "newcomer beyond the window dropped" true;
    return;
  end;
  if window[d].state != SLOT_EMPTY then
    cover "duplicate dropped" true;
    return;
  end;
  window[d].state := SLOT_OPEN;
  window[d].head := e.head;
  page[e.head].accepted := true;
end;

procedure on_end(e: event_rec);
var
  found: boolean;
  k: slot_t;
begin
  active := true;
  found := false;
  for i: slot_t do
    if window[i].state = SLOT_DONE then
      assert window[i].head != e.head "second end for a complete fragment";
    end;
    if window[i].state = SLOT_OPEN then
      if window[i].head = e.head then
        found := true;
        k := i;
      end;
    end;
  end;

  if found then
    assert page[e.head].accepted "end matched a slot of a dropped fragment";
    if e.err then
      cover "errored fragment leaves a dead slot" true;
      page[e.head].accepted := false;
      free_chain(e.head);
      undefine window[k];
      window[k].state := SLOT_DEAD;
    else
      window[k].state := SLOT_DONE;
    end;
    settle();
  else
    assert !page[e.head].accepted "end of an accepted fragment found no slot";
    cover "end of a dropped fragment frees its chain" true;
    free_chain(e.head);
  end;
end;

-- Start

startstate "reset"
begin
  for p: page_t do
    undefine page[p];
    page[p].state := PAGE_FREE;
  end;
  for l: link_t do
    undefine link[l];
    link[l].open := false;
    undefine queue[l];
    queue[l].count := 0;
  end;
  enabled := true;
  expect_valid := false;
  undefine expect;
  clear_window();
  active := false;
  undefine release;
  release_count := 0;
  sending := false;
  undefine cursor;
  released_valid := false;
  undefine released_seq;
  draining := false;
end;

-- Far end and member links

rule "number lost on the wire or for want of a head page"
  !draining & sequence_room()
==>
begin
  far_end_advances();
end;

ruleset l: link_t; p: page_t do

  rule "fragment starts"
    !draining & !link[l].open & queue[l].count < EVENT_DEPTH & page[p].state = PAGE_FREE &
    sequence_room()
  ==>
  var
    e: event_rec;
  begin
    allocate(p, l, 0, true);
    link[l].open := true;
    link[l].seq := 0;
    link[l].head := p;
    link[l].tail := p;
    link[l].length := 1;
    undefine e;
    e.kind := EV_REGISTER;
    e.seq := 0;
    e.head := p;
    push_event(l, e);
    far_end_advances();
  end;

  rule "duplicate fragment starts"
    !draining & !link[l].open & queue[l].count < EVENT_DEPTH & page[p].state = PAGE_FREE
  ==>
  var
    e: event_rec;
    s: seq_t;
  begin
    s := older(0);
    allocate(p, l, s, true);
    link[l].open := true;
    link[l].seq := s;
    link[l].head := p;
    link[l].tail := p;
    link[l].length := 1;
    undefine e;
    e.kind := EV_REGISTER;
    e.seq := s;
    e.head := p;
    push_event(l, e);
  end;

  -- The link overwrites the head page in the tail's slot, after the page
  -- store has copied it into the slot of the new page
  rule "fragment takes its next page"
    link[l].open & link[l].length < FRAGMENT_PAGES & page[p].state = PAGE_FREE
  ==>
  var
    h: page_t;
  begin
    h := slot_head(link[l].tail);
    allocate(p, l, link[l].seq, false);
    page[p].head := h;
    page[link[l].tail].linked := true;
    page[link[l].tail].next := p;
    undefine page[link[l].tail].head;
    link[l].tail := p;
    link[l].length := link[l].length + 1;
  end;

end;

ruleset l: link_t; err: boolean do

  -- err covers a bad FCS, an abort, no page within the quota and the
  -- context sweep closing an idle member page
  rule "fragment ends"
    link[l].open & queue[l].count < EVENT_DEPTH
  ==>
  var
    e: event_rec;
    p: page_t;
    more: boolean;
  begin
    p := link[l].head;
    more := true;
    while more do
      page[p].state := PAGE_CLOSED;
      page[p].errored := err;
      if p = link[l].tail then
        more := false;
      else
        p := page[p].next;
      end;
    end;
    page[link[l].tail].last := true;

    undefine e;
    e.kind := EV_END;
    e.head := slot_head(link[l].tail);
    assert e.head = link[l].head "fragment end finds another head page in the slots";
    undefine page[link[l].tail].head;
    e.last := link[l].tail;
    e.err := err;
    push_event(l, e);
    undefine link[l];
    link[l].open := false;
  end;

end;

-- Resequencer

ruleset l: link_t do

  rule "resequencer takes an event"
    queue[l].count > 0
  ==>
  var
    e: event_rec;
  begin
    e := queue[l].entry[0];
    pop_event(l);
    if e.kind = EV_REGISTER then
      on_register(e);
    else
      on_end(e);
    end;
  end;

end;

rule "bundle sweep visit"
  active |
  (expect_valid & window[0].state = SLOT_EMPTY &
   exists k: slot_t do window[k].state = SLOT_DONE end)
==>
begin
  if active then
    active := false;
  else
    cover "sweep declares the expected number lost" true;
    shift_window();
    settle();
  end;
end;

-- A write of BUNDLE_CFG clears E and the window. Complete fragments are
-- freed here, open ones when their end arrives and finds no slot.
ruleset enable: boolean do

  rule "bundle register write"
    !draining
  ==>
  begin
    for k: slot_t do
      if window[k].state = SLOT_DONE then
        cover "register write frees a complete fragment" true;
        page[window[k].head].accepted := false;
        free_chain(window[k].head);
      elsif window[k].state = SLOT_OPEN then
        page[window[k].head].accepted := false;
      end;
    end;
    clear_window();
    expect_valid := false;
    undefine expect;
    active := false;
    enabled := enable;
    released_valid := false;
    undefine released_seq;
  end;

end;

-- Output reader: one page at a time, freed when the NP takes its last beat

rule "output reader sends a page"
  release_count > 0
==>
var
  p: page_t;
begin
  if !sending then
    sending := true;
    cursor := release[0].head;
  end;
  p := cursor;
  assert page[p].state = PAGE_SENT "output reader sends a page it was not given";
  assert page[p].seq = release[0].seq "output reader sends a page of another fragment";
  if page[p].last then
    free_page(p, PAGE_SENT);
    sending := false;
    undefine cursor;
    for i: release_index_t do
      if i < RELEASE_DEPTH - 1 then
        release[i] := release[i + 1];
      end;
    end;
    undefine release[RELEASE_DEPTH - 1];
    release_count := release_count - 1;
  else
    cursor := page[p].next;
    free_page(p, PAGE_SENT);
  end;
end;

-- Drain check. Once the far end and the host stop, every path must end
-- with every page back in the pool and no complete fragment waiting. The
-- verifier is built to report a state with no enabled rule, so a drain that
-- stops short fails. Every other rule changes the state when it fires.

function drained(): boolean;
begin
  return release_count = 0 &
         (forall l: link_t do !link[l].open & queue[l].count = 0 end) &
         (forall p: page_t do page[p].state = PAGE_FREE end) &
         (forall k: slot_t do window[k].state != SLOT_DONE end);
end;

rule "far end and host stop"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & drained()
==>
begin
end;

-- Properties

invariant "expected number within half the space of the far end"
  expect_valid -> behind(expect) < HALF_SPACE;

invariant "window bottom is never complete or dead at rest"
  window[0].state != SLOT_DONE & window[0].state != SLOT_DEAD;

invariant "window heads are distinct pages of their own numbers"
  forall i: slot_t do
    (window[i].state = SLOT_OPEN | window[i].state = SLOT_DONE) ->
      (page[window[i].head].accepted &
       page[window[i].head].seq = (expect + i) % SEQ_SPACE &
       (page[window[i].head].state = PAGE_OPEN | page[window[i].head].state = PAGE_CLOSED) &
       forall j: slot_t do
         (j != i & (window[j].state = SLOT_OPEN | window[j].state = SLOT_DONE)) ->
           window[j].head != window[i].head
       end)
  end;

invariant "an accepted head holds a window slot"
  forall p: page_t do
    (page[p].state != PAGE_FREE & page[p].accepted) ->
      exists i: slot_t do
        (window[i].state = SLOT_OPEN | window[i].state = SLOT_DONE) & window[i].head = p
      end
  end;

cover "pool empty with a complete fragment waiting"
  (forall p: page_t do page[p].state != PAGE_FREE end) &
  (exists k: slot_t do window[k].state = SLOT_DONE end);
