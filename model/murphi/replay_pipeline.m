const
  LANES: 2;
  REGS: 4;
  LIVE: 3;               -- operations granted and not yet finished, at most
  LIVE_LOADS: 1;
  LOADS: true;           -- load writeback port 0; port 1 is left out
  FREE_ORDER: false;     -- a register may be rewritten while an older reader or writer is unfinished
  LOAD_GAP: 5;           -- a load in cycle t writes no register whose writer was granted after t - LOAD_GAP

type
  lane_t: 0..LANES-1;
  reg_t: scalarset(REGS);
  op_t: scalarset(LIVE);
  load_t: scalarset(LIVE_LOADS);
  stage_t: 1..7;                                -- cycles since the grant: PR DS RR EX1 EX2 EX3 WB
  distance_t: 1..4;
  load_age_t: 0..2;                             -- cycles since the load was on ldwb_
  tries_t: 0..LIVE+2;
  phase_t: enum { lane0_phase, lane1_phase };

  -- a write is named by its writer, and finished writers fold into old values
  origin_t: enum { old, computed, loaded };
  writer_t: record
    origin: origin_t;
    op: op_t;
    load: load_t;
    wide: boolean;                              -- width class of an old value
  end;

  value_t: record
    writer: writer_t;
    good: boolean;                              -- the writer's correct result
  end;

  payload_t: record
    lane: lane_t;
    dest: reg_t;
    source: reg_t;                              -- the second source is the immediate
    wide: boolean;                              -- every prediction is 8 or 16 bits, so wide is a misprediction
  end;

  status_t: enum { free, flight, replay, done };
  op_record_t: record
    status: status_t;
    work: payload_t;
    tries: tries_t;
  end;

  operand_t: record
    want: writer_t;                             -- the write this source must see, in grant order
    linked: boolean;
    lane: lane_t;
    distance: distance_t;
    gate_tag: writer_t;                         -- width tag read in DS for a gated operand
  end;

  slot_t: record
    valid: boolean;
    op: op_t;
    operand: operand_t;
    gated: boolean;
    poisoned: boolean;
    producer_cancel: boolean;
    good: boolean;                              -- every operand taken so far was right
    cancel: boolean;
  end;

  load_record_t: record
    live: boolean;
    dest: reg_t;
    wide: boolean;
  end;

  load_slot_t: record
    valid: boolean;
    load: load_t;
  end;

var
  phase: phase_t;
  op: array[op_t] of op_record_t;
  issue: array[lane_t] of slot_t;
  pipe: array[lane_t] of array[stage_t] of slot_t;

  rf: array[reg_t] of value_t;
  poison: array[reg_t] of boolean;
  tag: array[reg_t] of writer_t;                -- the width tag, named by the write that set it

  loads: array[load_t] of load_record_t;
  load_next: load_slot_t;
  load_stage: array[load_age_t] of load_slot_t;

  last_writer: array[reg_t] of writer_t;

-- WRITERS

function old_value(wide: boolean): writer_t;
var
  w: writer_t;
begin
  undefine w;
  w.origin := old;
  w.wide := wide;
  return w;
end;

function computed_by(o: op_t): writer_t;
var
  w: writer_t;
begin
  undefine w;
  w.origin := computed;
  w.op := o;
  return w;
end;

function loaded_by(l: load_t): writer_t;
var
  w: writer_t;
begin
  undefine w;
  w.origin := loaded;
  w.load := l;
  return w;
end;

function writer_wide(w: writer_t): boolean;
begin
  switch w.origin
    case old:
      return w.wide;
    case computed:
      return op[w.op].work.wide;
    case loaded:
      return loads[w.load].wide;
  end;
end;

-- SCHEDULER VIEW

function busy(r: reg_t): boolean;
begin
  for o: op_t do
    if op[o].status = flight | op[o].status = replay then
      if op[o].work.dest = r then
        return true;
      end;
      if op[o].work.source = r then
        return true;
      end;
    end;
  end;
  if load_next.valid then
    if loads[load_next.load].dest = r then
      return true;
    end;
  end;
  for a: load_age_t do
    if load_stage[a].valid then
      if loads[load_stage[a].load].dest = r then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A cancelled writer is not ready until it is granted again, and a load's
-- consumer waits for the load's cycle on ldwb_. With renaming, a lane 0
-- writer granted in the same cycle is the producer and is not ready either.
function ready(r: reg_t): boolean;
var
  w: writer_t;
begin
  if !FREE_ORDER & issue[0].valid then
    if op[issue[0].op].work.dest = r then
      return false;
    end;
  end;
  w := last_writer[r];
  switch w.origin
    case old:
      return true;
    case loaded:
      if load_next.valid then
        return load_next.load != w.load;
      end;
      return true;
    case computed:
      if issue[0].valid then
        if issue[0].op = w.op then
          return false;
        end;
      end;
      return op[w.op].status != replay;
  end;
end;

function source_ready(o: op_t): boolean;
begin
  return ready(op[o].work.source);
end;

function in_flight(): boolean;
begin
  for k: lane_t do
    for st: stage_t do
      if pipe[k][st].valid then
        return true;
      end;
    end;
  end;
  if load_next.valid then
    return true;
  end;
  for a: load_age_t do
    if load_stage[a].valid then
      return true;
    end;
  end;
  return false;
end;

procedure start(o: op_t; l: lane_t);
begin
  undefine issue[l];
  issue[l].valid := true;
  issue[l].op := o;
  issue[l].operand.want := last_writer[op[o].work.source];
  issue[l].gated := false;
  issue[l].poisoned := false;
  issue[l].producer_cancel := false;
  issue[l].good := true;
  op[o].status := flight;
  if !FREE_ORDER then
    op[o].tries := op[o].tries + 1;
  end;
end;

-- RETIRE FINISHED WRITERS
-- A finished writer that no operand still waits for becomes an old value of
-- its width class, so the state does not remember finished work.

function wanted(w: writer_t): boolean;
begin
  for k: lane_t do
    for st: stage_t do
      if pipe[k][st].valid then
        if !isundefined(pipe[k][st].operand.want.origin) then
          if pipe[k][st].operand.want = w then
            return true;
          end;
        end;
        if !isundefined(pipe[k][st].operand.gate_tag.origin) then
          if pipe[k][st].operand.gate_tag = w then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure fold(w: writer_t; wide: boolean);
begin
  for r: reg_t do
    if rf[r].writer = w then
      rf[r].writer := old_value(wide);
    end;
    if tag[r] = w then
      tag[r] := old_value(wide);
    end;
    if last_writer[r] = w then
      last_writer[r] := old_value(wide);
    end;
  end;
end;

procedure retire();
var
  in_pipe: boolean;
begin
  for o: op_t do
    if op[o].status = done then
      if !wanted(computed_by(o)) then
        fold(computed_by(o), op[o].work.wide);
        op[o].status := free;
        undefine op[o].work;
        undefine op[o].tries;
      end;
    end;
  end;
  for l: load_t do
    if loads[l].live then
      in_pipe := false;
      if load_next.valid then
        if load_next.load = l then
          in_pipe := true;
        end;
      end;
      for a: load_age_t do
        if load_stage[a].valid then
          if load_stage[a].load = l then
            in_pipe := true;
          end;
        end;
      end;
      if !in_pipe & !wanted(loaded_by(l)) then
        fold(loaded_by(l), loads[l].wide);
        undefine loads[l];
        loads[l].live := false;
      end;
    end;
  end;
end;

-- ONE CLOCK EDGE
-- Every stage reads the state as it stood at the start of the cycle.

procedure take(var slot: slot_t; v: value_t);
begin
  if !(v.writer = slot.operand.want & v.good) then
    slot.good := false;
  end;
  undefine slot.operand.want;
end;

procedure unlink(var slot: slot_t);
begin
  slot.operand.linked := false;
  undefine slot.operand.lane;
  undefine slot.operand.distance;
end;

procedure clock();
var
  old_pipe: array[lane_t] of array[stage_t] of slot_t;
  next_rf: array[reg_t] of value_t;
  next_poison: array[reg_t] of boolean;
  next_tag: array[reg_t] of writer_t;
  producer: slot_t;
  v: value_t;
  o: op_t;
  r: reg_t;
  l: lane_t;
  d: distance_t;
  cancel: boolean;
  found: boolean;
  gate: boolean;
begin
  old_pipe := pipe;
  next_rf := rf;
  next_poison := poison;
  next_tag := tag;

  -- WB: report, width tag
  for k: lane_t do
    if old_pipe[k][7].valid then
      o := old_pipe[k][7].op;
      r := op[o].work.dest;
      if rf[r].writer = computed_by(o) then
        assert poison[r] = old_pipe[k][7].cancel "poison bit differs from the outcome of the register's last writer";
      end;
      if old_pipe[k][7].cancel then
        op[o].status := replay;
      else
        op[o].status := done;
      end;
      next_tag[r] := computed_by(o);
    end;
  end;
  if load_stage[2].valid then
    next_tag[loads[load_stage[2].load].dest] := loaded_by(load_stage[2].load);
  end;

  -- EX3: cancel from registered state, register file and poison bit
  for k: lane_t do
    if old_pipe[k][6].valid then
      o := old_pipe[k][6].op;
      cancel := old_pipe[k][6].producer_cancel | old_pipe[k][6].poisoned;
      if old_pipe[k][6].operand.linked then
        assert old_pipe[k][6].operand.distance = 1 "link left over in EX3";
        producer := old_pipe[old_pipe[k][6].operand.lane][7];
        assert producer.valid "distance 1 producer missing";
        cancel := cancel | producer.cancel | op[producer.op].work.wide;
        unlink(pipe[k][6]);
      end;
      if cancel then
        assert !old_pipe[k][6].good "operation cancelled although its operand was right";
      else
        assert old_pipe[k][6].good "result computed from a wrong operand";
      end;
      pipe[k][6].cancel := cancel;
      r := op[o].work.dest;
      next_rf[r].writer := computed_by(o);
      next_rf[r].good := old_pipe[k][6].good;
      next_poison[r] := cancel;
    end;
  end;
  if load_stage[1].valid then
    r := loads[load_stage[1].load].dest;
    next_rf[r].writer := loaded_by(load_stage[1].load);
    next_rf[r].good := true;
    next_poison[r] := false;
  end;

  -- RR to EX2: take the registered cancel of a producer at distance 2 to 4 as it leaves EX3
  for k: lane_t do
    for st: stage_t do
      if st >= 3 & st <= 5 then
        if old_pipe[k][st].valid then
          if old_pipe[k][st].operand.linked then
            if old_pipe[k][st].operand.distance = 7 - st then
              producer := old_pipe[old_pipe[k][st].operand.lane][7];
              assert producer.valid "linked producer missing";
              if producer.cancel then
                pipe[k][st].producer_cancel := true;
              end;
              unlink(pipe[k][st]);
            end;
          end;
        end;
      end;
    end;
  end;

  -- EX1: bypass of the one-cycle result (distance 1) and of the full result (distance 2)
  for k: lane_t do
    if old_pipe[k][4].valid then
      if !isundefined(old_pipe[k][4].operand.want.origin) then
        assert old_pipe[k][4].operand.linked "operand missing in EX1";
        d := old_pipe[k][4].operand.distance;
        if d = 1 then
          producer := old_pipe[old_pipe[k][4].operand.lane][5];
          assert producer.valid "bypassed producer missing";
          v.writer := computed_by(producer.op);
          v.good := producer.good & !op[producer.op].work.wide;
        else
          assert d = 2 "operand missing in EX1";
          producer := old_pipe[old_pipe[k][4].operand.lane][6];
          assert producer.valid "bypassed producer missing";
          v.writer := computed_by(producer.op);
          v.good := producer.good;
        end;
        take(pipe[k][4], v);
      end;
    end;
  end;

  -- RR: register file read, late bypass at distance 3, gating check
  for k: lane_t do
    if old_pipe[k][3].valid then
      o := old_pipe[k][3].op;
      found := false;
      if old_pipe[k][3].operand.linked then
        d := old_pipe[k][3].operand.distance;
        if d = 3 then
          producer := old_pipe[old_pipe[k][3].operand.lane][6];
          assert producer.valid "late bypass producer missing";
          v.writer := computed_by(producer.op);
          v.good := producer.good;
          found := true;
        elsif d = 4 then
          v := rf[op[o].work.source];
          found := true;
        end;
      else
        v := rf[op[o].work.source];
        found := true;
      end;
      if found then
        if old_pipe[k][3].gated then
          assert v.writer = old_pipe[k][3].operand.gate_tag "gated operand read with the width tag of another write";
        end;
        take(pipe[k][3], v);
      end;
      undefine pipe[k][3].operand.gate_tag;
      pipe[k][3].gated := false;
    end;
  end;

  -- DS: link to the most recent producer in RR to EX3, else the poison bit; gating
  for k: lane_t do
    if old_pipe[k][2].valid then
      o := old_pipe[k][2].op;
      r := op[o].work.source;
      pipe[k][2].operand.linked := false;
      for dd: distance_t do
        if !pipe[k][2].operand.linked then
          found := false;
          for m: lane_t do
            if old_pipe[m][dd + 2].valid then
              if op[old_pipe[m][dd + 2].op].work.dest = r then
                found := true;
                l := m;
              end;
            end;
          end;
          if found then
            pipe[k][2].operand.linked := true;
            pipe[k][2].operand.lane := l;
            pipe[k][2].operand.distance := dd;
          end;
        end;
      end;
      if !pipe[k][2].operand.linked & poison[r] then
        pipe[k][2].poisoned := true;
      end;

      -- gating needs no producer at distance 1 to 5 and no load in cycles g and g + 1
      gate := !poison[r] & !writer_wide(tag[r]);
      for m: lane_t do
        for st: stage_t do
          if st >= 3 then
            if old_pipe[m][st].valid then
              if op[old_pipe[m][st].op].work.dest = r then
                gate := false;
              end;
            end;
          end;
        end;
      end;
      for a: load_age_t do
        if a >= 1 then
          if load_stage[a].valid then
            if loads[load_stage[a].load].dest = r then
              gate := false;
            end;
          end;
        end;
      end;
      pipe[k][2].gated := gate;
      if gate then
        pipe[k][2].operand.gate_tag := tag[r];
      end;
    end;
  end;

  -- advance
  for k: lane_t do
    for st := 7 to 2 by -1 do
      pipe[k][st] := pipe[k][st - 1];
    end;
    pipe[k][1] := issue[k];
    undefine issue[k];
    issue[k].valid := false;
    if !pipe[k][7].valid then
      undefine pipe[k][7];
      pipe[k][7].valid := false;
    end;
  end;
  for k: lane_t do
    if pipe[k][1].valid then
      last_writer[op[pipe[k][1].op].work.dest] := computed_by(pipe[k][1].op);
    end;
  end;

  load_stage[2] := load_stage[1];
  load_stage[1] := load_stage[0];
  load_stage[0] := load_next;
  undefine load_next;
  load_next.valid := false;

  rf := next_rf;
  poison := next_poison;
  tag := next_tag;

  retire();
  phase := lane0_phase;
end;

-- LOAD WRITEBACK
-- Decided in the cycle before it is on ldwb_, ahead of that cycle's grants,
-- because a grant in cycle t - 1 already reads the loaded value.

ruleset l: load_t; r: reg_t; wide: boolean do
  rule "load"
    LOADS & phase = lane0_phase & !load_next.valid & !loads[l].live &
    (FREE_ORDER | !busy(r)) &
    forall k: lane_t do forall st: stage_t do
      (st <= LOAD_GAP - 2 & pipe[k][st].valid) -> op[pipe[k][st].op].work.dest != r
    endforall endforall
  ==>
  begin
    loads[l].live := true;
    loads[l].dest := r;
    loads[l].wide := wide;
    load_next.valid := true;
    load_next.load := l;
    last_writer[r] := loaded_by(l);
  end;
end;

-- GRANTS
-- Lane 0 chooses first. A grant on lane 1 alone ends the cycle at once.

rule "idle"
  true
==>
begin
  clock();
end;

ruleset k: lane_t; o: op_t do
  rule "grant again"
    (k = 0 -> phase = lane0_phase) &
    op[o].status = replay & op[o].work.lane = k & source_ready(o)
  ==>
  begin
    start(o, k);
    if k = 0 then
      phase := lane1_phase;
    else
      clock();
    end;
  end;
end;

ruleset k: lane_t; dest: reg_t; source: reg_t; wide: boolean do
  rule "grant new"
    (k = 0 -> phase = lane0_phase) &
    (exists o: op_t do op[o].status = free endexists) &
    ready(source) &
    (FREE_ORDER | (!busy(dest) & source != dest))
  ==>
  var
    o: op_t;
  begin
    for f: op_t do
      if op[f].status = free then
        o := f;
      end;
    end;
    op[o].work.lane := k;
    op[o].work.dest := dest;
    op[o].work.source := source;
    op[o].work.wide := wide;
    op[o].tries := 0;
    start(o, k);
    if k = 0 then
      phase := lane1_phase;
    else
      clock();
    end;
  end;
end;

startstate
begin
  phase := lane0_phase;
  for o: op_t do
    op[o].status := free;
    undefine op[o].work;
    undefine op[o].tries;
  end;
  for k: lane_t do
    undefine issue[k];
    issue[k].valid := false;
    for st: stage_t do
      undefine pipe[k][st];
      pipe[k][st].valid := false;
    end;
  end;
  for r: reg_t do
    rf[r].writer := old_value(true);
    rf[r].good := true;
    poison[r] := false;
    tag[r] := old_value(true);
    last_writer[r] := old_value(true);
  end;
  for l: load_t do
    undefine loads[l];
    loads[l].live := false;
  end;
  undefine load_next;
  load_next.valid := false;
  for a: load_age_t do
    undefine load_stage[a];
    load_stage[a].valid := false;
  end;
end;

-- CHECKS

invariant "a register is poisoned exactly when it holds a wrong value"
  forall r: reg_t do poison[r] = !rf[r].good endforall;

invariant "replays are bounded"
  FREE_ORDER | forall o: op_t do op[o].status != free -> op[o].tries <= LIVE + 1 endforall;

invariant "a cancelled operation never waits forever"
  FREE_ORDER | phase != lane0_phase | in_flight() |
  (forall o: op_t do op[o].status != replay endforall) |
  (exists o: op_t do op[o].status = replay & source_ready(o) endexists);
