// Loop stage 5: compares against the slot metadata and the choices they make
module tgen_engine_decide
  import tgen_pkg::*;
  import tgen_engine_pkg::*;
#(
  parameter int STALL_TICKS = 85000
) (
  // Each kind uses a few fields of the operation, the entry and the metadata
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t         op,
  input  flow_entry_t entry,
  input  prepared_t   prepared,
  input  port_list_t  own_list,
  input  direction_t  own_dir,
  input  direction_t  sender_dir,
  input  meta_t       meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] now,
  output decision_t   decision
);

  /* verilator lint_off UNUSEDSIGNAL */
  slot_info_t info;
  stamp_t     stamp;
  /* verilator lint_on UNUSEDSIGNAL */

  assign info  = meta.info;
  assign stamp = meta.stamp;

  logic progress_reached, sent_seq_reached, sent_ack_reached, late_ack_met, event_ack_met;
  logic generation_match, generation_older, peer_sent, stalled;
  logic [31:0] waited;

  always_comb begin
    progress_reached = serial_ge(prepared.walk_progress, info.awaited);
    sent_seq_reached = serial_ge(sender_dir.sent_seq, info.awaited);
    // The n-th sent segment with the awaited acknowledgment, or one beyond it
    sent_ack_reached = (sender_dir.sent_ack == info.awaited) ? sender_dir.sent_ack_count >= info.ordinal
                                                             : serial_ge(sender_dir.sent_ack, info.awaited);
    late_ack_met     = sender_dir.ack_valid
                       && ((sender_dir.ack_progress == info.awaited) ? sender_dir.ack_count >= info.ordinal
                                                                     : serial_ge(sender_dir.ack_progress, info.awaited));
    event_ack_met    = op.ack_flag && op.ack == info.awaited && prepared.walk_count == info.ordinal;
    generation_match = info.generation == entry.generation;
    generation_older = !generation_match && !generation_newer(info.generation, entry.generation);
    // An other end that is done sends nothing more in this generation, so a
    // head waiting on it can only time out
    peer_sent        = sender_dir.done
                       || (info.await_ack ? sender_dir.sent_ack_valid && sent_ack_reached
                                          : sender_dir.first_sent && sent_seq_reached);

    // A settled record's stamp time is when it was found waiting
    waited  = now - stamp.time_value;
    stalled = !stamp.ahead && waited >= 32'(STALL_TICKS);
  end

  always_comb begin
    logic [1:0] class_of;
    logic       skip, satisfied, examine, open, dead, current, ready, marker, both_next;
    logic       tcp, counted, first, done_after;

    decision = '0;

    // A walk hands over only a record that it stamps now, so one due serves
    // the walk and the head step
    decision.due                   = (stamp.stamped ? stamp.time_value : op.time_value) + 32'(info.gap);
    decision.now_due               = now + 32'(op.info.gap);
    // The report carries the built frame's last byte in the MAC's count, so
    // a header longer than the recorded length is part of the base
    decision.report_base           = op.time_value + 32'(TX_PIN_DELAY + 1);

    // Walk: skip a record that needs no stamp, stamp one that the event satisfies.
    // A record of an older generation is skipped too and discarded as the
    // head. The walk stops at a newer one, so the cursor waits there for that
    // generation, and no current record can be parked behind it.
    examine   = prepared.walk_active && own_list.cursor_valid;
    skip      = generation_older
                || (generation_match && (info.rtype != REC_TCP || !info.gated || stamp.stamped));
    satisfied = generation_match && info.rtype == REC_TCP && info.gated && !stamp.stamped
                && (info.await_ack ? (op.late ? late_ack_met : event_ack_met) : progress_reached);
    decision.walk_examine   = examine;
    decision.walk_satisfied = examine && satisfied;
    decision.walk_advance   = examine && (skip || satisfied);
    decision.walk_hand      = examine && satisfied && prepared.cursor_is_head && !own_list.unsent
                              && (!info.ack_flag || prepared.sender_ready);

    // Read-ahead: a decision's own record, or the cursor record, waits for a
    // peer that has already left the other port
    decision.peer_sent    = peer_sent;
    decision.cursor_waits = own_list.cursor_valid && entry.state == FLOW_OPEN && generation_match
                            && info.rtype == REC_TCP && info.gated && !stamp.stamped && peer_sent;

    // Decision: the metadata is that of the port's tail. A current record
    // that would park behind a newer generation closes the current one.
    decision.decide_supersede = prepared.decide_behind && generation_newer(info.generation, entry.generation);

    // Head: the class of the head record, and whether it can leave
    class_of = classify(entry.state, entry.generation, info.generation, info.flow_start || info.rtype == REC_END);
    open     = own_list.parked && class_of == CLASS_NEWER && info.rtype == REC_TCP && info.flow_start
               && prepared.can_open;
    dead     = own_list.parked && (class_of == CLASS_DEAD || info.rtype == REC_RAW || info.rtype == REC_EXT);
    current  = own_list.parked && !dead && (class_of == CLASS_CURRENT || open);
    ready    = open ? (!info.ack_flag || !info.syn)
                    : (!info.ack_flag || prepared.sender_ready || (info.flow_start && !info.syn));
    decision.head_open    = open;
    decision.head_dead    = dead;
    decision.head_current = current;
    decision.head_hand    = current && info.rtype != REC_END && !own_list.unsent
                            && (stamp.stamped || (!info.gated && !op.unsent_seen)) && ready;

    // The head step that follows: this port again after a discard or an end
    // marker, else the other port when asked for or after an opening
    marker    = info.rtype == REC_END;
    both_next = op.both || open;
    decision.head_again      = dead || (current && marker);
    decision.head_again_both = both_next || (current && marker && !open && sender_dir.done);
    decision.head_other      = !(dead || (current && marker)) && both_next;

    // Transmit report: what the reported record adds to its direction
    tcp        = info.rtype == REC_TCP;
    counted    = tcp && entry.state == FLOW_OPEN && generation_match;
    first      = counted && !own_dir.first_sent;
    done_after = own_dir.done || (counted && info.last);
    decision.report_tcp      = tcp;
    decision.report_first    = first;
    decision.report_learn    = first && !own_dir.learned && !own_dir.based;
    decision.report_sent_seq = first || (counted && serial_gt(info.seq_end, own_dir.sent_seq));
    decision.report_sent_ack = counted && info.ack_flag && (!own_dir.sent_ack_valid || serial_gt(info.ack, own_dir.sent_ack));
    // A repeat counts only for a pure ACK or a segment that moves the sent
    // sequence end, as on the receive side, so a recorded retransmission of a
    // data segment is not an occurrence of its acknowledgment
    decision.report_ack_repeat = counted && info.ack_flag && own_dir.sent_ack_valid && info.ack == own_dir.sent_ack
                                 && (info.seq_end == info.seq || serial_gt(info.seq_end, own_dir.sent_seq))
                                 && own_dir.sent_ack_count != 4'd15;
    decision.report_done     = counted && info.last;
    decision.report_both     = (first && !own_dir.learned && !own_dir.based && !info.syn)
                               || (!(own_dir.done && sender_dir.done) && done_after && sender_dir.done);

    // Sweep: the head waits for a peer that has left the other port
    if (entry.state == FLOW_OPEN && own_list.parked && !own_list.unsent && info.rtype == REC_TCP
        && generation_match) begin
      if (info.gated && !stamp.stamped) begin
        decision.sweep_waits   = peer_sent;
        decision.sweep_settle  = peer_sent && stamp.ahead;
        decision.sweep_stalled = peer_sent && stalled;
      end
      else if (info.ack_flag && !prepared.sender_ready)
        decision.sweep_waits = sender_dir.first_sent || sender_dir.done;
    end
  end

endmodule
