// Loop stage 6: one operation applied to its flow entry and slot metadata
//
// Stage 4 has settled every part of the rules that needs no metadata and
// stage 5 every compare and choice that does, so this stage only assembles
// what the operation writes and sends. Each kind of operation gets its own
// block, and the one-hot kind picks one result. A walk or head step that
// needs another slot's metadata leaves as a follow-up operation.
module tgen_engine_step
  import tgen_pkg::*;
  import tgen_engine_pkg::*;
#(
  parameter int PAIR = 0
) (
  // The receive event's own fields were used in stage 4, and only the
  // flow-wide fields of the entry are used, the rest arrives port-normalized
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t         op,
  input  flow_entry_t entry,
  input  prepared_t   prepared,
  /* verilator lint_on UNUSEDSIGNAL */
  input  port_list_t  own_list,
  input  port_list_t  other_list,
  input  direction_t  own_dir,
  input  direction_t  sender_dir,
  input  meta_t       meta,
  input  decision_t   decision,
  input  logic [31:0] now,
  output result_t     result
);

  function automatic follow_t head_step(input logic port, input logic [10:0] flow,
                                        input logic [31:0] base, input logic both);
    follow_t queued;
    queued            = '0;
    queued.port       = port;
    queued.flow       = flow;
    queued.time_value = base;
    queued.both       = both;
    return queued;
  endfunction

  function automatic handover_t handover_of(input logic [7:0] slot_number, input logic ext,
                                            input logic [7:0] ext_slot, input logic release_set,
                                            input logic [31:0] due, input logic [31:0] ack_add);
    handover_t out;
    out.slot        = slot_number;
    out.ext         = ext;
    out.ext_slot    = ext_slot;
    out.release_set = release_set;
    out.discard     = 1'b0;
    out.due         = due;
    out.ack_add     = ack_add;
    return out;
  endfunction

  function automatic report_t report_of(input logic [7:0] kind, input logic port,
                                        input logic [10:0] flow, input logic [3:0] generation);
    report_t out;
    out.kind       = kind;
    out.port       = {PAIR[0], port};
    out.flow       = flow;
    out.generation = generation;
    out.count      = '0;
    return out;
  endfunction

  // Place the normalized parts back by port
  function automatic flow_entry_t entry_of(input parts_t parts, input logic port);
    flow_entry_t out;
    out.generation  = parts.generation;
    out.state       = parts.state;
    out.nosyn       = parts.nosyn;
    out.successor   = parts.successor;
    out.timer       = parts.timer;
    out.port[port]  = parts.own_list;
    out.port[!port] = parts.other_list;
    out.dir[port]   = parts.own_dir;
    out.dir[!port]  = parts.sender_dir;
    return out;
  endfunction

  logic       p;
  // Stage 5 has used most of the metadata already
  /* verilator lint_off UNUSEDSIGNAL */
  slot_info_t info;
  stamp_t     stamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] next;
  logic [8:0] kind;

  assign p     = op.port;
  assign info  = meta.info;
  assign stamp = meta.stamp;
  assign next  = meta.next;
  assign kind  = prepared.kind;

  parts_t given;

  assign given = '{generation: entry.generation, state: entry.state, nosyn: entry.nosyn,
                   successor: entry.successor, timer: entry.timer, own_list: own_list,
                   other_list: other_list, own_dir: own_dir, sender_dir: sender_dir};

  // Receive event and walk step: the stamp cursor of port p
  result_t r_walk;
  parts_t  q_walk;

  always_comb begin
    port_list_t list;
    logic       advance, hand, last;

    list   = own_list;
    r_walk = '0;
    q_walk = given;

    advance = decision.walk_advance;
    hand    = decision.walk_hand;
    last    = prepared.cursor_is_tail;

    r_walk.stamp_write   = decision.walk_satisfied;
    r_walk.stamp_address = {p, own_list.cursor};
    r_walk.stamp         = '{stamped: 1'b1, time_value: op.time_value};

    r_walk.handover_valid = hand;
    r_walk.handover_port  = p;
    r_walk.handover       = handover_of(own_list.cursor, info.ext, info.ext_slot, 1'b1, decision.walk_due,
                                        prepared.ack_add);
    r_walk.increment[COUNT_HANDOVERS] = hand;

    if (advance) begin
      list.cursor_valid = !last;
      list.cursor       = next;
    end
    if (hand) begin
      list.parked  = !last;
      list.head    = next;
      list.unsent  = 1'b1;
      list.running = 1'b0;
    end

    // A receive event of a flow that is not open, or of another generation, is dropped
    r_walk.entry_write = !kind[KIND_RECEIVE] || (entry.state == FLOW_OPEN && op.generation == entry.generation);
    r_walk.increment[COUNT_DROPPED] = kind[KIND_RECEIVE] && !r_walk.entry_write;
    q_walk.own_list = list;
    if (hand) q_walk.timer = '0;
    if (kind[KIND_RECEIVE] && r_walk.entry_write) q_walk.sender_dir = prepared.received;

    if (advance && !last) begin
      r_walk.follow_valid        = 1'b1;
      r_walk.follow.walk         = 1'b1;
      r_walk.follow.port         = p;
      r_walk.follow.flow         = op.flow;
      r_walk.follow.generation   = entry.generation;
      r_walk.follow.time_value   = op.time_value;
      r_walk.follow.seq_progress = prepared.walk_progress;
      r_walk.follow.ack          = op.ack;
      r_walk.follow.ack_flag     = op.ack_flag;
      r_walk.follow.ack_count    = prepared.walk_count;
      r_walk.follow.late         = op.late;
      r_walk.follow.then_head    = kind[KIND_RECEIVE] ? prepared.learned_now : op.then_head;
      r_walk.follow.head_port    = kind[KIND_RECEIVE] ? p : op.head_port;
      r_walk.follow.both         = op.both;
    end else if (kind[KIND_RECEIVE] ? (prepared.learned_now && prepared.walk_active) : op.then_head) begin
      r_walk.follow_valid = 1'b1;
      r_walk.follow       = head_step(kind[KIND_RECEIVE] ? p : op.head_port, op.flow, op.time_value, op.both);
    end
  end

  // Head step: discard, open, or hand over the head of port p
  result_t r_head;
  parts_t  q_head;

  always_comb begin
    port_list_t  list, other;
    direction_t  own, sender;
    parts_t      flow_fields;
    logic        open, dead, current, marker, hand, pop, last;

    list        = own_list;
    other       = other_list;
    own         = own_dir;
    sender      = sender_dir;
    flow_fields = given;
    r_head      = '0;

    marker  = info.rtype == REC_END;
    open    = decision.head_open;
    dead    = decision.head_dead;
    current = decision.head_current;
    hand    = decision.head_hand;
    last    = prepared.head_is_tail;

    // An opening clears both directions and starts the new generation
    if (open) begin
      flow_fields.generation = info.generation;
      flow_fields.state      = FLOW_OPEN;
      flow_fields.nosyn      = !info.syn;
      flow_fields.successor  = 1'b0;
      flow_fields.timer      = '0;
      own            = '0;
      sender         = '0;
      list.running   = 1'b0;
      other.running  = 1'b0;
    end
    r_head.increment[COUNT_OPENED] = open;

    // Ungated head parked for order: its time base is the previous frame's end
    r_head.stamp_write   = current && !marker && !info.gated && !stamp.stamped && !own_list.unsent;
    r_head.stamp_address = {p, own_list.head};
    r_head.stamp         = '{stamped: 1'b1, time_value: op.time_value};

    pop = dead || (current && marker) || hand;

    r_head.handover_valid = hand;
    r_head.handover_port  = p;
    r_head.handover       = handover_of(own_list.head, info.ext, info.ext_slot, 1'b1, decision.head_due,
                                        open ? 32'd0 : prepared.ack_add);
    r_head.increment[COUNT_HANDOVERS] = hand;

    if (current && !marker && info.flow_start && !info.syn) flow_fields.nosyn = 1'b1;
    if (current && marker) own.done = 1'b1;
    if (hand) begin
      list.unsent       = 1'b1;
      list.running      = 1'b0;
      flow_fields.timer = '0;
    end
    if (pop) begin
      list.parked = !last;
      list.head   = next;
      if (last) list.cursor_valid = 1'b0;
      else if (own_list.cursor == own_list.head) list.cursor = next;
    end

    // Discarded and end-marker slots go straight back to the free list
    r_head.free          = (dead || (current && marker)) ? {info.ext && dead, 1'b1} : 2'b00;
    r_head.free_port     = p;
    r_head.free_slot     = own_list.head;
    r_head.free_ext_slot = info.ext_slot;
    r_head.increment[COUNT_DISCARDED] = dead;
    r_head.discard_note       = dead;
    r_head.discard_port       = p;
    r_head.discard_generation = info.generation;

    r_head.entry_write = 1'b1;
    flow_fields.own_list   = list;
    flow_fields.other_list = other;
    flow_fields.own_dir    = own;
    flow_fields.sender_dir = sender;
    q_head = flow_fields;

    if (decision.head_again) begin
      r_head.follow_valid = 1'b1;
      r_head.follow       = head_step(p, op.flow, op.time_value, decision.head_again_both);
    end else if (decision.head_other) begin
      r_head.follow_valid = 1'b1;
      r_head.follow       = head_step(!p, op.flow, op.time_value, 1'b0);
    end
  end

  // Transmit report: the slot is free and the direction has sent more
  result_t r_report;
  parts_t  q_report;

  always_comb begin
    direction_t own;
    port_list_t list;

    own      = own_dir;
    list     = own_list;
    r_report = '0;

    r_report.free          = {info.ext, 1'b1};
    r_report.free_port     = p;
    r_report.free_slot     = op.slot;
    r_report.free_ext_slot = info.ext_slot;

    list.unsent = !decision.report_tcp && own_list.unsent;
    if (decision.report_first) begin
      own.first_sent = 1'b1;
      own.pending    = 1'b0;
    end
    if (decision.report_sent_seq) own.sent_seq = info.seq_end;
    if (decision.report_proxy) begin
      own.offset       = decision.report_proxy_offset;
      own.seq_progress = decision.report_proxy_progress;
      own.learned      = 1'b1;
    end
    // A direction that starts without SYN is learned here with offset 0
    if (decision.report_learn) begin
      own.offset = info.syn ? info.seq : 32'd0;
      if (!info.syn) begin
        own.seq_progress = info.seq;
        own.learned      = 1'b1;
      end
    end
    if (decision.report_sent_ack) begin
      own.sent_ack       = info.ack;
      own.sent_ack_valid = 1'b1;
    end
    if (decision.report_done) own.done = 1'b1;

    r_report.entry_write = decision.report_tcp;
    q_report          = given;
    q_report.own_list = list;
    q_report.own_dir  = own;

    r_report.follow_valid = decision.report_tcp;
    if (decision.report_proxy) begin
      r_report.follow.walk       = 1'b1;
      r_report.follow.port       = !p;
      r_report.follow.flow       = op.flow;
      r_report.follow.generation = entry.generation;
      r_report.follow.time_value = now;
      r_report.follow.late       = 1'b1;
      r_report.follow.then_head  = 1'b1;
      r_report.follow.head_port  = p;
      r_report.follow.both       = 1'b1;
    end else begin
      r_report.follow = head_step(p, op.flow, decision.report_base, decision.report_both);
    end
  end

  // Stream decision of a record message on port p, settled in stage 4
  result_t r_decide;
  parts_t  q_decide;

  always_comb begin
    port_list_t  list, other;
    direction_t  own, sender;
    parts_t      flow_fields;
    logic        plain, raw, dead;

    list        = own_list;
    other       = other_list;
    own         = own_dir;
    sender      = sender_dir;
    flow_fields = given;
    r_decide    = '0;

    raw   = op.info.rtype == REC_RAW;
    plain = op.info.rtype == REC_EXT || (op.info.rtype == REC_END && !op.info.last);
    dead  = !raw && !plain && prepared.decide_class == CLASS_DEAD;

    if (prepared.decide_opened) begin
      flow_fields.generation = op.info.generation;
      flow_fields.state      = FLOW_OPEN;
      flow_fields.successor  = 1'b0;
      flow_fields.timer      = '0;
      own           = '0;
      sender        = '0;
      list.running  = 1'b0;
      other.running = 1'b0;
    end
    r_decide.increment[COUNT_OPENED] = prepared.decide_opened;
    flow_fields.nosyn = prepared.decide_nosyn;
    if (prepared.decide_successor) flow_fields.successor = 1'b1;

    // Learning that waited for this end's recorded first sequence number
    if (prepared.decide_proxy) begin
      own.offset       = prepared.proxy_offset;
      own.seq_progress = prepared.proxy_progress;
      own.learned      = 1'b1;
    end
    if (prepared.decide_pending_clear) own.pending = 1'b0;
    if (prepared.decide_end_done) own.done = 1'b1;

    // Hand over now, to the stream queue or (read late) the release set
    r_decide.handover_valid = raw || prepared.decide_send;
    r_decide.handover_port  = p;
    r_decide.handover       = handover_of(op.slot, op.info.ext, op.info.ext_slot,
                                          !raw && prepared.decide_release,
                                          (!raw && prepared.decide_release) ? decision.now_due : 32'd0,
                                          raw ? 32'd0 : prepared.decide_ack_add);
    r_decide.increment[COUNT_HANDOVERS] = raw || prepared.decide_send;
    if (prepared.decide_send) begin
      list.unsent       = 1'b1;
      list.running      = 1'b0;
      flow_fields.timer = '0;
    end

    // Park: link behind the tail, set its stamp, point the cursor at it if free
    r_decide.stamp_write   = prepared.decide_park;
    r_decide.stamp_address = {p, op.slot};
    r_decide.stamp         = '{stamped: prepared.decide_stamped, time_value: now};
    r_decide.next_write    = prepared.decide_park && own_list.parked;
    r_decide.next_address  = {p, own_list.tail};
    r_decide.next          = op.slot;
    if (prepared.decide_park) begin
      list.parked = 1'b1;
      list.tail   = op.slot;
      if (!own_list.parked) list.head = op.slot;
      if (!own_list.cursor_valid && prepared.decide_candidate) begin
        list.cursor_valid = 1'b1;
        list.cursor       = op.slot;
      end
    end

    // Slots that go nowhere return at once
    r_decide.free          = (plain || dead || prepared.decide_end_done) ? {op.info.ext && !prepared.decide_end_done, 1'b1} : 2'b00;
    r_decide.free_port     = p;
    r_decide.free_slot     = op.slot;
    r_decide.free_ext_slot = op.info.ext_slot;
    r_decide.increment[COUNT_DISCARDED] = dead;
    r_decide.discard_note       = dead;
    r_decide.discard_port       = p;
    r_decide.discard_generation = op.info.generation;

    r_decide.entry_write = !raw && !plain;
    flow_fields.own_list   = list;
    flow_fields.other_list = other;
    flow_fields.own_dir    = own;
    flow_fields.sender_dir = sender;
    q_decide = (raw || plain) ? given : flow_fields;

    if (!raw && !plain && (prepared.decide_opened || (prepared.decide_end_done && sender_dir.done))) begin
      r_decide.follow_valid = 1'b1;
      r_decide.follow       = head_step(p, op.flow, now, 1'b1);
    end else if (prepared.decide_proxy) begin
      r_decide.follow_valid      = 1'b1;
      r_decide.follow.walk       = 1'b1;
      r_decide.follow.port       = !p;
      r_decide.follow.flow       = op.flow;
      r_decide.follow.generation = entry.generation;
      r_decide.follow.time_value = now;
      r_decide.follow.late       = 1'b1;
      r_decide.follow.then_head  = 1'b1;
      r_decide.follow.head_port  = !p;
    end
  end

  // Sweep step: timer of port p, and the flow's timeout on the odd step
  result_t r_sweep;
  parts_t  q_sweep;

  always_comb begin
    port_list_t  list, other;
    parts_t      flow_fields;
    logic        waits, open, expire;

    list        = own_list;
    other       = other_list;
    flow_fields = given;
    r_sweep     = '0;

    open  = entry.state == FLOW_OPEN;
    waits = decision.sweep_waits;

    r_sweep.evict_push       = waits && !own_list.running;
    r_sweep.evict_port       = p;
    r_sweep.evict_generation = entry.generation;
    list.running = open ? waits : own_list.running;

    // A stalled generation with the next one's flow start parked is superseded
    expire = open && p && (waits || other_list.running) && prepared.timer_expired;
    if (open && p) flow_fields.timer = (waits || other_list.running) ? prepared.timer_next : 12'd0;
    if (expire) begin
      flow_fields.state = FLOW_HOLD;
      flow_fields.timer = '0;
      list.running      = 1'b0;
      other.running     = 1'b0;
    end
    r_sweep.report_valid = expire;
    r_sweep.report       = report_of(entry.successor ? REPORT_SUPERSEDED : REPORT_TIMED_OUT,
                                     !other_list.running, op.flow, entry.generation);
    r_sweep.increment[COUNT_TIMED_OUT]  = expire && !entry.successor;
    r_sweep.increment[COUNT_SUPERSEDED] = expire && entry.successor;
    r_sweep.follow_valid = expire;
    r_sweep.follow       = head_step(1'b0, op.flow, now, 1'b1);

    // The closing hold ends after the timeout
    if (entry.state == FLOW_HOLD && p) begin
      if (prepared.timer_expired) flow_fields.state = FLOW_FREE;
      else flow_fields.timer = prepared.timer_next;
    end

    r_sweep.entry_write = 1'b1;
    flow_fields.own_list   = list;
    flow_fields.other_list = other;
    q_sweep = flow_fields;
  end

  // Eviction step: close the flow if its timer still runs on port p
  result_t r_evict;
  parts_t  q_evict;

  always_comb begin
    parts_t      flow_fields;
    port_list_t  list, other;
    logic        evict;

    flow_fields = given;
    list        = own_list;
    other       = other_list;
    r_evict     = '0;

    evict = entry.state == FLOW_OPEN && entry.generation == op.generation && own_list.running;
    if (evict) begin
      flow_fields.state = FLOW_HOLD;
      flow_fields.timer = '0;
      list.running      = 1'b0;
      other.running     = 1'b0;
    end
    r_evict.entry_write  = evict;
    flow_fields.own_list   = list;
    flow_fields.other_list = other;
    q_evict = flow_fields;
    r_evict.report_valid = evict;
    r_evict.report       = report_of(REPORT_EVICTED, p, op.flow, entry.generation);
    r_evict.increment[COUNT_EVICTED] = evict;
    r_evict.follow_valid = evict;
    r_evict.follow       = head_step(p, op.flow, now, 1'b1);
  end

  // Session abort: report what was open and free the entry
  result_t r_clear;

  always_comb begin
    logic open;
    r_clear = '0;
    open    = entry.state == FLOW_OPEN && !(own_dir.done && sender_dir.done);
    r_clear.report_valid = open;
    r_clear.report       = report_of(REPORT_TIMED_OUT, p ? (!other_list.parked && own_list.parked)
                                                         : (!own_list.parked && other_list.parked),
                                     op.flow, entry.generation);
    r_clear.increment[COUNT_TIMED_OUT] = open;
    r_clear.entry_write = 1'b1;
  end

  // Peek: capture the entry as the loop sees it
  result_t r_peek;

  always_comb begin
    r_peek              = '0;
    r_peek.peek_capture = 1'b1;
  end

  // One-hot pick of the parts, placed back by port once. Every kind carries
  // the entry out, changed or not, and a clear leaves it all zero.
  always_comb begin
    parts_t parts;
    result = '0;
    parts  = '0;
    if (kind[KIND_RECEIVE] || kind[KIND_WALK]) begin result = result | r_walk;   parts = parts | q_walk;   end
    if (kind[KIND_HEAD])                       begin result = result | r_head;   parts = parts | q_head;   end
    if (kind[KIND_REPORT])                     begin result = result | r_report; parts = parts | q_report; end
    if (kind[KIND_DECIDE])                     begin result = result | r_decide; parts = parts | q_decide; end
    if (kind[KIND_SWEEP])                      begin result = result | r_sweep;  parts = parts | q_sweep;  end
    if (kind[KIND_EVICT])                      begin result = result | r_evict;  parts = parts | q_evict;  end
    if (kind[KIND_CLEAR])                      result = result | r_clear;
    if (kind[KIND_PEEK])                       begin result = result | r_peek;   parts = parts | given;    end
    result.entry = entry_of(parts, p);
  end

endmodule
