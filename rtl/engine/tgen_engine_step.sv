// Loop stage 6: one operation applied to its flow entry and slot metadata
//
// Stage 4 has settled every part of the rules that needs no metadata and
// stage 5 every compare and choice that does, so this stage only assembles
// what the operation writes and sends. The kinds are one-hot, and each one
// changes only the fields that it owns, so a field's multiplexer has an input
// only for the kinds that can change it. A walk or head step that needs
// another slot's metadata leaves as a follow-up operation.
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

  function automatic follow_t check_step(input logic port, input logic [10:0] flow);
    follow_t queued;
    queued       = '0;
    queued.check = 1'b1;
    queued.port  = port;
    queued.flow  = flow;
    return queued;
  endfunction

  function automatic follow_t late_walk(input logic port, input logic [10:0] flow, input logic [3:0] generation,
                                        input logic [31:0] base, input logic head_port, input logic both);
    follow_t queued;
    queued            = '0;
    queued.walk       = 1'b1;
    queued.port       = port;
    queued.flow       = flow;
    queued.generation = generation;
    queued.time_value = base;
    queued.late       = 1'b1;
    queued.then_head  = 1'b1;
    queued.head_port  = head_port;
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

  function automatic stamp_t stamp_of(input logic stamped, input logic ahead, input logic [31:0] time_value);
    stamp_t out;
    out.stamped    = stamped;
    out.ahead      = ahead;
    out.time_value = time_value;
    return out;
  endfunction

  logic       p;
  // Stage 5 has used most of the metadata already
  /* verilator lint_off UNUSEDSIGNAL */
  slot_info_t info;
  stamp_t     stamp;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] next;
  logic [9:0] kind;
  logic [1:0] slots;

  assign p     = op.port;
  assign info  = meta.info;
  assign stamp = meta.stamp;
  assign next  = meta.next;
  assign kind  = prepared.kind;
  assign slots = info.ext ? 2'd2 : 2'd1;

  always_comb begin
    logic [3:0]  generation;
    logic [1:0]  state;
    logic        nosyn, successor;
    logic [11:0] timer;
    port_list_t  list, other;
    direction_t  own, sender;
    logic        open, hand, last, marker, dead, current, pop, waits, expire, evict, raw, plain, settle, counted;
    logic        supersede, park, starts, relist;

    generation = entry.generation;
    state      = entry.state;
    nosyn      = entry.nosyn;
    successor  = entry.successor;
    timer      = entry.timer;
    list       = own_list;
    other      = other_list;
    own        = own_dir;
    sender     = sender_dir;
    result     = '0;
    open       = 1'b0;
    hand       = 1'b0;
    last       = 1'b0;
    marker     = 1'b0;
    dead       = 1'b0;
    current    = 1'b0;
    pop        = 1'b0;
    waits      = 1'b0;
    expire     = 1'b0;
    evict      = 1'b0;
    raw        = 1'b0;
    plain      = 1'b0;
    settle     = 1'b0;
    counted    = 1'b0;
    supersede  = 1'b0;
    park       = 1'b0;
    starts     = 1'b0;
    relist     = 1'b0;

    // Receive event and walk step: the stamp cursor of port p
    if (kind[KIND_RECEIVE] || kind[KIND_WALK]) begin
      hand = decision.walk_hand;
      last = prepared.cursor_is_tail;

      // A stamped record no longer counts as read-ahead, and neither does the
      // record the walk stops at once its peer has been sent
      settle = stamp.ahead && (decision.walk_satisfied
                               || (decision.walk_examine && !decision.walk_advance && decision.cursor_waits));
      result.stamp_write   = decision.walk_satisfied || settle;
      result.stamp_address = {p, own_list.cursor};
      result.stamp         = decision.walk_satisfied ? stamp_of(1'b1, 1'b0, op.time_value) : stamp_of(1'b0, 1'b0, now);
      result.settled       = settle ? slots : 2'd0;
      result.settled_port  = p;

      result.handover_valid = hand;
      result.handover_port  = p;
      result.handover       = handover_of(own_list.cursor, info.ext, info.ext_slot, 1'b1, decision.due,
                                          prepared.ack_add);
      result.increment[COUNT_HANDOVERS] = hand;

      // The walk step that follows reads the next cursor record and settles
      // it if its peer has left, so no check step is wanted meanwhile
      if (decision.walk_advance) begin
        list.cursor_valid = !last;
        list.cursor       = next;
        list.cursor_ahead = 1'b0;
      end else if (decision.walk_examine) begin
        list.cursor_ahead = stamp.ahead && !settle;
      end
      if (hand) begin
        list.parked  = !last;
        list.head    = next;
        list.unsent  = 1'b1;
        list.running = 1'b0;
        timer        = '0;
      end

      // A receive event of a flow that is not open, or of another generation, is dropped
      result.entry_write = !kind[KIND_RECEIVE] || (entry.state == FLOW_OPEN && op.generation == entry.generation);
      result.increment[COUNT_DROPPED] = kind[KIND_RECEIVE] && !result.entry_write;
      if (kind[KIND_RECEIVE] && result.entry_write) sender = prepared.received;

      if (decision.walk_advance && !last) begin
        result.follow_valid        = 1'b1;
        result.follow.walk         = 1'b1;
        result.follow.port         = p;
        result.follow.flow         = op.flow;
        result.follow.generation   = entry.generation;
        result.follow.time_value   = op.time_value;
        result.follow.seq_progress = prepared.walk_progress;
        result.follow.ack          = op.ack;
        result.follow.ack_flag     = op.ack_flag;
        result.follow.ack_count    = prepared.walk_count;
        result.follow.late         = op.late;
        result.follow.then_head    = kind[KIND_RECEIVE] ? prepared.learned_now : op.then_head;
        result.follow.head_port    = kind[KIND_RECEIVE] ? p : op.head_port;
        result.follow.both         = op.both;
      end else if (kind[KIND_RECEIVE] ? (prepared.learned_now && prepared.walk_active) : op.then_head) begin
        result.follow_valid = 1'b1;
        result.follow       = head_step(kind[KIND_RECEIVE] ? p : op.head_port, op.flow, op.time_value, op.both);
      end
    end

    // Head step: discard, open, or hand over the head of port p
    if (kind[KIND_HEAD]) begin
      marker  = info.rtype == REC_END;
      open    = decision.head_open;
      dead    = decision.head_dead;
      current = decision.head_current;
      hand    = decision.head_hand;
      last    = prepared.head_is_tail;
      pop     = dead || (current && marker) || hand;

      // An opening clears both directions and starts the new generation
      if (open) begin
        generation    = info.generation;
        state         = FLOW_OPEN;
        nosyn         = !info.syn;
        successor     = 1'b0;
        timer         = '0;
        own           = '0;
        sender        = '0;
        list.running  = 1'b0;
        other.running = 1'b0;
        own.based     = info.syn;
        own.offset    = info.syn ? info.seq : 32'd0;
      end
      result.increment[COUNT_OPENED] = open;

      // Ungated head parked for order: its time base is the previous frame's
      // end. A step queued while a record of the port was unsent carries an
      // older time, and the report of that record queues the step that counts.
      result.stamp_write   = current && !marker && !info.gated && !stamp.stamped && !own_list.unsent
                             && !op.unsent_seen;
      result.stamp_address = {p, own_list.head};
      result.stamp         = stamp_of(1'b1, stamp.ahead && !pop, op.time_value);

      // A record that leaves the list stops counting as read-ahead
      settle               = pop && stamp.ahead;
      result.settled       = settle ? slots : 2'd0;
      result.settled_port  = p;

      result.handover_valid = hand;
      result.handover_port  = p;
      result.handover       = handover_of(own_list.head, info.ext, info.ext_slot, 1'b1, decision.due,
                                          open ? 32'd0 : prepared.ack_add);
      result.increment[COUNT_HANDOVERS] = hand;

      if (current && !marker && info.flow_start && !info.syn) nosyn = 1'b1;
      if (current && marker) own.done = 1'b1;
      if (hand) begin
        list.unsent  = 1'b1;
        list.running = 1'b0;
        timer        = '0;
      end
      if (pop) begin
        list.parked = !last;
        list.head   = next;
        if (last) begin
          list.cursor_valid = 1'b0;
          list.cursor_ahead = 1'b0;
        end else if (prepared.cursor_is_head) begin
          list.cursor       = next;
          list.cursor_ahead = 1'b1;
        end
      end

      // Discarded and end-marker slots go straight back to the free list
      result.free          = (dead || (current && marker)) ? {info.ext && dead, 1'b1} : 2'b00;
      result.free_port     = p;
      result.free_slot     = own_list.head;
      result.free_ext_slot = info.ext_slot;
      result.increment[COUNT_DISCARDED] = dead;
      result.discard_note       = dead;
      result.discard_port       = p;
      result.discard_generation = info.generation;

      result.entry_write = 1'b1;

      // A check that the transmit report asked for comes at the end of the chain
      if (decision.head_again) begin
        result.follow_valid = 1'b1;
        result.follow       = head_step(p, op.flow, op.time_value, decision.head_again_both);
      end else if (decision.head_other) begin
        result.follow_valid = 1'b1;
        result.follow       = head_step(!p, op.flow, op.time_value, 1'b0);
      end else if (op.then_check) begin
        result.follow_valid = 1'b1;
        result.follow       = check_step(op.head_port, op.flow);
      end
      if (decision.head_again || decision.head_other) begin
        result.follow.then_check = op.then_check;
        result.follow.head_port  = op.head_port;
      end
    end

    // Transmit report: the slot is free and the direction has sent more
    if (kind[KIND_REPORT]) begin
      result.free          = {info.ext, 1'b1};
      result.free_port     = p;
      result.free_slot     = op.slot;
      result.free_ext_slot = info.ext_slot;

      list.unsent = !decision.report_tcp && own_list.unsent;
      if (decision.report_first) begin
        own.first_sent = 1'b1;
        own.pending    = 1'b0;
      end
      if (decision.report_sent_seq) own.sent_seq = info.seq_end;
      // A direction that starts without SYN is learned here with offset 0
      if (decision.report_learn) begin
        own.offset = info.syn ? info.seq : 32'd0;
        own.based  = info.syn;
        if (!info.syn) begin
          own.seq_progress = info.seq;
          own.learned      = 1'b1;
        end
      end
      if (decision.report_sent_ack) begin
        own.sent_ack       = info.ack;
        own.sent_ack_valid = 1'b1;
        own.sent_ack_count = 4'd1;
      end
      if (decision.report_ack_repeat) own.sent_ack_count = own_dir.sent_ack_count + 4'd1;
      if (decision.report_done) own.done = 1'b1;

      // The other port's cursor record may wait for what this report sent,
      // a repeated acknowledgment included, which moves no sent value
      result.entry_write           = decision.report_tcp;
      result.follow_valid          = decision.report_tcp;
      result.follow                = head_step(p, op.flow, decision.report_base, decision.report_both);
      result.follow.then_check     = (decision.report_sent_seq || decision.report_sent_ack || decision.report_ack_repeat)
                                     && other_list.cursor_valid && other_list.cursor_ahead;
      result.follow.head_port      = !p;
    end

    // Check step: the cursor record of port p stops counting as read-ahead
    // once its peer has been sent
    if (kind[KIND_CHECK]) begin
      settle = stamp.ahead && decision.cursor_waits;
      result.stamp_write   = settle;
      result.stamp_address = {p, own_list.cursor};
      result.stamp         = stamp_of(1'b0, 1'b0, now);
      result.settled       = settle ? slots : 2'd0;
      result.settled_port  = p;
      list.cursor_ahead    = own_list.cursor_valid && stamp.ahead && !settle;
      result.entry_write   = 1'b1;
    end

    // Stream decision of a record message on port p, settled in stage 4. A
    // current record that finds a newer generation at its port's tail can
    // never be sent, so it is discarded and its generation is superseded.
    if (kind[KIND_DECIDE]) begin
      raw       = prepared.decide_raw;
      plain     = !prepared.decide_raw && !prepared.decide_record;
      supersede = decision.decide_supersede;
      dead      = !raw && !plain && (prepared.decide_class == CLASS_DEAD || supersede);
      park      = prepared.decide_park && !supersede;

      if (prepared.decide_opened) begin
        generation    = op.info.generation;
        state         = FLOW_OPEN;
        successor     = 1'b0;
        timer         = '0;
        own           = '0;
        sender        = '0;
        list.running  = 1'b0;
        other.running = 1'b0;
      end
      result.increment[COUNT_OPENED] = prepared.decide_opened;
      if (!raw && !plain) nosyn = prepared.decide_nosyn;
      if (prepared.decide_successor) successor = 1'b1;

      // Learning that waited for this end's recorded first sequence number
      if (prepared.decide_proxy) begin
        own.offset       = prepared.proxy_offset;
        own.seq_progress = prepared.proxy_progress;
        own.learned      = 1'b1;
      end
      if (prepared.decide_base) begin
        own.offset = op.info.seq;
        own.based  = 1'b1;
      end
      if (prepared.decide_pending_clear) own.pending = 1'b0;
      if (prepared.decide_end_done) own.done = 1'b1;

      // Hand over now, to the stream queue or (read late) the release set
      result.handover_valid = raw || prepared.decide_send;
      result.handover_port  = p;
      result.handover       = handover_of(op.slot, op.info.ext, op.info.ext_slot,
                                          !raw && prepared.decide_release,
                                          (!raw && prepared.decide_release) ? decision.now_due : 32'd0,
                                          raw ? 32'd0 : prepared.decide_ack_add);
      result.increment[COUNT_HANDOVERS] = raw || prepared.decide_send;
      if (prepared.decide_send) begin
        list.unsent  = 1'b1;
        list.running = 1'b0;
        timer        = '0;
      end

      // A parked record keeps counting as read-ahead unless it is stamped or
      // gated on a peer that has already been sent. Everything else settles now.
      counted = park
                && !(op.info.gated && prepared.decide_class == CLASS_CURRENT
                     && (prepared.decide_stamped || (!prepared.decide_opened && decision.peer_sent)));
      result.settled      = counted ? 2'd0 : (op.info.ext ? 2'd2 : 2'd1);
      result.settled_port = p;

      // Park: link behind the tail, set its stamp, point the cursor at it if free
      result.stamp_write   = park;
      result.stamp_address = {p, op.slot};
      result.stamp         = stamp_of(prepared.decide_stamped, counted, now);
      result.next_write    = park && own_list.parked;
      result.next_address  = {p, own_list.tail};
      result.next          = op.slot;
      if (park) begin
        list.parked = 1'b1;
        list.tail   = op.slot;
        if (!own_list.parked) list.head = op.slot;
        if (!own_list.cursor_valid && prepared.decide_candidate) begin
          list.cursor_valid = 1'b1;
          list.cursor       = op.slot;
          list.cursor_ahead = counted;
        end
      end

      // Slots that go nowhere return at once
      result.free          = (plain || dead || prepared.decide_end_done)
                             ? {op.info.ext && !prepared.decide_end_done, 1'b1} : 2'b00;
      result.free_port     = p;
      result.free_slot     = op.slot;
      result.free_ext_slot = op.info.ext_slot;
      result.increment[COUNT_DISCARDED] = dead;
      result.discard_note       = dead;
      result.discard_port       = p;
      result.discard_generation = op.info.generation;

      result.entry_write = !raw && !plain;

      // Superseded: closed as at a timeout, and reported on this port
      if (supersede) begin
        state         = FLOW_HOLD;
        timer         = '0;
        list.running  = 1'b0;
        other.running = 1'b0;
      end
      result.report_valid = supersede;
      result.report       = report_of(REPORT_SUPERSEDED, p, op.flow, entry.generation);
      result.increment[COUNT_SUPERSEDED] = supersede;

      if (supersede) begin
        result.follow_valid = 1'b1;
        result.follow       = head_step(1'b0, op.flow, now, 1'b1);
      end else if (!raw && !plain && (prepared.decide_opened || (prepared.decide_end_done && sender_dir.done))) begin
        result.follow_valid = 1'b1;
        result.follow       = head_step(p, op.flow, now, 1'b1);
      end else if (prepared.decide_proxy) begin
        result.follow_valid = 1'b1;
        result.follow       = late_walk(!p, op.flow, entry.generation, now, !p, 1'b0);
      end
    end

    // Sweep step: timer of port p, and the flow's timeout on the odd step
    if (kind[KIND_SWEEP]) begin
      open  = entry.state == FLOW_OPEN;
      waits = decision.sweep_waits;

      // A head that waits for a sent peer stops counting as read-ahead, from
      // the time written here
      settle               = decision.sweep_settle;
      result.stamp_write   = settle;
      result.stamp_address = {p, own_list.head};
      result.stamp         = stamp_of(1'b0, 1'b0, now);
      result.settled       = settle ? slots : 2'd0;
      result.settled_port  = p;

      list.running = open ? waits : own_list.running;

      // A stalled generation with the next one's flow start parked is
      // superseded. A head that has waited past the parking limit while a
      // reader is held at its read-ahead limit is evicted, because its flow's
      // records may be what holds the reader.
      expire = open && p && (waits || other_list.running) && prepared.timer_expired;
      evict  = open && !expire && op.late && decision.sweep_stalled;
      if (open && p) timer = (waits || other_list.running) ? prepared.timer_next : 12'd0;
      if (expire || evict) begin
        state         = FLOW_HOLD;
        timer         = '0;
        list.running  = 1'b0;
        other.running = 1'b0;
      end
      result.report_valid = expire || evict;
      result.report       = report_of(evict ? REPORT_EVICTED : entry.successor ? REPORT_SUPERSEDED : REPORT_TIMED_OUT,
                                      evict ? p : !other_list.running, op.flow, entry.generation);
      result.increment[COUNT_TIMED_OUT]  = expire && !entry.successor;
      result.increment[COUNT_SUPERSEDED] = expire && entry.successor;
      result.increment[COUNT_EVICTED]    = evict;
      result.follow_valid = expire || evict;
      result.follow       = head_step(1'b0, op.flow, now, 1'b1);

      // The closing hold ends after the timeout
      if (entry.state == FLOW_HOLD && p) begin
        if (prepared.timer_expired) state = FLOW_FREE;
        else timer = prepared.timer_next;
      end

      result.entry_write = 1'b1;
    end

    // Eviction step: close the flow if its head on port p still waits for a
    // peer that has left. The flow leaves the list whether or not it is still
    // stalled.
    if (kind[KIND_EVICT]) begin
      evict = entry.state == FLOW_OPEN && entry.generation == op.generation && decision.sweep_waits;
      list.queued = 1'b0;
      if (evict) begin
        state         = FLOW_HOLD;
        timer         = '0;
        list.running  = 1'b0;
        other.running = 1'b0;
      end
      result.entry_write  = 1'b1;
      result.report_valid = evict;
      result.report       = report_of(REPORT_EVICTED, p, op.flow, entry.generation);
      result.increment[COUNT_EVICTED] = evict;
      result.follow_valid = evict;
      result.follow       = head_step(p, op.flow, now, 1'b1);
    end

    // Session abort: report what was open and free the entry
    if (kind[KIND_CLEAR]) begin
      open = entry.state == FLOW_OPEN && !(own_dir.done && sender_dir.done);
      result.report_valid = open;
      result.report       = report_of(REPORT_TIMED_OUT, p ? (!other_list.parked && own_list.parked)
                                                          : (!own_list.parked && other_list.parked),
                                      op.flow, entry.generation);
      result.increment[COUNT_TIMED_OUT] = open;
      result.entry_write = 1'b1;
    end

    // Peek: capture the entry as the loop sees it
    if (kind[KIND_PEEK]) result.peek_capture = 1'b1;

    // Eviction list. The flow joins the list of port p when an operation finds
    // its parked head waiting there for a peer that has left, which is when its
    // timer starts, unless it is queued already. An eviction step that drops
    // an entry of an older generation lists the flow again if its current
    // head waits, because no later timer start would.
    starts = (kind[KIND_DECIDE] && park && !own_list.parked && !own_list.unsent
              && prepared.decide_class == CLASS_CURRENT && op.info.rtype == REC_TCP && !prepared.decide_opened
              && (op.info.gated ? !prepared.decide_stamped && decision.peer_sent
                              : sender_dir.first_sent || sender_dir.done))
          || ((kind[KIND_RECEIVE] || kind[KIND_WALK] || kind[KIND_CHECK]) && decision.cursor_waits
              && prepared.cursor_is_head && !own_list.unsent
              && (kind[KIND_CHECK] || (decision.walk_examine && !decision.walk_advance)))
          || ((kind[KIND_HEAD] || kind[KIND_SWEEP]) && decision.sweep_waits);
    relist = kind[KIND_EVICT] && !evict && decision.sweep_waits;
    result.evict_push       = (starts && !own_list.queued) || relist;
    result.evict_port       = p;
    result.evict_generation = entry.generation;
    if (result.evict_push) list.queued = 1'b1;

    // Place the parts back by port. Every kind carries the entry out, changed
    // or not, and a clear leaves it all zero.
    result.entry.generation  = generation;
    result.entry.state       = state;
    result.entry.nosyn       = nosyn;
    result.entry.successor   = successor;
    result.entry.timer       = timer;
    if (p) begin
      result.entry.port[1] = list;
      result.entry.port[0] = other;
      result.entry.dir[1]  = own;
      result.entry.dir[0]  = sender;
    end else begin
      result.entry.port[0] = list;
      result.entry.port[1] = other;
      result.entry.dir[0]  = own;
      result.entry.dir[1]  = sender;
    end
    if (kind[KIND_CLEAR]) result.entry = '0;
  end

endmodule
