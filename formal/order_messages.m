const
  SEQ_SPACE: 8;
  LIVE_SPAN: 4;
  MAX_CELLS: 2;
  DOMAIN_LIMIT: 2;
  TOTAL_LIMIT: 3;
  RETURN_LIMIT: 2;
  EGRESS_CAP: 2;
  EGRESS_DEPTH: 7;
  FIFO_DEPTH: 3;
  EPOCH_SPACE: 4;
  HOST_DEPTH: 2;
  INGRESS_DEPTH: 1;

type
  Domain: scalarset(2);
  Slot: scalarset(3);
  Seq: 0..SEQ_SPACE - 1;
  Cells: 0..MAX_CELLS;
  Epoch: 0..EPOCH_SPACE - 1;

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
  Descriptor: record
    kind: FrameKind;
    domain: Domain;
    seq: Seq;
    cells: Cells;
  end;

  HostKind: enum { H_RETURN, H_DISCARD };
  HostMessage: record
    kind: HostKind;
    tag: Tag;
  end;

  Life: enum { P_NONE, P_FLIGHT, P_OUT, P_RETURNED, P_HELD, P_VOID, P_QUEUED, P_SKIPPED, P_LATE };

var
  next_seq: array [Domain] of Seq;
  ingress: array [0..INGRESS_DEPTH - 1] of Packet;
  ingress_count: 0..INGRESS_DEPTH;

  domains: array [Domain] of DomainState;
  entries: array [Slot] of Entry;
  total_cells: 0..TOTAL_LIMIT;
  return_cells: 0..RETURN_LIMIT;
  dispatch_number: Epoch;

  fifo: array [0..FIFO_DEPTH - 1] of TimeoutEntry;
  fifo_count: 0..FIFO_DEPTH;

  host: array [0..HOST_DEPTH - 1] of Tag;
  host_valid: array [0..HOST_DEPTH - 1] of boolean;
  to_reorder: HostMessage;
  to_reorder_valid: boolean;

  egress: array [0..EGRESS_DEPTH - 1] of Descriptor;
  egress_count: 0..EGRESS_DEPTH;
  direct_cells: 0..EGRESS_CAP;

  life: array [Domain] of array [Seq] of Life;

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
  if to_reorder_valid & to_reorder.tag.epoch = e then return true; endif;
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
  assert egress_count < EGRESS_DEPTH "egress descriptor queue overflow";
  egress[egress_count].kind := kind;
  egress[egress_count].domain := d;
  egress[egress_count].seq := s;
  egress[egress_count].cells := c;
  egress_count := egress_count + 1;
  if kind = F_LATE then
    life[d][s] := P_LATE;
  else
    check_order(d, s);
    life[d][s] := P_QUEUED;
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
  life[d][s] := P_NONE;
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
end;

procedure pop_ingress();
begin
  undefine ingress[0];
  ingress_count := 0;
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

-- tagger
ruleset d: Domain; c: 1..MAX_CELLS do
  rule "ingress"
    ingress_count < INGRESS_DEPTH
    & forall k: 0..SEQ_SPACE - LIVE_SPAN do
        life[d][seq_add(next_seq[d], k)] = P_NONE
      endforall
  ==>
  begin
    ingress[ingress_count].domain := d;
    ingress[ingress_count].seq := next_seq[d];
    ingress[ingress_count].cells := c;
    ingress_count := ingress_count + 1;
    life[d][next_seq[d]] := P_FLIGHT;
    next_seq[d] := seq_add(next_seq[d], 1);
  end;
end;

-- dispatcher and reorder arrival
rule "dispatch drop"
  ingress_count > 0
==>
begin
  token(ingress[0].domain, ingress[0].seq);
  pop_ingress();
end;

function hold_room(d: Domain; c: Cells): boolean;
begin
  return free_slot_exists() & domains[d].held_cells + c <= DOMAIN_LIMIT
         & total_cells + c <= TOTAL_LIMIT;
end;

rule "dispatch bypass, list empty"
  ingress_count > 0 & !domains[ingress[0].domain].has_list
==>
var d: Domain; s: Seq; c: Cells;
begin
  d := ingress[0].domain;
  s := ingress[0].seq;
  c := ingress[0].cells;
  pop_ingress();
  if direct_cells + c <= EGRESS_CAP then
    assert s = domains[d].expected "bypass out of sequence";
    domains[d].expected := seq_add(s, 1);
    direct_cells := direct_cells + c;
    enqueue(F_DIRECT, d, s, c);
  else
    -- egress drop
    token(d, s);
  endif;
end;

ruleset e: Slot do
  rule "dispatch bypass, held"
    ingress_count > 0 & domains[ingress[0].domain].has_list
    & entries[e].kind = E_FREE & hold_room(ingress[0].domain, ingress[0].cells)
  ==>
  var d: Domain; s: Seq; c: Cells;
  begin
    d := ingress[0].domain;
    s := ingress[0].seq;
    c := ingress[0].cells;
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

rule "dispatch bypass, hold overflow"
  ingress_count > 0 & domains[ingress[0].domain].has_list
  & !hold_room(ingress[0].domain, ingress[0].cells)
==>
begin
  token(ingress[0].domain, ingress[0].seq);
  pop_ingress();
end;

ruleset e: Slot do
  rule "dispatch cpu"
    ingress_count > 0 & entries[e].kind = E_FREE
    & return_cells + ingress[0].cells <= RETURN_LIMIT
    & fifo_count < FIFO_DEPTH & host_free()
    & !epoch_in_use(dispatch_number)
  ==>
  var d: Domain; s: Seq; placed: boolean;
  begin
    d := ingress[0].domain;
    s := ingress[0].seq;
    entries[e].kind := E_OUT;
    entries[e].domain := d;
    entries[e].seq := s;
    entries[e].cells := ingress[0].cells;
    entries[e].drops := 0;
    entries[e].epoch := dispatch_number;
    entries[e].has_next := false;
    append(d, e);
    return_cells := return_cells + ingress[0].cells;

    fifo[fifo_count].slot := e;
    fifo[fifo_count].epoch := dispatch_number;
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
        host[i].epoch := dispatch_number;
        host[i].cells := ingress[0].cells;
        placed := true;
      endif;
    endfor;

    life[d][s] := P_OUT;
    dispatch_number := (dispatch_number + 1) % EPOCH_SPACE;
    pop_ingress();
  end;
end;

-- a CPU packet that finds no room is dropped, so the choice is always there
rule "dispatch cpu, no room"
  ingress_count > 0
  & (!free_slot_exists() | return_cells + ingress[0].cells > RETURN_LIMIT
     | fifo_count = FIFO_DEPTH | !host_free() | epoch_in_use(dispatch_number))
==>
begin
  token(ingress[0].domain, ingress[0].seq);
  pop_ingress();
end;

-- host
ruleset i: 0..HOST_DEPTH - 1; k: HostKind do
  rule "host answers"
    host_valid[i] & !to_reorder_valid
  ==>
  begin
    to_reorder.kind := k;
    to_reorder.tag := host[i];
    to_reorder_valid := true;
    host_valid[i] := false;
    undefine host[i];
  end;
end;

-- return or discard at the reorder
rule "host message"
  to_reorder_valid
==>
var t: Tag; s: Slot; d: Domain; matched: boolean; at_head: boolean;
begin
  t := to_reorder.tag;
  s := t.slot;
  d := t.domain;
  matched := entries[s].kind = E_OUT & entries[s].epoch = t.epoch
             & entries[s].domain = t.domain & entries[s].seq = t.seq;

  if matched then
    assert life[d][t.seq] = P_OUT "return matched to the wrong packet";
    at_head := domains[d].has_list & domains[d].head = s;
    if to_reorder.kind = H_RETURN then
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
        life[d][t.seq] := P_NONE;
        retire_head(d);
      else
        entries[s].kind := E_VOID;
        life[d][t.seq] := P_VOID;
      endif;
    endif;
  else
    assert life[d][t.seq] = P_SKIPPED "unexpected host message";
    if to_reorder.kind = H_RETURN & return_cells + t.cells <= RETURN_LIMIT then
      -- late return, flagged
      return_cells := return_cells + t.cells;
      enqueue(F_LATE, d, t.seq, t.cells);
    else
      -- late-return drop or late discard
      life[d][t.seq] := P_NONE;
    endif;
  endif;

  to_reorder_valid := false;
  undefine to_reorder;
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
  assert domains[d].has_list & domains[d].head = s "timeout of a slot behind its head";
  life[d][entries[s].seq] := P_SKIPPED;
  return_cells := return_cells - entries[s].cells;
  retire_head(d);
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
        life[d][entries[h].seq] := P_NONE;
    endswitch;
    retire_head(d);
  end;
end;

-- egress read
rule "egress"
  egress_count > 0
==>
begin
  alias f: egress[0] do
    switch f.kind
      case F_DIRECT: direct_cells := direct_cells - f.cells;
      case F_HELD: total_cells := total_cells - f.cells;
      case F_RETURNED, F_LATE: return_cells := return_cells - f.cells;
    endswitch;
    life[f.domain][f.seq] := P_NONE;
  endalias;
  for i: 0..EGRESS_DEPTH - 2 do
    egress[i] := egress[i + 1];
  endfor;
  undefine egress[EGRESS_DEPTH - 1];
  egress_count := egress_count - 1;
end;

startstate
begin
  undefine ingress;
  ingress_count := 0;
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
  dispatch_number := 0;
  undefine fifo;
  fifo_count := 0;
  undefine host;
  for i: 0..HOST_DEPTH - 1 do host_valid[i] := false; endfor;
  undefine to_reorder;
  to_reorder_valid := false;
  undefine egress;
  egress_count := 0;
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
  for i: 0..EGRESS_DEPTH - 1 do
    if i < egress_count & egress[i].kind = F_HELD then n := n + egress[i].cells; endif;
  endfor;
  return n;
end;

function return_sum(): 0..32;
var n: 0..32;
begin
  n := 0;
  for e: Slot do
    if entries[e].kind = E_OUT | entries[e].kind = E_RETURNED then n := n + entries[e].cells; endif;
  endfor;
  for i: 0..EGRESS_DEPTH - 1 do
    if i < egress_count & (egress[i].kind = F_RETURNED | egress[i].kind = F_LATE) then
      n := n + egress[i].cells;
    endif;
  endfor;
  return n;
end;

function direct_sum(): 0..32;
var n: 0..32;
begin
  n := 0;
  for i: 0..EGRESS_DEPTH - 1 do
    if i < egress_count & egress[i].kind = F_DIRECT then n := n + egress[i].cells; endif;
  endfor;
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

invariant "queued packets sit in the egress queue"
  forall d: Domain do forall q: Seq do
    (life[d][q] = P_QUEUED | life[d][q] = P_LATE) ->
      exists i: 0..EGRESS_DEPTH - 1 do
        i < egress_count & egress[i].domain = d & egress[i].seq = q
      endexists
  endforall endforall;

invariant "outstanding and skipped packets have a tag"
  forall d: Domain do forall q: Seq do
    (life[d][q] = P_OUT | life[d][q] = P_SKIPPED) ->
      (exists i: 0..HOST_DEPTH - 1 do host_valid[i] & host[i].domain = d & host[i].seq = q endexists
       | (to_reorder_valid & to_reorder.tag.domain = d & to_reorder.tag.seq = q))
  endforall endforall;

-- cell charges
invariant "hold cells add up"
  forall d: Domain do domains[d].held_cells = held_sum(d) endforall
  & total_cells = total_sum();

invariant "returned-frame cells add up"
  return_cells = return_sum();

invariant "direct cells add up"
  direct_cells = direct_sum();

liveness "quiescent"
  ingress_count = 0 & egress_count = 0 & fifo_count = 0 & !to_reorder_valid
  & forall i: 0..HOST_DEPTH - 1 do !host_valid[i] endforall
  & forall e: Slot do entries[e].kind = E_FREE endforall;
