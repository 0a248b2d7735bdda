-- Gating engine loop, cycle by cycle, with its candidates, tables, follow-up queue, same-flow hold and bypasses

const
  FLOWS: 2;
  SEGMENTS: 2;
  RECORDS: 3;
  -- flow 1 is cut to its first segment and first record, and its record is
  -- never reported sent
  SEGMENTS_1: 1;
  RECORDS_1: 1;
  SLOTS: 6;
  MODULUS: 8;
  HALF: 4;
  FOLLOW_DEPTH: 3;

  -- last loop stage whose flow holds a candidate
  HOLD_LAST: 3;

  -- a stage that the hold leaves out, or 0
  HOLD_GAP: 0;

  -- entry bypasses into stage 3 from the output register (distance 4),
  -- history 1 (distance 5) and history 2 (distance 6), and the slot stamp
  -- and next-pointer bypass from the output register (distance 4)
  BYPASS_D4: true;
  BYPASS_D5: true;
  BYPASS_D6: true;
  SLOT_BYPASS: true;

  -- false leaves the cursor on a record parked for order when the head step
  -- hands that record over
  POP_CURSOR: true;

  -- false lets a receive event enter while a walk step of its flow is in
  -- the loop or queued
  WALK_HOLD: true;

  -- false counts decisions in the walk check only in stage 6, as the engine
  -- RTL did with its hold of stages 1 to 6
  LATE_WALK_HOLD: true;

  -- false lets the even direction learn from, or keep as pending, its first
  -- received segment whatever it carries
  LEARN_ON_SYN: true;

type
  flow_t: 0..FLOWS-1;
  port_t: 0..1;
  value_t: 0..MODULUS-1;
  segment_count_t: 0..SEGMENTS;
  record_count_t: 0..RECORDS;
  record_index_t: 0..RECORDS-1;
  slot_t: 0..SLOTS;
  real_slot_t: 0..SLOTS-1;
  -- segment k's arrival, decision time, time of the late learning, report base, none
  stamp_t: 0..SEGMENTS+3;
  kind_t: enum { RECEIVE, DECISION, REPORT, WALK, HEAD };
  scheduler_t: enum { IDLE, HANDED, REPORTED };
  follow_count_t: 0..FOLLOW_DEPTH;
  phase_t: 0..3;
  start_t: enum { UNREAD, OFFERED, TAKEN };

  entry_t: record
    based: boolean;
    learned: boolean;
    pending: boolean;
    offset: value_t;
    progress: value_t;
    unsent: boolean;
    head: slot_t;
    tail: slot_t;
    cursor: slot_t;
  end;

  follow_t: record
    valid: boolean;
    walk: boolean;
    flow: flow_t;
    time: stamp_t;
    progress: value_t;
    late: boolean;
    then_head: boolean;
  end;

  -- stages 1 to 3 and the candidates
  op_t: record
    valid: boolean;
    kind: kind_t;
    port: port_t;
    flow: flow_t;
    arg: record_index_t;
    time: stamp_t;
    progress: value_t;
    late: boolean;
    then_head: boolean;
    entry: entry_t;
  end;

  -- stages 4 to 7, the outcome on its way to the output register
  result_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    entry: entry_t;
    stamp_we: boolean;
    stamp_address: real_slot_t;
    stamp: stamp_t;
    link_we: boolean;
    link_address: real_slot_t;
    link: slot_t;
    handover: boolean;
    index: record_index_t;
    handed_stamp: stamp_t;
    follow: follow_t;
  end;

  source_t: record
    valid: boolean;
    flow: flow_t;
  end;

  -- output register delayed, for the entry bypasses
  history_t: record
    valid: boolean;
    flow: flow_t;
    entry: entry_t;
  end;

var
  -- flow table, slot stamp, slot next, slot info written, and the sequential reference
  table: array[flow_t] of entry_t;
  stamp: array[real_slot_t] of stamp_t;
  link: array[real_slot_t] of slot_t;
  info: array[real_slot_t] of boolean;
  reference: array[flow_t] of entry_t;
  reference_stamp: array[real_slot_t] of stamp_t;
  reference_link: array[real_slot_t] of slot_t;

  -- loop stages, stage 7 being the output register
  stage1: op_t;
  stage2: op_t;
  stage3: op_t;
  stage4: result_t;
  stage5: result_t;
  stage6: result_t;
  stage7: result_t;
  history1: history_t;
  history2: history_t;

  -- candidates: receive event, follow-up, transmit report, decision
  event_candidate: op_t;
  follow_candidate: op_t;
  decision_candidate: op_t;
  event_fresh: boolean;
  event_walk_hold: boolean;
  decision_first: boolean;
  report_first: boolean;
  decision_last: port_t;

  -- follow-up queue: memory and head register
  follow_memory: array[0..FOLLOW_DEPTH-1] of follow_t;
  follow_stored: follow_count_t;
  follow_head: follow_t;

  -- transmit report staging: 0 empty, 1 flow lookup, 2 flow registered, 3 candidate
  report_phase: phase_t;
  report_flow: flow_t;
  report_index: record_index_t;

  -- inputs
  event_source: source_t;
  record_source: source_t;
  start_source: start_t;
  report_source: source_t;
  segments_offered: array[flow_t] of segment_count_t;
  records_offered: array[flow_t] of record_count_t;
  learned_after: segment_count_t;

  -- the DUT drops flow 0's segment 0, its SYN, in this run
  syn_lost: boolean;

  -- scheduler
  scheduler: array[flow_t] of scheduler_t;
  handed_index: array[flow_t] of record_index_t;
  handed_count: array[flow_t] of record_count_t;

-- serial arithmetic on the narrowed 32-bit fields

function add(a: value_t; b: value_t): value_t;
begin
  return (a + b) % MODULUS;
end;

function sub(a: value_t; b: value_t): value_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function ge(a: value_t; b: value_t): boolean;
begin
  return sub(a, b) < HALF;
end;

function gt(a: value_t; b: value_t): boolean;
begin
  return a != b & ge(a, b);
end;

-- DUT translation, one wraps the narrowed field
function delta(f: flow_t): value_t;
begin
  if f = 0 then
    return 6;
  else
    return 3;
  end;
end;

-- Records of a flow on the odd port. Record 0 waits for segment 0,
-- record 1 is ungated and parks only for order, record 2 waits for segment 1.
-- Segment k of the even end covers recorded bytes 2k to 2k+2, and the even
-- end's flow-start record (flow 0 only) has recorded sequence 0.

function empty(): slot_t;
begin
  return SLOTS;
end;

function read_time(): stamp_t;
begin
  return SEGMENTS;
end;

function learn_time(): stamp_t;
begin
  return SEGMENTS + 1;
end;

function report_base(): stamp_t;
begin
  return SEGMENTS + 2;
end;

function unstamped(): stamp_t;
begin
  return SEGMENTS + 3;
end;

function slot_of(f: flow_t; j: record_index_t): real_slot_t;
begin
  return f * RECORDS + j;
end;

function record_of(s: real_slot_t): record_index_t;
begin
  return s % RECORDS;
end;

function gated(j: record_index_t): boolean;
begin
  return j != 1;
end;

function peer(j: record_index_t): record_index_t;
begin
  return j / 2;
end;

function awaited(j: record_index_t): value_t;
begin
  return (2 * peer(j) + 2) % MODULUS;
end;

function segment_limit(f: flow_t): segment_count_t;
begin
  if f = 0 then return SEGMENTS; else return SEGMENTS_1; end;
end;

function record_limit(f: flow_t): record_count_t;
begin
  if f = 0 then return RECORDS; else return RECORDS_1; end;
end;

-- slot whose stamp and next pointer an operation uses
function pointer(op: op_t; e: entry_t): slot_t;
begin
  switch op.kind
  case RECEIVE, WALK:
    return e.cursor;
  case HEAD:
    return e.head;
  else
    return empty();
  end;
end;

procedure clear_follow(var q: follow_t);
begin
  q.valid := false;
  undefine q.walk;
  undefine q.flow;
  undefine q.time;
  undefine q.progress;
  undefine q.late;
  undefine q.then_head;
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.port;
  undefine op.flow;
  undefine op.arg;
  undefine op.time;
  undefine op.progress;
  undefine op.late;
  undefine op.then_head;
  undefine op.entry;
end;

procedure clear_result(var w: result_t);
begin
  w.valid := false;
  undefine w.kind;
  undefine w.flow;
  undefine w.entry;
  w.stamp_we := false;
  undefine w.stamp_address;
  undefine w.stamp;
  w.link_we := false;
  undefine w.link_address;
  undefine w.link;
  w.handover := false;
  undefine w.index;
  undefine w.handed_stamp;
  clear_follow(w.follow);
end;

procedure clear_history(var h: history_t);
begin
  h.valid := false;
  undefine h.flow;
  undefine h.entry;
end;

procedure hand_over(var w: result_t; j: record_index_t; t: stamp_t);
begin
  w.handover := true;
  w.index := j;
  w.handed_stamp := t;
end;

procedure write_stamp(var w: result_t; s: real_slot_t; t: stamp_t);
begin
  w.stamp_we := true;
  w.stamp_address := s;
  w.stamp := t;
end;

procedure queue_walk(var w: result_t; f: flow_t; t: stamp_t; p: value_t; late: boolean; then_head: boolean);
begin
  w.follow.valid := true;
  w.follow.walk := true;
  w.follow.flow := f;
  w.follow.time := t;
  if late then
    undefine w.follow.progress;
  else
    w.follow.progress := p;
  end;
  w.follow.late := late;
  w.follow.then_head := then_head;
end;

procedure queue_head(var w: result_t; f: flow_t);
begin
  w.follow.valid := true;
  w.follow.walk := false;
  w.follow.flow := f;
  undefine w.follow.time;
  undefine w.follow.progress;
  undefine w.follow.late;
  undefine w.follow.then_head;
end;

-- One operation applied to the entry read at stage 1 and the slot read at
-- stage 3, as stages 4 to 6 of the engine work it out
procedure apply(op: op_t; var e: entry_t; word: stamp_t; next: slot_t; var w: result_t);
var rx_seq: value_t; rx_end: value_t; first: value_t; progress: value_t; time: stamp_t; syn: boolean;
    contiguous: boolean; learned_now: boolean; late: boolean; then_head: boolean;
    examine: boolean; skip: boolean; satisfied: boolean; last: boolean; advance: boolean;
    hand: boolean; park: boolean; parked: boolean; c: real_slot_t; s: real_slot_t; j: record_index_t;
begin
  clear_result(w);
  w.valid := true;
  w.kind := op.kind;
  w.flow := op.flow;

  switch op.kind
  case RECEIVE, WALK:
    learned_now := false;
    progress := 0;
    if op.kind = RECEIVE then
      rx_seq := add(2 * op.arg, delta(op.flow));
      rx_end := add(2 * op.arg + 2, delta(op.flow));
      syn := op.arg = 0;
      contiguous := e.learned & ge(e.progress, sub(rx_seq, e.offset)) & gt(sub(rx_end, e.offset), e.progress);
      if e.learned then
        progress := e.progress;
      end;
      -- A segment ahead of the SYN came after a hole and moves nothing
      cover !e.learned & !syn "segment ahead of its direction's SYN ignored";
      if !e.learned & e.based & (syn | !LEARN_ON_SYN) then
        first := e.offset;
        e.offset := sub(rx_seq, first);
        e.progress := add(first, sub(rx_end, rx_seq));
        e.learned := true;
        learned_now := true;
        progress := e.progress;
      elsif !e.learned & !e.pending & (syn | !LEARN_ON_SYN) then
        -- kept as received until the flow-start record is decided
        e.pending := true;
        e.offset := rx_seq;
        e.progress := rx_end;
      end;
      if contiguous then
        e.progress := sub(rx_end, e.offset);
        progress := e.progress;
      end;
      time := op.arg;
      late := false;
      then_head := learned_now;
    else
      if op.late then
        progress := e.progress;
      else
        progress := op.progress;
      end;
      time := op.time;
      late := op.late;
      then_head := op.then_head;
    end;

    examine := e.learned & e.cursor != empty();
    advance := false;
    last := false;
    if examine then
      c := e.cursor;
      j := record_of(c);
      skip := !gated(j) | word != unstamped();
      satisfied := gated(j) & word = unstamped() & ge(progress, awaited(j));
      last := c = e.tail;
      advance := skip | satisfied;
      hand := satisfied & c = e.head & !e.unsent;
      if satisfied then
        write_stamp(w, c, time);
      end;
      if hand then
        hand_over(w, j, time);
        e.unsent := true;
        if last then
          e.head := empty();
          e.tail := empty();
        else
          e.head := next;
        end;
      end;
      if advance then
        if last then
          e.cursor := empty();
        else
          e.cursor := next;
        end;
      end;
    end;
    if advance & !last then
      queue_walk(w, op.flow, time, progress, late, then_head);
    elsif (op.kind = RECEIVE & learned_now) | (op.kind = WALK & op.then_head) then
      queue_head(w, op.flow);
    end;

  case DECISION:
    if op.port = 0 then
      -- the even end's flow-start record with SYN
      if e.pending then
        e.progress := sub(e.progress, e.offset);
        e.learned := true;
        e.pending := false;
        queue_walk(w, op.flow, learn_time(), 0, true, true);
      elsif !e.learned then
        e.based := true;
        e.offset := 0;
      end;
    else
      j := op.arg;
      s := slot_of(op.flow, j);
      late := gated(j) & e.learned & ge(e.progress, awaited(j));
      parked := e.head != empty();
      park := parked | e.unsent | (gated(j) & !late);
      if !park then
        hand_over(w, j, read_time());
        e.unsent := true;
      else
        if late then
          write_stamp(w, s, read_time());
        else
          write_stamp(w, s, unstamped());
        end;
        if parked then
          w.link_we := true;
          w.link_address := e.tail;
          w.link := s;
        else
          e.head := s;
        end;
        e.tail := s;
        if e.cursor = empty() & gated(j) & !late then
          e.cursor := s;
        end;
      end;
    end;

  case REPORT:
    e.unsent := false;
    queue_head(w, op.flow);

  case HEAD:
    if e.head != empty() then
      c := e.head;
      j := record_of(c);
      hand := !e.unsent & (word != unstamped() | !gated(j));
      if !gated(j) & word = unstamped() & !e.unsent then
        write_stamp(w, c, report_base());
      end;
      if hand then
        if gated(j) then
          hand_over(w, j, word);
        else
          hand_over(w, j, report_base());
        end;
        e.unsent := true;
        if c = e.tail then
          e.head := empty();
          e.tail := empty();
          e.cursor := empty();
        else
          e.head := next;
          if e.cursor = c & POP_CURSOR then
            e.cursor := next;
          end;
        end;
      end;
    end;
  end;
  w.entry := e;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.based = b.based & a.learned = b.learned & a.pending = b.pending &
         a.offset = b.offset & a.progress = b.progress & a.unsent = b.unsent &
         a.head = b.head & a.tail = b.tail & a.cursor = b.cursor;
end;

-- hold at issue

function in_stage(f: flow_t; n: 1..7): boolean;
begin
  switch n
  case 1: return stage1.valid & stage1.flow = f;
  case 2: return stage2.valid & stage2.flow = f;
  case 3: return stage3.valid & stage3.flow = f;
  case 4: return stage4.valid & stage4.flow = f;
  case 5: return stage5.valid & stage5.flow = f;
  case 6: return stage6.valid & stage6.flow = f;
  else return stage7.valid & stage7.flow = f;
  end;
end;

function held(f: flow_t): boolean;
begin
  return exists n: 1..HOLD_LAST do n != HOLD_GAP & in_stage(f, n) endexists;
end;

function walk_op(f: flow_t; op: op_t): boolean;
begin
  return op.valid & op.flow = f & (op.kind = RECEIVE | op.kind = WALK);
end;

function walk_result(f: flow_t; w: result_t): boolean;
begin
  return w.valid & w.flow = f & (w.kind = RECEIVE | w.kind = WALK);
end;

function walk_queued(f: flow_t): boolean;
begin
  return (follow_head.valid & follow_head.walk & follow_head.flow = f) |
         (exists i: 0..FOLLOW_DEPTH-1 do
            i < follow_stored & follow_memory[i].walk & follow_memory[i].flow = f endexists);
end;

-- A decision may queue a late walk from its output register, and the hold
-- no longer keeps an event out while the decision is in stages 4 to 7
function decision_in_stage(f: flow_t; n: 1..6): boolean;
begin
  switch n
  case 1: return stage1.valid & stage1.flow = f & stage1.kind = DECISION;
  case 2: return stage2.valid & stage2.flow = f & stage2.kind = DECISION;
  case 3: return stage3.valid & stage3.flow = f & stage3.kind = DECISION;
  case 4: return stage4.valid & stage4.flow = f & stage4.kind = DECISION;
  case 5: return stage5.valid & stage5.flow = f & stage5.kind = DECISION;
  else return stage6.valid & stage6.flow = f & stage6.kind = DECISION;
  end;
end;

-- as the engine forms it from the event candidate, a cycle ahead of its use
function walk_in_flight(f: flow_t): boolean;
begin
  return WALK_HOLD &
    (walk_op(f, stage1) | walk_op(f, stage2) | walk_op(f, stage3) |
     walk_result(f, stage4) | walk_result(f, stage5) | walk_result(f, stage6) |
     (exists n: 1..6 do (LATE_WALK_HOLD | n = 6) & decision_in_stage(f, n) endexists) |
     (stage7.valid & stage7.follow.valid & stage7.follow.walk & stage7.flow = f) |
     walk_op(f, follow_candidate) | walk_queued(f));
end;

function loop_busy(): boolean;
begin
  return stage1.valid | stage2.valid | stage3.valid | stage4.valid | stage5.valid |
         stage6.valid | stage7.valid;
end;

function quiet(): boolean;
begin
  return !loop_busy() & !event_candidate.valid & !follow_candidate.valid &
         !decision_candidate.valid & follow_stored = 0 & !follow_head.valid &
         report_phase = 0 & !event_source.valid & !record_source.valid &
         start_source != OFFERED & !report_source.valid;
end;

-- Without its SYN, flow 0 hands over none of its records
function finished(): boolean;
begin
  return quiet() & start_source = TAKEN &
    (forall f: flow_t do
      (scheduler[f] = IDLE | f != 0) & segments_offered[f] = segment_limit(f) &
      records_offered[f] = record_limit(f) &
      handed_count[f] = (syn_lost & f = 0 ? 0 : record_limit(f))
    endforall);
end;

procedure restart();
begin
  for f: flow_t do
    table[f].based := f != 0;
    table[f].learned := false;
    table[f].pending := false;
    table[f].offset := 0;
    table[f].progress := 0;
    table[f].unsent := false;
    table[f].head := empty();
    table[f].tail := empty();
    table[f].cursor := empty();
    reference[f] := table[f];
    segments_offered[f] := 0;
    records_offered[f] := 0;
    scheduler[f] := IDLE;
    undefine handed_index[f];
    handed_count[f] := 0;
  end;
  if syn_lost then
    segments_offered[0] := 1;
  end;
  for s: real_slot_t do
    stamp[s] := unstamped();
    link[s] := empty();
    info[s] := false;
    reference_stamp[s] := stamp[s];
    reference_link[s] := link[s];
  end;
  clear_op(stage1);
  clear_op(stage2);
  clear_op(stage3);
  clear_result(stage4);
  clear_result(stage5);
  clear_result(stage6);
  clear_result(stage7);
  clear_history(history1);
  clear_history(history2);
  clear_op(event_candidate);
  clear_op(follow_candidate);
  clear_op(decision_candidate);
  event_fresh := false;
  event_walk_hold := false;
  decision_first := false;
  report_first := false;
  decision_last := 0;
  for i: 0..FOLLOW_DEPTH-1 do
    clear_follow(follow_memory[i]);
  end;
  follow_stored := 0;
  clear_follow(follow_head);
  report_phase := 0;
  undefine report_flow;
  undefine report_index;
  event_source.valid := false;
  undefine event_source.flow;
  record_source.valid := false;
  undefine record_source.flow;
  start_source := UNREAD;
  report_source.valid := false;
  undefine report_source.flow;
  learned_after := 0;
end;

ruleset lost: boolean do
  startstate "reset"
  begin
    syn_lost := lost;
    restart();
  end;
end;

-- a hand-over still on its way to the output register
function leaving(f: flow_t): boolean;
begin
  return (stage4.valid & stage4.flow = f & stage4.handover) |
         (stage5.valid & stage5.flow = f & stage5.handover) |
         (stage6.valid & stage6.flow = f & stage6.handover) |
         (stage7.valid & stage7.flow = f & stage7.handover);
end;

-- Inputs that arrive in this cycle: a segment, a record on the odd port, the
-- even end's flow-start record and a transmit report, FLOWS standing for
-- none. The second segment of flow 0 comes only once the flow-start record
-- has reached its candidate, because a segment that arrives while learning
-- is pending is not added to the progress. After a lost SYN it may come at
-- any time.
function arrivals_legal(e: 0..FLOWS; r: 0..FLOWS; d: boolean; x: 0..FLOWS): boolean;
begin
  if e < FLOWS then
    if event_source.valid | segments_offered[e] = segment_limit(e) then return false; end;
    if e = 0 & segments_offered[0] > 0 & !syn_lost & start_source != TAKEN then return false; end;
  end;
  if r < FLOWS then
    if record_source.valid | records_offered[r] = record_limit(r) then return false; end;
  end;
  if d & start_source != UNREAD then
    return false;
  end;
  if x < FLOWS then
    if x != 0 | report_source.valid | scheduler[x] != HANDED | leaving(x) then return false; end;
  end;
  return true;
end;

-- one clock edge
ruleset e: 0..FLOWS; r: 0..FLOWS; d: boolean; x: 0..FLOWS do
  rule "clock"
    arrivals_legal(e, r, d, x) & !finished()
  ==>
  var ok_event: boolean; ok_follow: boolean; ok_report: boolean; ok_decision: boolean;
      take_event: boolean; take_follow: boolean; take_report: boolean; take_decision: boolean;
      issued: op_t; next_stage2: op_t; next_stage4: result_t; w: result_t; ent: entry_t;
      address: slot_t; word: stamp_t; next: slot_t; f: flow_t;
      load_event: boolean; load_follow: boolean; load_decision: boolean; load_report: boolean;
      next_walk_hold: boolean; pop: boolean; through: boolean; from_memory: boolean;
      next_head: follow_t; push: follow_t; port: port_t; start_waiting: boolean;
  begin
    -- arbitration: receive events, follow-ups, transmit reports, decisions
    ok_event := event_candidate.valid & !held(event_candidate.flow) & !event_fresh &
                !event_walk_hold &
                !(decision_first & decision_candidate.flow = event_candidate.flow) &
                !(report_first & (report_phase != 3 | report_flow = event_candidate.flow));
    ok_follow := follow_candidate.valid & !held(follow_candidate.flow);
    ok_report := report_phase = 3 & !held(report_flow);
    ok_decision := decision_candidate.valid & !held(decision_candidate.flow);
    take_event := ok_event;
    take_follow := ok_follow & !take_event;
    take_report := ok_report & !take_event & !take_follow;
    take_decision := ok_decision & !take_event & !take_follow & !take_report;

    cover take_event & stage4.valid & stage4.flow = event_candidate.flow
          "receive event issued four cycles behind an operation of its flow";
    cover event_candidate.valid & !held(event_candidate.flow) & !event_fresh & !event_walk_hold &
          decision_first & decision_candidate.flow = event_candidate.flow
          "receive event waits for a decision of its flow that was there first";
    cover take_decision & decision_candidate.port = 0 & table[0].pending
          "even end's flow start decided while a segment waits for it";

    clear_op(issued);
    if take_event then issued := event_candidate; end;
    if take_follow then issued := follow_candidate; end;
    if take_decision then issued := decision_candidate; end;
    if take_report then
      issued.valid := true;
      issued.kind := REPORT;
      issued.port := 1;
      issued.flow := report_flow;
      issued.arg := report_index;
    end;

    -- stage 3: slot read at the address the entry names, and the work of stages 4 to 6
    clear_result(next_stage4);
    if stage3.valid then
      f := stage3.flow;
      ent := stage3.entry;

      -- entry bypass, newest first
      if BYPASS_D4 & stage7.valid & stage7.flow = f then
        ent := stage7.entry;
        cover true "entry taken from the output register";
      elsif BYPASS_D5 & history1.valid & history1.flow = f then
        ent := history1.entry;
        cover true "entry taken from history 1";
      elsif BYPASS_D6 & history2.valid & history2.flow = f then
        ent := history2.entry;
        cover true "entry taken from history 2";
      end;
      if isundefined(ent.based) then
        error "flow entry read on the edge that writes it";
      end;
      if !same_entry(ent, reference[f]) then
        if stage7.valid & stage7.flow = f then
          error "stale entry with its flow in the output register";
        elsif history1.valid & history1.flow = f then
          error "stale entry with its flow in history 1";
        elsif (stage4.valid & stage4.flow = f) | (stage5.valid & stage5.flow = f) |
              (stage6.valid & stage6.flow = f) then
          error "stale entry with its flow in stages 4 to 6";
        else
          error "entry read before an earlier write of its flow landed";
        end;
      end;

      -- slot tables, read on the edge that the output register writes them
      address := pointer(stage3, ent);
      if address != empty() then
        if !info[address] then
          error "slot info read before its decision wrote it";
        end;
        word := stamp[address];
        next := link[address];
        if stage7.valid & stage7.stamp_we & stage7.stamp_address = address then
          if !SLOT_BYPASS then
            error "slot metadata read on the edge that writes it";
          end;
          word := stage7.stamp;
          cover true "stamp taken from the output register";
        end;
        if stage7.valid & stage7.link_we & stage7.link_address = address then
          if !SLOT_BYPASS then
            error "slot metadata read on the edge that writes it";
          end;
          next := stage7.link;
          cover true "next pointer taken from the output register";
        end;
        if word != reference_stamp[address] | next != reference_link[address] then
          error "slot metadata read before its write landed";
        end;
      else
        word := unstamped();
        next := empty();
      end;

      cover stage3.kind = WALK & address != empty() & word = unstamped() & stage3.late &
            gated(record_of(address))
            "late walk after learning checks a gated record";
      cover stage3.kind = HEAD & address != empty() & ent.cursor = address & address = ent.tail &
            !ent.unsent
            "head step hands over the last record, under the cursor";

      apply(stage3, ent, word, next, w);
      next_stage4 := w;
      if w.entry.learned & w.entry.offset != delta(f) then
        error "offset learned from a segment other than the SYN";
      end;

      -- sequential reference
      reference[f] := w.entry;
      if w.stamp_we then reference_stamp[w.stamp_address] := w.stamp; end;
      if w.link_we then reference_link[w.link_address] := w.link; end;

      if stage3.kind = DECISION & stage3.port = 0 & w.follow.valid then
        learned_after := segments_offered[0];
      end;

      if stage3.kind = REPORT then
        scheduler[f] := IDLE;
        undefine handed_index[f];
      end;
      if w.handover then
        if scheduler[f] != IDLE then
          error "second hand-over while a record of the flow is unsent";
        end;
        if w.index != handed_count[f] then
          error "records of a flow left out of order";
        end;
        if gated(w.index) then
          if w.handed_stamp < SEGMENTS then
            if w.handed_stamp != peer(w.index) then
              error "record stamped by a segment other than its peer";
            end;
          elsif w.handed_stamp = learn_time() then
            if peer(w.index) >= learned_after | (syn_lost & peer(w.index) = 0) then
              error "record stamped at learning before its peer arrived";
            end;
          elsif w.handed_stamp != read_time() then
            error "gated record handed over unstamped";
          end;
        end;
        scheduler[f] := HANDED;
        handed_index[f] := w.index;
        handed_count[f] := handed_count[f] + 1;
      end;
    end;

    -- stage 1: flow-table read. A read on the edge that writes the same
    -- entry gives no defined word, because the RAM has no collision logic.
    clear_op(next_stage2);
    if stage1.valid then
      next_stage2 := stage1;
      if stage7.valid & stage7.flow = stage1.flow then
        undefine next_stage2.entry;
      else
        next_stage2.entry := table[stage1.flow];
      end;
      if stage1.kind = DECISION & stage1.port = 1 then
        info[slot_of(stage1.flow, stage1.arg)] := true;
      end;
    end;

    -- walk check of the event candidate, registered for the next cycle
    next_walk_hold := event_candidate.valid & walk_in_flight(event_candidate.flow);

    -- output register: table writes, hand-over and follow-up push
    clear_follow(push);
    history2 := history1;
    clear_history(history1);
    if stage7.valid then
      history1.valid := true;
      history1.flow := stage7.flow;
      history1.entry := stage7.entry;
      table[stage7.flow] := stage7.entry;
      if stage7.stamp_we then stamp[stage7.stamp_address] := stage7.stamp; end;
      if stage7.link_we then link[stage7.link_address] := stage7.link; end;
      push := stage7.follow;
    end;

    -- follow-up queue, a push into an empty queue going straight to its head
    load_follow := !follow_candidate.valid & follow_head.valid;
    pop := load_follow;
    through := push.valid & follow_stored = 0 & (!follow_head.valid | pop);
    from_memory := (!follow_head.valid | pop) & follow_stored != 0;
    next_head := follow_head;
    if from_memory then
      next_head := follow_memory[0];
      for i: 0..FOLLOW_DEPTH-2 do
        follow_memory[i] := follow_memory[i + 1];
      end;
      clear_follow(follow_memory[FOLLOW_DEPTH-1]);
      follow_stored := follow_stored - 1;
    elsif through then
      next_head := push;
    elsif pop then
      clear_follow(next_head);
    end;
    if push.valid & !through then
      if follow_stored = FOLLOW_DEPTH then
        error "follow-up queue overflows";
      end;
      follow_memory[follow_stored] := push;
      follow_stored := follow_stored + 1;
    end;

    -- candidates: taken ones empty, empty ones load from their sources
    load_event := !event_candidate.valid & event_source.valid;
    start_waiting := start_source = OFFERED;
    load_decision := !decision_candidate.valid & (record_source.valid | start_waiting);

    if take_decision then
      decision_first := false;
    elsif load_event then
      decision_first := decision_candidate.valid;
    end;
    if take_report then
      report_first := false;
    elsif load_event then
      report_first := report_phase != 0;
    end;
    event_fresh := load_event;
    event_walk_hold := next_walk_hold;

    if take_event then clear_op(event_candidate); end;
    if take_follow then clear_op(follow_candidate); end;
    if take_decision then clear_op(decision_candidate); end;

    if load_event then
      f := event_source.flow;
      event_candidate.valid := true;
      event_candidate.kind := RECEIVE;
      event_candidate.port := 1;
      event_candidate.flow := f;
      event_candidate.arg := segments_offered[f] - 1;
      event_source.valid := false;
      undefine event_source.flow;
    end;
    if load_follow then
      follow_candidate.valid := true;
      if follow_head.walk then
        follow_candidate.kind := WALK;
        follow_candidate.time := follow_head.time;
        if !follow_head.late then
          follow_candidate.progress := follow_head.progress;
        end;
        follow_candidate.late := follow_head.late;
        follow_candidate.then_head := follow_head.then_head;
      else
        follow_candidate.kind := HEAD;
      end;
      follow_candidate.port := 1;
      follow_candidate.flow := follow_head.flow;
    end;
    follow_head := next_head;
    if load_decision then
      -- the two ports take turns
      if record_source.valid & start_waiting then
        port := 1 - decision_last;
        cover true "records of both ports wait for the decision candidate";
      elsif start_waiting then
        port := 0;
      else
        port := 1;
      end;
      decision_last := port;
      decision_candidate.valid := true;
      decision_candidate.kind := DECISION;
      decision_candidate.port := port;
      if port = 0 then
        decision_candidate.flow := 0;
        start_source := TAKEN;
      else
        f := record_source.flow;
        decision_candidate.flow := f;
        decision_candidate.arg := records_offered[f] - 1;
        record_source.valid := false;
        undefine record_source.flow;
      end;
    end;

    -- transmit report staging: flow lookup, flow register, candidate
    load_report := report_phase = 0 & report_source.valid;
    if take_report then
      report_phase := 0;
      undefine report_flow;
      undefine report_index;
    elsif report_phase = 1 | report_phase = 2 then
      report_phase := report_phase + 1;
    elsif load_report then
      report_phase := 1;
      report_flow := report_source.flow;
      report_index := handed_index[report_source.flow];
      scheduler[report_source.flow] := REPORTED;
      report_source.valid := false;
      undefine report_source.flow;
    end;

    -- flags that nothing reads go back to rest, so equal states stay equal
    if !event_candidate.valid then
      decision_first := false;
      report_first := false;
    end;
    if report_phase = 0 then
      report_first := false;
    end;

    -- stages move on
    stage7 := stage6;
    stage6 := stage5;
    stage5 := stage4;
    stage4 := next_stage4;
    stage3 := stage2;
    stage2 := next_stage2;
    stage1 := issued;
    if stage1.valid then
      undefine stage1.entry;
    end;

    -- history that no stage 2 or 3 operation of its flow will select is idle
    if history1.valid &
       !(stage3.valid & stage3.flow = history1.flow) &
       !(stage2.valid & stage2.flow = history1.flow) then
      clear_history(history1);
    end;
    if history2.valid & !(stage3.valid & stage3.flow = history2.flow) then
      clear_history(history2);
    end;

    -- arrivals
    if e < FLOWS then
      event_source.valid := true;
      event_source.flow := e;
      segments_offered[e] := segments_offered[e] + 1;
    end;
    if r < FLOWS then
      record_source.valid := true;
      record_source.flow := r;
      records_offered[r] := records_offered[r] + 1;
    end;
    if d then
      start_source := OFFERED;
    end;
    if x < FLOWS then
      report_source.valid := true;
      report_source.flow := x;
    end;
  end;
end;

rule "replay finished, start again"
  finished()
==>
begin
  restart();
end;

invariant "tables equal the reference when the loop is empty"
  loop_busy() |
  ((forall f: flow_t do same_entry(table[f], reference[f]) endforall) &
   (forall s: real_slot_t do stamp[s] = reference_stamp[s] & link[s] = reference_link[s] endforall));
