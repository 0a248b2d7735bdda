// Loop stage 4: everything that needs the flow entry but no slot metadata
module tgen_engine_prepare
  import tgen_pkg::*;
  import tgen_engine_pkg::*;
(
  // Each kind uses a few fields of the operation and the entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t         op,
  input  flow_entry_t entry,
  input  port_list_t  list,
  input  direction_t  own,
  /* verilator lint_on UNUSEDSIGNAL */
  input  direction_t  sender,
  input  logic [31:0] received_progress,
  input  logic [11:0] timeout,
  output prepared_t   prepared
);

  // Receive event: progress, learning and acknowledgment count of the sender
  logic [31:0] learned_offset, first_progress, recorded_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] start_behind, end_ahead, end_behind, ack_ahead, ack_behind;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        contiguous_start, contiguous_end, contiguous;
  logic        ack_advances, ack_repeats, pure_ack;

  always_comb begin
    learned_offset   = op.seq - sender.offset;
    first_progress   = add_sub(sender.offset, op.seq_end, op.seq);

    // Recorded start at or before progress, recorded end beyond it. A
    // serial "greater" is taken from the signs of both differences, which
    // keeps a 32-bit zero test off this stage's longest path. The compares
    // are made in received space, with progress plus offset summed in stage 3.
    recorded_end     = op.seq_end - sender.offset;
    start_behind     = received_progress - op.seq;
    contiguous_start = !start_behind[31];
    end_ahead        = op.seq_end - received_progress;
    end_behind       = received_progress - op.seq_end;
    contiguous_end   = !end_ahead[31] && end_behind[31];
    contiguous       = sender.learned && contiguous_start && contiguous_end;

    ack_ahead    = op.ack - sender.ack_progress;
    ack_behind   = sender.ack_progress - op.ack;
    ack_advances = !sender.ack_valid || (!ack_ahead[31] && ack_behind[31]);
    pure_ack     = op.seq_end == op.seq;
  end

  direction_t received;
  logic       learned_now;

  always_comb begin
    received    = sender;
    learned_now = 1'b0;

    // A learned direction's progress moves last, below, after its compares.
    // A direction that starts with SYN learns only from a received SYN: any
    // other segment of it before that SYN is a segment after a hole.
    if (!sender.learned && sender.based && op.syn) begin
      received.offset       = learned_offset;
      received.seq_progress = first_progress;
      received.learned      = 1'b1;
      learned_now           = 1'b1;
    end else if (!sender.learned && !sender.pending && op.syn) begin
      // A SYN ahead of the flow-start record is kept as received
      received.pending      = 1'b1;
      received.offset       = op.seq;
      received.seq_progress = op.seq_end;
    end
    if (contiguous) received.seq_progress = recorded_end;

    // A repeat counts only for a pure ACK or a segment that moved progress,
    // so a copy of a data segment from the DUT cannot stand in for the next one
    ack_repeats = op.ack == sender.ack_progress && (pure_ack || learned_now || contiguous);

    if (op.ack_flag) begin
      if (ack_advances) begin
        received.ack_valid    = 1'b1;
        received.ack_progress = op.ack;
        received.ack_count    = 4'd1;
      end else if (ack_repeats && sender.ack_count != 4'd15) begin
        received.ack_count = sender.ack_count + 4'd1;
      end
    end
  end

  // Kind, and the sender direction as stage 5 will see it
  logic [9:0] kind;
  logic       receive, generation_match, sender_learned;

  always_comb begin
    kind = '0;
    case (op.kind)
      OP_RECEIVE: kind[KIND_RECEIVE] = 1'b1;
      OP_DECIDE:  kind[KIND_DECIDE]  = 1'b1;
      OP_REPORT:  kind[KIND_REPORT]  = 1'b1;
      OP_HEAD:    kind[KIND_HEAD]    = 1'b1;
      OP_WALK:    kind[KIND_WALK]    = 1'b1;
      OP_SWEEP:   kind[KIND_SWEEP]   = 1'b1;
      OP_EVICT:   kind[KIND_EVICT]   = 1'b1;
      OP_CLEAR:   kind[KIND_CLEAR]   = 1'b1;
      OP_PEEK:    kind[KIND_PEEK]    = 1'b1;
      OP_CHECK:   kind[KIND_CHECK]   = 1'b1;
      default: ;
    endcase
    receive          = op.kind == OP_RECEIVE;
    generation_match = entry.state == FLOW_OPEN && op.generation == entry.generation;
    sender_learned   = receive ? received.learned : sender.learned;
  end

  // Decision: class, opening, and where the record goes
  logic [1:0] first_class, decide_class;
  logic       marker, start, opened, late, late_sequence, late_ack, nosyn_after, learned_after, waits;
  logic       current, park, flow_record;

  assign late_sequence = serial_ge(sender.seq_progress, op.info.awaited);
  // Equal values compare the count, and otherwise a serial "at or after" is
  // enough, which needs no zero test
  assign late_ack      = sender.ack_valid
                         && ((sender.ack_progress == op.info.awaited) ? sender.ack_count >= op.info.ordinal
                                                                       : serial_ge(sender.ack_progress, op.info.awaited));

  always_comb begin
    marker      = op.info.rtype == REC_END;
    flow_record = op.info.rtype == REC_TCP || (marker && op.info.last);
    start       = op.info.rtype == REC_TCP && op.info.flow_start;
    // A free entry parks any record behind one already parked on its port,
    // which is decided again as the head
    first_class = classify(entry.state, entry.generation, op.info.generation,
                           op.info.flow_start || marker || list.parked);
    opened      = flow_record && first_class == CLASS_NEWER && start && !list.parked
                  && (entry.state != FLOW_OPEN || (own.done && sender.done));
    decide_class  = !flow_record ? CLASS_NEWER : opened ? CLASS_CURRENT : first_class;
    current       = flow_record && decide_class == CLASS_CURRENT && !marker;

    // An opening clears both directions
    learned_after = sender.learned && !opened;
    nosyn_after   = (entry.nosyn && !opened) || (current && op.info.flow_start && !op.info.syn);
    late          = op.info.gated && learned_after && (op.info.await_ack ? late_ack : late_sequence);
    waits         = op.info.ack_flag && !learned_after && !nosyn_after;
    park          = list.parked || list.unsent || (op.info.gated && !late) || waits;
  end

  // Sweep timer
  logic [11:0] timer_next;

  assign timer_next = (entry.timer == 12'hFFF) ? entry.timer : entry.timer + 12'd1;

  always_comb begin
    prepared                = '0;
    prepared.kind           = kind;
    prepared.received       = received;
    // The late select of the new progress comes last, after the compares
    prepared.walk_progress  = (receive && contiguous) ? recorded_end
                            : receive ? (sender.learned ? sender.seq_progress : received.seq_progress)
                            : op.late ? sender.seq_progress : op.seq_end;
    prepared.walk_count     = receive ? received.ack_count : op.ack_count;
    prepared.learned_now    = learned_now;
    prepared.walk_active    = generation_match && sender_learned;
    prepared.sender_ready   = sender_learned || entry.nosyn;
    prepared.ack_add        = sender_learned ? (receive ? received.offset : sender.offset) : 32'd0;
    prepared.cursor_is_head = list.cursor == list.head;
    prepared.cursor_is_tail = list.cursor == list.tail;
    prepared.head_is_tail   = list.head == list.tail;
    prepared.can_open       = entry.state != FLOW_OPEN || (own.done && sender.done);
    prepared.timer_next     = timer_next;
    prepared.timer_expired  = timer_next >= timeout;

    // A flow start whose direction was learned before it was sent keeps the
    // received sequence number and end until its recorded number is known
    prepared.proxy_offset   = own.offset - op.info.seq;
    prepared.proxy_progress = add_sub(op.info.seq, own.seq_progress, own.offset);

    prepared.decide_class         = decide_class;
    prepared.decide_raw           = op.info.rtype == REC_RAW;
    prepared.decide_record        = flow_record;
    prepared.decide_opened        = opened;
    prepared.decide_park          = flow_record && ((decide_class == CLASS_NEWER)
                                    || (decide_class == CLASS_CURRENT && (marker ? (list.parked || list.unsent) : park)));
    prepared.decide_candidate     = flow_record && op.info.gated && (decide_class == CLASS_NEWER || (current && !late));
    prepared.decide_stamped       = current && late;
    prepared.decide_send          = current && !park;
    prepared.decide_release       = op.info.gated;
    prepared.decide_end_done      = flow_record && decide_class == CLASS_CURRENT && marker && !list.parked && !list.unsent;
    prepared.decide_proxy         = current && op.info.flow_start && own.pending && !opened && op.info.syn;
    prepared.decide_base          = current && op.info.flow_start && op.info.syn
                                    && (opened || (!own.pending && !own.learned));
    prepared.decide_pending_clear = current && op.info.flow_start && own.pending && !opened;
    prepared.decide_nosyn         = nosyn_after;
    prepared.decide_successor     = flow_record && first_class == CLASS_NEWER && !opened && start;
    prepared.decide_behind        = flow_record && first_class == CLASS_CURRENT && list.parked
                                    && !(own.done && sender.done);
    prepared.decide_ack_add       = learned_after ? sender.offset : 32'd0;
  end

endmodule
