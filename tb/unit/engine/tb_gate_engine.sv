// Unit testbench of the gating engine of one pair
//
// The bench plays the two replay readers, the two port schedulers and a DUT
// between the ports. One gate cycle is one timestamp tick here, so gaps, dues
// and latencies below are in cycles. Each test starts from a reset engine.

`timescale 1ns/1ps

module tb_gate_engine;
  import tgen_pkg::*;

  localparam int MS = 5000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        abort = 1'b0;
  logic [47:0] ts = '0;
  longint      cycle = 0;

  always #5.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ts    <= ts + 48'd1;
  end

  // Engine
  logic [1:0]       event_valid = '0, event_ready;
  rx_event_t [1:0]  rx_event = '0;
  logic [1:0]       rec_valid = '0, rec_ready;
  rec_msg_t [1:0]   rec_msg = '0;
  logic [1:0]       txr_valid = '0, txr_ready;
  tx_report_t [1:0] tx_report = '0;
  logic [1:0]       stream_full = '0;
  logic [1:0]       slot_valid, slot_ready = '0;
  logic [1:0][7:0]  slot;
  logic [1:0]       handover_valid, handover_ready = 2'b11;
  handover_t [1:0]  handover;
  logic             report_valid, report_ready = 1'b1;
  report_t          report;
  logic             reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0;
  logic [15:0]      reg_req_addr = '0;
  logic [31:0]      reg_req_wdata = '0;
  logic             reg_rsp_valid, reg_rsp_error;
  logic [31:0]      reg_rsp_rdata;

  tgen_gate_engine #(.PAIR(0), .MS_TICKS(MS)) engine (
    .clk(clk), .rst(rst), .abort(abort), .ts(ts), .replay(1'b1),
    .event_valid(event_valid), .event_ready(event_ready), .rx_event(rx_event),
    .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_msg(rec_msg),
    .txr_valid(txr_valid), .txr_ready(txr_ready), .tx_report(tx_report), .stream_full(stream_full),
    .slot_valid(slot_valid), .slot_ready(slot_ready), .slot(slot),
    .handover_valid(handover_valid), .handover_ready(handover_ready), .handover(handover),
    .report_valid(report_valid), .report_ready(report_ready), .report(report),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr), .reg_req_wdata(reg_req_wdata), .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_ready(1'b1), .reg_rsp_rdata(reg_rsp_rdata), .reg_rsp_error(reg_rsp_error)
  );

  // Records of the current test
  typedef struct {
    int         port;
    int         flow;
    int         generation;
    int         rtype;
    bit         last;
    bit         start;
    bit         gated;
    bit         await_ack;
    bit         syn;
    bit         fin;
    bit         ackf;
    int         length;
    int         gap;
    bit [31:0]  awaited;
    bit [31:0]  seq;
    bit [31:0]  seq_end;
    bit [31:0]  ack;
    int         ordinal;
    int         peer;
    bit         drop;
    int         hold;
    bit [31:0]  ack_jump;
    int         send_delay;
    int         slot;
    bit         ext;
    int         ext_slot;
    bit         read;
    bit         handed;
    bit         release_set;
    bit [31:0]  due;
    bit [31:0]  ack_add;
    longint     handed_at;
    bit         sent;
    longint     sent_at;
    bit         arrived;
    longint     arrived_at;
  } record_t;

  record_t records[$];
  int      stream[2][$];
  int      next_read[2];
  int      slot_owner[2][256];
  bit      reader_on[2];
  bit      scheduler_on;
  bit      dut_on;
  int      latency[2];
  bit [31:0] delta[2];
  int      report_delay;
  int      errors;
  string   test_name;

  typedef struct {
    longint    at;
    int        port;
    int        slot;
    bit        release_set;
    bit [31:0] due;
    bit [31:0] ack_add;
  } handover_log_t;

  typedef struct {
    longint at;
    int     kind;
    int     port;
    int     flow;
    int     generation;
    int     count;
  } report_log_t;

  handover_log_t handovers[$];
  report_log_t   reports[$];
  longint        event_taken[$];
  longint        issued_receive, issued_report, issued_decide;

  always @(negedge clk) begin
    if (engine.s1_valid && engine.s1_op.flow == 5) begin
      if (engine.s1_op.kind == 1) issued_receive = cycle;
      if (engine.s1_op.kind == 2 && engine.s1_op.port == 1) issued_decide = cycle;
      if (engine.s1_op.kind == 3) issued_report = cycle;
    end
  end
  longint        msg_taken[$];

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s at cycle %0d: %s", test_name, cycle, text);
  endtask

  // Record builders
  function automatic int add_record(input int port, input int flow, input int generation,
                                    input bit start, input bit last, input bit syn, input bit ackf,
                                    input bit [31:0] seq, input int payload, input bit [31:0] ack,
                                    input bit gated, input bit await_ack, input bit [31:0] awaited,
                                    input int gap, input int peer);
    record_t r;
    r = '{default: 0};
    r.port       = port;
    r.flow       = flow;
    r.generation = generation;
    r.rtype      = 0;
    r.start      = start;
    r.last       = last;
    r.syn        = syn;
    r.ackf       = ackf;
    r.seq        = seq;
    r.seq_end    = seq + 32'(payload) + 32'(syn);
    r.ack        = ack;
    r.gated      = gated;
    r.await_ack  = await_ack;
    r.awaited    = awaited;
    r.gap        = gap;
    r.peer       = peer;
    r.length     = 64 + payload;
    r.ordinal    = 1;
    r.slot       = -1;
    records.push_back(r);
    stream[port].push_back(records.size() - 1);
    return records.size() - 1;
  endfunction

  function automatic int add_marker(input int port, input int flow, input int generation);
    record_t r;
    r = '{default: 0};
    r.port       = port;
    r.flow       = flow;
    r.generation = generation;
    r.rtype      = 3;
    r.last       = 1'b1;
    r.length     = 64;
    r.peer       = -1;
    r.slot       = -1;
    records.push_back(r);
    stream[port].push_back(records.size() - 1);
    return records.size() - 1;
  endfunction

  function automatic rec_msg_t message_of(input int id);
    rec_msg_t    m;
    desc_word0_t w;
    record_t     r;
    r = records[id];
    w = '0;
    w.rtype      = 2'(r.rtype);
    w.last       = r.last;
    w.length     = 11'(r.length);
    w.flow       = 11'(r.flow);
    w.generation = 4'(r.generation);
    w.flow_start = r.start;
    w.gated      = r.gated;
    w.await_ack  = r.await_ack;
    m = '0;
    m.slot      = 8'(r.slot);
    m.ext       = r.ext;
    m.ext_slot  = 8'(r.ext_slot);
    m.word0     = w;
    m.gap       = 32'(r.gap);
    m.awaited   = r.awaited;
    m.seq       = r.seq;
    m.seq_end   = r.seq_end;
    m.ack       = r.ack;
    m.tcp_flags = {3'b000, r.ackf, 2'b00, r.syn, r.fin};
    m.ordinal   = 16'(r.ordinal);
    return m;
  endfunction

  // Register access
  logic write_error;

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = 1'b1;
    reg_req_addr  = address;
    reg_req_wdata = data;
    #1;
      while (!reg_req_ready) begin @(negedge clk); #1; end
    @(posedge clk);
    #1 reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    write_error = reg_rsp_error;
    @(posedge clk);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr  = address;
    #1;
      while (!reg_req_ready) begin @(negedge clk); #1; end
    @(posedge clk);
    #1 reg_req_valid = 1'b0;
    @(negedge clk);
    while (!reg_rsp_valid) @(negedge clk);
    data  = reg_rsp_rdata;
    error = reg_rsp_error;
    @(posedge clk);
  endtask

  // Readers: a slot, the message, in stream order
  task automatic reader(input int p);
    int id;
    forever begin
      @(negedge clk);
      if (!reader_on[p] || next_read[p] >= stream[p].size()) continue;
      slot_ready[p] = 1'b1;
      while (!slot_valid[p] && reader_on[p]) @(negedge clk);
      // A reader held at the read-ahead limit stops when its test ends
      if (!reader_on[p]) begin
        slot_ready[p] = 1'b0;
        continue;
      end
      id = stream[p][next_read[p]];
      records[id].slot = int'(slot[p]);
      if (slot_owner[p][slot[p]] != -1) fail($sformatf("slot %0d of port %0d granted twice", slot[p], p));
      slot_owner[p][slot[p]] = id;
      @(posedge clk);
      #1 slot_ready[p] = 1'b0;
      next_read[p]++;

      // A SYN with a header extension takes a second slot before its message
      if (records[id].ext) begin
        @(negedge clk);
        slot_ready[p] = 1'b1;
        while (!slot_valid[p] && reader_on[p]) @(negedge clk);
        if (!reader_on[p]) begin
          slot_ready[p] = 1'b0;
          continue;
        end
        records[id].ext_slot = int'(slot[p]);
        if (slot_owner[p][slot[p]] != -1) fail($sformatf("slot %0d of port %0d granted twice", slot[p], p));
        slot_owner[p][slot[p]] = id;
        @(posedge clk);
        #1 slot_ready[p] = 1'b0;
      end
      @(negedge clk);
      rec_msg[p]   = message_of(id);
      rec_valid[p] = 1'b1;
      #1;
      while (!rec_ready[p]) begin @(negedge clk); #1; end
      msg_taken.push_back(cycle);
      records[id].read = 1'b1;
      @(posedge clk);
      #1 rec_valid[p] = 1'b0;
    end
  endtask

  // Receive events and transmit reports are offered from time-ordered queues
  typedef struct {
    longint    at;
    rx_event_t data;
  } event_item_t;

  typedef struct {
    longint     at;
    tx_report_t data;
  } report_item_t;

  event_item_t  event_queue[2][$];
  report_item_t txr_queue[2][$];

  task automatic queue_event(input int p, input longint at, input rx_event_t data);
    event_item_t item;
    int i;
    item.at   = at;
    item.data = data;
    i = 0;
    while (i < event_queue[p].size() && event_queue[p][i].at <= at) i++;
    event_queue[p].insert(i, item);
  endtask

  // A report carries the time of its frame's last byte in the MAC's count,
  // from the first preamble byte's pin time and the length sent
  function automatic logic [31:0] report_time(input longint start, input int length);
    return 32'(start + 8 + length - 1 - TX_PIN_DELAY);
  endfunction

  task automatic queue_report(input int p, input longint at, input int slot_number, input longint start,
                              input int length);
    report_item_t item;
    int i;
    item.at             = at;
    item.data.slot      = 8'(slot_number);
    item.data.ts_end    = report_time(start, length);
    item.data.discarded = 1'b0;
    i = 0;
    while (i < txr_queue[p].size() && txr_queue[p][i].at <= at) i++;
    txr_queue[p].insert(i, item);
  endtask

  task automatic event_driver(input int p);
    forever begin
      @(negedge clk);
      if (event_queue[p].size() == 0 || event_queue[p][0].at > cycle) continue;
      rx_event[p]    = event_queue[p][0].data;
      event_valid[p] = 1'b1;
      void'(event_queue[p].pop_front());
      #1;
      while (!event_ready[p]) begin @(negedge clk); #1; end
      event_taken.push_back(cycle);
      @(posedge clk);
      #1 event_valid[p] = 1'b0;
    end
  endtask

  task automatic report_driver(input int p);
    forever begin
      @(negedge clk);
      if (txr_queue[p].size() == 0 || txr_queue[p][0].at > cycle) continue;
      tx_report[p] = txr_queue[p][0].data;
      txr_valid[p] = 1'b1;
      void'(txr_queue[p].pop_front());
      #1;
      while (!txr_ready[p]) begin @(negedge clk); #1; end
      @(posedge clk);
      #1 txr_valid[p] = 1'b0;
    end
  endtask

  // The DUT returns a sent segment on the other port
  function automatic rx_event_t event_of(input int id, input longint arrival);
    rx_event_t e;
    record_t   r;
    int        d;
    r = records[id];
    d = r.port;
    e = '0;
    e.flow       = 11'(r.flow);
    e.generation = 4'(r.generation);
    e.syn        = r.syn;
    e.fin        = r.fin;
    e.ack_flag   = r.ackf;
    e.seq        = r.seq + delta[d];
    e.seq_end    = r.seq_end + delta[d];
    e.ack        = r.ack + r.ack_add - delta[1 - d] + r.ack_jump;
    e.ts_last    = 32'(arrival);
    return e;
  endfunction

  // Schedulers: send in hand-over order, a release not before its due
  int     pending[2][$];
  longint wire_free[2];

  task automatic send(input int p, input int id);
    longint arrival;
    records[id].sent    = 1'b1;
    records[id].sent_at = cycle;
    wire_free[p] = cycle + 8 + records[id].length + 12;
    queue_report(p, cycle + report_delay, records[id].slot, cycle, records[id].length);
    if (dut_on && records[id].rtype == 0 && !records[id].drop) begin
      arrival = cycle + 8 + records[id].length - 1 + latency[p] + records[id].hold;
      queue_event(1 - p, arrival, event_of(id, arrival));
    end
  endtask

  task automatic scheduler();
    int best;
    forever begin
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        if (!scheduler_on || pending[p].size() == 0 || cycle < wire_free[p]) continue;
        best = -1;
        for (int i = 0; i < pending[p].size(); i++) begin
          record_t r;
          r = records[pending[p][i]];
          if (r.release_set && longint'(r.due) > cycle) continue;
          if (r.handed_at + longint'(r.send_delay) > cycle) continue;
          if (best == -1) best = i;
          else if (r.release_set && records[pending[p][best]].release_set
                   && r.due < records[pending[p][best]].due) best = i;
        end
        if (best != -1) begin
          send(p, pending[p][best]);
          pending[p].delete(best);
        end
      end
    end
  endtask

  // Hand-over and report sinks, with the checks every test shares
  task automatic sinks();
    int id;
    forever begin
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        if (!handover_valid[p]) continue;
        id = slot_owner[p][handover[p].slot];
        handovers.push_back('{cycle, p, int'(handover[p].slot), handover[p].release_set,
                              handover[p].due, handover[p].ack_add});
        if (id < 0) begin
          fail($sformatf("hand-over of free slot %0d on port %0d", handover[p].slot, p));
          continue;
        end
        if (records[id].handed) fail($sformatf("record %0d handed over twice", id));
        if (handover[p].discard) fail("discard hand-over");
        records[id].handed      = 1'b1;
        records[id].handed_at   = cycle;
        records[id].release_set = handover[p].release_set;
        records[id].due         = handover[p].due;
        records[id].ack_add     = handover[p].ack_add;
        if (records[id].peer >= 0 && !records[records[id].peer].arrived)
          fail($sformatf("record %0d handed over before its peer %0d arrived", id, records[id].peer));
        // Order within the flow on this port
        for (int i = 0; i < stream[p].size(); i++) begin
          int other;
          other = stream[p][i];
          if (other == id) break;
          if (records[other].flow == records[id].flow && records[other].rtype == 0
              && records[other].generation == records[id].generation && !records[other].handed)
            fail($sformatf("record %0d handed over before %0d of its flow", id, other));
        end
        pending[p].push_back(id);
      end
      if (report_valid)
        reports.push_back('{cycle, int'(report.kind), int'(report.port), int'(report.flow),
                            int'(report.generation), int'(report.count)});
    end
  endtask

  // Grants against the stream queue level. Values are sampled before each
  // edge, so a slot that is valid and was not held over from the previous
  // edge was granted there, and that edge must have seen the level low.
  logic [1:0] full_at_grant = '0, slot_held = '0;
  longint     last_grant[2] = '{-1, -1};

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (slot_valid[p] && !slot_held[p]) begin
        last_grant[p] = cycle;
        if (full_at_grant[p])
          fail($sformatf("slot %0d granted to port %0d while its stream queue is full", slot[p], p));
      end
      full_at_grant[p] = stream_full[p];
      slot_held[p]     = slot_valid[p] && !slot_ready[p];
    end
  end

  // Arrivals are marked when the event is offered
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (event_valid[p] && event_ready[p]) begin
        for (int i = 0; i < records.size(); i++) begin
          if (records[i].sent && !records[i].arrived && records[i].port == 1 - p
              && records[i].flow == int'(rx_event[p].flow)
              && records[i].seq + delta[1 - p] == rx_event[p].seq
              && records[i].seq_end + delta[1 - p] == rx_event[p].seq_end) begin
            records[i].arrived    = 1'b1;
            records[i].arrived_at = cycle;
            break;
          end
        end
      end
    end
  end

  // Slots come back free when reported, with a header extension's slot
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (txr_valid[p] && txr_ready[p]) begin
        if (slot_owner[p][tx_report[p].slot] >= 0 && records[slot_owner[p][tx_report[p].slot]].ext)
          slot_owner[p][records[slot_owner[p][tx_report[p].slot]].ext_slot] = -1;
        slot_owner[p][tx_report[p].slot] = -1;
      end
    end
  end

  // Loop trace with +trace
  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && engine.s6_valid)
      $display("%0d op %s port %0d flow %0d slot %0d | ho %0d/%0d slot %0d rel %0d due %0d | follow %0d walk %0d port %0d | parked %b%b head %0d/%0d tail %0d/%0d cur %0d%0d/%0d%0d unsent %b%b state %0d gen %0d",
               cycle, engine.s6_op.kind.name(), engine.s6_op.port, engine.s6_op.flow, engine.s6_op.slot,
               engine.s6_result.handover_valid, engine.s6_result.handover_port, engine.s6_result.handover.slot,
               engine.s6_result.handover.release_set, engine.s6_result.handover.due,
               engine.s6_result.follow_valid, engine.s6_result.follow.walk, engine.s6_result.follow.port,
               engine.s6_result.entry.port[1].parked, engine.s6_result.entry.port[0].parked,
               engine.s6_result.entry.port[0].head, engine.s6_result.entry.port[1].head,
               engine.s6_result.entry.port[0].tail, engine.s6_result.entry.port[1].tail,
               engine.s6_result.entry.port[0].cursor_valid, engine.s6_result.entry.port[1].cursor_valid,
               engine.s6_result.entry.port[0].cursor, engine.s6_result.entry.port[1].cursor,
               engine.s6_result.entry.port[1].unsent, engine.s6_result.entry.port[0].unsent,
               engine.s6_result.entry.state, engine.s6_result.entry.generation);
  end

  initial begin
    fork
      reader(0);
      reader(1);
      event_driver(0);
      event_driver(1);
      report_driver(0);
      report_driver(1);
      scheduler();
      sinks();
    join_none
  end

  // Test control
  task automatic start_test(input string name);
    test_name = name;
    records.delete();
    handovers.delete();
    reports.delete();
    event_taken.delete();
    msg_taken.delete();
    for (int p = 0; p < 2; p++) begin
      stream[p].delete();
      pending[p].delete();
      event_queue[p].delete();
      txr_queue[p].delete();
      next_read[p] = 0;
      reader_on[p] = 1'b0;
      wire_free[p] = 0;
      latency[p]   = 300;
      delta[p]     = 32'd0;
      for (int s = 0; s < 256; s++) slot_owner[p][s] = -1;
    end
    scheduler_on = 1'b0;
    dut_on       = 1'b0;
    stream_full  = 2'b00;
    report_delay = 6;
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait_running();

    // Flows left open by the previous test are reported by the clear sweep
    run_cycles(50);
    reports.delete();
    handovers.delete();
  endtask

  task automatic wait_running();
    logic [31:0] data;
    logic        error;
    do reg_read(16'h002C, data, error); while (data[0]);
  endtask

  task automatic run_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic int count_reports(input int kind, input int flow);
    int n;
    n = 0;
    foreach (reports[i]) if (reports[i].kind == kind && (flow < 0 || reports[i].flow == flow)) n++;
    return n;
  endfunction

  task automatic expect_free_slots();
    logic [31:0] data;
    logic        error;
    reg_read(16'h0024, data, error);
    if (data[8:0] + 9'(slot_valid[0]) != 9'd256 || data[24:16] + 9'(slot_valid[1]) != 9'd256)
      fail($sformatf("free slots %0d and %0d, expected 256 each", data[8:0], data[24:16]));
  endtask

  // A gated record goes to the release set. An ungated one goes to the
  // stream queue, or to the release set when it was parked behind its flow.
  task automatic expect_handed(input int id, input bit release_set);
    if (!records[id].handed) fail($sformatf("record %0d not handed over", id));
    else if (release_set && !records[id].release_set)
      fail($sformatf("record %0d handed to the stream queue", id));
  endtask

  task automatic expect_not_handed(input int id);
    if (records[id].handed) fail($sformatf("record %0d handed over", id));
  endtask

  task automatic expect_due(input int id, input longint due);
    if (records[id].handed && longint'(records[id].due) != due)
      fail($sformatf("record %0d due %0d, expected %0d", id, records[id].due, due));
  endtask

  `include "tb_gate_engine_tests.svh"

  initial begin
    errors = 0;
    run_tests();
    if (errors == 0) begin
      $display("PASS tb_gate_engine");
      $finish;
    end else begin
      $display("FAIL tb_gate_engine: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #50ms;
    $display("FAIL tb_gate_engine: time-out");
    $fatal(1);
  end

endmodule
