-- Trough-CPC bank pipeline, one clock edge per rule

const
  QUEUE_DEPTH: 2;
  ENTRIES: 2;
  LINES: 2;
  TIMEOUT: 1;
  TRANSACTIONS: 1;

  -- Design switches. The final pipeline has all three true. Setting one false
  -- gives back the first plan's forwarding key, its sweeper, or a bank mark
  -- that ends after one interval whatever the transactions open at the drop.
  FORWARD_BY_ENTRY: true;
  SWEEP_FORWARDS: true;
  DROP_COVERS_OPEN: true;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  age_t: 0..TIMEOUT+1;
  count_t: 0..QUEUE_DEPTH;
  channel_t: enum { REQ, SNP, RSP, DAT };
  progress_t: enum { UNSNOOPED, SNOOPED, ANSWERED };
  kind_t: enum { EVENT, SWEEP };
  fault_t: enum { NO_FAULT, RACE_1, CONSISTENCY_1, CONSISTENCY_2,
                  CONSISTENCY_3, CONSISTENCY_4, UNEXPECTED_1, TIMEOUT_1 };

  -- tables A and B of one entry, read and written together
  word_t: record
    open: boolean;
    tag: line_t;
    age: age_t;
    progress: progress_t;
    before_drop: boolean;
    mark: boolean;
    mark_age: age_t;
    mark_full: boolean;
  end;

  op_t: record
    kind: kind_t;
    entry: entry_t;
    line: line_t;
    channel: channel_t;
    late: boolean;
    covered: boolean;
  end;

var
  issue_edge: boolean;

  -- bank queue
  queue: array [0..QUEUE_DEPTH-1] of op_t;
  queue_count: count_t;

  -- sweeper
  sweep_pointer: entry_t;

  -- issue register
  issue_valid: boolean;
  issue_op: op_t;

  -- read-stage register
  read_valid: boolean;
  read_op: op_t;

  -- both tables
  sram: array [entry_t] of word_t;

  -- read-data register
  data_valid: boolean;
  data_op: op_t;
  data_word: word_t;
  data_forward: boolean;
  data_bank_marked: boolean;

  -- write register
  write_valid: boolean;
  write_pending: boolean;
  write_entry: entry_t;
  write_word: word_t;
  write_from_sweep: boolean;

  -- bank mark
  bank_mark: boolean;
  bank_mark_age: age_t;

  -- reference table, updated in op order at the check
  golden: array [entry_t] of word_t;

  -- traffic
  remaining: array [line_t] of 0..TRANSACTIONS;
  next_channel: array [line_t] of channel_t;
  line_age: array [line_t] of age_t;
  stalled: array [line_t] of boolean;
  was_stalled: array [line_t] of boolean;
  finished: array [line_t] of boolean;
  timeouts: array [line_t] of 0..1;

function entry_of(line: line_t): entry_t;
begin
  return 0;
end;

procedure clear_transaction(var w: word_t);
begin
  w.open := false;
  undefine w.tag;
  undefine w.age;
  undefine w.progress;
  undefine w.before_drop;
end;

procedure set_mark(var w: word_t; full: boolean);
begin
  w.mark := true;
  w.mark_age := 0;
  w.mark_full := full;
end;

procedure clear_mark(var w: word_t);
begin
  w.mark := false;
  undefine w.mark_age;
  undefine w.mark_full;
end;

procedure free_word(var w: word_t);
begin
  clear_transaction(w);
  clear_mark(w);
end;

function mark_active(w: word_t): boolean;
begin
  if w.mark then
    return w.mark_age <= TIMEOUT;
  end;
  return false;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.open != b.open | a.mark != b.mark then
    return false;
  end;
  if a.open then
    if a.tag != b.tag | a.age != b.age | a.progress != b.progress then
      return false;
    end;
    if DROP_COVERS_OPEN then
      if a.before_drop != b.before_drop then
        return false;
      end;
    end;
  end;
  if a.mark then
    if a.mark_age != b.mark_age | a.mark_full != b.mark_full then
      return false;
    end;
  end;
  return true;
end;

procedure age_word(var w: word_t);
begin
  if w.open then
    if w.age <= TIMEOUT then
      w.age := w.age + 1;
    end;
  end;
  if w.mark then
    if w.mark_age <= TIMEOUT then
      w.mark_age := w.mark_age + 1;
    end;
  end;
end;

procedure cover_open(var w: word_t);
begin
  if w.open then
    w.before_drop := true;
  end;
end;

procedure cover_request(var op: op_t);
begin
  if op.kind = EVENT then
    if op.channel = REQ then
      op.covered := true;
    end;
  end;
end;

function bank_mark_active(): boolean;
begin
  if bank_mark then
    return bank_mark_age <= TIMEOUT;
  end;
  return false;
end;

-- A transaction that was open when the bank last dropped an event may have
-- lost its completion, so it is treated as marked until it ends or is swept.
function lost_track(w: word_t; bank_marked: boolean): boolean;
begin
  if bank_marked then
    return true;
  end;
  if DROP_COVERS_OPEN & w.open then
    return w.before_drop;
  end;
  return false;
end;

-- check stage, event
procedure check_event(op: op_t; bank_marked: boolean; var w: word_t;
                      var fault: fault_t);
var
  holding: boolean;
  judged: boolean;
  outcome: fault_t;
  conflict: boolean;
  full: boolean;
  next: word_t;
begin
  holding := false;
  if w.open then
    holding := w.tag = op.line;
  end;

  judged := !lost_track(w, bank_marked);
  if mark_active(w) then
    if w.mark_full | !holding then
      judged := false;
    end;
  end;

  outcome := NO_FAULT;
  conflict := false;
  next := w;
  switch op.channel
  case REQ:
    if !w.open then
      next.open := true;
      next.tag := op.line;
      next.age := 0;
      next.progress := UNSNOOPED;
      if DROP_COVERS_OPEN then
        next.before_drop := op.covered;
      end;
    elsif holding then
      outcome := RACE_1;
    else
      conflict := true;
    end;
  case SNP:
    if !holding then
      outcome := UNEXPECTED_1;
    elsif w.progress != UNSNOOPED then
      outcome := CONSISTENCY_4;
    else
      next.progress := SNOOPED;
    end;
  case RSP:
    if !holding then
      outcome := UNEXPECTED_1;
    elsif w.progress = UNSNOOPED then
      outcome := CONSISTENCY_1;
    elsif w.progress = ANSWERED then
      outcome := CONSISTENCY_2;
    else
      next.progress := ANSWERED;
    end;
  case DAT:
    if !holding then
      outcome := UNEXPECTED_1;
    elsif w.progress = SNOOPED then
      outcome := CONSISTENCY_3;
    else
      clear_transaction(next);
    end;
  end;

  -- a conflict never widens the mark to the holding line
  if conflict then
    full := false;
    if mark_active(w) then
      full := w.mark_full;
    end;
    set_mark(next, full);
  end;

  fault := NO_FAULT;
  if outcome = NO_FAULT then
    w := next;
  elsif judged then
    fault := outcome;
    clear_transaction(w);
    set_mark(w, true);
  else
    -- a restart by another line keeps the mark off the holding line
    full := true;
    if mark_active(w) & !holding then
      full := w.mark_full;
    end;
    set_mark(w, full);
  end;
end;

-- check stage, sweep
procedure check_sweep(bank_marked: boolean; var w: word_t; var fault: fault_t);
begin
  fault := NO_FAULT;
  if w.mark then
    if w.mark_age > TIMEOUT then
      clear_mark(w);
    end;
  end;
  if w.open then
    if w.age > TIMEOUT then
      if !lost_track(w, bank_marked) then
        fault := TIMEOUT_1;
      end;
      clear_transaction(w);
      set_mark(w, true);
    end;
  end;
end;

procedure check(op: op_t; bank_marked: boolean; var w: word_t; var fault: fault_t);
begin
  if op.kind = SWEEP then
    check_sweep(bank_marked, w, fault);
  else
    check_event(op, bank_marked, w, fault);
  end;
end;

function forward_hit(op: op_t): boolean;
var
  hit: boolean;
begin
  if !write_valid then
    return false;
  end;
  if FORWARD_BY_ENTRY then
    hit := op.entry = write_entry;
  else
    -- first plan: forward only when the written line is the op's line
    hit := false;
    if op.kind = EVENT & write_word.open & op.entry = write_entry then
      hit := write_word.tag = op.line;
    end;
  end;
  if !SWEEP_FORWARDS then
    if op.kind = SWEEP | write_from_sweep then
      hit := false;
    end;
  end;
  return hit;
end;

procedure advance_time();
begin
  for e: entry_t do
    age_word(sram[e]);
    age_word(golden[e]);
  end;
  if data_valid then
    age_word(data_word);
  end;
  if write_valid then
    age_word(write_word);
  end;
  if bank_mark then
    if bank_mark_age <= TIMEOUT then
      bank_mark_age := bank_mark_age + 1;
    end;
  end;
  for l: line_t do
    if line_age[l] <= TIMEOUT then
      line_age[l] := line_age[l] + 1;
    end;
  end;
end;

-- queue full: count, mark the bank
procedure drop(line: line_t; channel: channel_t);
begin
  bank_mark := true;
  bank_mark_age := 0;
  if channel = DAT then
    finished[line] := true;
  end;
  if DROP_COVERS_OPEN then
    for e: entry_t do
      cover_open(sram[e]);
      cover_open(golden[e]);
    end;
    if data_valid then
      cover_open(data_word);
      cover_request(data_op);
    end;
    if write_valid then
      cover_open(write_word);
    end;
    if issue_valid then
      cover_request(issue_op);
    end;
    if read_valid then
      cover_request(read_op);
    end;
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        cover_request(queue[i]);
      end;
    end;
  end;
end;

procedure send(line: line_t);
var
  channel: channel_t;
begin
  channel := next_channel[line];
  if queue_count < QUEUE_DEPTH then
    queue[queue_count].kind := EVENT;
    queue[queue_count].entry := entry_of(line);
    queue[queue_count].line := line;
    queue[queue_count].channel := channel;
    queue[queue_count].late := stalled[line];
    if DROP_COVERS_OPEN & channel = REQ then
      queue[queue_count].covered := false;
    end;
    queue_count := queue_count + 1;
  else
    drop(line, channel);
  end;

  switch channel
  case REQ:
    remaining[line] := remaining[line] - 1;
    line_age[line] := 0;
    stalled[line] := false;
    next_channel[line] := SNP;
  case SNP:
    next_channel[line] := RSP;
  case RSP:
    next_channel[line] := DAT;
  case DAT:
    next_channel[line] := REQ;
  end;
end;

-- properties of one check
procedure judge(op: op_t; before: word_t; after: word_t; fault: fault_t);
begin
  if fault = TIMEOUT_1 then
    assert !finished[before.tag] "sweep timed out a finished transaction";
    assert timeouts[before.tag] = 0 "one stall raised two timeouts";
    assert was_stalled[before.tag] "timeout on legal traffic";
    timeouts[before.tag] := 1;
  elsif fault != NO_FAULT then
    assert op.late & fault = UNEXPECTED_1 "fault on legal traffic";
  end;

  if op.kind = EVENT then
    if op.channel = DAT then
      finished[op.line] := true;
    end;
    if op.channel = REQ & !before.open & after.open then
      finished[op.line] := false;
      was_stalled[op.line] := stalled[op.line];
      timeouts[op.line] := 0;
    end;
  end;
end;

-- A coarse tick (64 cycles) comes only when no event is queued or in flight,
-- because the real interval is far longer than the queue and pipeline. A line
-- that is not stalled completes within one interval.
function events_in_flight(): boolean;
begin
  if queue_count > 0 then
    return true;
  end;
  if issue_valid then
    if issue_op.kind = EVENT then
      return true;
    end;
  end;
  if read_valid then
    if read_op.kind = EVENT then
      return true;
    end;
  end;
  if data_valid then
    if data_op.kind = EVENT then
      return true;
    end;
  end;
  return false;
end;

rule "coarse tick"
  !events_in_flight() &
  forall l: line_t do
    (next_channel[l] != REQ & !stalled[l]) -> line_age[l] < TIMEOUT
  endforall
==>
begin
  advance_time();
end;

ruleset l: line_t do
rule "stall"
  next_channel[l] != REQ & !stalled[l]
==>
begin
  stalled[l] := true;
  was_stalled[l] := true;
end;
end;

function can_send(l: line_t): boolean;
begin
  return next_channel[l] != REQ | remaining[l] > 0;
end;

-- The sweeper takes every issue slot of an empty queue, and may take any other
-- slot. That covers the forced slot after 31 and every shorter count.
ruleset sender: 0..LINES; sweep_now: boolean do
rule "clock edge"
  (sender = LINES | can_send(sender)) &
  (!sweep_now | issue_edge)
==>
var
  used: word_t;
  result: word_t;
  reference: word_t;
  fault: fault_t;
  reference_fault: fault_t;
begin
  if issue_edge then
    -- read data
    data_valid := read_valid;
    if read_valid then
      data_op := read_op;
      data_word := sram[read_op.entry];
      data_forward := forward_hit(read_op);
      data_bank_marked := bank_mark_active();
    else
      undefine data_op;
      undefine data_word;
      undefine data_forward;
      undefine data_bank_marked;
    end;

    -- write slot
    if write_pending then
      if sram[write_entry].open & write_word.open then
        assert sram[write_entry].tag = write_word.tag "line overwritten by another line";
      end;
      sram[write_entry] := write_word;
      write_pending := false;
    end;

    -- issue slot
    issue_valid := true;
    if queue_count = 0 | sweep_now then
      issue_op.kind := SWEEP;
      issue_op.entry := sweep_pointer;
      undefine issue_op.line;
      undefine issue_op.channel;
      undefine issue_op.late;
      undefine issue_op.covered;
      sweep_pointer := (sweep_pointer + 1) % ENTRIES;
    else
      issue_op := queue[0];
      for i := 0 to QUEUE_DEPTH - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    end;
  else
    -- check
    if data_valid then
      if data_forward then
        used := write_word;
      else
        used := data_word;
      end;
      reference := golden[data_op.entry];
      assert same_word(used, reference) "op missed the latest update of its entry";

      result := used;
      check(data_op, data_bank_marked, result, fault);
      check(data_op, data_bank_marked, golden[data_op.entry], reference_fault);
      judge(data_op, used, result, fault);

      write_valid := true;
      write_pending := true;
      write_entry := data_op.entry;
      write_word := result;
      write_from_sweep := data_op.kind = SWEEP;
    end;

    -- read slot
    read_valid := issue_valid;
    if issue_valid then
      read_op := issue_op;
    else
      undefine read_op;
    end;
    issue_valid := false;
    undefine issue_op;
  end;

  -- at most one event a cycle, written at the edge
  if sender < LINES then
    send(sender);
  end;

  issue_edge := !issue_edge;
end;
end;

startstate "after reset and mark"
begin
  issue_edge := true;
  undefine queue;
  queue_count := 0;
  sweep_pointer := 0;
  issue_valid := false;
  undefine issue_op;
  read_valid := false;
  undefine read_op;
  for e: entry_t do
    free_word(sram[e]);
    free_word(golden[e]);
  end;
  data_valid := false;
  undefine data_op;
  undefine data_word;
  undefine data_forward;
  undefine data_bank_marked;
  write_valid := false;
  write_pending := false;
  undefine write_entry;
  undefine write_word;
  undefine write_from_sweep;
  bank_mark := false;
  undefine bank_mark_age;
  for l: line_t do
    remaining[l] := TRANSACTIONS;
    next_channel[l] := REQ;
    line_age[l] := 0;
    stalled[l] := false;
    was_stalled[l] := false;
    finished[l] := true;
    timeouts[l] := 0;
  end;
end;

invariant "no update lost"
  forall e: entry_t do
    (write_pending & write_entry = e) ? same_word(write_word, golden[e])
                                      : same_word(sram[e], golden[e])
  endforall;
