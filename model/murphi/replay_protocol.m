const
  ENTRIES: 2;
  REGS: 3;
  OPS: 5;

type
  entry_t: scalarset(ENTRIES);
  reg_t: scalarset(REGS);
  op_t: 1..OPS;
  next_t: 1..OPS+1;
  count_t: 0..OPS;
  depth_t: 0..ENTRIES;
  position_t: 0..ENTRIES-1;
  kind_t: enum { narrow, mispredict, wide };    -- narrow and mispredict are predicted at most 16 bits

  payload_t: record
    op: op_t;                                   -- stands for the whole payload word
    dest: reg_t;
    reads: boolean;
    source: reg_t;
    kind: kind_t;
  end;

  -- SCHEDULER
  plan_t: enum { free, waiting, issued, replay };
  slot_t: record
    plan: plan_t;
    work: payload_t;
    fresh: boolean;                             -- granted in the previous cycle
  end;

  -- CLUSTER
  use_t: enum { idle, written, flight, cancelled };
  grant_t: record
    entry: entry_t;
    work: payload_t;                            -- as read at the grant
    linked: boolean;
    producer: entry_t;
    adjacent: boolean;                          -- producer granted one cycle earlier
    doomed: boolean;
  end;

  response_t: record
    cancel: boolean;
    entry: entry_t;                             -- cancel_index (a result carries no index)
    op: op_t;
  end;

var
  next_op: next_t;
  slot: array[entry_t] of slot_t;
  expect: array[position_t] of entry_t;
  expect_count: depth_t;

  memory: array[entry_t] of payload_t;
  use: array[entry_t] of use_t;
  poison: array[reg_t] of boolean;
  queue: array[position_t] of grant_t;
  queue_count: depth_t;
  last_grant_valid: boolean;
  last_grant: entry_t;

  grants: array[op_t] of count_t;
  responses: array[op_t] of count_t;

-- SCHEDULER VIEW

function register_busy(r: reg_t): boolean;
begin
  return exists e: entry_t do
    slot[e].plan != free & (slot[e].work.dest = r | (slot[e].work.reads & slot[e].work.source = r))
  endexists;
end;

function source_ready(reads: boolean; source: reg_t; self: entry_t): boolean;
begin
  if !reads then
    return true;
  end;
  for e: entry_t do
    if e != self & slot[e].plan != free & slot[e].work.dest = source then
      switch slot[e].plan
        case waiting, replay:
          return false;
        case issued:
          return !slot[e].fresh | slot[e].work.kind != wide;
      end;
    end;
  end;
  return true;
end;

-- CLUSTER ACTIONS

procedure dispatch_write(e: entry_t; work: payload_t);
begin
  assert use[e] = idle "dispatch write over an entry still in use";
  memory[e] := work;
  use[e] := written;
end;

procedure issue_grant(e: entry_t);
var
  entry: grant_t;
  source: reg_t;
begin
  assert use[e] != idle "grant of an entry with no valid payload";
  assert use[e] != flight "grant of an entry whose operation is in flight";
  assert memory[e].op = slot[e].work.op "grant executes a payload other than the one last written";

  undefine entry;
  entry.entry := e;
  entry.work := memory[e];
  entry.linked := false;
  entry.doomed := false;
  entry.adjacent := false;

  -- link to the most recent producer in flight
  if entry.work.reads then
    source := entry.work.source;
    for p: position_t do
      if p < queue_count then
        if queue[p].work.dest = source then
          entry.linked := true;
          entry.producer := queue[p].entry;
          entry.adjacent := last_grant_valid & last_grant = queue[p].entry;
        end;
      end;
    end;
    if !entry.linked then
      entry.doomed := poison[source];
    end;
  end;
  if !entry.linked then
    undefine entry.producer;
    undefine entry.adjacent;
  end;

  assert queue_count < ENTRIES "more operations in flight than entries";
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
  use[e] := flight;
end;

procedure respond(var message: response_t);
var
  head: grant_t;
begin
  head := queue[0];
  for p: position_t do
    if p + 1 < queue_count then
      queue[p] := queue[p + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  -- dependents take the producer's cancel, and its misprediction at distance 1
  for p: position_t do
    if p < queue_count then
      if queue[p].linked & queue[p].producer = head.entry then
        if head.doomed | (head.work.kind = mispredict & queue[p].adjacent) then
          queue[p].doomed := true;
        end;
        queue[p].linked := false;
        undefine queue[p].producer;
        undefine queue[p].adjacent;
      end;
    end;
  end;

  poison[head.work.dest] := head.doomed;
  if head.doomed then
    use[head.entry] := cancelled;
  else
    use[head.entry] := idle;
    undefine memory[head.entry];
  end;

  message.cancel := head.doomed;
  message.entry := head.entry;
  message.op := head.work.op;
end;

-- SCHEDULER RECEIVES A RESPONSE

procedure receive(message: response_t);
var
  e: entry_t;
begin
  assert expect_count > 0 "result or cancel with nothing in flight";
  e := expect[0];
  for p: position_t do
    if p + 1 < expect_count then
      expect[p] := expect[p + 1];
    end;
  end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];

  assert slot[e].plan = issued "result or cancel for an entry not in flight";
  assert message.op = slot[e].work.op "response belongs to another operation";
  responses[message.op] := responses[message.op] + 1;
  if message.cancel then
    assert message.entry = e "cancel names an entry other than the oldest grant";
    slot[e].plan := replay;
  else
    slot[e].plan := free;
    undefine slot[e].work;
    undefine slot[e].fresh;
  end;
end;

-- ONE CYCLE
-- The scheduler decides from what it knew at the start of the cycle, so a
-- response reaches it only in the next cycle.

ruleset write_entry: entry_t; write_now: boolean; dest: reg_t; reads: boolean; source: reg_t; kind: kind_t;
        grant_entry: entry_t; grant_now: boolean; answer: boolean do
  rule "cycle"
    -- dispatch write
    (write_now -> (next_op <= OPS & slot[write_entry].plan = free & !register_busy(dest))) &
    (!reads -> source = dest) &
    (reads -> source != dest) &
    (!write_now -> (dest = source & !reads & kind = narrow)) &
    -- grant, possibly of the entry written in this cycle
    (grant_now ->
      ((write_now & grant_entry = write_entry) ?
         source_ready(reads, source, grant_entry) :
         ((slot[grant_entry].plan = waiting | slot[grant_entry].plan = replay) &
          source_ready(slot[grant_entry].work.reads, slot[grant_entry].work.source, grant_entry)))) &
    -- response of the oldest grant, at least one cycle after it
    (answer -> queue_count > 0)
  ==>
  var
    work: payload_t;
    message: response_t;
    granted: boolean;
  begin
    granted := false;
    if write_now then
      work.op := next_op;
      work.dest := dest;
      work.reads := reads;
      work.source := source;
      work.kind := kind;
      next_op := next_op + 1;
      slot[write_entry].plan := waiting;
      slot[write_entry].work := work;
      slot[write_entry].fresh := false;
      dispatch_write(write_entry, work);
    end;

    if grant_now then
      issue_grant(grant_entry);
      slot[grant_entry].plan := issued;
      grants[slot[grant_entry].work.op] := grants[slot[grant_entry].work.op] + 1;
      expect[expect_count] := grant_entry;
      expect_count := expect_count + 1;
      granted := true;
    end;

    if answer then
      respond(message);
      receive(message);
    end;

    for e: entry_t do
      if slot[e].plan != free then
        slot[e].fresh := granted & e = grant_entry;
      end;
    end;
    last_grant_valid := granted;
    if granted then
      last_grant := grant_entry;
    else
      undefine last_grant;
    end;
  end;
end;

startstate
begin
  next_op := 1;
  for e: entry_t do
    slot[e].plan := free;
    undefine slot[e].work;
    undefine slot[e].fresh;
    undefine memory[e];
    use[e] := idle;
  end;
  undefine expect;
  expect_count := 0;
  undefine queue;
  queue_count := 0;
  for r: reg_t do
    poison[r] := false;
  end;
  last_grant_valid := false;
  undefine last_grant;
  for o: op_t do
    grants[o] := 0;
    responses[o] := 0;
  end;
end;

-- CHECKS

invariant "every grant gets exactly one response"
  forall o: op_t do
    responses[o] <= grants[o] & grants[o] <= responses[o] + 1
  endforall;

invariant "an entry is free to the scheduler only when the cluster is done with it"
  forall e: entry_t do
    (slot[e].plan = free -> use[e] = idle) &
    (slot[e].plan = waiting -> use[e] = written) &
    (slot[e].plan = replay -> use[e] = cancelled) &
    (slot[e].plan = issued -> use[e] = flight)
  endforall;

invariant "a cancelled entry keeps its payload"
  forall e: entry_t do
    slot[e].plan = replay -> memory[e].op = slot[e].work.op
  endforall;

liveness "every operation completes"
  next_op = OPS + 1 & forall e: entry_t do slot[e].plan = free endforall;
