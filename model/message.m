-- Trough-CPC messages on one line: clusters, the home node and the checker's entry

const
  CLUSTERS: 3;

  -- Design switches. The final rules have all four true. With
  -- COPY_BACK_AFTER_SNOOP false a held WriteBack must complete with UC, UD or
  -- SD. With HELD_OVERFLOW_PROMOTES false an overflowed held request leaves its
  -- pending bit set. With MARK_COVERS_MISMATCH false a mismatching event of the
  -- holding line is judged under a conflict mark. INJECT false sends legal
  -- traffic only.
  COPY_BACK_AFTER_SNOOP: true;
  HELD_OVERFLOW_PROMOTES: true;
  MARK_COVERS_MISMATCH: true;
  INJECT: true;

type
  cluster_t: scalarset(CLUSTERS);
  value_t: 0..1;
  txn_t: 0..1;
  cache_t: enum { I, SC, UC, UD };
  request_t: enum { NO_REQUEST, READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE,
                    WRITE_BACK, EVICT, UNKNOWN };
  snoop_t: enum { SNP_SHARED, SNP_UNIQUE };
  channel_t: enum { REQ, SNP, RSP, DAT };
  reported_t: enum { NOT_REPORTED, REPORTED_I, REPORTED_SC, REPORTED_OTHER };
  fault_t: enum { NO_FAULT, LOST,
                  CONSISTENCY_1, CONSISTENCY_2, CONSISTENCY_3, CONSISTENCY_4,
                  LEGALITY_1, LEGALITY_2, LEGALITY_3, LEGALITY_4, LEGALITY_5,
                  RACE_1, RACE_2, RACE_3, UNEXPECTED_1 };

  event_t: record
    channel: channel_t;
    request: request_t;
    snoop: snoop_t;
    completion: boolean;
    cluster: cluster_t;
    requester: cluster_t;
    txn: txn_t;
    state: cache_t;
  end;

var
  -- clusters
  cache: array [cluster_t] of cache_t;
  data: array [cluster_t] of value_t;
  outstanding: array [cluster_t] of request_t;
  snoop_waiting: array [cluster_t] of boolean;

  -- home node
  memory: value_t;
  latest: value_t;
  busy: boolean;
  current: cluster_t;
  started: boolean;
  held: array [cluster_t] of boolean;
  planned: array [cluster_t] of boolean;
  snooped: array [cluster_t] of boolean;
  answered: array [cluster_t] of boolean;
  kept_shared: boolean;

  -- another line that maps to the same entry
  other_line: boolean;

  -- checker entry (tables A and B) and its held slots
  entry_open: boolean;
  entry_requester: cluster_t;
  entry_txn: txn_t;
  entry_request: request_t;
  entry_snooped: array [cluster_t] of boolean;
  entry_answered: array [cluster_t] of boolean;
  entry_reported: array [cluster_t] of reported_t;
  entry_pending: array [cluster_t] of boolean;
  entry_copy_back_snooped: boolean;
  slot_valid: array [cluster_t] of boolean;
  slot_txn: array [cluster_t] of txn_t;
  slot_request: array [cluster_t] of request_t;
  slot_snooped: array [cluster_t] of boolean;
  mark: boolean;
  mark_full: boolean;

  -- outcome of the last event
  fault: fault_t;
  judged: boolean;
  misbehaved: boolean;
  faulted: boolean;

-- message builders

function request_event(c: cluster_t; q: request_t; t: txn_t): event_t;
var
  ev: event_t;
begin
  undefine ev;
  ev.channel := REQ;
  ev.request := q;
  ev.requester := c;
  ev.txn := t;
  return ev;
end;

function snoop_event(x: cluster_t; kind: snoop_t; r: cluster_t; t: txn_t): event_t;
var
  ev: event_t;
begin
  undefine ev;
  ev.channel := SNP;
  ev.snoop := kind;
  ev.cluster := x;
  ev.requester := r;
  ev.txn := t;
  return ev;
end;

function response_event(x: cluster_t; r: cluster_t; t: txn_t; s: cache_t): event_t;
var
  ev: event_t;
begin
  undefine ev;
  ev.channel := RSP;
  ev.completion := false;
  ev.cluster := x;
  ev.requester := r;
  ev.txn := t;
  ev.state := s;
  return ev;
end;

function comp_event(r: cluster_t; t: txn_t): event_t;
var
  ev: event_t;
begin
  undefine ev;
  ev.channel := RSP;
  ev.completion := true;
  ev.requester := r;
  ev.txn := t;
  return ev;
end;

function data_event(r: cluster_t; t: txn_t; copy_back: boolean; s: cache_t): event_t;
var
  ev: event_t;
begin
  undefine ev;
  ev.channel := DAT;
  ev.completion := copy_back;
  ev.requester := r;
  ev.txn := t;
  ev.state := s;
  return ev;
end;

-- rules of the interface

function snoop_kind(q: request_t): snoop_t;
begin
  if q = READ_SHARED then
    return SNP_SHARED;
  end;
  return SNP_UNIQUE;
end;

function snoop_allowed(q: request_t; kind: snoop_t): boolean;
begin
  switch q
  case READ_SHARED:
    return kind = SNP_SHARED;
  case READ_UNIQUE, CLEAN_UNIQUE:
    return kind = SNP_UNIQUE;
  case UNKNOWN:
    return true;
  else
    return false;
  end;
end;

function response_allowed(q: request_t; s: cache_t): boolean;
begin
  if q = READ_SHARED then
    return s = I | s = SC;
  end;
  return s = I;
end;

function completion_kind_allowed(q: request_t; ev: event_t): boolean;
begin
  switch q
  case READ_SHARED, READ_UNIQUE:
    return ev.channel = DAT & !ev.completion;
  case CLEAN_UNIQUE, EVICT:
    return ev.channel = RSP;
  case WRITE_BACK:
    return ev.channel = DAT & ev.completion;
  else
    return true;
  end;
end;

function grant_allowed(q: request_t; s: cache_t): boolean;
begin
  switch q
  case READ_SHARED:
    return s = SC | s = UC;
  case READ_UNIQUE:
    return s = UC | s = UD;
  case WRITE_BACK:
    if COPY_BACK_AFTER_SNOOP & entry_copy_back_snooped then
      return true;
    end;
    return s = UC | s = UD;
  else
    return true;
  end;
end;

function report_of(s: cache_t): reported_t;
begin
  switch s
  case I:
    return REPORTED_I;
  case SC:
    return REPORTED_SC;
  else
    return REPORTED_OTHER;
  end;
end;

-- checker entry

function any_pending(): boolean;
begin
  return exists c: cluster_t do entry_pending[c] endexists;
end;

function holding(): boolean;
begin
  return !other_line & (entry_open | any_pending());
end;

procedure clear_progress();
begin
  for c: cluster_t do
    entry_snooped[c] := false;
    entry_answered[c] := false;
    entry_reported[c] := NOT_REPORTED;
  end;
  entry_copy_back_snooped := false;
end;

procedure close_entry();
begin
  entry_open := false;
  undefine entry_requester;
  undefine entry_txn;
  undefine entry_request;
  clear_progress();
end;

procedure clear_slot(c: cluster_t);
begin
  slot_valid[c] := false;
  undefine slot_txn[c];
  undefine slot_request[c];
  slot_snooped[c] := false;
end;

procedure free_entry();
begin
  close_entry();
  for c: cluster_t do
    entry_pending[c] := false;
    clear_slot(c);
  end;
end;

procedure open_entry(r: cluster_t; t: txn_t; q: request_t);
begin
  entry_open := true;
  entry_requester := r;
  entry_txn := t;
  entry_request := q;
  clear_progress();
end;

procedure set_mark(full: boolean);
begin
  mark := true;
  mark_full := full;
end;

-- a conflict never widens the mark, and a restart by another line keeps it
procedure narrow_mark();
begin
  if !mark then
    set_mark(false);
  end;
end;

procedure restart_mark(of_holding_line: boolean);
begin
  if mark & !of_holding_line then
    set_mark(mark_full);
  else
    set_mark(true);
  end;
end;

function judge_open(ev: event_t): fault_t;
begin
  if ev.requester != entry_requester | ev.txn != entry_txn then
    return RACE_3;
  end;

  if ev.channel = SNP then
    if ev.cluster = entry_requester then
      return RACE_2;
    end;
    if entry_snooped[ev.cluster] then
      return CONSISTENCY_4;
    end;
    if !snoop_allowed(entry_request, ev.snoop) then
      return LEGALITY_4;
    end;
    return NO_FAULT;
  end;

  if ev.channel = RSP & !ev.completion then
    if !entry_snooped[ev.cluster] then
      return CONSISTENCY_1;
    end;
    if entry_answered[ev.cluster] then
      return CONSISTENCY_2;
    end;
    if !response_allowed(entry_request, ev.state) then
      return LEGALITY_1;
    end;
    return NO_FAULT;
  end;

  -- completion, consistency ahead of legality
  if entry_request = UNKNOWN then
    return NO_FAULT;
  end;
  if exists c: cluster_t do entry_snooped[c] & !entry_answered[c] endexists then
    return CONSISTENCY_3;
  end;
  if !completion_kind_allowed(entry_request, ev) then
    return LEGALITY_5;
  end;
  if ev.channel = DAT then
    if !grant_allowed(entry_request, ev.state) then
      return LEGALITY_2;
    end;
    if entry_request = READ_SHARED & ev.state = UC then
      if exists c: cluster_t do entry_reported[c] = REPORTED_SC endexists then
        return LEGALITY_3;
      end;
    end;
    if entry_request = READ_UNIQUE then
      if exists c: cluster_t do
           entry_reported[c] != NOT_REPORTED & entry_reported[c] != REPORTED_I
         endexists then
        return LEGALITY_3;
      end;
    end;
  end;
  return NO_FAULT;
end;

procedure apply_open(ev: event_t);
begin
  if ev.channel = SNP then
    entry_snooped[ev.cluster] := true;
    if COPY_BACK_AFTER_SNOOP & slot_valid[ev.cluster] then
      if slot_request[ev.cluster] = WRITE_BACK then
        slot_snooped[ev.cluster] := true;
      end;
    end;
  elsif ev.channel = RSP & !ev.completion then
    entry_answered[ev.cluster] := true;
    entry_reported[ev.cluster] := report_of(ev.state);
  else
    close_entry();
  end;
end;

-- one event through the check stage
procedure observe(ev: event_t; table_full: boolean);
var
  hold: boolean;
  outcome: fault_t;
  r: cluster_t;
begin
  hold := holding();
  judged := true;
  if mark then
    judged := !mark_full & hold;
  end;
  outcome := NO_FAULT;

  if ev.channel = REQ then
    r := ev.requester;
    if other_line then
      narrow_mark();
    elsif !hold then
      open_entry(r, ev.txn, ev.request);
    elsif (entry_open & entry_requester = r) | entry_pending[r] then
      outcome := RACE_1;
    else
      entry_pending[r] := true;
      if table_full then
        set_mark(true);
      else
        slot_valid[r] := true;
        slot_txn[r] := ev.txn;
        slot_request[r] := ev.request;
        slot_snooped[r] := COPY_BACK_AFTER_SNOOP & entry_snooped[r];
      end;
    end;
  elsif !hold then
    outcome := UNEXPECTED_1;
  else
    r := ev.requester;

    -- Under a mark, an event of a held requester means the open transaction
    -- was lost and the held request is being served.
    if MARK_COVERS_MISMATCH & mark & entry_open & entry_pending[r] then
      if r != entry_requester then
        close_entry();
        judged := false;
      end;
    end;

    if !entry_open then
      -- awaiting: the first event of a held request promotes it
      if !entry_pending[r] then
        outcome := UNEXPECTED_1;
      elsif slot_valid[r] then
        if slot_txn[r] != ev.txn then
          outcome := RACE_3;
        else
          open_entry(r, slot_txn[r], slot_request[r]);
          entry_copy_back_snooped := slot_snooped[r];
          entry_pending[r] := false;
          clear_slot(r);
        end;
      else
        outcome := LOST;
        if HELD_OVERFLOW_PROMOTES then
          open_entry(r, ev.txn, UNKNOWN);
          entry_pending[r] := false;
        end;
      end;
    end;
    if outcome = NO_FAULT then
      outcome := judge_open(ev);
      if outcome = NO_FAULT then
        apply_open(ev);
      end;
    end;
  end;

  -- Under a mark, an event that matches neither the open transaction nor a
  -- held request may belong to a request lost to a conflict, so its race 3 or
  -- unexpected 1 can't be proved.
  if MARK_COVERS_MISMATCH & mark & (outcome = RACE_3 | outcome = UNEXPECTED_1) then
    judged := false;
  end;

  fault := NO_FAULT;
  if outcome = LOST then
    judged := false;
    set_mark(true);
    if HELD_OVERFLOW_PROMOTES & (ev.channel = DAT | (ev.channel = RSP & ev.completion)) then
      close_entry();
    end;
  elsif outcome != NO_FAULT then
    if judged then
      fault := outcome;
      free_entry();
      set_mark(true);
    else
      -- an unjudged completion of the open transaction still completes it
      if entry_open & ev.channel != REQ & ev.channel != SNP then
        if ev.requester = entry_requester & ev.txn = entry_txn &
           (ev.channel = DAT | ev.completion) then
          close_entry();
        end;
      end;
      restart_mark(hold);
    end;
  end;
end;

-- Legal traffic raises no fault. After an injected message the line may raise
-- one fault, possibly on a later message of the transaction it broke.
procedure after_legal();
begin
  if fault != NO_FAULT then
    assert misbehaved "fault on legal traffic";
    assert !faulted "one injected message raised two faults";
    faulted := true;
  end;
end;

-- home node

procedure plan_snoops(r: cluster_t);
begin
  for x: cluster_t do
    planned[x] := false;
    if x != r & cache[x] != I then
      switch outstanding[r]
      case READ_SHARED:
        planned[x] := cache[x] = UC | cache[x] = UD;
      case READ_UNIQUE, CLEAN_UNIQUE:
        planned[x] := true;
      else
      end;
    end;
  end;
end;

procedure start(r: cluster_t; first_seen: boolean);
begin
  busy := true;
  current := r;
  started := first_seen;
  plan_snoops(r);
end;

procedure finish();
begin
  outstanding[current] := NO_REQUEST;
  busy := false;
  undefine current;
  started := false;
  kept_shared := false;
  for x: cluster_t do
    planned[x] := false;
    snooped[x] := false;
    answered[x] := false;
  end;
end;

function snoops_done(): boolean;
begin
  return forall x: cluster_t do planned[x] -> answered[x] endforall;
end;

function quiet(): boolean;
begin
  return !busy & !other_line &
         forall c: cluster_t do outstanding[c] = NO_REQUEST & !held[c] endforall;
end;

function request_allowed(c: cluster_t; q: request_t): boolean;
begin
  switch cache[c]
  case I:
    return q = READ_SHARED | q = READ_UNIQUE;
  case SC:
    return q = READ_UNIQUE | q = CLEAN_UNIQUE | q = EVICT;
  case UC:
    return q = EVICT | q = WRITE_BACK;
  case UD:
    return q = WRITE_BACK;
  end;
end;

-- the home node takes a request, or holds it behind the open transaction
ruleset c: cluster_t; q: request_t; table_full: boolean do
rule "request"
  outstanding[c] = NO_REQUEST & request_allowed(c, q) &
  (!table_full | busy | exists x: cluster_t do held[x] endexists)
==>
begin
  outstanding[c] := q;
  observe(request_event(c, q, 0), table_full);
  after_legal();
  if busy | exists x: cluster_t do held[x] endexists then
    held[c] := true;
  else
    start(c, true);
  end;
end;
end;

ruleset c: cluster_t do
rule "serve held request"
  !busy & held[c]
==>
begin
  held[c] := false;
  start(c, false);
end;
end;

ruleset x: cluster_t do
rule "snoop"
  busy & planned[x] & !snooped[x]
==>
begin
  snooped[x] := true;
  snoop_waiting[x] := true;
  started := true;
  observe(snoop_event(x, snoop_kind(outstanding[current]), current, 0), false);
  after_legal();
end;
end;

ruleset x: cluster_t; keep: boolean do
rule "snoop response"
  snoop_waiting[x] & (!keep | outstanding[current] = READ_SHARED)
==>
var
  final: cache_t;
begin
  if cache[x] = UD then
    memory := data[x];
  end;
  final := I;
  if keep then
    final := SC;
    kept_shared := true;
  end;
  cache[x] := final;
  if final = I then
    undefine data[x];
  end;
  snoop_waiting[x] := false;
  answered[x] := true;
  observe(response_event(x, current, 0, final), false);
  after_legal();
end;
end;

ruleset grant: cache_t do
rule "completion"
  busy & snoops_done() &
  (outstanding[current] = READ_SHARED -> (grant = SC | grant = UC)) &
  (outstanding[current] = READ_UNIQUE -> (grant = UC | grant = UD)) &
  ((outstanding[current] != READ_SHARED & outstanding[current] != READ_UNIQUE) -> grant = I) &
  -- UC for ReadShared only when nobody else holds a copy
  ((outstanding[current] = READ_SHARED & grant = UC) ->
     forall x: cluster_t do x = current | cache[x] = I endforall)
==>
var
  r: cluster_t;
  s: cache_t;
begin
  r := current;
  started := true;
  switch outstanding[r]
  case READ_SHARED, READ_UNIQUE:
    observe(data_event(r, 0, false, grant), false);
    cache[r] := grant;
    data[r] := memory;
    assert data[r] = latest "reader got a stale value";
  case CLEAN_UNIQUE:
    observe(comp_event(r, 0), false);
    if cache[r] = SC then
      cache[r] := UC;
    end;
  case EVICT:
    observe(comp_event(r, 0), false);
    cache[r] := I;
    undefine data[r];
  case WRITE_BACK:
    s := cache[r];
    observe(data_event(r, 0, true, s), false);
    if s = UD then
      memory := data[r];
    end;
    cache[r] := I;
    undefine data[r];
  end;
  after_legal();
  finish();
end;
end;

ruleset c: cluster_t do
rule "write"
  outstanding[c] = NO_REQUEST & (cache[c] = UC | cache[c] = UD)
==>
begin
  data[c] := 1 - data[c];
  latest := data[c];
  cache[c] := UD;
end;
end;

-- another line on the entry
rule "other line takes the free entry"
  !other_line & !holding()
==>
begin
  other_line := true;
end;

rule "other line completes"
  other_line
==>
begin
  other_line := false;
end;

rule "other line conflicts on the held entry"
  holding()
==>
begin
  narrow_mark();
end;

-- A timeout interval passes only while the line is quiet, so every timeout
-- found here is raised on legal traffic, unless an injected request was never
-- served.
rule "interval passes"
  quiet() & (mark | entry_open | any_pending())
==>
begin
  if entry_open | any_pending() then
    assert misbehaved "timeout on legal traffic";
    assert !faulted "one injected message raised two faults";
    faulted := true;
  end;
  free_entry();
  mark := false;
  undefine mark_full;
end;

-- injected messages, each a single misbehaving message

-- Under a lost-track mark an injected message may go unflagged, since the
-- transaction it breaks may be one the checker lost.
procedure inject(ev: event_t; expected: fault_t);
var
  marked: boolean;
begin
  misbehaved := true;
  marked := mark;
  observe(ev, false);
  if fault != NO_FAULT then
    assert fault = expected "injected message flagged with the wrong fault";
    faulted := true;
  else
    assert marked "injected message not flagged";
  end;
end;

rule "inject snoop to the requester"
  INJECT & !misbehaved & busy & started &
  (outstanding[current] = READ_SHARED | outstanding[current] = READ_UNIQUE |
   outstanding[current] = CLEAN_UNIQUE)
==>
begin
  inject(snoop_event(current, snoop_kind(outstanding[current]), current, 0), RACE_2);
end;

ruleset x: cluster_t do
rule "inject second snoop"
  INJECT & !misbehaved & busy & snooped[x]
==>
begin
  inject(snoop_event(x, snoop_kind(outstanding[current]), current, 0), CONSISTENCY_4);
end;
end;

ruleset x: cluster_t do
rule "inject snoop kind not allowed"
  INJECT & !misbehaved & busy & started & x != current & !snooped[x]
==>
var
  kind: snoop_t;
begin
  kind := SNP_SHARED;
  if outstanding[current] = READ_SHARED then
    kind := SNP_UNIQUE;
  end;
  inject(snoop_event(x, kind, current, 0), LEGALITY_4);
end;
end;

ruleset x: cluster_t do
rule "inject response state not allowed"
  INJECT & !misbehaved & snoop_waiting[x]
==>
var
  s: cache_t;
begin
  s := SC;
  if outstanding[current] = READ_SHARED then
    s := UC;
  end;
  inject(response_event(x, current, 0, s), LEGALITY_1);
end;
end;

ruleset x: cluster_t do
rule "inject response from a cluster not snooped"
  INJECT & !misbehaved & busy & started & !snooped[x]
==>
begin
  inject(response_event(x, current, 0, I), CONSISTENCY_1);
end;
end;

ruleset x: cluster_t do
rule "inject second response"
  INJECT & !misbehaved & busy & answered[x]
==>
begin
  inject(response_event(x, current, 0, I), CONSISTENCY_2);
end;
end;

ruleset x: cluster_t do
rule "inject wrong transaction ID"
  INJECT & !misbehaved & busy & started & x != current
==>
begin
  inject(response_event(x, current, 1, I), RACE_3);
end;
end;

rule "inject completion before the responses"
  INJECT & !misbehaved & busy &
  exists x: cluster_t do snooped[x] & !answered[x] endexists
==>
begin
  switch outstanding[current]
  case READ_SHARED:
    inject(data_event(current, 0, false, SC), CONSISTENCY_3);
  case READ_UNIQUE:
    inject(data_event(current, 0, false, UC), CONSISTENCY_3);
  else
    inject(comp_event(current, 0), CONSISTENCY_3);
  end;
end;

rule "inject completion kind not allowed"
  INJECT & !misbehaved & busy & started & snoops_done() &
  (outstanding[current] = READ_SHARED | outstanding[current] = READ_UNIQUE)
==>
begin
  inject(comp_event(current, 0), LEGALITY_5);
end;

rule "inject grant not allowed"
  INJECT & !misbehaved & busy & started & snoops_done() &
  outstanding[current] = READ_UNIQUE
==>
begin
  inject(data_event(current, 0, false, SC), LEGALITY_2);
end;

rule "inject unique grant beside a kept SC"
  INJECT & !misbehaved & busy & snoops_done() & kept_shared &
  outstanding[current] = READ_SHARED
==>
begin
  inject(data_event(current, 0, false, UC), LEGALITY_3);
end;

ruleset c: cluster_t do
rule "inject second request from one cluster"
  INJECT & !misbehaved & outstanding[c] != NO_REQUEST & !other_line
==>
begin
  inject(request_event(c, outstanding[c], 0), RACE_1);
end;
end;

ruleset c: cluster_t do
rule "inject data header on an idle line"
  INJECT & !misbehaved & quiet()
==>
begin
  inject(data_event(c, 0, false, SC), UNEXPECTED_1);
end;
end;

startstate "line invalid everywhere"
begin
  for c: cluster_t do
    cache[c] := I;
    undefine data[c];
    outstanding[c] := NO_REQUEST;
    snoop_waiting[c] := false;
    held[c] := false;
    planned[c] := false;
    snooped[c] := false;
    answered[c] := false;
  end;
  memory := 0;
  latest := 0;
  busy := false;
  undefine current;
  started := false;
  kept_shared := false;
  other_line := false;
  free_entry();
  mark := false;
  undefine mark_full;
  fault := NO_FAULT;
  judged := true;
  misbehaved := false;
  faulted := false;
end;

invariant "at most one unique owner"
  forall a: cluster_t do forall b: cluster_t do
    (a != b & (cache[a] = UC | cache[a] = UD)) -> cache[b] = I
  endforall endforall;

invariant "every copy holds the last written value"
  forall c: cluster_t do cache[c] != I -> data[c] = latest endforall;

invariant "memory is current unless a copy is dirty"
  (forall c: cluster_t do cache[c] != UD endforall) -> memory = latest;

invariant "checker follows the home node's order"
  (busy & started & !mark & !other_line) -> (entry_open & entry_requester = current);

liveness "every request completes"
  forall c: cluster_t do outstanding[c] = NO_REQUEST endforall;
