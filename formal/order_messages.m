const
  SEQ_SPACE: 6;
  LIVE_SPAN: 3;
  MAX_CELLS: 1;
  DOMAIN_LIMIT: 1;
  TOTAL_LIMIT: 2;
  RETURN_LIMIT: 2;
  EGRESS_CAP: 1;
  FIFO_DEPTH: 2;
  HOST_DEPTH: 2;

type
  Domain: scalarset(2);
  Slot: scalarset(3);
  Seq: 0..SEQ_SPACE - 1;
  Cells: 0..MAX_CELLS;
  Epoch: scalarset(3);

  EntryKind: enum { E_FREE, E_OUT, E_RETURNED, E_HELD, E_VOID };
  Entry: record
    kind: EntryKind;
    domain: Domain;
    seq: Seq;
    cells: Cells;
    drops: Seq;
    epoch: Epoch;
    has_next: boolean;
    next: Slot;
  end;

  DomainState: record
    expected: Seq;
    held_cells: 0..DOMAIN_LIMIT;
    has_list: boolean;
    head: Slot;
    tail: Slot;
  end;

  Packet: record
    domain: Domain;
    seq: Seq;
    cells: Cells;
  end;

  Tag: record
    slot: Slot;
    domain: Domain;
    seq: Seq;
    epoch: Epoch;
    cells: Cells;
  end;

  TimeoutEntry: record
    slot: Slot;
    epoch: Epoch;
    domain: Domain;
    seq: Seq;
  end;

  FrameKind: enum { F_DIRECT, F_HELD, F_RETURNED, F_LATE };

  HostKind: enum { H_RETURN, H_DISCARD };

  Life: enum { P_NONE, P_FLIGHT, P_OUT, P_RETURNED, P_HELD, P_VOID, P_SKIPPED,
                P_QUEUED_DIRECT, P_QUEUED_HELD, P_QUEUED_RETURNED, P_QUEUED_LATE };

var
  next_seq: array [Domain] of Seq;
  ingress: Packet;

  domains: array [Domain] of DomainState;
  entries: array [Slot] of Entry;
  total_cells: 0..TOTAL_LIMIT;
  return_cells: 0..RETURN_LIMIT;

  fifo: array [0..FIFO_DEPTH - 1] of TimeoutEntry;
  fifo_count: 0..FIFO_DEPTH;

  host: array [0..HOST_DEPTH - 1] of Tag;
  host_valid: array [0..HOST_DEPTH - 1] of boolean;

  direct_cells: 0..EGRESS_CAP;

  life: array [Domain] of array [Seq] of Life;
  size: array [Domain] of array [Seq] of Cells;

function seq_add(a: Seq; b: Seq): Seq;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_sub(a: Seq; b: Seq): Seq;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function epoch_in_use(e: Epoch): boolean;
begin
  for i: 0..HOST_DEPTH - 1 do
    if host_valid[i] & host[i].epoch = e then return true; endif;
  endfor;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i].epoch = e then return true; endif;
  endfor;
  return false;
end;

-- order check at every in-order egress
procedure check_order(d: Domain; s: Seq);
var t: Seq;
begin
  for k: 1..LIVE_SPAN - 1 do
    t := seq_sub(s, k);
    assert (life[d][t] != P_FLIGHT & life[d][t] != P_OUT & life[d][t] != P_RETURNED
            & life[d][t] != P_HELD & life[d][t] != P_VOID) "order: earlier packet still pending";
  endfor;
end;

procedure enqueue(kind: FrameKind; d: Domain; s: Seq; c: Cells);
begin
  assert c = size[d][s] "frame size changed";
  switch kind
    case F_DIRECT:
      check_order(d, s);
      life[d][s] := P_QUEUED_DIRECT;
    case F_HELD:
      check_order(d, s);
      life[d][s] := P_QUEUED_HELD;
    case F_RETURNED:
      check_order(d, s);
      life[d][s] := P_QUEUED_RETURNED;
    case F_LATE:
      life[d][s] := P_QUEUED_LATE;
  endswitch;
end;

procedure resolve(d: Domain; s: Seq);
begin
  life[d][s] := P_NONE;
  undefine size[d][s];
end;

-- sequence numbers are kept relative to the expected one, which removes rotations
procedure normalize(d: Domain);
var shift: Seq; moved: array [Seq] of Life; moved_size: array [Seq] of Cells;
begin
  shift := domains[d].expected;
  if shift != 0 then
    for q: Seq do
      moved[seq_sub(q, shift)] := life[d][q];
      if isundefined(size[d][q]) then
        undefine moved_size[seq_sub(q, shift)];
      else
        moved_size[seq_sub(q, shift)] := size[d][q];
      endif;
    endfor;
    for q: Seq do
      life[d][q] := moved[q];
      if isundefined(moved_size[q]) then
        undefine size[d][q];
      else
        size[d][q] := moved_size[q];
      endif;
    endfor;
    next_seq[d] := seq_sub(next_seq[d], shift);
    domains[d].expected := 0;
    for e: Slot do
      if entries[e].kind != E_FREE & entries[e].domain = d then
        entries[e].seq := seq_sub(entries[e].seq, shift);
      endif;
    endfor;
    for i: 0..FIFO_DEPTH - 1 do
      if i < fifo_count & fifo[i].domain = d then
        fifo[i].seq := seq_sub(fifo[i].seq, shift);
      endif;
    endfor;
    for i: 0..HOST_DEPTH - 1 do
      if host_valid[i] & host[i].domain = d then
        host[i].seq := seq_sub(host[i].seq, shift);
      endif;
    endfor;
  endif;
end;

procedure free_entry(s: Slot);
begin
  undefine entries[s];
  entries[s].kind := E_FREE;
end;

-- drop token, counted by its caller
procedure token(d: Domain; s: Seq);
begin
  if domains[d].has_list then
    alias tail: entries[domains[d].tail] do
      assert s = seq_add(tail.seq, seq_add(tail.drops, 1)) "token out of sequence";
      assert tail.drops < SEQ_SPACE - 1 "drop count overflow";
      tail.drops := tail.drops + 1;
    endalias;
  else
    assert s = domains[d].expected "token out of sequence";
    domains[d].expected := seq_add(s, 1);
  endif;
  resolve(d, s);
  normalize(d);
end;

procedure append(d: Domain; s: Slot);
begin
  if domains[d].has_list then
    entries[domains[d].tail].has_next := true;
    entries[domains[d].tail].next := s;
  else
    assert entries[s].seq = domains[d].expected "entry out of sequence";
    domains[d].has_list := true;
    domains[d].head := s;
  endif;
  domains[d].tail := s;
end;

-- head leaves, the list moves on
procedure retire_head(d: Domain);
var h: Slot;
begin
  h := domains[d].head;
  assert entries[h].seq = domains[d].expected "head out of sequence";
  domains[d].expected := seq_add(entries[h].seq, seq_add(entries[h].drops, 1));
  if entries[h].has_next then
    domains[d].head := entries[h].next;
  else
    domains[d].has_list := false;
    undefine domains[d].head;
    undefine domains[d].tail;
  endif;
  free_entry(h);
  normalize(d);
end;

procedure pop_ingress();
begin
  undefine ingress;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  endfor;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do entries[s].kind = E_FREE endexists;
end;

function host_free(): boolean;
begin
  return exists i: 0..HOST_DEPTH - 1 do !host_valid[i] endexists;
end;

-- tagger, dispatcher and reorder arrival in one step
function can_ingress(d: Domain): boolean;
begin
  return seq_sub(next_seq[d], domains[d].expected) < LIVE_SPAN
         & forall k: 0..SEQ_SPACE - LIVE_SPAN do
             life[d][seq_add(next_seq[d], k)] = P_NONE
           endforall;
end;

procedure tag(d: Domain; c: Cells);
begin
  ingress.domain := d;
  ingress.seq := next_seq[d];
  ingress.cells := c;
  life[d][next_seq[d]] := P_FLIGHT;
  size[d][next_seq[d]] := c;
  next_seq[d] := seq_add(next_seq[d], 1);
end;

function hold_room(d: Domain; c: Cells): boolean;
begin
  return free_slot_exists() & domains[d].held_cells + c <= DOMAIN_LIMIT
         & total_cells + c <= TOTAL_LIMIT;
end;

ruleset d: Domain; c: 1..MAX_CELLS do
rule "dispatch drop"
  can_ingress(d)
==>
begin
  tag(d, c);
  token(d, ingress.seq);
  pop_ingress();
end;

rule "dispatch bypass, list empty"
  can_ingress(d) & !domains[d].has_list
==>
var s: Seq;
begin
  tag(d, c);
  s := ingress.seq;
  pop_ingress();
  if direct_cells + c <= EGRESS_CAP then
    assert s = domains[d].expected "bypass out of sequence";
    domains[d].expected := seq_add(s, 1);
    direct_cells := direct_cells + c;
    enqueue(F_DIRECT, d, s, c);
    normalize(d);
  else
    -- egress drop
    token(d, s);
  endif;
end;
end;

ruleset d: Domain; c: 1..MAX_CELLS; e: Slot do
  rule "dispatch bypass, held"
    can_ingress(d) & domains[d].has_list
    & entries[e].kind = E_FREE & hold_room(d, c)
  ==>
  var s: Seq;
  begin
    tag(d, c);
    s := ingress.seq;
    pop_ingress();
    entries[e].kind := E_HELD;
    entries[e].domain := d;
    entries[e].seq := s;
    entries[e].cells := c;
    entries[e].drops := 0;
    entries[e].has_next := false;
    append(d, e);
    domains[d].held_cells := domains[d].held_cells + c;
    total_cells := total_cells + c;
    life[d][s] := P_HELD;
  end;
end;

ruleset d: Domain; c: 1..MAX_CELLS do
rule "dispatch bypass, hold overflow"
  can_ingress(d) & domains[d].has_list
  & !hold_room(d, c)
==>
begin
  tag(d, c);
  token(d, ingress.seq);
  pop_ingress();
end;
end;

ruleset d: Domain; c: 1..MAX_CELLS; e: Slot; fresh_epoch: Epoch do
  rule "dispatch cpu"
    can_ingress(d) & entries[e].kind = E_FREE
    & return_cells + c <= RETURN_LIMIT
    & fifo_count < FIFO_DEPTH & host_free()
    & !epoch_in_use(fresh_epoch)
  ==>
  var s: Seq; placed: boolean;
  begin
    tag(d, c);
    s := ingress.seq;
    entries[e].kind := E_OUT;
    entries[e].domain := d;
    entries[e].seq := s;
    entries[e].cells := c;
    entries[e].drops := 0;
    entries[e].epoch := fresh_epoch;
    entries[e].has_next := false;
    append(d, e);
    return_cells := return_cells + c;

    fifo[fifo_count].slot := e;
    fifo[fifo_count].epoch := fresh_epoch;
    fifo[fifo_count].domain := d;
    fifo[fifo_count].seq := s;
    fifo_count := fifo_count + 1;

    placed := false;
    for i: 0..HOST_DEPTH - 1 do
      if !placed & !host_valid[i] then
        host_valid[i] := true;
        host[i].slot := e;
        host[i].domain := d;
        host[i].seq := s;
        host[i].epoch := fresh_epoch;
        host[i].cells := c;
        placed := true;
      endif;
    endfor;

    life[d][s] := P_OUT;
    pop_ingress();
  end;
end;

-- a CPU packet that finds no room is dropped, so the choice is always there
ruleset d: Domain; c: 1..MAX_CELLS do
rule "dispatch cpu, no room"
  can_ingress(d)
  & (!free_slot_exists() | return_cells + c > RETURN_LIMIT
     | fifo_count = FIFO_DEPTH | !host_free())
==>
begin
  tag(d, c);
  token(d, ingress.seq);
  pop_ingress();
end;
end;

-- host return or discard, checked at the reorder
ruleset i: 0..HOST_DEPTH - 1; k: HostKind do
  rule "host message"
    host_valid[i]
  ==>
  var t: Tag; s: Slot; d: Domain; matched: boolean; at_head: boolean;
  begin
    t := host[i];
    host_valid[i] := false;
    undefine host[i];
    s := t.slot;
    d := t.domain;
    matched := entries[s].kind = E_OUT & entries[s].epoch = t.epoch
               & entries[s].domain = t.domain & entries[s].seq = t.seq;

    if matched then
      assert life[d][t.seq] = P_OUT "return matched to the wrong packet";
      at_head := domains[d].has_list & domains[d].head = s;
      if k = H_RETURN then
        if at_head then
          enqueue(F_RETURNED, d, t.seq, entries[s].cells);
          retire_head(d);
        else
          entries[s].kind := E_RETURNED;
          life[d][t.seq] := P_RETURNED;
        endif;
      else
        -- host discard
        return_cells := return_cells - entries[s].cells;
        if at_head then
          resolve(d, t.seq);
          retire_head(d);
        else
          entries[s].kind := E_VOID;
          life[d][t.seq] := P_VOID;
        endif;
      endif;
    else
      assert life[d][t.seq] = P_SKIPPED "unexpected host message";
      if k = H_RETURN & return_cells + t.cells <= RETURN_LIMIT then
        -- late return, flagged
        return_cells := return_cells + t.cells;
        enqueue(F_LATE, d, t.seq, t.cells);
      else
        -- late-return drop or late discard
        resolve(d, t.seq);
      endif;
    endif;
  end;
end;

-- timeout fifo
rule "timeout entry stale"
  fifo_count > 0
  & !(entries[fifo[0].slot].kind = E_OUT & entries[fifo[0].slot].epoch = fifo[0].epoch)
==>
begin
  pop_fifo();
end;

rule "timeout expiry"
  fifo_count > 0
  & entries[fifo[0].slot].kind = E_OUT & entries[fifo[0].slot].epoch = fifo[0].epoch
==>
var s: Slot; d: Domain;
begin
  s := fifo[0].slot;
  d := entries[s].domain;
  assert entries[s].domain = fifo[0].domain & entries[s].seq = fifo[0].seq "timeout of the wrong packet";
  assert forall e: Slot do
      (entries[e].kind = E_OUT & entries[e].domain = d & e != s)
      -> seq_sub(entries[e].seq, domains[d].expected) > seq_sub(entries[s].seq, domains[d].expected)
    endforall "timeout of a slot behind an outstanding one";
  life[d][entries[s].seq] := P_SKIPPED;
  return_cells := return_cells - entries[s].cells;
  -- a release ahead of the slot may still be running, so the slot is skipped in place
  entries[s].kind := E_VOID;
  pop_fifo();
end;

-- hold release
ruleset d: Domain do
  rule "release"
    domains[d].has_list & entries[domains[d].head].kind != E_OUT
  ==>
  var h: Slot;
  begin
    h := domains[d].head;
    switch entries[h].kind
      case E_HELD:
        domains[d].held_cells := domains[d].held_cells - entries[h].cells;
        enqueue(F_HELD, d, entries[h].seq, entries[h].cells);
      case E_RETURNED:
        enqueue(F_RETURNED, d, entries[h].seq, entries[h].cells);
      case E_VOID:
        if life[d][entries[h].seq] = P_VOID then
          resolve(d, entries[h].seq);
        endif;
    endswitch;
    retire_head(d);
  end;
end;

-- egress read, in any order across ports
ruleset d: Domain; q: Seq do
  rule "egress"
    life[d][q] = P_QUEUED_DIRECT | life[d][q] = P_QUEUED_HELD
    | life[d][q] = P_QUEUED_RETURNED | life[d][q] = P_QUEUED_LATE
  ==>
  begin
    switch life[d][q]
      case P_QUEUED_DIRECT: direct_cells := direct_cells - size[d][q];
      case P_QUEUED_HELD: total_cells := total_cells - size[d][q];
      case P_QUEUED_RETURNED, P_QUEUED_LATE: return_cells := return_cells - size[d][q];
    endswitch;
    resolve(d, q);
  end;
end;

startstate
begin
  undefine ingress;
  for d: Domain do
    next_seq[d] := 0;
    domains[d].expected := 0;
    domains[d].held_cells := 0;
    domains[d].has_list := false;
    undefine domains[d].head;
    undefine domains[d].tail;
    for s: Seq do life[d][s] := P_NONE; endfor;
  endfor;
  for e: Slot do
    undefine entries[e];
    entries[e].kind := E_FREE;
  endfor;
  total_cells := 0;
  return_cells := 0;
  undefine fifo;
  fifo_count := 0;
  undefine host;
  for i: 0..HOST_DEPTH - 1 do host_valid[i] := false; endfor;
  undefine size;
  direct_cells := 0;
end;

function owners(e: Slot): 0..3;
var n: 0..3;
begin
  n := 0;
  for d: Domain do
    if domains[d].has_list & domains[d].head = e then n := n + 1; endif;
  endfor;
  for f: Slot do
    if entries[f].kind != E_FREE & entries[f].has_next & entries[f].next = e then n := n + 1; endif;
  endfor;
  return n;
end;

function held_sum(d: Domain): 0..8;
var n: 0..8;
begin
  n := 0;
  for e: Slot do
    if entries[e].kind = E_HELD & entries[e].domain = d then n := n + entries[e].cells; endif;
  endfor;
  return n;
end;

function total_sum(): 0..32;
var n: 0..32;
begin
  n := 0;
  for e: Slot do
    if entries[e].kind = E_HELD then n := n + entries[e].cells; endif;
  endfor;
  for d: Domain do for q: Seq do
    if life[d][q] = P_QUEUED_HELD then n := n + size[d][q]; endif;
  endfor; endfor;
  return n;
end;

function return_sum(): 0..32;
var n: 0..32;
begin
  n := 0;
  for e: Slot do
    if entries[e].kind = E_OUT | entries[e].kind = E_RETURNED then n := n + entries[e].cells; endif;
  endfor;
  for d: Domain do for q: Seq do
    if life[d][q] = P_QUEUED_RETURNED | life[d][q] = P_QUEUED_LATE then n := n + size[d][q]; endif;
  endfor; endfor;
  return n;
end;

function direct_sum(): 0..32;
var n: 0..32;
begin
  n := 0;
  for d: Domain do for q: Seq do
    if life[d][q] = P_QUEUED_DIRECT then n := n + size[d][q]; endif;
  endfor; endfor;
  return n;
end;

-- ownership
invariant "list links stay inside one domain"
  forall e: Slot do
    entries[e].kind != E_FREE & entries[e].has_next
    -> entries[entries[e].next].kind != E_FREE
       & entries[entries[e].next].domain = entries[e].domain
  endforall;

invariant "every entry has exactly one owner"
  forall e: Slot do
    entries[e].kind != E_FREE -> owners(e) = 1
  endforall;

invariant "every live outstanding entry has its timeout"
  forall e: Slot do
    entries[e].kind = E_OUT ->
      exists i: 0..FIFO_DEPTH - 1 do
        i < fifo_count & fifo[i].slot = e & fifo[i].epoch = entries[e].epoch
      endexists
  endforall;

-- no packet lost uncounted
invariant "held and outstanding packets sit in their entry"
  forall d: Domain do forall q: Seq do
    (life[d][q] = P_OUT | life[d][q] = P_HELD | life[d][q] = P_RETURNED | life[d][q] = P_VOID) ->
      exists e: Slot do
        entries[e].kind != E_FREE & entries[e].domain = d & entries[e].seq = q
      endexists
  endforall endforall;

invariant "outstanding and skipped packets have a tag"
  forall d: Domain do forall q: Seq do
    (life[d][q] = P_OUT | life[d][q] = P_SKIPPED) ->
      exists i: 0..HOST_DEPTH - 1 do host_valid[i] & host[i].domain = d & host[i].seq = q endexists
  endforall endforall;

-- cell charges
invariant "hold cells add up"
  forall d: Domain do domains[d].held_cells = held_sum(d) endforall
  & total_cells = total_sum();

invariant "returned-frame cells add up"
  return_cells = return_sum();

invariant "direct cells add up"
  direct_cells = direct_sum();

