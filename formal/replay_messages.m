-- Replay messages of one port pair, the DUT between its ports and the gating engine

const
  SLOTS: 3;
  RECORDS: 4;
  FLOWS: 2;
  RELEASE_SIZE: 1;
  WIRE: 3;
  MODULUS: 16;
  HALF: 8;
  DELTA_EVEN: 5;
  DELTA_ODD: 11;
  ORDINALS: 3;

  -- false restores learning a no-SYN offset from the DUT
  FIX_NOSYN_OFFSET: true;

  -- false lets a SYN direction learn from its first received segment,
  -- whatever that segment carries
  FIX_LEARN_ON_SYN: true;

  -- false checks a receive event against the parked head only
  FIX_CURSOR: true;

  -- false lets any acknowledgment of the awaited value satisfy an
  -- acknowledgment-kind record
  FIX_ORDINAL: true;

  -- true closes generation G at once when a G+1 flow start arrives while
  -- G has a running timer
  SUPERSEDE_AT_ONCE: false;

  -- true lets the lossy DUT deliver a frame twice
  DUT_DUPLICATES: false;

  -- false parks a record of the open generation behind a newer generation's
  -- record on its port, and stops the walk at a record of an older one
  FIX_GENERATION_ORDER: true;

  -- false lets a parked head wait only for what has left the other port,
  -- never for an other end that is done
  FIX_DONE_WAITS: true;

  -- false takes an acknowledgment-kind head's peer as sent once the sent
  -- acknowledgment reaches the awaited value, whatever the ordinal
  FIX_SENT_ORDINAL: true;

  -- false counts every sent segment with the sent acknowledgment, a recorded
  -- retransmission of a data segment included
  FIX_SENT_OCCURRENCE: true;

  -- false counts every received segment that repeats the acknowledgment
  -- progress, a data segment that moves no sequence progress included
  FIX_RECEIVED_OCCURRENCE: true;

type
  port_t: 0..1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  flow_t: 0..FLOWS-1;
  index_t: 0..RECORDS-1;
  length_t: 0..RECORDS;
  value_t: 0..MODULUS-1;
  gen_t: 0..3;
  wire_t: 0..WIRE-1;
  scenario_t: 0..11;
  ordinal_t: 0..ORDINALS;
  state_t: enum { CLOSED, OPEN };
  outcome_t: enum { RUNNING, COMPLETED, TIMED_OUT, EVICTED, SUPERSEDED };

  record_t: record
    flow: flow_t;
    gen: gen_t;
    marker: boolean;
    start: boolean;
    last: boolean;
    gated: boolean;
    await_ack: boolean;
    awaited: value_t;
    ordinal: ordinal_t;
    peer: index_t;
    syn: boolean;
    ackf: boolean;
    seq: value_t;
    seq_end: value_t;
    ack: value_t;
  end;

  frame_t: record
    origin: index_t;
    flow: flow_t;
    gen: gen_t;
    syn: boolean;
    ackf: boolean;
    seq: value_t;
    seq_end: value_t;
    ack: value_t;
  end;

  direction_t: record
    learned: boolean;
    offset: value_t;
    seq_prog: value_t;
    ack_prog: value_t;
    ack_count: ordinal_t;
    pending: boolean;
    sent_seq: value_t;
    sent_ack: value_t;
    sent_count: ordinal_t;
    done: boolean;
  end;

  entry_t: record
    gen: gen_t;
    state: state_t;
    nosyn: boolean;
    dir: array[port_t] of direction_t;
  end;

  queue_t: record
    n: count_t;
    slot: array[slot_t] of slot_t;
  end;

  flow_queue_t: record
    n: 0..FLOWS;
    flow: array[flow_t] of flow_t;
  end;

var
  lossy: boolean;
  scenario_now: scenario_t;
  slots_used: array[port_t] of count_t;
  script: array[port_t] of array[index_t] of record_t;
  script_len: array[port_t] of length_t;
  next_read: array[port_t] of length_t;

  store: array[port_t] of array[slot_t] of index_t;
  stamped: array[port_t] of array[slot_t] of boolean;
  ack_add: array[port_t] of array[slot_t] of value_t;
  discard_flag: array[port_t] of array[slot_t] of boolean;

  free: array[port_t] of array[slot_t] of boolean;
  reader: array[port_t] of queue_t;
  park: array[flow_t] of array[port_t] of queue_t;
  unsent: array[flow_t] of array[port_t] of boolean;
  wheel: array[port_t] of array[slot_t] of boolean;
  release: array[port_t] of array[slot_t] of boolean;
  stream: array[port_t] of queue_t;
  report: array[port_t] of queue_t;

  entry: array[flow_t] of entry_t;
  wire: array[port_t] of array[wire_t] of frame_t;
  wire_n: array[port_t] of 0..WIRE;

  -- flows in the order their timers started, per port
  timer_order: array[port_t] of flow_queue_t;
  queued: array[flow_t] of array[port_t] of boolean;

  -- checker state
  returned: array[port_t] of array[index_t] of boolean;
  last_sent: array[port_t] of array[flow_t] of length_t;
  outcome: array[flow_t] of array[gen_t] of outcome_t;

-- serial arithmetic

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

function newer(g: gen_t; h: gen_t): boolean;
begin
  return (g + 4 - h) % 4 = 1;
end;

-- DUT translation

-- In scenario 5 the DUT answers the even end's SYN itself, for the odd end
function proxy(): boolean;
begin
  return scenario_now = 5;
end;

function flow_nosyn(f: flow_t; g: gen_t): boolean;
begin
  return exists p: port_t do exists i: index_t do
    i < script_len[p] & script[p][i].flow = f & script[p][i].gen = g &
    script[p][i].start & !script[p][i].syn
  endexists endexists;
end;

function starts_with_syn(p: port_t; f: flow_t; g: gen_t): boolean;
begin
  return exists i: index_t do
    i < script_len[p] & script[p][i].flow = f & script[p][i].gen = g &
    script[p][i].start & script[p][i].syn
  endexists;
end;

-- The fixed rule takes a no-SYN direction's offset as zero, so the DUT of the
-- model must not translate such a flow. A translating DUT then shows as timeouts.
function dut_delta(d: port_t; f: flow_t; g: gen_t): value_t;
begin
  if FIX_NOSYN_OFFSET & flow_nosyn(f, g) then
    return 0;
  elsif d = 0 then
    return DELTA_EVEN;
  else
    return DELTA_ODD;
  end;
end;

-- queues

procedure push(var queue: queue_t; s: slot_t);
begin
  assert queue.n < SLOTS "queue overflow";
  queue.slot[queue.n] := s;
  queue.n := queue.n + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: slot_t do
    if i + 1 < queue.n then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.n := queue.n - 1;
  undefine queue.slot[queue.n];
end;

function head_record(f: flow_t; q: port_t): record_t;
begin
  return script[q][store[q][park[f][q].slot[0]]];
end;

function head_gen(f: flow_t; q: port_t): gen_t;
begin
  return script[q][store[q][park[f][q].slot[0]]].gen;
end;

function tail_gen(f: flow_t; q: port_t): gen_t;
begin
  return script[q][store[q][park[f][q].slot[park[f][q].n - 1]]].gen;
end;

function head_start(f: flow_t; q: port_t): boolean;
begin
  return script[q][store[q][park[f][q].slot[0]]].start;
end;

procedure free_slot(q: port_t; s: slot_t);
begin
  undefine store[q][s];
  undefine stamped[q][s];
  undefine ack_add[q][s];
  undefine discard_flag[q][s];
  free[q][s] := true;
end;

-- In scenario 6 generation 1 starts in the middle of generation 0, so
-- generation 0 is superseded even through a lossless DUT. In scenarios 7
-- and 8 the even end's head waits for something that the odd end never
-- sends, so the flow times out.
function expected_outcome(f: flow_t; g: gen_t): outcome_t;
begin
  if scenario_now = 6 & f = 0 & g = 0 then
    return SUPERSEDED;
  end;
  if (scenario_now = 7 | scenario_now = 8) & f = 0 & g = 0 then
    return TIMED_OUT;
  end;
  return COMPLETED;
end;

procedure discard(q: port_t; s: slot_t);
var r: record_t;
begin
  r := script[q][store[q][s]];
  if !lossy & expected_outcome(r.flow, r.gen) = COMPLETED then
    error "record discarded with a lossless DUT";
  end;
  cover true "record discarded";
  discard_flag[q][s] := true;
  push(report[q], s);
end;

-- flow entry

function satisfied(f: flow_t; q: port_t; s: slot_t): boolean;
var r: record_t;
begin
  r := script[q][store[q][s]];
  if r.gen != entry[f].gen | entry[f].state != OPEN then
    return false;
  end;
  if r.gated & !stamped[q][s] then
    return false;
  end;
  if r.ackf & !entry[f].dir[1 - q].learned & !((r.start & !r.syn) | entry[f].nosyn) then
    return false;
  end;
  return true;
end;

procedure mark_nosyn(f: flow_t; r: record_t);
begin
  if r.start & !r.syn & r.gen = entry[f].gen & entry[f].state = OPEN then
    entry[f].nosyn := true;
  end;
end;

procedure hand_over(f: flow_t; q: port_t; s: slot_t; to_stream: boolean);
begin
  if entry[f].dir[1 - q].learned then
    ack_add[q][s] := entry[f].dir[1 - q].offset;
  else
    ack_add[q][s] := 0;
  end;
  discard_flag[q][s] := false;
  unsent[f][q] := true;
  if to_stream then
    push(stream[q], s);
  else
    wheel[q][s] := true;
  end;
  cover script[q][store[q][s]].ackf & !entry[f].dir[1 - q].learned "no-SYN record sent before learning";
end;

procedure try_head(f: flow_t; q: port_t);
var s: slot_t; g: gen_t;
begin
  for i: slot_t do
    if FIX_GENERATION_ORDER & park[f][q].n > 0 then
      g := head_gen(f, q);
      if (g != entry[f].gen & !newer(g, entry[f].gen)) | (g = entry[f].gen & entry[f].state != OPEN) then
        discard(q, park[f][q].slot[0]);
        pop(park[f][q]);
      end;
    end;
  end;
  if park[f][q].n > 0 & !unsent[f][q] then
    s := park[f][q].slot[0];
    if satisfied(f, q, s) then
      pop(park[f][q]);
      hand_over(f, q, s, false);
    end;
  end;
end;

-- peer already back when the record is read or learning completes
function peer_met(f: flow_t; d: port_t; r: record_t): boolean;
begin
  alias o: entry[f].dir[d] do
    if o.pending then
      return false;
    end;
    if r.await_ack then
      if isundefined(o.ack_prog) then
        return false;
      end;
      if FIX_ORDINAL then
        return (o.ack_prog = r.awaited & o.ack_count >= r.ordinal) | gt(o.ack_prog, r.awaited);
      end;
      return ge(o.ack_prog, r.awaited);
    end;
    if !o.learned then
      return false;
    end;
    return ge(o.seq_prog, r.awaited);
  end;
end;

-- stamp from the cursor with the progress already made
procedure restamp(f: flow_t; q: port_t);
var stop: boolean; s: slot_t; r: record_t;
begin
  stop := false;
  for i: slot_t do
    if !stop & i < park[f][q].n then
      s := park[f][q].slot[i];
      r := script[q][store[q][s]];
      if r.gen != entry[f].gen then
        if !FIX_GENERATION_ORDER | newer(r.gen, entry[f].gen) then
          stop := true;
        end;
      elsif r.gated & !stamped[q][s] then
        if peer_met(f, 1 - q, r) then
          stamped[q][s] := true;
        else
          stop := true;
        end;
      end;
    end;
  end;
  try_head(f, q);
end;

-- The record message of an end's flow start carries its first sequence
-- number, which completes a learning that began before the end sent anything.
procedure note_start(f: flow_t; q: port_t; r: record_t);
begin
  if r.start & r.gen = entry[f].gen & entry[f].state = OPEN then
    alias me: entry[f].dir[q] do
      if me.pending then
        cover true "learning completed when the flow start is read";
        me.offset := sub(me.offset, r.seq);
        me.seq_prog := sub(me.seq_prog, me.offset);
        me.learned := true;
        me.pending := false;
        assert me.offset = dut_delta(q, f, r.gen) "offset learned from a segment other than the first";
        restamp(f, 1 - q);
      elsif !me.learned & isundefined(me.offset) & r.syn then
        me.offset := r.seq;
      end;
    end;
  end;
end;

procedure open_flow(f: flow_t; g: gen_t);
begin
  entry[f].gen := g;
  entry[f].state := OPEN;
  entry[f].nosyn := false;
  for d: port_t do
    entry[f].dir[d].learned := false;
    undefine entry[f].dir[d].offset;
    undefine entry[f].dir[d].seq_prog;
    undefine entry[f].dir[d].ack_prog;
    undefine entry[f].dir[d].ack_count;
    entry[f].dir[d].pending := false;
    undefine entry[f].dir[d].sent_seq;
    undefine entry[f].dir[d].sent_ack;
    undefine entry[f].dir[d].sent_count;
    entry[f].dir[d].done := false;
  end;
end;

function can_open(f: flow_t): boolean;
begin
  return entry[f].state = CLOSED |
    (entry[f].dir[0].done & entry[f].dir[1].done);
end;

procedure try_open(f: flow_t);
var found: boolean; g: gen_t; r: record_t;
begin
  found := false;
  if can_open(f) then
    for q: port_t do
      if !found & park[f][q].n > 0 then
        r := head_record(f, q);
        if newer(r.gen, entry[f].gen) & r.start then
          found := true;
          g := r.gen;
        end;
      end;
    end;
  end;
  if found then
    cover true "parked generation opens";
    open_flow(f, g);
    for q: port_t do
      if park[f][q].n > 0 then
        mark_nosyn(f, head_record(f, q));
        note_start(f, q, head_record(f, q));
      end;
    end;
    for q: port_t do
      try_head(f, q);
    end;
  end;
end;

procedure close_flow(f: flow_t; why: outcome_t);
begin
  for q: port_t do
    for i: slot_t do
      if park[f][q].n > 0 then
        if head_gen(f, q) = entry[f].gen then
          discard(q, park[f][q].slot[0]);
          pop(park[f][q]);
        end;
      end;
    end;
  end;
  cover why = TIMED_OUT "flow timed out";
  cover why = EVICTED "flow evicted";
  cover why = SUPERSEDED "generation superseded";
  outcome[f][entry[f].gen] := why;
  entry[f].state := CLOSED;
  for d: port_t do
    undefine entry[f].dir[d].sent_count;
  end;
end;

-- The timer runs only while what the head waits for has left the other port,
-- or the other end is done and nothing more leaves there
function waiting_on_peer(f: flow_t; q: port_t): boolean;
var s: slot_t; r: record_t;
begin
  if entry[f].state != OPEN | park[f][q].n = 0 | unsent[f][q] then
    return false;
  end;
  s := park[f][q].slot[0];
  r := script[q][store[q][s]];
  if r.gen != entry[f].gen | satisfied(f, q, s) then
    return false;
  end;
  alias o: entry[f].dir[1 - q] do
    if FIX_DONE_WAITS & o.done then
      return true;
    end;
    if r.gated & !stamped[q][s] then
      if r.await_ack then
        if isundefined(o.sent_ack) then
          return false;
        end;
        if FIX_SENT_ORDINAL then
          return (o.sent_ack = r.awaited & o.sent_count >= r.ordinal) | gt(o.sent_ack, r.awaited);
        end;
        return ge(o.sent_ack, r.awaited);
      else
        return !isundefined(o.sent_seq) & ge(o.sent_seq, r.awaited);
      end;
    end;
    return !isundefined(o.sent_seq);
  end;
end;

-- A flow enters its port's timer order when its timer starts and stays
-- until eviction pops it, so each flow has at most one entry per port.
procedure track_timers();
begin
  for q: port_t do
    for f: flow_t do
      if waiting_on_peer(f, q) & !queued[f][q] then
        timer_order[q].flow[timer_order[q].n] := f;
        timer_order[q].n := timer_order[q].n + 1;
        queued[f][q] := true;
      end;
    end;
  end;
end;

procedure pop_timer_order(q: port_t);
begin
  queued[timer_order[q].flow[0]][q] := false;
  for i: flow_t do
    if i + 1 < timer_order[q].n then
      timer_order[q].flow[i] := timer_order[q].flow[i + 1];
    end;
  end;
  timer_order[q].n := timer_order[q].n - 1;
  undefine timer_order[q].flow[timer_order[q].n];
end;

function eviction_candidate(q: port_t): boolean;
begin
  return exists i: flow_t do
    i < timer_order[q].n & waiting_on_peer(timer_order[q].flow[i], q)
  endexists;
end;

-- receive event, segment sent by end d
procedure receive(d: port_t; x: frame_t);
var f: flow_t; q: port_t; first: value_t; rec_start: value_t; rec_end: value_t;
    stop: boolean; s: slot_t; r: record_t; head_stamped: boolean; moved: boolean;
begin
  f := x.flow;
  q := 1 - d;
  returned[d][x.origin] := true;
  if x.gen != entry[f].gen | entry[f].state != OPEN then
    cover x.gen != entry[f].gen "segment of another generation dropped";
    return;
  end;

  alias o: entry[f].dir[d] do
    if isundefined(o.sent_seq) & !proxy() then
      error "segment received before its transmit report";
    end;

    -- sequence progress and learning. Only a SYN is kept as pending, and a
    -- direction whose flow start has SYN learns only from its SYN. Any other
    -- segment ahead of that SYN came after a hole and moves nothing.
    moved := false;
    if FIX_LEARN_ON_SYN & !x.syn & !o.pending & !o.learned &
       (isundefined(o.offset) | starts_with_syn(d, f, x.gen)) then
      cover true "segment ahead of its direction's SYN ignored";
    elsif !o.pending & !o.learned & isundefined(o.offset) then
      cover true "segment arrives before its end's flow start is read";
      o.pending := true;
      o.offset := x.seq;
      o.seq_prog := x.seq_end;
    elsif !o.pending & !o.learned then
      cover isundefined(o.sent_seq) "offset learned before the end sent anything";
      first := o.offset;
      o.offset := sub(x.seq, first);
      o.learned := true;
      o.seq_prog := add(first, sub(x.seq_end, x.seq));
      moved := true;
      assert o.offset = dut_delta(d, f, x.gen) "offset learned from a segment other than the first";
    elsif !o.pending then
      rec_start := sub(x.seq, o.offset);
      rec_end := sub(x.seq_end, o.offset);
      if ge(o.seq_prog, rec_start) & gt(rec_end, o.seq_prog) then
        o.seq_prog := rec_end;
        moved := true;
      end;
    end;

    -- acknowledgment progress and its occurrence count
    if x.ackf then
      if isundefined(o.ack_prog) then
        o.ack_prog := x.ack;
        o.ack_count := 1;
      elsif gt(x.ack, o.ack_prog) then
        o.ack_prog := x.ack;
        o.ack_count := 1;
      elsif x.ack = o.ack_prog then
        if FIX_RECEIVED_OCCURRENCE & x.seq_end != x.seq & !moved then
          cover true "received repeat that is no occurrence";
        elsif o.ack_count < ORDINALS then
          o.ack_count := o.ack_count + 1;
        end;
      end;
    end;

    -- stamping walk from the cursor, or from the head only without it
    if o.learned then
      head_stamped := false;
      if park[f][q].n > 0 then
        head_stamped := stamped[q][park[f][q].slot[0]];
      end;
      stop := false;
      for i: slot_t do
        if !stop & i < park[f][q].n then
          s := park[f][q].slot[i];
          r := script[q][store[q][s]];
          if r.gen != entry[f].gen then
            if !FIX_GENERATION_ORDER | newer(r.gen, entry[f].gen) then
              stop := true;
            end;
          elsif r.gated & !stamped[q][s] then
            if (!r.await_ack & ge(o.seq_prog, r.awaited)) |
               (r.await_ack & x.ackf & x.ack = r.awaited &
                (!FIX_ORDINAL | o.ack_count = r.ordinal)) then
              cover i > 0 "walk stamps behind the head";
              cover i > 0 & head_stamped "cursor stamps behind a stamped head";
              cover r.await_ack & r.ordinal > 1 "acknowledgment repeat satisfies its ordinal";
              stamped[q][s] := true;
            else
              stop := true;
            end;
          elsif !FIX_CURSOR then
            stop := true;
          end;
        end;
      end;
    end;
  end;

  try_head(f, q);
end;

-- scheduler start of a frame
procedure transmit(q: port_t; s: slot_t);
var r: record_t;
begin
  r := script[q][store[q][s]];
  if store[q][s] + 1 <= last_sent[q][r.flow] then
    error "records of a flow left out of stream order";
  end;
  last_sent[q][r.flow] := store[q][s] + 1;
  if r.gated & !returned[1 - q][r.peer] then
    error "gated record left before its peer came back";
  end;
  if r.ackf & ack_add[q][s] != dut_delta(1 - q, r.flow, r.gen) &
     !(flow_nosyn(r.flow, r.gen) & ack_add[q][s] = 0) then
    error "acknowledgment sent with a wrong offset";
  end;
  push(report[q], s);
end;

-- ownership

function release_count(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if release[p][s] then n := n + 1; end;
  end;
  return n;
end;

function handed_over(p: port_t; f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if (wheel[p][s] | release[p][s]) & script[p][store[p][s]].flow = f then n := n + 1; end;
    if s < stream[p].n then
      if script[p][store[p][stream[p].slot[s]]].flow = f then n := n + 1; end;
    end;
  end;
  return n;
end;

function owners(p: port_t; s: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if free[p][s] then n := n + 1; end;
  if wheel[p][s] then n := n + 1; end;
  if release[p][s] then n := n + 1; end;
  for i: slot_t do
    if i < reader[p].n & reader[p].slot[i] = s then n := n + 1; end;
    if i < stream[p].n & stream[p].slot[i] = s then n := n + 1; end;
    if i < report[p].n & report[p].slot[i] = s then n := n + 1; end;
    for f: flow_t do
      if i < park[f][p].n & park[f][p].slot[i] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

-- scenarios

procedure write_record(p: port_t; i: index_t; f: flow_t; g: gen_t; start: boolean; last: boolean;
              syn: boolean; ackf: boolean; seq: value_t; seq_end: value_t; ack: value_t;
              gated: boolean; await_ack: boolean; awaited: value_t; peer: index_t;
              ordinal: ordinal_t);
begin
  script[p][i].flow := f;
  script[p][i].gen := g;
  script[p][i].marker := false;
  script[p][i].start := start;
  script[p][i].last := last;
  script[p][i].syn := syn;
  script[p][i].ackf := ackf;
  script[p][i].seq := seq;
  script[p][i].seq_end := seq_end;
  script[p][i].ack := ack;
  script[p][i].gated := gated;
  script[p][i].await_ack := await_ack;
  script[p][i].awaited := awaited;
  script[p][i].peer := peer;
  script[p][i].ordinal := ordinal;
  if i + 1 > script_len[p] then
    script_len[p] := i + 1;
  end;
end;

-- An empty-end marker: this end has no record of the flow in the generation
procedure write_marker(p: port_t; i: index_t; f: flow_t; g: gen_t);
begin
  write_record(p, i, f, g, false, true, false, false, 0, 0, 0, false, false, 0, 0, 0);
  script[p][i].marker := true;
end;

procedure load(scenario: scenario_t);
begin
  switch scenario
  case 0:
    -- handshake flow 0 beside a no-SYN flow 1
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 1, 0, true,  true,  false, true,  8, 10, 2,  false, false, 0, 0, 0);
    write_record(0, 2, 0, 0, false, true,  false, true,  1, 3, 5,   true,  false, 5, 0, 0);
    write_record(1, 0, 0, 0, true,  false, true,  true,  4, 5, 1,   true,  false, 1, 0, 0);
    write_record(1, 1, 1, 0, true,  true,  false, true,  2, 2, 10,  true,  false, 10, 1, 0);
    write_record(1, 2, 0, 0, false, true,  false, true,  5, 5, 3,   true,  false, 3, 2, 0);
  case 1:
    -- no-SYN flow, two segments before the first answer
    write_record(0, 0, 0, 0, true,  false, false, true,  8, 10, 2,  false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  10, 12, 2, false, false, 0, 0, 0);
    write_record(1, 0, 0, 0, true,  false, false, true,  2, 2, 10,  true,  false, 10, 0, 0);
    write_record(1, 1, 0, 0, false, true,  false, true,  2, 2, 12,  true,  false, 12, 1, 0);
  case 2:
    -- index reuse, generation 1 read behind generation 0
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  1, 1, 5,   true,  false, 5, 0, 0);
    write_record(0, 2, 0, 1, true,  true,  true,  false, 8, 9, 0,   false, false, 0, 0, 0);
    write_record(1, 0, 0, 0, true,  true,  true,  true,  4, 5, 1,   true,  false, 1, 0, 0);
    write_record(1, 1, 0, 1, true,  true,  true,  true,  12, 13, 9, true,  false, 9, 2, 0);
  case 3:
    -- acknowledgment-kind record behind a sequence-kind head, one peer for both
    write_record(0, 0, 0, 0, true,  false, false, true,  8, 10, 2,  false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, false, false, true,  10, 12, 2, false, false, 0, 0, 0);
    write_record(0, 2, 0, 0, false, false, false, true,  12, 14, 4, true,  false, 4, 0, 0);
    write_record(0, 3, 0, 0, false, true,  false, true,  14, 14, 4, true,  true,  10, 0, 1);
    write_record(1, 0, 0, 0, true,  false, false, true,  2, 4, 10,  true,  false, 10, 0, 0);
    write_record(1, 1, 0, 0, false, true,  false, true,  4, 4, 12,  true,  false, 12, 1, 0);
  case 4:
    -- two even-end segments with one acknowledgment value return while the
    -- odd end's stamped head waits behind an unsent record
    write_record(0, 0, 0, 0, true,  false, false, true,  8, 10, 2,  false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  10, 12, 2, false, false, 0, 0, 0);
    write_record(1, 0, 0, 0, true,  false, false, true,  2, 2, 8,   false, false, 0, 0, 0);
    write_record(1, 1, 0, 0, false, false, false, true,  2, 2, 10,  true,  false, 10, 0, 0);
    write_record(1, 2, 0, 0, false, true,  false, true,  2, 2, 12,  true,  true,  2, 1, 2);
  case 6:
    -- index reuse, generation 1's SYN read before generation 0's last record
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 1, true,  true,  true,  false, 8, 9, 0,   false, false, 0, 0, 0);
    write_record(0, 2, 0, 0, false, true,  false, true,  1, 1, 5,   true,  false, 5, 0, 0);
    write_record(1, 0, 0, 0, true,  true,  true,  true,  4, 5, 1,   true,  false, 1, 0, 0);
    write_record(1, 1, 0, 1, true,  true,  true,  true,  12, 13, 9, true,  false, 9, 1, 0);
  case 5:
    -- handshake through a DUT that answers the SYN for the odd end
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  1, 1, 5,   true,  false, 5, 0, 0);
    write_record(1, 0, 0, 0, true,  true,  true,  true,  4, 5, 1,   true,  false, 1, 0, 0);
  case 7:
    -- flow recorded on the even end only, its ACK segment waiting for an
    -- offset that the odd end can never teach
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  1, 3, 5,   false, false, 0, 0, 0);
    write_marker(1, 0, 0, 0);
  case 8:
    -- the even end's data segment waits for sequence progress beyond the odd
    -- end's last segment
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  1, 3, 5,   true,  false, 9, 0, 0);
    write_record(1, 0, 0, 0, true,  true,  true,  true,  4, 5, 1,   true,  false, 1, 0, 0);
  case 9:
    -- handshake with the odd end's FIN ungated behind its SYN-ACK, so that
    -- the FIN can come back when the SYN-ACK is lost
    write_record(0, 0, 0, 0, true,  false, true,  false, 0, 1, 0,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  1, 1, 5,   true,  false, 5, 0, 0);
    write_record(1, 0, 0, 0, true,  false, true,  true,  4, 5, 1,   true,  false, 1, 0, 0);
    write_record(1, 1, 0, 0, false, true,  false, true,  5, 6, 1,   false, false, 0, 0, 0);
  case 10:
    -- the even end retransmits its data segment before a pure ACK with the
    -- same acknowledgment, the second occurrence, which the odd end awaits
    write_record(0, 0, 0, 0, true,  false, false, true,  8, 10, 2,  false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, false, false, true,  8, 10, 2,  false, false, 0, 0, 0);
    write_record(0, 2, 0, 0, false, true,  false, true,  10, 10, 2, false, false, 0, 0, 0);
    write_record(1, 0, 0, 0, true,  true,  false, true,  2, 2, 10,  true,  true,  2, 2, 2);
  case 11:
    -- two pure ACKs with one acknowledgment, the odd end awaiting the second,
    -- so that a copy of the first from the DUT can stand in for it
    write_record(0, 0, 0, 0, true,  false, false, true,  8, 8, 2,   false, false, 0, 0, 0);
    write_record(0, 1, 0, 0, false, true,  false, true,  8, 8, 2,   false, false, 0, 0, 0);
    write_record(1, 0, 0, 0, true,  true,  false, true,  2, 4, 8,   true,  true,  2, 1, 2);
  end;
end;

function slot_count(scenario: scenario_t; p: port_t): count_t;
begin
  if scenario = 4 & p = 1 then
    return 3;
  end;
  return 2;
end;

ruleset scenario: scenario_t; mode: boolean do
  startstate "load scenario"
  begin
    lossy := mode;
    scenario_now := scenario;
    for p: port_t do
      slots_used[p] := slot_count(scenario, p);
      timer_order[p].n := 0;
      undefine timer_order[p].flow;
      script_len[p] := 0;
      next_read[p] := 0;
      reader[p].n := 0;
      stream[p].n := 0;
      report[p].n := 0;
      for s: slot_t do
        undefine store[p][s];
        undefine stamped[p][s];
        undefine ack_add[p][s];
        undefine discard_flag[p][s];
        free[p][s] := s < slots_used[p];
        wheel[p][s] := false;
        release[p][s] := false;
      end;
      wire_n[p] := 0;
      for w: wire_t do
        undefine wire[p][w];
      end;
      for i: index_t do
        returned[p][i] := false;
      end;
      for f: flow_t do
        last_sent[p][f] := 0;
      end;
    end;
    for f: flow_t do
      for q: port_t do
        park[f][q].n := 0;
        unsent[f][q] := false;
        queued[f][q] := false;
      end;
      for g: gen_t do
        outcome[f][g] := RUNNING;
      end;
      open_flow(f, 3);
      entry[f].state := CLOSED;
    end;
    load(scenario);
  end;
end;

-- reader

ruleset p: port_t do
  rule "read record"
    next_read[p] < script_len[p] & exists s: slot_t do free[p][s] endexists
  ==>
  var chosen: slot_t; found: boolean;
  begin
    found := false;
    for s: slot_t do
      if !found & free[p][s] then
        chosen := s;
        found := true;
      end;
    end;
    free[p][chosen] := false;
    store[p][chosen] := next_read[p];
    stamped[p][chosen] := false;
    push(reader[p], chosen);
    next_read[p] := next_read[p] + 1;
  end;
end;

-- stream decision

ruleset q: port_t do
  rule "stream decision"
    reader[q].n > 0
  ==>
  var s: slot_t; r: record_t; f: flow_t;
  begin
    s := reader[q].slot[0];
    pop(reader[q]);
    r := script[q][store[q][s]];
    f := r.flow;

    if SUPERSEDE_AT_ONCE & newer(r.gen, entry[f].gen) & r.start & entry[f].state = OPEN &
       !(entry[f].dir[0].done & entry[f].dir[1].done) &
       (waiting_on_peer(f, 0) | waiting_on_peer(f, 1)) then
      close_flow(f, SUPERSEDED);
    end;

    if newer(r.gen, entry[f].gen) & (r.start | r.marker) & park[f][q].n = 0 & can_open(f) then
      open_flow(f, r.gen);
    end;

    -- A record of the open generation behind a newer one could never leave,
    -- so its generation is superseded and the record discarded
    if FIX_GENERATION_ORDER & r.gen = entry[f].gen & entry[f].state = OPEN & park[f][q].n > 0 &
       !(entry[f].dir[0].done & entry[f].dir[1].done) &
       newer(tail_gen(f, q), entry[f].gen) then
      cover true "generation superseded at a decision";
      close_flow(f, SUPERSEDED);
      try_open(f);
    end;

    -- No scenario reads a marker behind a parked record or of a generation
    -- that cannot open yet, so the model takes every marker at once.
    if (r.gen != entry[f].gen & !newer(r.gen, entry[f].gen)) |
       (r.gen = entry[f].gen & entry[f].state != OPEN) then
      discard(q, s);
    elsif r.marker then
      assert r.gen = entry[f].gen & park[f][q].n = 0 & !unsent[f][q] "empty-end marker parked";
      cover true "empty-end marker taken";
      entry[f].dir[q].done := true;
      if entry[f].dir[0].done & entry[f].dir[1].done then
        outcome[f][entry[f].gen] := COMPLETED;
      end;
      free_slot(q, s);
      try_open(f);
    elsif newer(r.gen, entry[f].gen) then
      push(park[f][q], s);
    else
      mark_nosyn(f, r);
      note_start(f, q, r);

      -- read after its peer returned
      if r.gated then
        stamped[q][s] := peer_met(f, 1 - q, r);
        cover stamped[q][s] "read after its peer returned";
      end;

      if park[f][q].n > 0 | unsent[f][q] then
        push(park[f][q], s);
      elsif r.gated |
            (r.ackf & !entry[f].dir[1 - q].learned & !((r.start & !r.syn) | entry[f].nosyn)) then
        push(park[f][q], s);
        try_head(f, q);
      else
        hand_over(f, q, s, true);
      end;
    end;
    track_timers();
  end;
end;

-- scheduler

ruleset q: port_t; s: slot_t do
  rule "wheel to release set"
    wheel[q][s] & release_count(q) < RELEASE_SIZE
  ==>
  begin
    wheel[q][s] := false;
    release[q][s] := true;
  end;

  rule "send from release set"
    release[q][s]
  ==>
  begin
    cover exists t: slot_t do wheel[q][t] endexists "release set full, wheel entry waits";
    release[q][s] := false;
    transmit(q, s);
  end;
end;

ruleset q: port_t do
  rule "send stream head"
    stream[q].n > 0
  ==>
  var s: slot_t;
  begin
    s := stream[q].slot[0];
    pop(stream[q]);
    transmit(q, s);
  end;
end;

-- transmit report

ruleset q: port_t do
  rule "transmit report"
    report[q].n > 0 &
    (discard_flag[q][report[q].slot[0]] | wire_n[q] < WIRE)
  ==>
  var s: slot_t; r: record_t; f: flow_t; w: wire_t; waited: boolean; repeat: boolean; beyond: boolean;
  begin
    s := report[q].slot[0];
    pop(report[q]);
    if discard_flag[q][s] then
      free_slot(q, s);
    else
      r := script[q][store[q][s]];
      f := r.flow;
      unsent[f][q] := false;

      -- The frame enters the DUT only once its report has been taken, because
      -- a frame lasts longer than the report crossing.
      if proxy() & q = 1 & store[q][s] = 0 then
        cover true "DUT absorbs the end's own answer";
      else
        w := wire_n[q];
        wire_n[q] := wire_n[q] + 1;
        wire[q][w].origin := store[q][s];
        wire[q][w].flow := f;
        wire[q][w].gen := r.gen;
        wire[q][w].syn := r.syn;
        wire[q][w].ackf := r.ackf;
        wire[q][w].seq := add(r.seq, dut_delta(q, f, r.gen));
        wire[q][w].seq_end := add(r.seq_end, dut_delta(q, f, r.gen));
        if r.ackf then
          wire[q][w].ack := sub(add(r.ack, ack_add[q][s]), dut_delta(1 - q, f, r.gen));
        end;
      end;

      cover r.gen != entry[f].gen | entry[f].state != OPEN "frame of a closed generation sent";
      if r.gen = entry[f].gen & entry[f].state = OPEN then
        waited := waiting_on_peer(f, 1 - q);
        repeat := false;
        alias o: entry[f].dir[q] do
          if isundefined(o.sent_seq) then
            if FIX_NOSYN_OFFSET & !r.syn & !o.learned then
              o.offset := 0;
              o.learned := true;
              o.pending := false;
              o.seq_prog := r.seq;
            elsif !o.learned & !o.pending & isundefined(o.offset) then
              o.offset := r.seq;
            end;
          end;
          beyond := true;
          if !isundefined(o.sent_seq) then
            beyond := gt(r.seq_end, o.sent_seq);
          end;
          if beyond then
            o.sent_seq := r.seq_end;
          end;

          -- sent acknowledgment and its occurrence count
          if r.ackf then
            if isundefined(o.sent_ack) then
              o.sent_ack := r.ack;
              o.sent_count := 1;
            elsif gt(r.ack, o.sent_ack) then
              o.sent_ack := r.ack;
              o.sent_count := 1;
            elsif r.ack = o.sent_ack then
              if FIX_SENT_OCCURRENCE & r.seq_end != r.seq & !beyond then
                cover true "sent repeat that is no occurrence";
              else
                repeat := true;
                if o.sent_count < ORDINALS then
                  o.sent_count := o.sent_count + 1;
                end;
              end;
            end;
          end;
          cover repeat & !waited & waiting_on_peer(f, 1 - q) "repeated sent acknowledgment starts a timer";

          if r.last then
            o.done := true;
          end;
        end;
        if entry[f].dir[0].done & entry[f].dir[1].done then
          outcome[f][entry[f].gen] := COMPLETED;
        end;
      end;

      free_slot(q, s);
      try_head(f, q);
      try_head(f, 1 - q);
      try_open(f);
    end;
    track_timers();
  end;
end;

-- DUT

procedure take_frame(d: port_t; w: wire_t);
begin
  for i: wire_t do
    if i >= w & i + 1 < wire_n[d] then
      wire[d][i] := wire[d][i + 1];
    end;
  end;
  wire_n[d] := wire_n[d] - 1;
  undefine wire[d][wire_n[d]];
end;

-- the proxy's own SYN-ACK, sent to the even port when it takes the SYN
procedure answer_for_odd_end(x: frame_t);
var r: record_t; w: wire_t;
begin
  r := script[1][0];
  assert wire_n[1] < WIRE "DUT wire overflow";
  w := wire_n[1];
  wire_n[1] := wire_n[1] + 1;
  wire[1][w].origin := 0;
  wire[1][w].flow := x.flow;
  wire[1][w].gen := x.gen;
  wire[1][w].syn := r.syn;
  wire[1][w].ackf := r.ackf;
  wire[1][w].seq := add(r.seq, dut_delta(1, x.flow, x.gen));
  wire[1][w].seq_end := add(r.seq_end, dut_delta(1, x.flow, x.gen));
  wire[1][w].ack := r.ack;
end;

-- A lossless DUT keeps the order of each direction. A lossy one may also drop
-- and reorder, and the engine treats a reordered segment as a lost one.
ruleset d: port_t; w: wire_t do
  rule "DUT delivers"
    w < wire_n[d] & (lossy | w = 0)
  ==>
  var x: frame_t;
  begin
    x := wire[d][w];
    take_frame(d, w);
    if proxy() & d = 0 & x.origin = 0 then
      answer_for_odd_end(x);
    end;
    receive(d, x);
    track_timers();
  end;

  rule "DUT drops"
    lossy & w < wire_n[d]
  ==>
  begin
    take_frame(d, w);
  end;

  rule "DUT delivers a copy"
    DUT_DUPLICATES & lossy & w < wire_n[d]
  ==>
  begin
    receive(d, wire[d][w]);
    track_timers();
  end;
end;

-- sweep

-- The recorded gap ahead of a segment that has not left yet can be longer
-- than any timeout, so a lossless run may time out a running timer whose head
-- waits for such a segment. The peer has left once its port has sent it or a
-- later record of the flow, because a flow's records leave in stream order.
function waits_on_unsent(f: flow_t; q: port_t): boolean;
var r: record_t;
begin
  if !waiting_on_peer(f, q) | entry[f].dir[1 - q].done then
    return false;
  end;
  r := head_record(f, q);
  if r.gated & !stamped[q][park[f][q].slot[0]] then
    return last_sent[1 - q][f] <= r.peer;
  end;
  return !exists i: index_t do
    i < last_sent[1 - q][f] & script[1 - q][i].flow = f & script[1 - q][i].gen = r.gen
  endexists;
end;

ruleset f: flow_t do
  rule "timeout"
    (lossy | expected_outcome(f, entry[f].gen) = TIMED_OUT | waits_on_unsent(f, 0) | waits_on_unsent(f, 1)) &
    (waiting_on_peer(f, 0) | waiting_on_peer(f, 1))
  ==>
  begin
    if !lossy & expected_outcome(f, entry[f].gen) != TIMED_OUT then
      error "lossless flow timed out before its peer was sent";
    end;
    cover !lossy "flow times out through a lossless DUT";
    close_flow(f, TIMED_OUT);
    try_open(f);
    track_timers();
  end;
end;

-- Eviction takes the oldest running timer of the port, dropping entries of
-- flows that were released or closed since they entered.
ruleset q: port_t do
  rule "evict"
    lossy & next_read[q] < script_len[q] &
    !(exists s: slot_t do free[q][s] endexists) &
    eviction_candidate(q)
  ==>
  var f: flow_t;
  begin
    while !waiting_on_peer(timer_order[q].flow[0], q) do
      pop_timer_order(q);
    end;
    f := timer_order[q].flow[0];
    pop_timer_order(q);
    close_flow(f, EVICTED);
    try_open(f);
    track_timers();
  end;
end;

-- A newer flow start waiting behind a stalled generation closes it when its
-- timer expires.
ruleset q: port_t; f: flow_t do
  rule "supersede"
    lossy & entry[f].state = OPEN & (waiting_on_peer(f, 0) | waiting_on_peer(f, 1)) &
    park[f][q].n > 0 & newer(head_gen(f, q), entry[f].gen) & head_start(f, q)
  ==>
  begin
    close_flow(f, SUPERSEDED);
    try_open(f);
    track_timers();
  end;
end;

-- Nothing is left to move, so a running timer would expire.
function quiet(): boolean;
begin
  return forall p: port_t do
    wire_n[p] = 0 & reader[p].n = 0 & stream[p].n = 0 & report[p].n = 0 &
    (next_read[p] = script_len[p] | !(exists s: slot_t do free[p][s] endexists)) &
    !(exists s: slot_t do wheel[p][s] | release[p][s] endexists)
  endforall;
end;

rule "lossless flow stalls"
  !lossy & quiet() &
  (exists f: flow_t do
    (waiting_on_peer(f, 0) | waiting_on_peer(f, 1)) & expected_outcome(f, entry[f].gen) = COMPLETED
  endexists)
==>
begin
  error "flow timed out with a lossless DUT";
end;

-- every flow generation completes, or is closed and reported
function finished(): boolean;
begin
  return
    (forall p: port_t do
      next_read[p] = script_len[p] & reader[p].n = 0 & stream[p].n = 0 & report[p].n = 0 &
      (forall s: slot_t do s >= slots_used[p] | free[p][s] endforall) &
      wire_n[p] = 0
    endforall) &
    (forall p: port_t do forall i: index_t do
      i >= script_len[p] |
      (outcome[script[p][i].flow][script[p][i].gen] != RUNNING &
       (lossy | outcome[script[p][i].flow][script[p][i].gen] =
                expected_outcome(script[p][i].flow, script[p][i].gen)))
    endforall endforall);
end;

rule "replay finished"
  finished()
==>
begin
end;

invariant "slot owned once"
  forall p: port_t do forall s: slot_t do
    owners(p, s) = 1 | (s >= slots_used[p] & owners(p, s) = 0)
  endforall endforall;

invariant "one handed-over record per flow and port"
  forall p: port_t do forall f: flow_t do
    handed_over(p, f) <= 1 & (handed_over(p, f) = 1 -> unsent[f][p])
  endforall endforall;

invariant "release set size"
  forall p: port_t do release_count(p) <= RELEASE_SIZE endforall;

invariant "every running timer is in its port's timer order"
  forall p: port_t do forall f: flow_t do
    waiting_on_peer(f, p) -> queued[f][p]
  endforall endforall;
