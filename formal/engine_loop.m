-- Gating engine loop, cycle by cycle, with the flow table, slot metadata, bypasses and holds

const
  FLOWS: 2;
  SEGMENTS: 2;
  RECORDS: 3;
  -- flow 1 is cut to its first segment and first two records
  SEGMENTS_1: 1;
  RECORDS_1: 2;
  SLOTS: 6;
  MODULUS: 8;
  HALF: 4;

  -- removes one bypass: 1 entry from write-back at compute, 2 entry from
  -- the second history register at metadata read, 3 metadata and 4 link
  -- from the second history register at compute
  MUTANT: 0;

  -- false lets an operation read metadata through a pointer that an
  -- operation of its flow one or two cycles ahead may still move
  POINTER_HOLD: true;

  -- false leaves the cursor on a record parked for order when that record
  -- is handed over between two walk steps
  POP_CURSOR: true;

type
  flow_t: 0..FLOWS-1;
  value_t: 0..MODULUS-1;
  segment_count_t: 0..SEGMENTS;
  record_count_t: 0..RECORDS;
  record_index_t: 0..RECORDS-1;
  slot_t: 0..SLOTS;
  real_slot_t: 0..SLOTS-1;
  stamp_t: 0..SEGMENTS+1;
  kind_t: enum { RECEIVE, DECISION, REPORT, WALK };
  handover_t: enum { NONE, TO_STREAM, TO_RELEASE };
  pick_t: 0..4*FLOWS;

  entry_t: record
    learned: boolean;
    offset: value_t;
    seq_prog: value_t;
    unsent: boolean;
    head: slot_t;
    tail: slot_t;
    cursor: slot_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    arg: record_index_t;
    progress: value_t;
    entry: entry_t;
    address: slot_t;
    word: stamp_t;
    link: slot_t;
  end;

  write_t: record
    valid: boolean;
    flow: flow_t;
    entry: entry_t;
    meta_we: boolean;
    meta_address: real_slot_t;
    meta: stamp_t;
    link_we: boolean;
    link_address: real_slot_t;
    link: slot_t;
  end;

  result_t: record
    out: handover_t;
    index: record_index_t;
    stamp: stamp_t;
    walk: boolean;
    walk_stamp: record_index_t;
    walk_progress: value_t;
  end;

  handed_t: record
    valid: boolean;
    index: record_index_t;
  end;

var
  -- flow table, slot metadata, next pointers and the sequential reference
  table: array[flow_t] of entry_t;
  meta: array[real_slot_t] of stamp_t;
  link: array[real_slot_t] of slot_t;
  reference: array[flow_t] of entry_t;
  reference_meta: array[real_slot_t] of stamp_t;
  reference_link: array[real_slot_t] of slot_t;

  -- loop stages and write-back history
  stage1: op_t;
  stage2: op_t;
  stage3: op_t;
  stage4: op_t;
  stage5: op_t;
  stage6: write_t;
  history1: write_t;
  history2: write_t;

  -- inputs and walk steps
  segments_taken: array[flow_t] of segment_count_t;
  records_taken: array[flow_t] of record_count_t;
  walk_wait: array[flow_t] of boolean;
  walk_stamp: array[flow_t] of record_index_t;
  walk_progress: array[flow_t] of value_t;

  -- scheduler
  handed: array[flow_t] of handed_t;
  sent: array[flow_t] of record_count_t;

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
-- Segment k covers recorded bytes 2k to 2k+2. Slots are not reused.

function empty(): slot_t;
begin
  return SLOTS;
end;

function read_stamp(): stamp_t;
begin
  return SEGMENTS;
end;

function unstamped(): stamp_t;
begin
  return SEGMENTS + 1;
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

-- pointer whose slot metadata an operation reads
function pointer(kind: kind_t; e: entry_t): slot_t;
begin
  switch kind
  case RECEIVE, WALK:
    return e.cursor;
  case REPORT:
    return e.head;
  else
    return empty();
  end;
end;

-- a stamped or skipped record at the cursor
procedure advance(var e: entry_t; c: real_slot_t; next: slot_t; stamp: stamp_t;
                  k: record_index_t; progress: value_t; var r: result_t);
begin
  if c = e.head & !e.unsent then
    r.out := TO_RELEASE;
    r.index := record_of(c);
    r.stamp := stamp;
    e.unsent := true;
    if c = e.tail then
      e.head := empty();
      e.tail := empty();
    else
      e.head := next;
    end;
  end;
  if c = e.tail then
    e.cursor := empty();
  else
    e.cursor := next;
    r.walk := true;
    r.walk_stamp := k;
    r.walk_progress := progress;
  end;
end;

procedure check_cursor(var e: entry_t; word: stamp_t; next: slot_t; k: record_index_t;
                       progress: value_t; var w: write_t; var r: result_t);
var c: real_slot_t;
begin
  if e.cursor != empty() then
    c := e.cursor;
    if word != unstamped() then
      advance(e, c, next, word, k, progress, r);
    elsif ge(progress, awaited(record_of(c))) then
      w.meta_we := true;
      w.meta_address := c;
      w.meta := k;
      advance(e, c, next, k, k, progress, r);
    end;
  end;
end;

-- one operation applied to one entry and the metadata at its pointer, as the engine specifies it
procedure apply(op: op_t; var e: entry_t; word: stamp_t; next: slot_t; var w: write_t; var r: result_t);
var rx_seq: value_t; rx_end: value_t; first: value_t; rec_start: value_t; rec_end: value_t;
    ready: boolean; s: real_slot_t;
begin
  r.out := NONE;
  undefine r.index;
  undefine r.stamp;
  r.walk := false;
  undefine r.walk_stamp;
  undefine r.walk_progress;
  w.meta_we := false;
  undefine w.meta_address;
  undefine w.meta;
  w.link_we := false;
  undefine w.link_address;
  undefine w.link;

  switch op.kind
  case RECEIVE:
    rx_seq := add(2 * op.arg, delta(op.flow));
    rx_end := add(2 * op.arg + 2, delta(op.flow));
    if !e.learned then
      first := e.offset;
      e.offset := sub(rx_seq, first);
      e.learned := true;
      e.seq_prog := add(first, sub(rx_end, rx_seq));
    else
      rec_start := sub(rx_seq, e.offset);
      rec_end := sub(rx_end, e.offset);
      if ge(e.seq_prog, rec_start) & gt(rec_end, e.seq_prog) then
        e.seq_prog := rec_end;
      end;
    end;
    check_cursor(e, word, next, op.arg, e.seq_prog, w, r);

  case WALK:
    check_cursor(e, word, next, op.arg, op.progress, w, r);

  case DECISION:
    s := slot_of(op.flow, op.arg);
    ready := !gated(op.arg) | (e.learned & ge(e.seq_prog, awaited(op.arg)));
    if e.head = empty() & !e.unsent & ready then
      if gated(op.arg) then
        r.out := TO_RELEASE;
      else
        r.out := TO_STREAM;
      end;
      r.index := op.arg;
      r.stamp := read_stamp();
      e.unsent := true;
    else
      w.meta_we := true;
      w.meta_address := s;
      if ready then
        w.meta := read_stamp();
      else
        w.meta := unstamped();
      end;
      if e.head = empty() then
        e.head := s;
      else
        w.link_we := true;
        w.link_address := e.tail;
        w.link := s;
      end;
      e.tail := s;
      if e.cursor = empty() & !ready then
        e.cursor := s;
      end;
    end;

  case REPORT:
    e.unsent := false;
    if e.head != empty() then
      if word != unstamped() then
        r.out := TO_RELEASE;
        r.index := record_of(e.head);
        r.stamp := word;
        e.unsent := true;
        if e.cursor = e.head & POP_CURSOR then
          if e.head = e.tail then
            e.cursor := empty();
          else
            e.cursor := next;
          end;
        end;
        if e.head = e.tail then
          e.head := empty();
          e.tail := empty();
        else
          e.head := next;
        end;
      end;
    end;
  end;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.learned = b.learned & a.offset = b.offset & a.seq_prog = b.seq_prog &
         a.unsent = b.unsent & a.head = b.head & a.tail = b.tail & a.cursor = b.cursor;
end;

function same_write(a: write_t; b: write_t): boolean;
begin
  if a.meta_we != b.meta_we | a.link_we != b.link_we then
    return false;
  end;
  if a.meta_we then
    if a.meta_address != b.meta_address | a.meta != b.meta then
      return false;
    end;
  end;
  if a.link_we then
    if a.link_address != b.link_address | a.link != b.link then
      return false;
    end;
  end;
  return true;
end;

function same_result(a: result_t; b: result_t): boolean;
begin
  if a.out != b.out | a.walk != b.walk then
    return false;
  end;
  if a.out != NONE then
    if a.index != b.index | a.stamp != b.stamp then
      return false;
    end;
  end;
  if a.walk then
    if a.walk_stamp != b.walk_stamp | a.walk_progress != b.walk_progress then
      return false;
    end;
  end;
  return true;
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.flow;
  undefine op.arg;
  undefine op.progress;
  undefine op.entry;
  undefine op.address;
  undefine op.word;
  undefine op.link;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.flow;
  undefine w.entry;
  w.meta_we := false;
  undefine w.meta_address;
  undefine w.meta;
  w.link_we := false;
  undefine w.link_address;
  undefine w.link;
end;

-- holds at issue

function in_loop(f: flow_t; op: op_t): boolean;
begin
  return op.valid & op.flow = f;
end;

-- Stage 3 forms the metadata address before the two operations ahead of
-- it have computed, so neither may be one that can move the pointer it uses.
function moves_pointer(f: flow_t; kind: kind_t; op: op_t): boolean;
begin
  if !in_loop(f, op) then
    return false;
  end;
  switch kind
  case RECEIVE:
    return op.kind != REPORT;
  case WALK, REPORT:
    return true;
  else
    return false;
  end;
end;

function pointer_held(f: flow_t; kind: kind_t): boolean;
begin
  return POINTER_HOLD & (moves_pointer(f, kind, stage1) | moves_pointer(f, kind, stage2));
end;

-- One event's walk must end before the next event of the flow looks at the
-- cursor, so that every record is checked against the events in their order.
-- An exact acknowledgment match would otherwise be missed.
function walking(f: flow_t; op: op_t): boolean;
begin
  return in_loop(f, op) & (op.kind = RECEIVE | op.kind = WALK);
end;

function receive_held(f: flow_t): boolean;
begin
  return walk_wait[f] | walking(f, stage1) | walking(f, stage2) | walking(f, stage3) |
         walking(f, stage4) | walking(f, stage5);
end;

function busy(): boolean;
begin
  return stage1.valid | stage2.valid | stage3.valid | stage4.valid | stage5.valid |
         stage6.valid | history1.valid | history2.valid;
end;

function legal(pick: pick_t): boolean;
var f: flow_t;
begin
  if pick = 4 * FLOWS then
    return busy();
  end;
  f := pick % FLOWS;
  switch pick / FLOWS
  case 0:
    return segments_taken[f] < segment_limit(f) & !receive_held(f) & !pointer_held(f, RECEIVE);
  case 1:
    return records_taken[f] < record_limit(f);
  case 2:
    return handed[f].valid & !pointer_held(f, REPORT);
  else
    return walk_wait[f] & !pointer_held(f, WALK);
  end;
end;

startstate "reset"
begin
  for f: flow_t do
    table[f].learned := false;
    table[f].offset := 0;
    table[f].seq_prog := 0;
    table[f].unsent := false;
    table[f].head := empty();
    table[f].tail := empty();
    table[f].cursor := empty();
    reference[f] := table[f];
    segments_taken[f] := 0;
    records_taken[f] := 0;
    walk_wait[f] := false;
    undefine walk_stamp[f];
    undefine walk_progress[f];
    handed[f].valid := false;
    undefine handed[f].index;
    sent[f] := 0;
  end;
  for s: real_slot_t do
    meta[s] := unstamped();
    link[s] := empty();
    reference_meta[s] := meta[s];
    reference_link[s] := link[s];
  end;
  clear_op(stage1);
  clear_op(stage2);
  clear_op(stage3);
  clear_op(stage4);
  clear_op(stage5);
  clear_write(stage6);
  clear_write(history1);
  clear_write(history2);
end;

-- one clock edge of the loop

ruleset pick: pick_t do
  rule "clock"
    legal(pick)
  ==>
  var e: entry_t; word: stamp_t; next: slot_t; w: write_t; r: result_t;
      ref_entry: entry_t; ref_address: slot_t; ref_word: stamp_t; ref_next: slot_t;
      ref_write: write_t; ref_result: result_t;
      new_write: write_t; next_stage2: op_t; next_stage4: op_t; f: flow_t;
  begin
    -- compute, stage 5
    clear_write(new_write);
    if stage5.valid then
      f := stage5.flow;
      e := stage5.entry;
      if history1.valid & history1.flow = f then
        e := history1.entry;
      end;
      if stage6.valid & stage6.flow = f & MUTANT != 1 then
        e := stage6.entry;
      end;

      if stage5.address != pointer(stage5.kind, e) then
        error "metadata read from a stale address";
      end;

      if stage5.address != empty() then
        word := stage5.word;
        next := stage5.link;
        if history2.meta_we & history2.meta_address = stage5.address & MUTANT != 3 then
          word := history2.meta;
        end;
        if history1.meta_we & history1.meta_address = stage5.address then
          word := history1.meta;
        end;
        if stage6.meta_we & stage6.meta_address = stage5.address then
          word := stage6.meta;
        end;
        if history2.link_we & history2.link_address = stage5.address & MUTANT != 4 then
          next := history2.link;
        end;
        if history1.link_we & history1.link_address = stage5.address then
          next := history1.link;
        end;
        if stage6.link_we & stage6.link_address = stage5.address then
          next := stage6.link;
        end;
      else
        undefine word;
        undefine next;
      end;

      w.valid := true;
      w.flow := f;
      apply(stage5, e, word, next, w, r);
      w.entry := e;

      -- sequential reference
      ref_entry := reference[f];
      ref_address := pointer(stage5.kind, ref_entry);
      if ref_address != empty() then
        ref_word := reference_meta[ref_address];
        ref_next := reference_link[ref_address];
      else
        undefine ref_word;
        undefine ref_next;
      end;
      apply(stage5, ref_entry, ref_word, ref_next, ref_write, ref_result);
      if !same_entry(e, ref_entry) | !same_write(w, ref_write) | !same_result(r, ref_result) then
        error "pipelined result differs from the sequential reference";
      end;
      reference[f] := ref_entry;
      if ref_write.meta_we then
        reference_meta[ref_write.meta_address] := ref_write.meta;
      end;
      if ref_write.link_we then
        reference_link[ref_write.link_address] := ref_write.link;
      end;
      new_write := w;

      -- hand-over and walk
      if r.out != NONE then
        if handed[f].valid then
          error "second hand-over for one flow";
        end;
        if gated(r.index) & r.stamp != read_stamp() & r.stamp != peer(r.index) then
          error "record stamped by a segment other than its peer";
        end;
        handed[f].valid := true;
        handed[f].index := r.index;
      end;
      if r.walk then
        walk_wait[f] := true;
        walk_stamp[f] := r.walk_stamp;
        walk_progress[f] := r.walk_progress;
      end;

      cover stage5.kind = RECEIVE & r.out != NONE & stage6.valid & stage6.flow = f &
            !stage6.entry.unsent & stage5.entry.unsent
            "transmit report one cycle ahead of the receive event that releases the head";
      cover stage5.kind = WALK & stage5.address != empty() & word = read_stamp()
            "walk steps over a record parked for order";
      cover history2.meta_we & history2.meta_address = stage5.address
            "metadata written on the edge of its read";
      cover history2.link_we & history2.link_address = stage5.address
            "link written on the edge of its read";
    end;

    -- metadata read, stage 3, with the entry bypass from write-back and history
    if stage3.valid then
      next_stage4 := stage3;
      f := stage3.flow;
      e := stage3.entry;
      if history2.valid & history2.flow = f & MUTANT != 2 then
        e := history2.entry;
      end;
      if history1.valid & history1.flow = f then
        e := history1.entry;
      end;
      if stage6.valid & stage6.flow = f then
        e := stage6.entry;
      end;
      cover history2.valid & history2.flow = f & !(history1.valid & history1.flow = f) &
            !(stage6.valid & stage6.flow = f) "entry written on the edge of its read";
      next_stage4.entry := e;
      next_stage4.address := pointer(stage3.kind, e);
      if next_stage4.address != empty() then
        next_stage4.word := meta[next_stage4.address];
        next_stage4.link := link[next_stage4.address];
      else
        undefine next_stage4.word;
        undefine next_stage4.link;
      end;
    else
      clear_op(next_stage4);
    end;

    -- entry read, stage 1
    if stage1.valid then
      next_stage2 := stage1;
      next_stage2.entry := table[stage1.flow];
    else
      clear_op(next_stage2);
    end;

    -- writes land after the reads of the same edge
    if stage6.valid then
      table[stage6.flow] := stage6.entry;
      if stage6.meta_we then
        meta[stage6.meta_address] := stage6.meta;
      end;
      if stage6.link_we then
        link[stage6.link_address] := stage6.link;
      end;
    end;

    history2 := history1;
    history1 := stage6;
    stage6 := new_write;
    stage5 := stage4;
    stage4 := next_stage4;
    stage3 := stage2;
    stage2 := next_stage2;

    -- next operation into stage 1
    clear_op(stage1);
    if pick < 4 * FLOWS then
      f := pick % FLOWS;
      stage1.valid := true;
      stage1.flow := f;
      switch pick / FLOWS
      case 0:
        stage1.kind := RECEIVE;
        stage1.arg := segments_taken[f];
        segments_taken[f] := segments_taken[f] + 1;
      case 1:
        stage1.kind := DECISION;
        stage1.arg := records_taken[f];
        records_taken[f] := records_taken[f] + 1;
      case 2:
        stage1.kind := REPORT;
        stage1.arg := handed[f].index;
        if handed[f].index != sent[f] then
          error "records of a flow left out of order";
        end;
        if gated(handed[f].index) & peer(handed[f].index) >= segments_taken[f] then
          error "gated record left before its peer was received";
        end;
        sent[f] := sent[f] + 1;
        handed[f].valid := false;
        undefine handed[f].index;
      else
        stage1.kind := WALK;
        stage1.arg := walk_stamp[f];
        stage1.progress := walk_progress[f];
        walk_wait[f] := false;
        undefine walk_stamp[f];
        undefine walk_progress[f];
      end;
    end;
  end;
end;

function finished(): boolean;
begin
  return !busy() &
    (forall f: flow_t do
      !walk_wait[f] & !handed[f].valid &
      segments_taken[f] = segment_limit(f) & records_taken[f] = record_limit(f) &
      sent[f] = record_limit(f)
    endforall);
end;

rule "replay finished"
  finished()
==>
begin
end;

invariant "tables equal the reference when the loop is empty"
  busy() |
  ((forall f: flow_t do same_entry(table[f], reference[f]) endforall) &
   (forall s: real_slot_t do meta[s] = reference_meta[s] & link[s] = reference_link[s] endforall));
