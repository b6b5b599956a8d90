-- Map bank pipeline model

const
  INDEXES: 2;
  TAGS: 2;
  VALUES: 2;
  INGRESS: 4;
  DEPTH: 8;

  -- Receive queue of the bank in the slice, and the credit return delay in cycles
  RECEIVE: 2;
  CREDIT_DELAY: 1;

  -- Ops offered in one run, 0 for no bound
  OPS: 0;

  -- Slots kept free for host updates that the bank cannot count yet
  HOST_MARGIN: 6;
  LANE_MARGIN: 1;

  -- Switches for the expected-failure variants
  ADMISSION: true;
  FORWARD_DRAINED: true;
  HOST_ONLY: false;
  START_VALID: false;
  CREDITS: true;

  -- Without the slice edge the crossbar register feeds A directly and sees its ready in the same
  -- cycle. Every order of ops at A that the edge allows is then reachable, so the data runs use it.
  SLICE: true;

type
  Index: 0..INDEXES-1;
  Tag: 0..TAGS-1;
  Field: 0..VALUES;
  Value: 1..VALUES;
  Count: 0..INGRESS+DEPTH+6;
  Age: 0..INGRESS+3;
  Position: 0..DEPTH-1;
  Stage: 0..INGRESS-1;
  Queued: 0..RECEIVE;
  Slot: 0..RECEIVE-1;
  Place: 0..RECEIVE+2;
  Delay: 0..CREDIT_DELAY-1;
  HostChoice: 0..INDEXES*TAGS*VALUES-1;
  LaneChoice: 0..INDEXES*TAGS*(1+VALUES+2*VALUES*VALUES);

  Entry: record
    tag: Tag;
    valid: boolean;
    field: Field;
  end;

  Kind: enum { SAME_VALID, SAME_RESERVED, OTHER };
  Op: enum { HOST, LOOKUP, CAS, RESERVE, FILL };

  -- a: host PPA, CAS victim, RESERVE generation, FILL PPA
  -- b: CAS destination, FILL generation
  -- place: requests sent to the bank ahead of this one and not yet at A
  Request: record
    valid: boolean;
    op: Op;
    index: Index;
    tag: Tag;
    a: Field;
    b: Field;
    age: Age;
    place: Place;
  end;

  Read: record
    request: Request;
    data: Entry;
  end;

  Write: record
    valid: boolean;
    index: Index;
    data: Entry;
  end;

var
  memory: array [Index] of Entry;
  reference: array [Index] of Entry;
  ingress: array [Stage] of boolean;
  lane: Request;
  credits: Queued;
  returns: array [Delay] of boolean;
  port: Request;
  queue: array [Slot] of Request;
  queue_count: Queued;
  ready_late: boolean;
  outstanding: Place;
  stage_a: Request;
  stage_r: Request;
  stage_d: Read;
  stage_c: Read;
  stage_w: Write;
  buffer: array [Position] of Write;
  buffer_count: 0..DEPTH;
  drained: Write;
  slot_flag: boolean;
  hup_ready: boolean;
  offered: 0..OPS;

-- Entry helpers
function classify(e: Entry; t: Tag): Kind;
begin
  if e.tag != t then
    return OTHER;
  elsif e.valid then
    return SAME_VALID;
  elsif e.field != 0 then
    return SAME_RESERVED;
  else
    return OTHER;
  endif;
end;

procedure set_entry(var e: Entry; t: Tag; v: boolean; f: Field);
begin
  e.tag := t;
  e.valid := v;
  e.field := f;
end;

procedure clear_request(var q: Request);
begin
  q.valid := false;
  undefine q.op;
  undefine q.index;
  undefine q.tag;
  undefine q.a;
  undefine q.b;
  undefine q.age;
  undefine q.place;
end;

procedure clear_read(var q: Read);
begin
  clear_request(q.request);
  undefine q.data;
end;

procedure clear_write(var q: Write);
begin
  q.valid := false;
  undefine q.index;
  undefine q.data;
end;

-- Decide one op by the rules table and report whether it writes
function decide(q: Request; var e: Entry): boolean;
var
  k: Kind;
begin
  k := classify(e, q.tag);
  switch q.op
  case HOST:
    if k != OTHER then
      set_entry(e, q.tag, true, q.a);
      return true;
    endif;
  case LOOKUP:
    return false;
  case CAS:
    if k = SAME_VALID & e.field = q.a then
      set_entry(e, q.tag, true, q.b);
      return true;
    endif;
  case RESERVE:
    if k = OTHER then
      set_entry(e, q.tag, false, q.a);
      return true;
    endif;
  case FILL:
    if k = SAME_RESERVED & e.field = q.b then
      set_entry(e, q.tag, true, q.a);
      return true;
    endif;
  endswitch;
  return false;
end;

-- Ops from A to W plus the buffer
function bank_count(): Count;
var
  n: Count;
begin
  n := buffer_count;
  if stage_a.valid then n := n + 1; endif;
  if stage_r.valid then n := n + 1; endif;
  if stage_d.request.valid then n := n + 1; endif;
  if stage_c.request.valid then n := n + 1; endif;
  if stage_w.valid then n := n + 1; endif;
  return n;
end;

-- Hand a lane request to A and renumber the requests behind it
procedure take_lane(var q: Request);
begin
  assert q.place = 0 "lane request taken out of order";
  stage_a := q;
  undefine stage_a.place;
  clear_request(q);
  outstanding := outstanding - 1;
  if port.valid then
    assert port.place > 0 "lane request duplicated";
    port.place := port.place - 1;
  endif;
  for s: Slot do
    if s < queue_count then
      if queue[s].valid then
        assert queue[s].place > 0 "lane request duplicated";
        queue[s].place := queue[s].place - 1;
      endif;
    endif;
  endfor;
end;

-- Credits on their way back to the crossbar
function credits_returning(): Queued;
var
  n: Queued;
begin
  n := 0;
  for d: Delay do
    if returns[d] then n := n + 1; endif;
  endfor;
  return n;
end;

-- Start after the invalidation pass
startstate "init done"
  for i: Index do
    if START_VALID then
      set_entry(memory[i], 0, true, 1);
    else
      set_entry(memory[i], 0, false, 0);
    endif;
    reference[i] := memory[i];
  endfor;
  for s: Stage do
    ingress[s] := false;
  endfor;
  clear_request(lane);
  credits := RECEIVE;
  for d: Delay do
    returns[d] := false;
  endfor;
  clear_request(port);
  for q: Slot do
    clear_request(queue[q]);
  endfor;
  queue_count := 0;
  ready_late := true;
  outstanding := 0;
  clear_request(stage_a);
  clear_request(stage_r);
  clear_read(stage_d);
  clear_read(stage_c);
  clear_write(stage_w);
  for p: Position do
    clear_write(buffer[p]);
  endfor;
  buffer_count := 0;
  clear_write(drained);
  slot_flag := true;
  hup_ready := true;
  offered := 0;
endstartstate;

-- Decode one lane choice: none, then every op on every index and tag
procedure decode_lane(choice: LaneChoice; var q: Request);
var
  c: LaneChoice;
  k: LaneChoice;
begin
  clear_request(q);
  if choice > 0 then
    c := choice - 1;
    q.valid := true;
    q.index := c % INDEXES;
    c := c / INDEXES;
    q.tag := c % TAGS;
    k := c / TAGS;
    q.age := 0;
    if k = 0 then
      q.op := LOOKUP;
      q.a := 0;
      q.b := 0;
    elsif k <= VALUES then
      q.op := RESERVE;
      q.a := k;
      q.b := 0;
    else
      k := k - VALUES - 1;
      if k < VALUES * VALUES then
        q.op := CAS;
      else
        q.op := FILL;
        k := k - VALUES * VALUES;
      endif;
      q.a := 1 + k % VALUES;
      q.b := 1 + k / VALUES;
    endif;
  endif;
end;

-- One clock cycle, with every input choice as a parameter
ruleset
  handshake: boolean;
  host_choice: HostChoice;
  lane_choice: LaneChoice
do
  rule "clock"
    (!handshake | hup_ready | !ADMISSION) &
    (OPS = 0 | offered + (handshake ? 1 : 0) + (lane_choice > 0 ? 1 : 0) <= OPS) &

    -- Keep unused choices at zero so that no cycle is explored twice
    (ingress[INGRESS - 1] | host_choice = 0) &
    (!HOST_ONLY | lane_choice = 0)
  ==>
  var
    v: Entry;
    writes: boolean;
    read_data: Entry;
    reading: boolean;
    drain: Write;
    next_w: Write;
    host_arrives: boolean;
    taken: boolean;
    sending: boolean;
    returned: boolean;
    ready: boolean;
  begin
    -- Forward into C from the last drain, the buffer and W, oldest first
    clear_write(next_w);
    if stage_c.request.valid then
      v := stage_c.data;
      if drained.valid & drained.index = stage_c.request.index then
        v := drained.data;
      endif;
      for p: Position do
        if p < buffer_count then
          if buffer[p].index = stage_c.request.index then
            v := buffer[p].data;
          endif;
        endif;
      endfor;
      if stage_w.valid & stage_w.index = stage_c.request.index then
        v := stage_w.data;
      endif;

      -- Compare with sequential execution, then decide
      assert v = reference[stage_c.request.index] "C stage saw a stale entry";
      writes := decide(stage_c.request, v);
      if writes then
        reference[stage_c.request.index] := v;
        next_w.valid := true;
        next_w.index := stage_c.request.index;
        next_w.data := v;
      endif;
    endif;

    -- Read the SRAM, or drain the oldest buffer entry when R is empty
    reading := stage_r.valid;
    clear_write(drain);
    undefine read_data;
    if reading then
      read_data := memory[stage_r.index];
      if stage_r.op = HOST then
        assert stage_r.age <= INGRESS + 2 "host update late at R";
      endif;
    elsif buffer_count > 0 then
      drain := buffer[0];
      memory[drain.index] := drain.data;
      for p: Position do
        if p + 1 < buffer_count then
          buffer[p] := buffer[p + 1];
        endif;
      endfor;
      buffer_count := buffer_count - 1;
      clear_write(buffer[buffer_count]);
    endif;

    -- Move W into the buffer
    if stage_w.valid then
      assert buffer_count < DEPTH "write buffer overflow";
      buffer[buffer_count] := stage_w;
      buffer_count := buffer_count + 1;
    endif;

    -- Shift the pipeline
    stage_w := next_w;
    stage_c := stage_d;
    if reading then
      stage_d.request := stage_r;
      stage_d.data := read_data;
    else
      clear_read(stage_d);
    endif;
    stage_r := stage_a;
    if stage_r.valid & stage_r.op = HOST then
      stage_r.age := stage_r.age + 1;
    endif;
    if FORWARD_DRAINED then
      drained := drain;
    endif;

    -- Shift the host ingress
    host_arrives := ingress[INGRESS - 1];
    for s: Stage do
      if s > 0 then
        ingress[INGRESS - s] := ingress[INGRESS - s - 1];
      endif;
    endfor;
    ingress[0] := handshake;

    -- Arbitrate into A, host first, lanes only with a slot guaranteed
    clear_request(stage_a);
    taken := false;
    if host_arrives then
      stage_a.valid := true;
      stage_a.op := HOST;
      stage_a.index := host_choice % INDEXES;
      stage_a.tag := (host_choice / INDEXES) % TAGS;
      stage_a.a := 1 + host_choice / (INDEXES * TAGS);
      stage_a.b := 0;
      stage_a.age := INGRESS + 1;
    elsif !ADMISSION | bank_count() + LANE_MARGIN <= DEPTH then
      if SLICE & CREDITS & queue_count > 0 then
        take_lane(queue[0]);
        for s: Slot do
          if s + 1 < queue_count then
            queue[s] := queue[s + 1];
          endif;
        endfor;
        queue_count := queue_count - 1;
        clear_request(queue[queue_count]);
        taken := true;
      elsif SLICE & !CREDITS & port.valid then
        take_lane(port);
      elsif !SLICE & lane.valid then
        stage_a := lane;
        clear_request(lane);
      endif;
    endif;

    -- Return the credit of the taken entry through registers
    if CREDITS & SLICE then
      returned := returns[CREDIT_DELAY - 1];
      for d: Delay do
        if d > 0 then
          returns[CREDIT_DELAY - d] := returns[CREDIT_DELAY - d - 1];
        endif;
      endfor;
      returns[0] := taken;
    endif;

    -- Move the slice input register into the receive queue
    if SLICE & CREDITS & port.valid then
      assert queue_count < RECEIVE "receive queue overflow";
      queue[queue_count] := port;
      queue_count := queue_count + 1;
      clear_request(port);
    endif;

    -- Send across the slice edge with a credit, or on the late ready
    ready := !port.valid;
    if !SLICE then
      sending := false;
    elsif CREDITS then
      sending := lane.valid & credits > 0;
    else
      sending := lane.valid & ready_late;
    endif;
    if sending then
      port := lane;
      port.place := outstanding;
      outstanding := outstanding + 1;
      clear_request(lane);
    endif;
    if CREDITS & SLICE then
      credits := credits - (sending ? 1 : 0) + (returned ? 1 : 0);
    elsif SLICE then
      ready_late := ready;
    endif;

    -- Take a new lane request into the free crossbar register
    if OPS > 0 & handshake then
      offered := offered + 1;
    endif;
    if lane_choice > 0 & !lane.valid then
      decode_lane(lane_choice, lane);
      if OPS > 0 then
        offered := offered + 1;
      endif;
    endif;

    -- Register the host slot flag, then hup_ready
    hup_ready := slot_flag;
    slot_flag := bank_count() + HOST_MARGIN <= DEPTH;
  endrule;
endruleset;

-- Properties
invariant "memory matches reference when idle"
  (!stage_a.valid & !stage_r.valid & !stage_d.request.valid &
   !stage_c.request.valid & !stage_w.valid & buffer_count = 0)
  ->
  forall i: Index do memory[i] = reference[i] endforall;

invariant "no lane request lost or duplicated"
  outstanding = (port.valid ? 1 : 0) + queue_count;

invariant "credits match free queue entries"
  !CREDITS | !SLICE | credits + (port.valid ? 1 : 0) + queue_count + credits_returning() = RECEIVE;

-- Once host updates stop, every lane request reaches A and every credit returns. Without the slice
-- edge and the admission rule this holds trivially, so those runs skip it.
liveness "lane requests drain"
  (!SLICE & !ADMISSION) |
  (!lane.valid & !port.valid & queue_count = 0 & (!CREDITS | !SLICE | credits = RECEIVE));
