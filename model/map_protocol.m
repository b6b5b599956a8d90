-- Map protocol model

const
  LPAS: 2;
  SLOTS: 1;
  LANES: 2;
  HOST_WRITES: 2;
  RESETS: 1;

  -- Switches for the expected-failure variants
  GENERATION_CHECK: true;
  RESERVE_BEFORE_LINE: true;
  CHECK_DURABLE: false;
  ZERO_WORD_INVALID: true;

type
  Lpa: 0..LPAS-1;
  Slot: 0..SLOTS-1;
  Lane: 0..LANES-1;
  HostPage: 0..HOST_WRITES-1;
  Version: 0..HOST_WRITES;

  -- Field values are 0 for none, then the victim pages, their copies and the host pages.
  -- A reserved entry keeps its generation (lane + 1) in the same field.
  Field: 0..2*LPAS+HOST_WRITES;

  Entry: record
    tag: Lpa;
    valid: boolean;
    field: Field;
  end;

  Kind: enum { SAME_VALID, SAME_RESERVED, OTHER };
  Op: enum { RESERVE, LOOKUP, CAS };
  Result: enum { HIT, MISS, WAIT, SWAP, CANCEL, DEFER };
  Outcome: enum { OPEN, SWAPPED, CANCELLED, DEFERRED, STALE };

  LaneState: enum {
    L_START, L_RESERVE_SENT, L_WAIT_LINE, L_LOOKUP, L_LOOKUP_SENT,
    L_COPY, L_CAS, L_CAS_SENT, L_DONE
  };

  Request: record
    valid: boolean;
    op: Op;
  end;

  LaneRecord: record
    state: LaneState;
    outcome: Outcome;
    request: Request;
  end;

  Update: record
    lpa: Lpa;
    page: Field;
  end;

  FillWord: record
    valid: boolean;
    page: Field;
    generation: Field;
  end;

var
  cache: array [Slot] of Entry;
  table: array [Lpa] of Field;
  newest: array [Lpa] of Version;
  host_lpa: array [HostPage] of Lpa;
  host_version: array [HostPage] of Version;
  host_writes: 0..HOST_WRITES;
  updates: array [HostPage] of Update;
  update_count: 0..HOST_WRITES;
  lanes: array [Lane] of LaneRecord;
  line_queue: array [Lane] of Lane;
  line_count: 0..LANES;
  fill: array [Lpa] of FillWord;
  fill_lane: Lane;
  resets: 0..RESETS;
  erased: boolean;

-- Page helpers
function victim_page(l: Lpa): Field;
begin
  return 1 + l;
end;

function copy_page(l: Lpa): Field;
begin
  return 1 + LPAS + l;
end;

function host_page(k: HostPage): Field;
begin
  return 1 + 2 * LPAS + k;
end;

function is_victim_page(p: Field): boolean;
begin
  return p >= 1 & p <= LPAS;
end;

function page_lpa(p: Field): Lpa;
begin
  if p <= LPAS then
    return p - 1;
  elsif p <= 2 * LPAS then
    return p - 1 - LPAS;
  else
    return host_lpa[p - 1 - 2 * LPAS];
  endif;
end;

function page_version(p: Field): Version;
begin
  if p > 2 * LPAS then
    return host_version[p - 1 - 2 * LPAS];
  else
    return 0;
  endif;
end;

function generation(i: Lane): Field;
begin
  return i + 1;
end;

function slot_of(l: Lpa): Slot;
begin
  return l % SLOTS;
end;

function lane_lpa(i: Lane): Lpa;
begin
  return i;
end;

function update_pending(l: Lpa): boolean;
begin
  for k := 0 to HOST_WRITES - 1 do
    if k < update_count then
      if updates[k].lpa = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The all-zero word is invalid for every tag, so a reservation is told apart
-- by its nonzero generation.
function classify(e: Entry; l: Lpa): Kind;
begin
  if e.tag != l then
    return OTHER;
  elsif e.valid then
    return SAME_VALID;
  elsif e.field != 0 | !ZERO_WORD_INVALID then
    return SAME_RESERVED;
  else
    return OTHER;
  endif;
end;

procedure write_invalid(var e: Entry);
begin
  e.tag := 0;
  e.valid := false;
  e.field := 0;
end;

-- Lane responses
procedure finish(i: Lane; o: Outcome);
begin
  if o = STALE then
    assert newest[lane_lpa(i)] > 0 "valid page dropped as stale";
  endif;
  lanes[i].state := L_DONE;
  lanes[i].outcome := o;
end;

procedure respond(i: Lane; r: Result; page: Field);
var
  l: Lpa;
begin
  l := lane_lpa(i);
  switch lanes[i].state
  case L_LOOKUP_SENT:
    switch r
    case HIT:
      if page = victim_page(l) then
        lanes[i].state := L_COPY;
      else
        finish(i, STALE);
      endif;
    case MISS:
      finish(i, DEFERRED);
    case WAIT:
      lanes[i].state := L_LOOKUP;
    else
      error "lookup answered with a commit result";
    endswitch;
  case L_CAS_SENT:
    switch r
    case SWAP:
      finish(i, SWAPPED);
    case CANCEL:
      assert newest[l] > 0 "copy cancelled without a host write";
      finish(i, CANCELLED);
    case DEFER:
      finish(i, DEFERRED);
    else
      error "commit answered with a lookup result";
    endswitch;
  else
    error "response in a lane state that expects none";
  endswitch;
end;

-- Bank operations
procedure bank_lane(i: Lane);
var
  l: Lpa;
  s: Slot;
  k: Kind;
begin
  l := lane_lpa(i);
  s := slot_of(l);
  k := classify(cache[s], l);
  switch lanes[i].request.op
  case RESERVE:
    if k = OTHER then
      cache[s].tag := l;
      cache[s].valid := false;
      cache[s].field := generation(i);
    endif;
  case LOOKUP:
    switch k
    case SAME_VALID:
      respond(i, HIT, cache[s].field);
    case SAME_RESERVED:
      respond(i, WAIT, 0);
    case OTHER:
      respond(i, MISS, 0);
    endswitch;
  case CAS:
    if k = SAME_VALID then
      if cache[s].field = victim_page(l) then
        if !update_pending(l) then
          assert newest[l] = 0 "commit swapped over a newer host write";
        endif;
        cache[s].field := copy_page(l);
        respond(i, SWAP, 0);
      else
        respond(i, CANCEL, 0);
      endif;
    else
      respond(i, DEFER, 0);
    endif;
  endswitch;
end;

procedure bank_host(l: Lpa; page: Field);
var
  s: Slot;
begin
  s := slot_of(l);
  if classify(cache[s], l) != OTHER then
    cache[s].tag := l;
    cache[s].valid := true;
    cache[s].field := page;
  endif;
end;

procedure bank_fill(l: Lpa; page: Field; g: Field);
var
  s: Slot;
begin
  s := slot_of(l);
  if classify(cache[s], l) = SAME_RESERVED then
    if cache[s].field = g | !GENERATION_CHECK then
      if !update_pending(l) then
        assert page_version(page) = newest[l] "fill made a reservation valid with an old mapping";
      endif;
      cache[s].valid := true;
      cache[s].field := page;
    endif;
  endif;
end;

procedure clear_request(i: Lane);
begin
  lanes[i].request.valid := false;
  undefine lanes[i].request.op;
end;

procedure send_request(i: Lane; o: Op);
begin
  assert !lanes[i].request.valid "lane request slot busy";
  lanes[i].request.valid := true;
  lanes[i].request.op := o;
end;

procedure push_line(i: Lane);
begin
  line_queue[line_count] := i;
  line_count := line_count + 1;
end;

-- Start
startstate "reset"
  for s: Slot do
    write_invalid(cache[s]);
  endfor;
  for l: Lpa do
    table[l] := victim_page(l);
    newest[l] := 0;
    fill[l].valid := false;
    undefine fill[l].page;
    undefine fill[l].generation;
  endfor;
  undefine host_lpa;
  undefine host_version;
  host_writes := 0;
  undefine updates;
  update_count := 0;
  for i: Lane do
    lanes[i].state := L_START;
    lanes[i].outcome := OPEN;
    clear_request(i);
  endfor;
  undefine line_queue;
  line_count := 0;
  undefine fill_lane;
  resets := 0;
  erased := false;
endstartstate;

-- Host writer
ruleset l: Lpa do
  rule "host writes lpa"
    host_writes < HOST_WRITES
  ==>
  var
    k: HostPage;
  begin
    k := host_writes;
    host_writes := host_writes + 1;
    newest[l] := newest[l] + 1;
    host_lpa[k] := l;
    host_version[k] := newest[l];

    -- The table write is visible before the update is sent.
    table[l] := host_page(k);
    updates[update_count].lpa := l;
    updates[update_count].page := host_page(k);
    update_count := update_count + 1;
  endrule;
endruleset;

rule "bank takes host update"
  update_count > 0
==>
begin
  bank_host(updates[0].lpa, updates[0].page);
  for k: HostPage do
    if k + 1 < update_count then
      updates[k] := updates[k + 1];
    endif;
  endfor;
  update_count := update_count - 1;
  undefine updates[update_count];
endrule;

-- Lanes
ruleset i: Lane do
  rule "lane sends reserve"
    lanes[i].state = L_START & !lanes[i].request.valid
  ==>
  begin
    send_request(i, RESERVE);
    lanes[i].state := L_RESERVE_SENT;
  endrule;

  rule "lane requests map line"
    lanes[i].state = L_RESERVE_SENT &
    (!lanes[i].request.valid | !RESERVE_BEFORE_LINE)
  ==>
  begin
    push_line(i);
    lanes[i].state := L_WAIT_LINE;
  endrule;

  rule "lane sends lookup"
    lanes[i].state = L_LOOKUP & !lanes[i].request.valid
  ==>
  begin
    send_request(i, LOOKUP);
    lanes[i].state := L_LOOKUP_SENT;
  endrule;

  rule "back end completes copy"
    lanes[i].state = L_COPY
  ==>
  begin
    lanes[i].state := L_CAS;
  endrule;

  rule "lane sends commit"
    lanes[i].state = L_CAS & !lanes[i].request.valid
  ==>
  begin
    send_request(i, CAS);
    lanes[i].state := L_CAS_SENT;
  endrule;

  rule "bank takes lane request"
    lanes[i].request.valid
  ==>
  begin
    bank_lane(i);
    clear_request(i);
  endrule;
endruleset;

-- Fill engine
rule "map line beat returns"
  line_count > 0 & forall l: Lpa do !fill[l].valid endforall
==>
begin
  fill_lane := line_queue[0];
  for l: Lpa do
    fill[l].valid := true;
    fill[l].page := table[l];
    fill[l].generation := generation(line_queue[0]);
  endfor;
  for k: Lane do
    if k + 1 < line_count then
      line_queue[k] := line_queue[k + 1];
    endif;
  endfor;
  line_count := line_count - 1;
  undefine line_queue[line_count];
endrule;

ruleset l: Lpa do
  rule "bank takes fill word"
    fill[l].valid
  ==>
  begin
    bank_fill(l, fill[l].page, fill[l].generation);
    fill[l].valid := false;
    undefine fill[l].page;
    undefine fill[l].generation;

    -- Signal the line done once its last word was taken
    if forall m: Lpa do !fill[m].valid endforall then
      if lanes[fill_lane].state = L_WAIT_LINE then
        lanes[fill_lane].state := L_LOOKUP;
      else
        error "line done in a lane state that expects none";
      endif;
      undefine fill_lane;
    endif;
  endrule;
endruleset;

-- Victim done and erase
rule "victim erased"
  !erased & forall i: Lane do lanes[i].state = L_DONE endforall
==>
begin
  erased := true;
endrule;

rule "idle after erase"
  erased
==>
begin
endrule;

-- Core reset drops every message in flight and invalidates the cache.
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for s: Slot do
    write_invalid(cache[s]);
  endfor;
  undefine updates;
  update_count := 0;
  undefine line_queue;
  line_count := 0;
  for l: Lpa do
    fill[l].valid := false;
    undefine fill[l].page;
    undefine fill[l].generation;
  endfor;
  undefine fill_lane;

  -- Firmware runs an unfinished victim again after a reset.
  if !erased then
    for i: Lane do
      lanes[i].state := L_START;
      lanes[i].outcome := OPEN;
      clear_request(i);
    endfor;
  endif;
endrule;

-- Properties
invariant "cached entry not older than the table"
  forall s: Slot do
    cache[s].valid & !update_pending(cache[s].tag)
    ->
    page_lpa(cache[s].field) = cache[s].tag &
    page_version(cache[s].field) >= page_version(table[cache[s].tag])
  endforall;

invariant "finished lane has an outcome"
  forall i: Lane do
    (lanes[i].state = L_DONE) = (lanes[i].outcome != OPEN)
  endforall;

liveness "victim finishes"
  erased;

-- A committed mapping lives only in the cache. This is expected to fail.
invariant "newest data reachable after erase"
  CHECK_DURABLE & erased
  ->
  forall l: Lpa do
    lanes[l].outcome = DEFERRED |
    (!is_victim_page(table[l]) & page_version(table[l]) = newest[l]) |
    (cache[slot_of(l)].valid & cache[slot_of(l)].tag = l &
     !is_victim_page(cache[slot_of(l)].field) &
     page_version(cache[slot_of(l)].field) = newest[l])
  endforall;
