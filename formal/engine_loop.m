-- Gating engine loop, cycle by cycle, with its flow table, bypasses and port queues

const
  FLOWS: 2;
  SEGMENTS: 2;
  RECORDS: 3;
  MODULUS: 8;
  HALF: 4;

  -- 2 or 3 removes the bypass from the write that far ahead
  MUTANT: 0;

type
  flow_t: 0..FLOWS-1;
  value_t: 0..MODULUS-1;
  segment_count_t: 0..SEGMENTS;
  record_count_t: 0..RECORDS;
  record_index_t: 0..RECORDS-1;
  kind_t: enum { RECEIVE, DECISION, REPORT };
  handover_t: enum { NONE, TO_STREAM, TO_RELEASE };
  pick_t: 0..2*FLOWS+1;

  entry_t: record
    learned: boolean;
    offset: value_t;
    seq_prog: value_t;
    decided: record_count_t;
    head: record_count_t;
    unsent: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    arg: record_index_t;
  end;

  write_t: record
    valid: boolean;
    flow: flow_t;
    data: entry_t;
  end;

  sent_t: record
    flow: flow_t;
    index: record_index_t;
  end;

var
  -- flow table (EBR) and the sequential reference
  table: array[flow_t] of entry_t;
  reference: array[flow_t] of entry_t;

  -- loop stages
  stage1: op_t;
  stage2: op_t;
  stage3: op_t;
  ebr_latch: entry_t;
  ebr_output: entry_t;
  write1: write_t;
  write2: write_t;
  write3: write_t;

  -- inputs
  segment_ready: array[flow_t] of boolean;
  segments_taken: array[flow_t] of segment_count_t;
  record_ready: array[flow_t] of boolean;
  records_taken: array[flow_t] of record_count_t;

  -- scheduler
  stream_n: 0..FLOWS;
  stream: array[0..FLOWS-1] of sent_t;
  release: array[flow_t] of boolean;
  release_index: array[flow_t] of record_index_t;
  report_n: 0..FLOWS;
  report: array[0..FLOWS-1] of sent_t;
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

-- Segment k covers recorded bytes 2k to 2k+2. Record 0 is ungated and
-- record j > 0 waits for segment j-1.
function awaited(j: record_index_t): value_t;
begin
  return (2 * j) % MODULUS;
end;

function ready(e: entry_t; j: record_index_t): boolean;
begin
  return j = 0 | (e.learned & ge(e.seq_prog, awaited(j)));
end;

-- one operation applied to one entry, as the engine specifies it
procedure apply(op: op_t; var e: entry_t; var out: handover_t; var out_index: record_index_t);
var rx_seq: value_t; rx_end: value_t; first: value_t; rec_start: value_t; rec_end: value_t;
begin
  out := NONE;
  undefine out_index;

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
  case DECISION:
    e.decided := e.decided + 1;
  case REPORT:
    e.unsent := false;
  end;

  -- head step
  if !e.unsent & e.head < e.decided then
    if ready(e, e.head) then
      if op.kind = DECISION & op.arg = e.head & e.head = 0 then
        out := TO_STREAM;
      else
        out := TO_RELEASE;
      end;
      out_index := e.head;
      e.unsent := true;
      e.head := e.head + 1;
    end;
  end;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  return a.learned = b.learned & a.offset = b.offset & a.seq_prog = b.seq_prog &
         a.decided = b.decided & a.head = b.head & a.unsent = b.unsent;
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.flow;
  undefine op.arg;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.flow;
  undefine w.data;
end;

-- arbiter: receive events first, then reports and decisions in any order
function any_segment(): boolean;
begin
  return exists f: flow_t do segment_ready[f] endexists;
end;

function legal(pick: pick_t): boolean;
begin
  if pick < FLOWS then
    return segment_ready[pick];
  elsif pick < 2 * FLOWS then
    return !any_segment() & record_ready[pick - FLOWS];
  elsif pick = 2 * FLOWS then
    return !any_segment() & report_n > 0;
  else
    return !any_segment() & report_n = 0 &
           !(exists f: flow_t do record_ready[f] endexists);
  end;
end;

function busy(): boolean;
begin
  return stage1.valid | stage2.valid | stage3.valid | write1.valid | write2.valid | write3.valid;
end;

startstate "reset"
begin
  for f: flow_t do
    table[f].learned := false;
    table[f].offset := 0;
    table[f].seq_prog := 0;
    table[f].decided := 0;
    table[f].head := 0;
    table[f].unsent := false;
    reference[f] := table[f];
    segment_ready[f] := false;
    segments_taken[f] := 0;
    record_ready[f] := false;
    records_taken[f] := 0;
    release[f] := false;
    undefine release_index[f];
    sent[f] := 0;
  end;
  clear_op(stage1);
  clear_op(stage2);
  clear_op(stage3);
  undefine ebr_latch;
  undefine ebr_output;
  clear_write(write1);
  clear_write(write2);
  clear_write(write3);
  stream_n := 0;
  undefine stream;
  report_n := 0;
  undefine report;
end;

-- inputs arrive between edges

ruleset f: flow_t do
  rule "segment arrives"
    !segment_ready[f] & segments_taken[f] < SEGMENTS
  ==>
  begin
    segment_ready[f] := true;
  end;

  rule "record arrives"
    !record_ready[f] & records_taken[f] < RECORDS
  ==>
  begin
    record_ready[f] := true;
  end;
end;

-- scheduler

rule "send stream head"
  stream_n > 0
==>
var frame: sent_t;
begin
  frame := stream[0];
  for i: 0..FLOWS-2 do
    stream[i] := stream[i + 1];
  end;
  stream_n := stream_n - 1;
  undefine stream[stream_n];
  if frame.index != sent[frame.flow] then
    error "records of a flow left out of order";
  end;
  sent[frame.flow] := sent[frame.flow] + 1;
  report[report_n] := frame;
  report_n := report_n + 1;
end;

ruleset f: flow_t do
  rule "send from release set"
    release[f]
  ==>
  begin
    if release_index[f] != sent[f] then
      error "records of a flow left out of order";
    end;
    if release_index[f] > segments_taken[f] then
      error "gated record left before its peer was received";
    end;
    sent[f] := sent[f] + 1;
    report[report_n].flow := f;
    report[report_n].index := release_index[f];
    report_n := report_n + 1;
    release[f] := false;
    undefine release_index[f];
  end;
end;

-- one clock edge of the loop

ruleset pick: pick_t do
  rule "clock"
    legal(pick) & (busy() | pick < 2 * FLOWS + 1)
  ==>
  var input: entry_t; result: entry_t; expected: entry_t;
      out: handover_t; out_index: record_index_t;
      ref_out: handover_t; ref_index: record_index_t;
      next_latch: entry_t; next_output: entry_t;
  begin
    -- compute stage, newest in-flight write wins
    if stage3.valid then
      input := ebr_output;
      if write3.valid & write3.flow = stage3.flow & MUTANT != 3 then
        input := write3.data;
      end;
      if write2.valid & write2.flow = stage3.flow & MUTANT != 2 then
        input := write2.data;
      end;
      if write1.valid & write1.flow = stage3.flow then
        input := write1.data;
      end;
      result := input;
      apply(stage3, result, out, out_index);

      expected := reference[stage3.flow];
      apply(stage3, expected, ref_out, ref_index);
      if !same(result, expected) | out != ref_out then
        error "pipelined result differs from the sequential reference";
      end;
      if out != NONE then
        if out_index != ref_index then
          error "pipelined result differs from the sequential reference";
        end;
      end;
      reference[stage3.flow] := expected;

      switch out
      case TO_STREAM:
        stream[stream_n].flow := stage3.flow;
        stream[stream_n].index := out_index;
        stream_n := stream_n + 1;
      case TO_RELEASE:
        if release[stage3.flow] then
          error "second release-set entry for one flow";
        end;
        release[stage3.flow] := true;
        release_index[stage3.flow] := out_index;
      case NONE:
      end;
    end;

    -- EBR in normal mode: a read and a write of one address on one edge return the old word
    if stage2.valid then
      next_output := ebr_latch;
    else
      undefine next_output;
    end;
    if stage1.valid then
      next_latch := table[stage1.flow];
    else
      undefine next_latch;
    end;
    if write1.valid then
      table[write1.flow] := write1.data;
    end;
    ebr_output := next_output;
    ebr_latch := next_latch;

    -- write-back history
    write3 := write2;
    write2 := write1;
    if stage3.valid then
      write1.valid := true;
      write1.flow := stage3.flow;
      write1.data := result;
    else
      clear_write(write1);
    end;

    stage3 := stage2;
    stage2 := stage1;

    -- next operation into stage 1
    if pick < FLOWS then
      stage1.valid := true;
      stage1.kind := RECEIVE;
      stage1.flow := pick;
      stage1.arg := segments_taken[pick];
      segments_taken[pick] := segments_taken[pick] + 1;
      segment_ready[pick] := false;
    elsif pick < 2 * FLOWS then
      stage1.valid := true;
      stage1.kind := DECISION;
      stage1.flow := pick - FLOWS;
      stage1.arg := records_taken[pick - FLOWS];
      records_taken[pick - FLOWS] := records_taken[pick - FLOWS] + 1;
      record_ready[pick - FLOWS] := false;
    elsif pick = 2 * FLOWS then
      stage1.valid := true;
      stage1.kind := REPORT;
      stage1.flow := report[0].flow;
      stage1.arg := report[0].index;
      for i: 0..FLOWS-2 do
        report[i] := report[i + 1];
      end;
      report_n := report_n - 1;
      undefine report[report_n];
    else
      clear_op(stage1);
    end;

    cover stage3.valid & write1.valid & stage3.flow = write1.flow "same flow at distance 1";
    cover stage3.valid & write2.valid & stage3.flow = write2.flow & !(write1.valid & write1.flow = stage3.flow) "same flow at distance 2";
    cover stage3.valid & write3.valid & stage3.flow = write3.flow &
          !(write1.valid & write1.flow = stage3.flow) & !(write2.valid & write2.flow = stage3.flow) "same flow at distance 3";
  end;
end;

function finished(): boolean;
begin
  return !busy() & stream_n = 0 & report_n = 0 &
    (forall f: flow_t do
      !segment_ready[f] & !record_ready[f] & !release[f] &
      segments_taken[f] = SEGMENTS & records_taken[f] = RECORDS & sent[f] = RECORDS
    endforall);
end;

rule "replay finished"
  finished()
==>
begin
end;

invariant "table equals the reference when the loop is empty"
  busy() | forall f: flow_t do same(table[f], reference[f]) endforall;
