// Gating engine of one port pair
//
// Every receive event, record decision, transmit report and internal step is
// one operation through a seven-stage loop: flow entry read, entry register,
// slot metadata read, metadata register, compute, write-back, and an output
// register from which the tables are written. The arbiter keeps two
// operations of one flow at least four cycles apart, and a write that has
// not landed before the later one reads is forwarded to it from the output
// register or a copy of it, for the entry and the slot stamp and next.
// Parked records stay in their pending-queue slots, linked per flow and port,
// and free slots, hand-overs and reports leave through small queues that the
// arbiter never overfills.
module tgen_gate_engine
  import tgen_pkg::*;
  import tgen_engine_pkg::*;
#(
  parameter int PAIR     = 0,
  parameter int MS_TICKS = 125000
) (
  input  logic                  clk,
  input  logic                  rst,
  // The port name is the top level's
  /* verilator lint_off SYMRSVDWORD */
  input  logic                  abort,
  /* verilator lint_on SYMRSVDWORD */
  // Times in the engine are the low 32 bits, compared serially
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]           ts,
  /* verilator lint_on UNUSEDSIGNAL */
  // Transmit run level, synchronized into clk_gate
  input  logic                  replay,

  input  logic [1:0]            event_valid,
  output logic [1:0]            event_ready,
  input  rx_event_t [1:0]       rx_event,

  input  logic [1:0]            rec_valid,
  output logic [1:0]            rec_ready,
  input  rec_msg_t [1:0]        rec_msg,

  input  logic [1:0]            txr_valid,
  output logic [1:0]            txr_ready,
  input  tx_report_t [1:0]      tx_report,

  // Stream queue full, per port, synchronized into clk_gate
  input  logic [1:0]            stream_full,

  output logic [1:0]            slot_valid,
  input  logic [1:0]            slot_ready,
  output logic [1:0][7:0]       slot,

  output logic [1:0]            handover_valid,
  input  logic [1:0]            handover_ready,
  output handover_t [1:0]       handover,

  output logic                  report_valid,
  input  logic                  report_ready,
  output report_t               report,

  input  logic                  reg_req_valid,
  output logic                  reg_req_ready,
  input  logic                  reg_req_write,
  input  logic [15:0]           reg_req_addr,
  input  logic [31:0]           reg_req_wdata,
  output logic                  reg_rsp_valid,
  input  logic                  reg_rsp_ready,
  output logic [31:0]           reg_rsp_rdata,
  output logic                  reg_rsp_error
);

  localparam int HANDOVER_DEPTH_LOG2 = 4;
  localparam int FOLLOW_DEPTH_LOG2   = 4;
  localparam int REPORT_DEPTH_LOG2   = 5;
  localparam int EVICT_DEPTH_LOG2    = 11;

  // Room that the six loop stages and the output register may still claim.
  // The flags are registered, so one more operation can enter before they fall.
  localparam int HANDOVER_LIMIT = 2**HANDOVER_DEPTH_LOG2 - 8;
  localparam int FOLLOW_LIMIT   = 2**FOLLOW_DEPTH_LOG2 - 8;
  localparam int REPORT_LIMIT   = 2**REPORT_DEPTH_LOG2 - 10;

  localparam logic [8:0] EVICT_WATERMARK = 9'd16;

  // Session modes
  typedef enum logic [1:0] {MODE_HELD, MODE_CLEAR, MODE_RUN} mode_t;

  mode_t       mode;
  logic        run, held;
  logic [10:0] clear_index;
  logic        clear_issued;

  assign run  = mode == MODE_RUN;
  assign held = mode == MODE_HELD;

  logic [31:0] now;

  assign now = ts[31:0];

  // Registers
  logic [11:0] timeout;
  logic [8:0]  read_ahead_limit;
  logic [6:0]  increment;
  logic        peek_pending, peek_taken, peek_capture;
  logic [10:0] peek_flow;
  flow_entry_t peek_entry;
  logic [1:0][8:0] free_count, read_ahead;

  tgen_engine_regs regs (
    .clk              (clk),
    .rst              (rst),
    .reg_req_valid    (reg_req_valid),
    .reg_req_ready    (reg_req_ready),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_ready    (reg_rsp_ready),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .reg_rsp_error    (reg_rsp_error),
    .timeout          (timeout),
    .read_ahead_limit (read_ahead_limit),
    .increment        (increment),
    .peek_pending     (peek_pending),
    .peek_flow        (peek_flow),
    .peek_taken       (peek_taken),
    .peek_capture     (peek_capture),
    .peek_entry       (peek_entry),
    .free_count       (free_count),
    .read_ahead       (read_ahead),
    .clearing         (!run)
  );

  // Loop stages
  logic        s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
  op_t         s1_op, s2_op, s3_op, s4_op, s5_op, s6_op;
  logic [10:0] s6_flow;
  result_t     s6_result;

  assign s6_flow = s6_op.flow;

  // Write-back's table writes and pushes leave through one more register,
  // the output stage, because the flow table's EBRs sit far from the logic
  logic        out_valid;
  logic [10:0] out_flow;
  result_t     out_result;

  // Follow-up queue. A push reaches the candidate two cycles after the
  // write-back that made it, and a transmit report of the same flow can be
  // issued meanwhile, so a head step carries whether its port had a record
  // unsent when it was queued.
  logic        follow_valid, follow_pop;
  follow_t     follow_head, follow_pushed;
  logic [FOLLOW_DEPTH_LOG2:0] follow_count;

  tgen_engine_fifo #(.WIDTH($bits(follow_t)), .DEPTH_LOG2(FOLLOW_DEPTH_LOG2)) follow_queue (
    .clk       (clk),
    .rst       (rst || held),
    .push      (out_valid && out_result.follow_valid),
    .push_data (follow_pushed),
    .pop       (follow_pop),
    .valid     (follow_valid),
    .head      (follow_head),
    .count     (follow_count)
  );

  // Flows of the walk steps in the queue, in queue order, to hold back
  // receive events of those flows
  logic [15:0]       walk_queued;
  logic [15:0][10:0] walk_queued_flow;
  logic [3:0]        walk_push_position, walk_pop_position;

  always_ff @(posedge clk) begin
    if (rst || held) begin
      walk_queued        <= '0;
      walk_push_position <= '0;
      walk_pop_position  <= '0;
    end else begin
      if (follow_pop) begin
        walk_queued[walk_pop_position] <= 1'b0;
        walk_pop_position <= walk_pop_position + 4'd1;
      end
      if (out_valid && out_result.follow_valid) begin
        walk_queued[walk_push_position]      <= out_result.follow.walk;
        walk_queued_flow[walk_push_position] <= out_flow;
        walk_push_position <= walk_push_position + 4'd1;
      end
    end
  end

  // Hand-over queues
  logic [1:0] handover_push;
  logic [1:0][HANDOVER_DEPTH_LOG2:0] handover_count;

  for (genvar p = 0; p < 2; p++) begin : handover_queues
    assign handover_push[p] = out_valid && out_result.handover_valid && out_result.handover_port == p;

    tgen_engine_fifo #(.WIDTH($bits(handover_t)), .DEPTH_LOG2(HANDOVER_DEPTH_LOG2)) queue (
      .clk       (clk),
      .rst       (rst || held),
      .push      (handover_push[p]),
      .push_data (out_result.handover),
      .pop       (handover_valid[p] && handover_ready[p]),
      .valid     (handover_valid[p]),
      .head      (handover[p]),
      .count     (handover_count[p])
    );
  end

  // Report queue, with the discard summaries merged behind the loop's reports
  logic        summary_push, report_push;
  report_t     summary, report_in;
  logic [REPORT_DEPTH_LOG2:0] report_count;

  assign report_push = (out_valid && out_result.report_valid) || summary_push;
  assign report_in   = (out_valid && out_result.report_valid) ? out_result.report : summary;

  tgen_engine_fifo #(.WIDTH($bits(report_t)), .DEPTH_LOG2(REPORT_DEPTH_LOG2)) report_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (report_push),
    .push_data (report_in),
    .pop       (report_valid && report_ready),
    .valid     (report_valid),
    .head      (report),
    .count     (report_count)
  );

  // Free lists and slot grants
  logic [1:0] free_valid, free_filling, grant;
  logic [1:0][7:0] free_head;
  logic [1:0][1:0] settled;

  for (genvar p = 0; p < 2; p++) begin : free_lists
    logic [1:0] push;
    logic [7:0] push_slot [2];

    assign push         = (out_valid && out_result.free_port == p) ? out_result.free : 2'b00;
    assign push_slot[0] = out_result.free_slot;
    assign push_slot[1] = out_result.free_ext_slot;

    tgen_engine_free_list list (
      .clk       (clk),
      .rst       (rst),
      .clear     (held),
      .filling   (free_filling[p]),
      .push      (push),
      .push_slot (push_slot),
      .pop       (grant[p]),
      .valid     (free_valid[p]),
      .head      (free_head[p]),
      .count     (free_count[p])
    );

    assign grant[p] = run && free_valid[p] && read_ahead[p] < read_ahead_limit && !stream_full[p]
                      && (!slot_valid[p] || slot_ready[p]);

    always_ff @(posedge clk) begin
      if (rst || !run) begin
        slot_valid[p] <= 1'b0;
        slot[p]       <= '0;
      end else if (grant[p]) begin
        slot_valid[p] <= 1'b1;
        slot[p]       <= free_head[p];
      end else if (slot_ready[p]) begin
        slot_valid[p] <= 1'b0;
      end
    end

    // Read-ahead: granted and not yet settled
    always_ff @(posedge clk) begin
      if (rst || !run) read_ahead[p] <= '0;
      else read_ahead[p] <= read_ahead[p] + 9'(grant[p]) - 9'(settled[p]);
    end
  end

  // Eviction candidates in the order their timers started
  logic [1:0] evict_take;
  logic [1:0] evict_valid, evict_pop, evict_wanted;
  logic [1:0][14:0] evict_head;
  logic [1:0][3:0] evict_pause;

  for (genvar p = 0; p < 2; p++) begin : evict_lists
    logic                        push;
    logic [EVICT_DEPTH_LOG2-1:0] write_position, read_position;
    logic [EVICT_DEPTH_LOG2:0]   stored;

    assign push = out_valid && out_result.evict_push && out_result.evict_port == p;

    // The queued bit keeps a flow to one entry, so the list never overflows
    always_ff @(posedge clk) begin
      if (rst || held) begin
        write_position <= '0;
        read_position  <= '0;
        stored         <= '0;
      end else begin
        if (push)           write_position <= write_position + 1'b1;
        if (evict_pop[p])   read_position  <= read_position + 1'b1;
        stored <= stored + (EVICT_DEPTH_LOG2 + 1)'(push) - (EVICT_DEPTH_LOG2 + 1)'(evict_pop[p]);
      end
    end

    // The head word is registered once more behind the EBR, so it follows
    // its position two cycles late and the count that says it is there is
    // delayed by two cycles too
    logic [14:0]               head_word;
    logic [EVICT_DEPTH_LOG2:0] stored_late;

    always_ff @(posedge clk) begin
      if (rst || held) begin
        stored_late    <= '0;
        evict_valid[p] <= 1'b0;
      end else begin
        stored_late    <= stored;
        evict_valid[p] <= stored_late != '0;
      end
      evict_head[p] <= head_word;
    end

    tgen_engine_ram #(.WIDTH(15), .DEPTH_LOG2(EVICT_DEPTH_LOG2)) list (
      .clk   (clk),
      .we    (push),
      .waddr (write_position),
      .wdata ({out_flow, out_result.evict_generation}),
      .re    (1'b1),
      .raddr (read_position),
      .rdata (head_word)
    );

    // One eviction step per port every 16 cycles while the reader starves.
    // A full slot FIFO toward the reader means that it takes no slot now, so
    // a freed slot would only wait there.
    always_ff @(posedge clk) begin
      evict_wanted[p] <= run && !free_filling[p] && evict_pause[p] == '0
                         && free_count[p] < EVICT_WATERMARK && read_ahead[p] < read_ahead_limit
                         && (!slot_valid[p] || slot_ready[p]);
    end

    always_ff @(posedge clk) begin
      if (rst || !run)       evict_pause[p] <= '0;
      else if (evict_take[p]) evict_pause[p] <= '1;
      else if (evict_pause[p] != '0) evict_pause[p] <= evict_pause[p] - 4'd1;
    end
  end

  // Millisecond sweep, every flow's even port first and then its odd port
  logic [31:0] last_tick;
  logic        sweep_active, sweep_load, pass_start;
  logic [11:0] sweep_index;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      last_tick    <= now;
      sweep_active <= 1'b0;
      sweep_index  <= '0;
      pass_start   <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      if (!replay) begin
        last_tick <= now;
      end else if (now - last_tick >= 32'(MS_TICKS)) begin
        last_tick <= now;
        if (!sweep_active) begin
          sweep_active <= 1'b1;
          sweep_index  <= '0;
          pass_start   <= 1'b1;
        end
      end
      if (sweep_load) begin
        sweep_index <= sweep_index + 12'd1;
        if (sweep_index == 12'hFFF) sweep_active <= 1'b0;
      end
    end
  end

  // Discarded-record counts, reported once per pass
  logic [1:0][15:0] discard_count;
  logic [1:0][10:0] discard_flow;
  logic [1:0][3:0]  discard_generation;
  logic [1:0]       summary_due;
  logic             summary_port;
  logic [1:0]       summary_sent;

  assign summary_port = !summary_due[0];
  assign summary_push = summary_due != 2'b00 && !(out_valid && out_result.report_valid)
                        && report_count < (REPORT_DEPTH_LOG2 + 1)'(REPORT_LIMIT);
  always_comb begin
    summary            = '0;
    summary.kind       = REPORT_DISCARDED;
    summary.port       = {PAIR[0], summary_port};
    summary.flow       = discard_flow[summary_port];
    summary.generation = discard_generation[summary_port];
    summary.count      = discard_count[summary_port];
  end

  for (genvar p = 0; p < 2; p++) begin : discards
    logic note;

    assign note            = out_valid && out_result.discard_note && out_result.discard_port == p;
    assign summary_sent[p] = summary_push && summary_port == p;

    always_ff @(posedge clk) begin
      if (rst || held) begin
        discard_count[p]      <= '0;
        discard_flow[p]       <= '0;
        discard_generation[p] <= '0;
        summary_due[p]        <= 1'b0;
      end else begin
        if (pass_start && discard_count[p] != '0) summary_due[p] <= 1'b1;
        else if (summary_sent[p])                 summary_due[p] <= 1'b0;

        if (summary_sent[p])                 discard_count[p] <= 16'(note);
        else if (note && discard_count[p] != 16'hFFFF) discard_count[p] <= discard_count[p] + 16'd1;

        if (note) begin
          discard_flow[p]       <= out_flow;
          discard_generation[p] <= out_result.discard_generation;
        end
      end
    end
  end

  // Transmit reports look up their flow, and register it, before arbitration
  logic        staged_valid, staged_ready, staged_port, staged_take, staged_load;
  logic [7:0]  staged_slot;
  logic [31:0] staged_time;
  logic [10:0] staged_lookup, staged_flow;
  logic        txr_pick;

  assign txr_pick    = txr_valid[0] ? (txr_valid[1] ? !staged_port : 1'b0) : 1'b1;
  assign staged_load = run && txr_valid != 2'b00 && !staged_valid;

  always_comb begin
    txr_ready = '0;
    if (!run)             txr_ready = rst ? 2'b00 : 2'b11;
    else if (staged_load) txr_ready[txr_pick] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      staged_valid <= 1'b0;
      staged_ready <= 1'b0;
      staged_port  <= 1'b0;
      staged_slot  <= '0;
      staged_time  <= '0;
      staged_flow  <= '0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
      staged_ready <= 1'b0;
      staged_port  <= txr_pick;
      staged_slot  <= tx_report[txr_pick].slot;
      staged_time  <= tx_report[txr_pick].ts_end;
    end else if (staged_take) begin
      staged_valid <= 1'b0;
      staged_ready <= 1'b0;
    end else if (staged_valid && !staged_ready) begin
      staged_ready <= 1'b1;
      staged_flow  <= staged_lookup;
    end
  end

  // Record static data, written when the decision enters the loop
  logic       info_write;
  logic [8:0] info_address;

  assign info_write   = s1_valid && s1_op.kind == OP_DECIDE;
  assign info_address = {s1_op.port, s1_op.slot};

  tgen_engine_ram #(.WIDTH(11), .DEPTH_LOG2(9)) slot_flow (
    .clk   (clk),
    .we    (info_write),
    .waddr (info_address),
    .wdata (s1_op.flow),
    .re    (staged_load),
    .raddr ({txr_pick, tx_report[txr_pick].slot}),
    .rdata (staged_lookup)
  );

  // Arbiter
  //
  // Each source is copied into a candidate register that holds its finished
  // operation: one for receive events and one for decisions (the two ports
  // take turns), one for follow-ups, one for the staged transmit report and a
  // local one for eviction, sweep and peek steps. Whether a candidate's flow
  // is in stage 2 or 3 next cycle, or, for a receive event, has a walk in
  // flight, is worked out a cycle ahead and registered, so only the check
  // against stage 1 is left for the issue cycle. A taken candidate refills a
  // cycle later.
  localparam int CANDIDATES = 5;
  localparam int C_EVENT  = 0;
  localparam int C_FOLLOW = 1;
  localparam int C_REPORT = 2;
  localparam int C_REC    = 3;
  localparam int C_LOCAL  = 4;

  op_t  pick;
  logic pick_valid;
  logic clear_take;
  logic event_last, rec_last;

  logic [CANDIDATES-1:0] candidate_valid, candidate_near, candidate_far, candidate_load, candidate_take, candidate_ok;
  logic [CANDIDATES-1:0] granted;
  logic                  granted_clear;
  logic [10:0]           granted_clear_flow;
  logic                  room_handover, room_follow, room_report;

  always_ff @(posedge clk) begin
    room_handover <= handover_count[0] < (HANDOVER_DEPTH_LOG2 + 1)'(HANDOVER_LIMIT)
                     && handover_count[1] < (HANDOVER_DEPTH_LOG2 + 1)'(HANDOVER_LIMIT);
    room_follow   <= follow_count < (FOLLOW_DEPTH_LOG2 + 1)'(FOLLOW_LIMIT);
    room_report   <= report_count < (REPORT_DEPTH_LOG2 + 1)'(REPORT_LIMIT);
  end
  op_t [CANDIDATES-1:0]  candidate;
  op_t [CANDIDATES-1:0]  source;
  logic [CANDIDATES-1:0] source_valid;
  logic                  candidate_walk_hold;
  logic                  decision_first, report_first;

  // Operation builders. Sequence end and SYN already carry what the flags say.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic op_t receive_op(input logic port, input rx_event_t event_in);
    op_t op;
    op            = '0;
    op.kind       = OP_RECEIVE;
    op.port       = port;
    op.flow       = event_in.flow;
    op.generation = event_in.generation;
    op.time_value = event_in.ts_last;
    op.seq        = event_in.seq;
    op.seq_end    = event_in.seq_end;
    op.ack        = event_in.ack;
    op.ack_flag   = event_in.ack_flag;
    op.syn        = event_in.syn;
    return op;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic op_t decide_op(input logic port, input rec_msg_t message);
    op_t         op;
    // The frame length is the transmit report's business
    /* verilator lint_off UNUSEDSIGNAL */
    desc_word0_t word0;
    /* verilator lint_on UNUSEDSIGNAL */
    word0 = message.word0;
    op                    = '0;
    op.kind               = OP_DECIDE;
    op.port               = port;
    op.flow               = word0.flow;
    op.generation         = word0.generation;
    op.slot               = message.slot;
    op.info.rtype         = word0.rtype;
    op.info.last          = word0.last;
    op.info.generation    = word0.generation;
    op.info.flow_start    = word0.flow_start;
    op.info.gated         = word0.gated;
    op.info.await_ack     = word0.await_ack;
    op.info.ack_flag      = message.tcp_flags[TCP_ACK];
    op.info.syn           = message.tcp_flags[TCP_SYN];
    op.info.ordinal       = (message.ordinal == 16'd0) ? 4'd1
                          : (message.ordinal > 16'd15) ? 4'd15 : message.ordinal[3:0];
    op.info.awaited       = message.awaited;
    op.info.gap           = message.gap[30:0];
    op.info.ext           = message.ext;
    op.info.ext_slot      = message.ext_slot;
    op.info.seq           = message.seq;
    op.info.seq_end       = message.seq_end;
    op.info.ack           = message.ack;
    return op;
  endfunction

  function automatic op_t follow_op(input follow_t step);
    op_t op;
    op            = '0;
    if (step.walk)       op.kind = OP_WALK;
    else if (step.check) op.kind = OP_CHECK;
    else                 op.kind = OP_HEAD;
    op.port       = step.port;
    op.flow       = step.flow;
    op.generation = step.generation;
    op.time_value = step.time_value;
    op.seq_end    = step.seq_progress;
    op.ack        = step.ack;
    op.ack_flag   = step.ack_flag;
    op.ack_count  = step.ack_count;
    op.late       = step.late;
    op.then_head  = step.then_head;
    op.head_port  = step.head_port;
    op.both       = step.both;
    op.unsent_seen = step.unsent_seen;
    op.then_check  = step.then_check;
    return op;
  endfunction

  function automatic op_t simple_op(input op_kind_t kind, input logic port, input logic [10:0] flow,
                                    input logic [3:0] generation, input logic [7:0] slot_number,
                                    input logic [31:0] time_value);
    op_t op;
    op            = '0;
    op.kind       = kind;
    op.port       = port;
    op.flow       = flow;
    op.generation = generation;
    op.slot       = slot_number;
    op.time_value = time_value;
    return op;
  endfunction

  // Sources. The two ports take turns for the event and decision
  // candidates, and eviction goes ahead of the sweep and a peek.
  logic       event_port, rec_port, local_evict, local_evict_port, local_sweep, local_peek;
  logic       local_stale, ahead_full;
  logic [14:0] evict_next;

  // A sweep step may evict a stalled flow only in a pass that began with a
  // reader held at the read-ahead limit. The flag is taken once per pass, so
  // the evictions that free the read-ahead do not change the rest of the pass.
  always_ff @(posedge clk) begin
    if (!sweep_active) ahead_full <= read_ahead[0] >= read_ahead_limit || read_ahead[1] >= read_ahead_limit;
  end

  assign evict_next = local_evict_port ? evict_head[1] : evict_head[0];

  assign event_port = (event_valid == 2'b11) ? !event_last : event_valid[1];
  assign rec_port   = (rec_valid == 2'b11) ? !rec_last : rec_valid[1];

  always_comb begin
    logic [1:0] evict_ready;
    evict_ready      = evict_valid & evict_wanted;
    local_evict      = evict_ready != 2'b00;
    local_evict_port = !evict_ready[0];
    local_sweep      = !local_evict && sweep_active;
    local_peek       = !local_evict && !sweep_active && peek_pending;
  end

  always_comb begin
    source[C_EVENT]  = receive_op(event_port, rx_event[event_port]);
    source[C_FOLLOW] = follow_op(follow_head);
    source[C_REPORT] = simple_op(OP_REPORT, staged_port, staged_flow, 4'd0, staged_slot, staged_time);
    source[C_REC]    = decide_op(rec_port, rec_msg[rec_port]);
    if (local_evict)
      source[C_LOCAL] = simple_op(OP_EVICT, local_evict_port, evict_next[14:4], evict_next[3:0], 8'd0, 32'd0);
    else if (local_sweep) begin
      source[C_LOCAL]      = simple_op(OP_SWEEP, sweep_index[11], sweep_index[10:0], 4'd0, 8'd0, 32'd0);
      source[C_LOCAL].late = ahead_full;
    end
    else
      source[C_LOCAL] = simple_op(OP_PEEK, 1'b0, peek_flow, 4'd0, 8'd0, 32'd0);
    source_valid = {local_evict || sweep_active || peek_pending, rec_valid != 2'b00, 1'b0, follow_valid,
                    event_valid != 2'b00};
  end

  // The staged report serves as its own candidate. An eviction step that is
  // no longer wanted leaves the local candidate without leaving its list.
  /* verilator lint_off UNUSEDSIGNAL */
  op_t local_waiting;
  /* verilator lint_on UNUSEDSIGNAL */

  assign local_waiting  = candidate[C_LOCAL];
  assign local_stale    = candidate_valid[C_LOCAL] && local_waiting.kind == OP_EVICT
                          && !evict_wanted[local_waiting.port];
  assign candidate_load = run ? (source_valid & ~candidate_valid) : '0;
  assign follow_pop     = candidate_load[C_FOLLOW];
  assign sweep_load     = candidate_load[C_LOCAL] && local_sweep;
  assign peek_taken     = candidate_load[C_LOCAL] && local_peek;

  for (genvar p = 0; p < 2; p++) begin : local_steps
    assign evict_take[p] = candidate_take[C_LOCAL] && local_waiting.kind == OP_EVICT && local_waiting.port == p;

    // The list sits far from the arbiter, so its pop is registered. The pause
    // that the take starts keeps the old head from being taken again.
    always_ff @(posedge clk) begin
      if (rst || held) evict_pop[p] <= 1'b0;
      else             evict_pop[p] <= evict_take[p];
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (evict_take[p] && evict_pause[p] != '0) $error("eviction step of port %0d taken within its pause", p);
    end
`endif
  end

  // A head step carries whether its port still had a record unsent. The bit
  // is taken here from the entry as written, which keeps it off write-back's
  // longest path.
  always_comb begin
    follow_pushed             = out_result.follow;
    follow_pushed.unsent_seen = !out_result.follow.walk
                                && (out_result.follow.port ? out_result.entry.port[1].unsent : out_result.entry.port[0].unsent);
  end

  // Icarus takes no member of an indexed array element inside a function
  /* verilator lint_off UNUSEDSIGNAL */
  op_t follow_waiting, event_waiting;
  /* verilator lint_on UNUSEDSIGNAL */

  assign follow_waiting = candidate[C_FOLLOW];
  assign event_waiting  = candidate[C_EVENT];

  // A receive event waits while its flow has a receive event or walk step in
  // the loop, or a walk step queued, so one event's walk ends before the next.
  // A decision counts in every stage too. The late walk of a decision that
  // finishes learning is queued only from the output register, and the
  // same-flow hold no longer covers stages 4 to 6.
  function automatic logic walks(input op_kind_t kind);
    return kind == OP_RECEIVE || kind == OP_WALK
`ifndef TGEN_MUTANT_LATE_WALK
           || kind == OP_DECIDE
`endif
           ;
  endfunction

  function automatic logic walk_in_flight(input logic [10:0] flow);
    logic busy;
    busy = (s1_valid && s1_op.flow == flow && walks(s1_op.kind))
        || (s2_valid && s2_op.flow == flow && walks(s2_op.kind))
        || (s3_valid && s3_op.flow == flow && walks(s3_op.kind))
        || (s4_valid && s4_op.flow == flow && walks(s4_op.kind))
        || (s5_valid && s5_op.flow == flow && walks(s5_op.kind))
        || (s6_valid && s6_op.flow == flow && walks(s6_op.kind))
        || (out_valid && out_result.follow_valid && out_result.follow.walk && out_flow == flow)
        || (candidate_valid[C_FOLLOW] && follow_waiting.kind == OP_WALK && follow_waiting.flow == flow);
    for (int i = 0; i < 16; i++) busy = busy || (walk_queued[i] && walk_queued_flow[i] == flow);
    return busy;
  endfunction

  logic [CANDIDATES-1:0][10:0] next_flow;

  always_comb begin
    // An empty candidate loads whenever its source is valid, so its source's
    // flow stands for it, and the load decision stays off this path
    for (int i = 0; i < CANDIDATES; i++) next_flow[i] = candidate_valid[i] ? candidate[i].flow : source[i].flow;
    next_flow[C_REPORT] = staged_flow;
  end

  // Flow matches between candidates, for the check against stage 1, which
  // holds the candidate granted in the cycle before. The candidate's flow is
  // also matched against write-back and the output register, which is where
  // the operation it meets will be when the candidate is in stage 1, so the
  // entry forwards of distances 5 and 6 start from registered matches.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] same_flow;
  logic [CANDIDATES-1:0]                 candidate_write_back, candidate_output;

  for (genvar i = 0; i < CANDIDATES; i++) begin : flow_matches
    always_ff @(posedge clk) begin
      candidate_near[i]       <= s1_valid && s1_op.flow == next_flow[i];
`ifndef TGEN_MUTANT_NO_BYPASS2
      candidate_far[i]        <= s2_valid && s2_op.flow == next_flow[i];
`else
      candidate_far[i]        <= 1'b0;
`endif
      candidate_write_back[i] <= s5_valid && s5_op.flow == next_flow[i];
      candidate_output[i]     <= s6_valid && s6_flow == next_flow[i];
    end

    for (genvar j = 0; j < CANDIDATES; j++) begin : pairs
      always_ff @(posedge clk) same_flow[i][j] <= next_flow[i] == next_flow[j];
    end
  end

  // The walk check is the deepest compare of the arbiter, so it starts from
  // the candidate register, and an event waits one cycle after it loads
  logic event_fresh;

  always_ff @(posedge clk) begin
    candidate_walk_hold <= walk_in_flight(event_waiting.flow);
    event_fresh         <= candidate_load[C_EVENT];
  end

  // A receive event does not pass a decision or transmit report of its flow
  // that was waiting when the event arrived. Both wait out the same hold, and
  // the event's priority, or the report's flow lookup, would otherwise turn
  // their order round. Until the report's flow is known the event waits.
  logic event_waits;

  always_ff @(posedge clk) begin
    if (rst || !run || staged_take)     report_first <= 1'b0;
    else if (candidate_load[C_EVENT])   report_first <= staged_valid;

    if (rst || !run || candidate_take[C_REC]) decision_first <= 1'b0;
    else if (candidate_load[C_EVENT])         decision_first <= candidate_valid[C_REC];
  end

  assign event_waits = (decision_first && same_flow[C_EVENT][C_REC])
                       || (report_first && (!candidate_valid[C_REPORT] || same_flow[C_EVENT][C_REPORT]));

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      candidate_valid <= '0;
    end else begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (candidate_load[i])      candidate_valid[i] <= 1'b1;
        else if (candidate_take[i]) candidate_valid[i] <= 1'b0;
      end
      if (local_stale) candidate_valid[C_LOCAL] <= 1'b0;
      // A report counts once its flow is registered
      candidate_valid[C_REPORT] <= staged_ready && !staged_take;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      if (candidate_load[i] || i == C_REPORT) candidate[i] <= source[i];
    end
  end

  // Issue: a candidate may go when no stage from 1 to 3 holds its flow. A
  // clear step never meets another operation.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++)
      candidate_ok[i] = candidate_valid[i] && !candidate_near[i] && !candidate_far[i]
                        && (granted & same_flow[i]) == '0;
    candidate_ok[C_EVENT]  = candidate_ok[C_EVENT] && room_handover && room_follow
                             && !event_fresh && !candidate_walk_hold && !event_waits;
    candidate_ok[C_FOLLOW] = candidate_ok[C_FOLLOW] && room_handover;
    candidate_ok[C_REPORT] = candidate_ok[C_REPORT] && room_follow;
    candidate_ok[C_REC]    = candidate_ok[C_REC] && room_handover && room_follow && room_report;
    candidate_ok[C_LOCAL]  = candidate_ok[C_LOCAL] && room_follow && room_report && !local_stale;
  end

  // One-hot grant in priority order: receive events, follow-ups, transmit
  // reports, decisions, local steps
  always_comb begin
    logic higher;
    candidate_take = '0;
    higher         = 1'b0;
    if (run) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_take[i] = !higher && candidate_ok[i];
        higher = higher || candidate_ok[i];
      end
    end
    clear_take  = mode == MODE_CLEAR && !clear_issued && room_report;
    staged_take = candidate_take[C_REPORT];
  end

  // The grant is registered, and stage 1 takes its operation from the
  // granted candidate, which holds it until the end of that cycle

  always_ff @(posedge clk) begin
    if (rst || held) begin
      granted       <= '0;
      granted_clear <= 1'b0;
    end else begin
      granted       <= candidate_take;
      granted_clear <= clear_take;
    end
    granted_clear_flow <= clear_index;
  end

  // Fields that only one kind carries come from their candidate as they are
  always_comb begin
    pick = granted_clear ? simple_op(OP_CLEAR, 1'b0, granted_clear_flow, 4'd0, 8'd0, 32'd0) : '0;
    for (int i = 0; i < CANDIDATES; i++) pick = pick | (granted[i] ? candidate[i] : '0);
    pick.seq   = candidate[C_EVENT].seq;
    pick.info  = candidate[C_REC].info;
    pick_valid = granted != '0 || granted_clear;
  end

  // Inputs are taken into empty candidates. Ports that are not running take
  // and drop what arrives.
  always_comb begin
    if (rst)       event_ready = 2'b00;
    else if (!run) event_ready = 2'b11;
    else           event_ready = candidate_load[C_EVENT] ? (event_port ? 2'b10 : 2'b01) : 2'b00;

    if (rst)       rec_ready = 2'b00;
    else if (!run) rec_ready = 2'b11;
    else           rec_ready = candidate_load[C_REC] ? (rec_port ? 2'b10 : 2'b01) : 2'b00;
  end

  // The loop settles a record's read-ahead when it hands the record over,
  // frees it or stamps it, or finds it waiting for a peer already sent
  for (genvar p = 0; p < 2; p++) begin : settle_counts
    assign settled[p] = (out_valid && out_result.settled_port == p) ? out_result.settled : 2'd0;

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (run && 9'(settled[p]) > read_ahead[p]) $error("read-ahead of port %0d settles below zero", p);
    end
`endif
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_last <= 1'b0;
      rec_last   <= 1'b0;
    end else begin
      if (candidate_load[C_EVENT]) event_last <= event_port;
      if (candidate_load[C_REC])   rec_last   <= rec_port;
    end
  end

  // Session control
  logic loop_busy;

  assign loop_busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode         <= MODE_HELD;
      clear_index  <= '0;
      clear_issued <= 1'b0;
    end else if (abort) begin
      mode         <= MODE_HELD;
      clear_index  <= '0;
      clear_issued <= 1'b0;
    end else begin
      case (mode)
        MODE_HELD: mode <= MODE_CLEAR;
        MODE_CLEAR: begin
          if (clear_take) begin
            clear_index <= clear_index + 11'd1;
            if (clear_index == 11'h7FF) clear_issued <= 1'b1;
          end
          if (clear_issued && !loop_busy && free_filling == 2'b00) mode <= MODE_RUN;
        end
        default: ;
      endcase
    end
  end

  // Loop: entry read and entry register
  flow_entry_t entry_read, entry_raw;

  assign s1_valid = pick_valid;
  assign s1_op    = pick;

  always_ff @(posedge clk) begin
    if (rst || held) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
    s2_op <= s1_op;
    s3_op <= s2_op;
  end

  tgen_engine_ram #(.WIDTH($bits(flow_entry_t)), .DEPTH_LOG2(11)) flow_table (
    .clk   (clk),
    .we    (out_valid && out_result.entry_write),
    .waddr (out_flow),
    .wdata (out_result.entry),
    .re    (1'b1),
    .raddr (s1_op.flow),
    .rdata (entry_read)
  );

  // Entry forwards. A write of the flow from 5 cycles ahead lands one edge
  // after this read and one from 6 cycles ahead on the same edge, so the
  // entry register takes the output register's word instead, or is cleared
  // while a copy of that word one cycle later is ORed in at stage 3. The
  // three sources then cost two LUTs a bit, and every wide select and clear
  // starts at a flip-flop.
  logic        forward_write_back, forward_output, forward_near, forward_near_address;
  flow_entry_t output_history, late_output_entry, entry;

  always_ff @(posedge clk) begin
    if (rst || held) begin
      forward_write_back <= 1'b0;
      forward_output     <= 1'b0;
      forward_near       <= 1'b0;
    end else begin
`ifndef ENGINE_DROP_BYPASS_D5
      forward_write_back <= (granted & candidate_write_back) != '0 && s6_valid && s6_result.entry_write;
`endif
`ifndef ENGINE_DROP_BYPASS_D6
      forward_output     <= (granted & candidate_output) != '0 && out_valid && out_result.entry_write;
`endif
`ifndef ENGINE_DROP_BYPASS_D4
      forward_near       <= s2_valid && s6_valid && s6_result.entry_write && s2_op.flow == s6_flow;
`endif
    end
    output_history <= out_result.entry;

    // Own copy for the slot-table address, without the reset so that
    // synthesis keeps it apart from the 422-bit select
`ifndef ENGINE_DROP_BYPASS_D4
    forward_near_address <= s2_valid && s6_valid && s6_result.entry_write && s2_op.flow == s6_flow;
`else
    forward_near_address <= 1'b0;
`endif

    if (forward_output) entry_raw <= '0;
    else                entry_raw <= forward_write_back ? out_result.entry : entry_read;
    late_output_entry <= forward_output ? output_history : '0;
  end

  assign entry = forward_near ? out_result.entry : entry_raw | late_output_entry;

  // Loop: metadata read, through the forwarded pointers. A decision reads
  // its port's tail, for the generation parked there.
  logic        uses_cursor, uses_head, uses_tail, s4_uses_tail;
  flow_entry_t s4_entry, s5_entry;
  logic [8:0]  meta_address;

  always_ff @(posedge clk) begin
    uses_cursor  <= s2_op.kind == OP_RECEIVE || s2_op.kind == OP_WALK || s2_op.kind == OP_CHECK;
    uses_head    <= s2_op.kind == OP_HEAD || s2_op.kind == OP_SWEEP || s2_op.kind == OP_EVICT;
    uses_tail    <= s2_op.kind == OP_DECIDE;
    s4_uses_tail <= uses_tail;
  end

  always_comb begin
    logic [7:0] cursor, head, tail, cursor_forward, head_forward, tail_forward;
    cursor         = s3_op.port ? entry_raw.port[1].cursor | late_output_entry.port[1].cursor
                                : entry_raw.port[0].cursor | late_output_entry.port[0].cursor;
    head           = s3_op.port ? entry_raw.port[1].head | late_output_entry.port[1].head
                                : entry_raw.port[0].head | late_output_entry.port[0].head;
    tail           = s3_op.port ? entry_raw.port[1].tail | late_output_entry.port[1].tail
                                : entry_raw.port[0].tail | late_output_entry.port[0].tail;
    cursor_forward = s3_op.port ? out_result.entry.port[1].cursor : out_result.entry.port[0].cursor;
    head_forward   = s3_op.port ? out_result.entry.port[1].head : out_result.entry.port[0].head;
    tail_forward   = s3_op.port ? out_result.entry.port[1].tail : out_result.entry.port[0].tail;
    if (forward_near_address) begin
      cursor = cursor_forward;
      head   = head_forward;
      tail   = tail_forward;
    end
    meta_address = {s3_op.port, uses_cursor ? cursor : uses_head ? head : uses_tail ? tail : s3_op.slot};
  end

  slot_info_t info_raw;
  stamp_t     stamp_raw;
  logic [7:0] next_raw;

  tgen_engine_ram #(.WIDTH($bits(slot_info_t)), .DEPTH_LOG2(9)) slot_info (
    .clk   (clk),
    .we    (info_write),
    .waddr (info_address),
    .wdata (s1_op.info),
    .re    (1'b1),
    .raddr (meta_address),
    .rdata (info_raw)
  );

  tgen_engine_ram #(.WIDTH($bits(stamp_t)), .DEPTH_LOG2(9)) slot_stamp (
    .clk   (clk),
    .we    (out_valid && out_result.stamp_write),
    .waddr (out_result.stamp_address),
    .wdata (out_result.stamp),
    .re    (1'b1),
    .raddr (meta_address),
    .rdata (stamp_raw)
  );

  tgen_engine_ram #(.WIDTH(8), .DEPTH_LOG2(9)) slot_next (
    .clk   (clk),
    .we    (out_valid && out_result.next_write),
    .waddr (out_result.next_address),
    .wdata (out_result.next),
    .re    (1'b1),
    .raddr (meta_address),
    .rdata (next_raw)
  );

  // Loop: metadata register and the entry-only work
  meta_t       s5_meta, s6_meta;
  prepared_t   prepared, s5_prepared, s6_prepared;
  port_list_t  s4_own_list, s4_other_list, s5_own_list, s5_other_list, s6_own_list, s6_other_list;
  direction_t  s4_own_dir, s4_sender_dir, s5_own_dir, s5_sender_dir, s6_own_dir, s6_sender_dir;
  direction_t  sender_dir;
  logic [31:0] s4_received_progress;
  flow_entry_t s6_entry;
  decision_t   decision, s6_decision;

  tgen_engine_prepare prepare (
    .op                (s4_op),
    .entry             (s4_entry),
    .list              (s4_own_list),
    .own               (s4_own_dir),
    .sender            (s4_sender_dir),
    .received_progress (s4_received_progress),
    .timeout           (timeout),
    .prepared          (prepared)
  );

  // The slot stamp and next pointer written by the operation 4 cycles ahead
  // land on the edge of this read. The write is kept a cycle, and stage 4
  // takes it when the addresses match.
  logic [8:0] s4_meta_address;
  logic       stamp_written, next_written;
  logic [8:0] stamp_written_address, next_written_address;
  stamp_t     stamp_written_value;
  logic [7:0] next_written_value;
  logic       stamp_forward, next_forward;

  always_ff @(posedge clk) begin
    if (rst || held) begin
      stamp_written <= 1'b0;
      next_written  <= 1'b0;
    end else begin
      stamp_written <= out_valid && out_result.stamp_write;
      next_written  <= out_valid && out_result.next_write;
    end
    s4_meta_address       <= meta_address;
    stamp_written_address <= out_result.stamp_address;
    stamp_written_value   <= out_result.stamp;
    next_written_address  <= out_result.next_address;
    next_written_value    <= out_result.next;
  end

  // The sender's progress in received space, for stage 4's compares
  assign sender_dir = s3_op.port ? entry.dir[0] : entry.dir[1];

  always_ff @(posedge clk) s4_received_progress <= sender_dir.seq_progress + sender_dir.offset;

`ifndef ENGINE_DROP_SLOT_BYPASS
  assign stamp_forward = stamp_written && stamp_written_address == s4_meta_address;
  assign next_forward  = next_written && next_written_address == s4_meta_address;
`else
  assign stamp_forward = 1'b0;
  assign next_forward  = 1'b0;
`endif

  always_ff @(posedge clk) begin
    if (rst || held) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
    s4_op         <= s3_op;
    s4_entry      <= entry;
    s4_own_list   <= s3_op.port ? entry.port[1] : entry.port[0];
    s4_other_list <= s3_op.port ? entry.port[0] : entry.port[1];
    s4_own_dir    <= s3_op.port ? entry.dir[1] : entry.dir[0];
    s4_sender_dir <= sender_dir;
    s5_op         <= s4_op;
    s5_entry      <= s4_entry;
    s5_prepared   <= prepared;
    s5_own_list   <= s4_own_list;
    s5_other_list <= s4_other_list;
    s5_own_dir    <= s4_own_dir;
    s5_sender_dir <= s4_sender_dir;
    s5_meta.info  <= info_raw;
    // A decision keeps its own awaited value for stage 5's peer compare
    if (s4_uses_tail) begin
      s5_meta.info.await_ack <= s4_op.info.await_ack;
      s5_meta.info.awaited   <= s4_op.info.awaited;
      s5_meta.info.ordinal   <= s4_op.info.ordinal;
    end
    s5_meta.stamp <= stamp_forward ? stamp_written_value : stamp_raw;
    s5_meta.next  <= next_forward ? next_written_value : next_raw;
  end

  // Loop: compute, the compares and the choices
  tgen_engine_decide #(.STALL_TICKS(MS_TICKS * 17 / 25)) decide (
    .op         (s5_op),
    .entry      (s5_entry),
    .prepared   (s5_prepared),
    .own_list   (s5_own_list),
    .own_dir    (s5_own_dir),
    .sender_dir (s5_sender_dir),
    .meta       (s5_meta),
    .now        (now),
    .decision   (decision)
  );

  always_ff @(posedge clk) begin
    if (rst || held) s6_valid <= 1'b0;
    else             s6_valid <= s5_valid;
    s6_op         <= s5_op;
    s6_entry      <= s5_entry;
    s6_prepared   <= s5_prepared;
    s6_own_list   <= s5_own_list;
    s6_other_list <= s5_other_list;
    s6_own_dir    <= s5_own_dir;
    s6_sender_dir <= s5_sender_dir;
    s6_meta       <= s5_meta;
    s6_decision   <= decision;
  end

  // Loop: write-back into the output register, from which the tables are
  // written
  tgen_engine_step #(.PAIR(PAIR)) step (
    .op         (s6_op),
    .entry      (s6_entry),
    .own_list   (s6_own_list),
    .other_list (s6_other_list),
    .own_dir    (s6_own_dir),
    .sender_dir (s6_sender_dir),
    .prepared   (s6_prepared),
    .meta       (s6_meta),
    .decision   (s6_decision),
    .now        (now),
    .result     (s6_result)
  );

  always_ff @(posedge clk) begin
    if (rst || held) out_valid <= 1'b0;
    else             out_valid <= s6_valid;
    out_flow   <= s6_flow;
    out_result <= s6_result;
  end

  assign increment    = out_valid ? out_result.increment : '0;
  assign peek_capture = out_valid && out_result.peek_capture;
  assign peek_entry   = out_result.entry;

endmodule
