// Acknowledgment ordinals at every compare for a peer that has left

// Flow 420 follows the specification's example. The client on port 0 sends
// SYN, then Z (data, acknowledgment s0 + 1) and later W (a pure ACK with the
// same acknowledgment). The server's S on port 1 awaits acknowledgment
// s0 + 1 with ordinal 2, so only W's transmit report makes S's peer sent.
localparam int ORDINAL_FLOW = 420;
localparam bit [31:0] ORDINAL_C0 = 32'd1000;
localparam bit [31:0] ORDINAL_S0 = 32'd7000;

// Loop probes of flow 420 on port 1: sweep steps, how many of them belong to
// a pass that began with a read-ahead full, and check steps
int ordinal_sweeps, ordinal_full_sweeps, ordinal_checks;

always @(negedge clk) begin
  if (engine.s1_valid && engine.s1_op.flow == 11'(ORDINAL_FLOW) && engine.s1_op.port
      && test_name.substr(0, 6) == "ordinal") begin
    if (engine.s1_op.kind == tgen_engine_pkg::OP_SWEEP) begin
      ordinal_sweeps++;
      if (engine.s1_op.late) ordinal_full_sweeps++;
    end
    if (engine.s1_op.kind == tgen_engine_pkg::OP_CHECK) ordinal_checks++;
  end
end

task automatic ordinal_start(input string name);
  start_test(name);
  ordinal_sweeps      = 0;
  ordinal_full_sweeps = 0;
  ordinal_checks      = 0;
  delta[0] = 32'h0001_0000;
  delta[1] = 32'h0002_0000;
endtask

// Slot and message of a record
task automatic ordinal_decide(input int id);
  longint ignored;
  take_slot(records[id].port, id);
  @(negedge clk);
  offer_message(records[id].port, id, ignored);
  run_cycles(20);
endtask

task automatic ordinal_report(input int id);
  longint ignored;
  @(negedge clk);
  offer_report(records[id].port, id, cycle, ignored);
  run_cycles(40);
endtask

// A record that can leave at once is decided, handed over and reported
task automatic ordinal_send(input int id);
  ordinal_decide(id);
  wait_handed(id, 50);
  expect_handed(id, records[id].gated);
  ordinal_report(id);
endtask

// The DUT brings a sent segment back to the other port
task automatic ordinal_return(input int id, output bit [31:0] at);
  longint ignored;
  @(negedge clk);
  at = 32'(cycle);
  offer_event(1 - records[id].port, segment(id, delta[records[id].port], at), ignored);
  run_cycles(30);
endtask

// SYN and SYN-ACK through the DUT, both directions learned. Z is added but
// not read.
task automatic ordinal_open(output int syn, output int synack, output int z, input bit z_last = 1'b0);
  bit [31:0] at;
  syn    = add_record(0, ORDINAL_FLOW, 0, 1, 0, 1, 0, ORDINAL_C0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  synack = add_record(1, ORDINAL_FLOW, 0, 1, 0, 1, 1, ORDINAL_S0, 0, ORDINAL_C0 + 1, 1, 0, ORDINAL_C0 + 1, 20, syn);
  z      = add_record(0, ORDINAL_FLOW, 0, 0, z_last, 0, 1, ORDINAL_C0 + 1, 100, ORDINAL_S0 + 1,
                      1, 0, ORDINAL_S0 + 1, 20, synack);

  // The SYN-ACK parks and the SYN's return releases it
  ordinal_decide(synack);
  ordinal_send(syn);
  ordinal_return(syn, at);
  wait_handed(synack, 50);
  expect_handed(synack, 1'b1);
  ordinal_report(synack);
  ordinal_return(synack, at);
endtask

function automatic int ordinal_w();
  return add_record(0, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_C0 + 101, 0, ORDINAL_S0 + 1, 0, 0, 32'd0, 20, -1);
endfunction

function automatic int ordinal_s(input int ordinal, input int peer);
  int id;
  id = add_record(1, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_S0 + 1, 200, ORDINAL_C0 + 101,
                  1, 1, ORDINAL_S0 + 1, 30, peer);
  records[id].ordinal = ordinal;
  return id;
endfunction

task automatic ordinal_expect_ahead(input int expected, input string what);
  int count;
  read_ahead_of(1, count);
  if (count != expected) fail($sformatf("read-ahead of port 1 is %0d, expected %0d: %s", count, expected, what));
endtask

task automatic ordinal_peek(output logic [31:0] flags, output logic [31:0] timer);
  logic [31:0] offset_even, progress_even;
  logic error;
  peek(ORDINAL_FLOW, flags, offset_even, progress_even);
  reg_read(16'h0060, timer, error);
endtask

function automatic int ordinal_closes();
  return count_reports(1, ORDINAL_FLOW) + count_reports(2, ORDINAL_FLOW) + count_reports(3, ORDINAL_FLOW);
endfunction

// Waits for sweep steps of port 1, or until the flow is closed
task automatic ordinal_wait_sweeps(input int count);
  int target, n;
  target = ordinal_sweeps + count;
  n = 0;
  while (ordinal_sweeps < target && ordinal_closes() == 0 && n < 3 * MS * count) begin
    @(negedge clk);
    n++;
  end
  if (ordinal_sweeps < target && ordinal_closes() == 0)
    fail($sformatf("%0d sweep steps of port 1 in %0d cycles, expected %0d", ordinal_sweeps + count - target, n,
                   count));
endtask

// A close of the given kind on port 1 must come exactly at the given sweep
// step after W's report, and none before
task automatic ordinal_expect_close(input int kind, input int sweeps_at, input int first, input int last);
  int n, steps;
  n = 0;
  while (count_reports(kind, ORDINAL_FLOW) == 0 && ordinal_sweeps <= sweeps_at + last && n < 3 * MS * (last + 1)) begin
    @(negedge clk);
    n++;
  end
  run_cycles(20);
  steps = ordinal_sweeps - sweeps_at;
  if (count_reports(kind, ORDINAL_FLOW) != 1)
    fail($sformatf("%0d reports of kind %0d for flow %0d within %0d sweep steps, expected 1",
                   count_reports(kind, ORDINAL_FLOW), kind, ORDINAL_FLOW, steps));
  else if (steps < first || steps > last)
    fail($sformatf("flow closed at sweep step %0d after the peer was sent, expected %0d to %0d", steps, first, last));
  if (ordinal_closes() != count_reports(kind, ORDINAL_FLOW)) fail("flow closed in another way as well");
  foreach (reports[i])
    if (reports[i].flow == ORDINAL_FLOW && reports[i].port != 1)
      fail($sformatf("flow reported on port %0d, expected port 1", reports[i].port));
endtask

// Sweep step: S is the parked head while only Z has left. With a timeout of
// 2 the flow must not age over three passes. Once W has been reported sent,
// and never comes back, the flow is timed out at the second step.
task automatic ordinal_sweep_timeout();
  int syn, synack, z, w, s;
  bit [31:0] at;
  logic [31:0] flags, timer;
  int sweeps_at;

  ordinal_start("ordinal, sweep, timeout");
  reg_write(16'h0000, 32'd2);
  ordinal_open(syn, synack, z);
  w = ordinal_w();
  s = ordinal_s(2, w);

  // Z leaves and comes back, S parks, W waits in the stream queue
  ordinal_send(z);
  ordinal_return(z, at);
  ordinal_decide(s);
  ordinal_decide(w);
  wait_handed(w, 50);
  expect_handed(w, 1'b0);
  expect_not_handed(s);

  ordinal_wait_sweeps(3);
  if (ordinal_closes() != 0)
    fail($sformatf("flow closed (timed out %0d, evicted %0d) after %0d sweep steps with only the first acknowledgment sent",
                   count_reports(1, ORDINAL_FLOW), count_reports(2, ORDINAL_FLOW), ordinal_sweeps));
  else begin
    ordinal_peek(flags, timer);
    if (flags[13] || timer[11:0] != 12'd0)
      fail($sformatf("timer running %0d at %0d ms with only the first acknowledgment sent", flags[13], timer[11:0]));

    // W leaves
    sweeps_at = ordinal_sweeps;
    ordinal_report(w);
    ordinal_expect_close(1, sweeps_at, 2, 2);
    expect_free_slots();
  end
  expect_not_handed(s);
  $display("ordinal, sweep, timeout: %0d sweep steps of port 1", ordinal_sweeps);
endtask

// Sweep step with a read-ahead full: flow 421 holds port 0's reader at a
// limit of 2 behind a record whose peer port 1 never sends, so every pass
// begins full and may evict a head past the parking limit. S must not be
// evicted while only Z has left, and must be once W has.
task automatic ordinal_sweep_read_ahead();
  int syn, synack, z, w, s, blocked;
  bit [31:0] at;
  int sweeps_at;

  ordinal_start("ordinal, sweep, read-ahead full");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd2);
  blocked = add_record(0, ORDINAL_FLOW + 1, 0, 1, 1, 1, 0, 32'd500, 0, 32'd0, 1, 0, 32'd9000, 20, -1);
  ordinal_decide(blocked);
  ordinal_open(syn, synack, z);
  w = ordinal_w();
  s = ordinal_s(2, w);

  ordinal_send(z);
  ordinal_return(z, at);
  ordinal_decide(s);
  ordinal_decide(w);
  wait_handed(w, 50);
  expect_handed(w, 1'b0);

  ordinal_wait_sweeps(3);
  if (ordinal_full_sweeps != ordinal_sweeps)
    fail($sformatf("only %0d of %0d passes began with a read-ahead full", ordinal_full_sweeps, ordinal_sweeps));
  if (ordinal_closes() != 0)
    fail($sformatf("flow closed (evicted %0d, timed out %0d) after %0d sweep steps with only the first acknowledgment sent",
                   count_reports(2, ORDINAL_FLOW), count_reports(1, ORDINAL_FLOW), ordinal_sweeps));
  else begin
    sweeps_at = ordinal_sweeps;
    ordinal_report(w);
    ordinal_expect_close(2, sweeps_at, 1, 2);
    if (ordinal_full_sweeps != ordinal_sweeps)
      fail($sformatf("only %0d of %0d passes began with a read-ahead full", ordinal_full_sweeps, ordinal_sweeps));
  end
  if (reports.size() != ordinal_closes()) fail("another flow was closed");
  expect_not_handed(s);
  expect_not_handed(blocked);
  $display("ordinal, sweep, read-ahead full: %0d sweep steps of port 1", ordinal_sweeps);
endtask

// Stream decision: S is read after Z has been reported sent and must keep
// counting against the read-ahead, until W's report settles it
task automatic ordinal_decision();
  int syn, synack, z, w, s, base, sweeps_at;
  bit [31:0] at;

  ordinal_start("ordinal, stream decision");
  ordinal_open(syn, synack, z);
  w = ordinal_w();
  s = ordinal_s(2, w);
  ordinal_send(z);
  ordinal_return(z, at);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(s);
  ordinal_expect_ahead(base + 1, "S settled at its decision with only the first acknowledgment sent");

  // W leaves, and its report settles S through a check step
  ordinal_send(w);
  ordinal_expect_ahead(base, "S not settled after W's report");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between S's decision and the reads");

  // W's return releases S
  ordinal_return(w, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Check step: S is parked before anything has left. Z's report queues a
// check step that must leave S counting. W's report moves no sent value,
// but its check step must settle S.
task automatic ordinal_check();
  int syn, synack, z, w, s, base, sweeps_at, checks_at;
  bit [31:0] at;

  ordinal_start("ordinal, check step");
  ordinal_open(syn, synack, z);
  w = ordinal_w();
  s = ordinal_s(2, w);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(s);
  ordinal_expect_ahead(base + 1, "S not counting before anything was sent");
  ordinal_send(z);
  ordinal_expect_ahead(base + 1, "S settled on Z's report, the first acknowledgment of two");

  ordinal_decide(w);
  wait_handed(w, 50);
  expect_handed(w, 1'b0);
  checks_at = ordinal_checks;
  ordinal_report(w);
  ordinal_expect_ahead(base, "S not settled by a check step after W's report");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came before the reads, so it may have settled S");
  $display("ordinal, check step: %0d check steps of port 1 after W's report", ordinal_checks - checks_at);

  ordinal_return(z, at);
  expect_not_handed(s);
  ordinal_return(w, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Walk stop: the server's ACK G of Z's data is the cursor record and S is
// parked behind it. Z's return stamps G, and the walk that follows stops at
// S, whose peer W has not been sent. The walk must leave S counting.
task automatic ordinal_walk();
  int syn, synack, z, w, g, s, base, sweeps_at;
  bit [31:0] at, z_at;

  ordinal_start("ordinal, walk stop");
  ordinal_open(syn, synack, z);
  w = ordinal_w();
  g = add_record(1, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_S0 + 1, 0, ORDINAL_C0 + 101, 1, 0, ORDINAL_C0 + 101, 20, z);
  s = ordinal_s(2, w);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(g);
  ordinal_decide(s);
  ordinal_expect_ahead(base + 2, "G and S not both counting before anything was sent");

  // Z's report settles G, whose peer it is
  ordinal_send(z);
  ordinal_expect_ahead(base + 1, "G not settled, or S settled, on Z's report");

  // Z comes back, G leaves and the walk stops at S
  ordinal_return(z, z_at);
  wait_handed(g, 50);
  expect_handed(g, 1'b1);
  expect_due(g, longint'(z_at) + 20);
  expect_not_handed(s);
  ordinal_expect_ahead(base + 1, "S settled where the walk stopped, with only the first acknowledgment sent");
  if (records[g].handed) ordinal_report(g);

  ordinal_send(w);
  ordinal_expect_ahead(base, "S not settled after W's report");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between the decisions and the reads");

  ordinal_return(w, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Ordinal 15: S counts through 14 sent occurrences and settles on the 15th.
// After 21 occurrences a second record with ordinal 15 is settled at its
// decision, so the count has stopped at 15 rather than wrapped.
task automatic ordinal_saturation();
  int syn, synack, z, s, later, repeats[20], base, sweeps_at;
  logic [31:0] flags, sent_ack;
  logic error;

  ordinal_start("ordinal 15");
  ordinal_open(syn, synack, z);
  foreach (repeats[i])
    repeats[i] = add_record(0, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_C0 + 101, 0, ORDINAL_S0 + 1, 0, 0, 32'd0, 20, -1);
  s     = ordinal_s(15, -1);
  later = add_record(1, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_S0 + 201, 100, ORDINAL_C0 + 101, 1, 1, ORDINAL_S0 + 1, 30, -1);
  records[later].ordinal = 15;
  read_ahead_of(1, base);

  ordinal_decide(s);
  ordinal_send(z);
  for (int i = 0; i < 13; i++) ordinal_send(repeats[i]);
  ordinal_expect_ahead(base + 1, "S settled with 14 of its 15 acknowledgments sent");

  sweeps_at = ordinal_sweeps;
  ordinal_send(repeats[13]);
  ordinal_expect_ahead(base, "S not settled after the 15th acknowledgment");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between the 15th report and the read");

  for (int i = 14; i < 20; i++) ordinal_send(repeats[i]);
  ordinal_decide(later);
  ordinal_expect_ahead(base, "a record with ordinal 15 counting after 21 acknowledgments were sent");
  reg_write(16'h0030, 32'(ORDINAL_FLOW));
  do reg_read(16'h0034, flags, error); while (!flags[0]);
  reg_read(16'h0058, sent_ack, error);
  if (sent_ack != ORDINAL_S0 + 1) fail($sformatf("sent acknowledgment of the even end %0d, expected %0d", sent_ack,
                                                 ORDINAL_S0 + 1));
  if (reports.size() != 0) fail("unexpected report");
endtask

// A sent acknowledgment beyond the awaited one: Y follows Z and acknowledges
// more than S awaits, so S's peer counts as sent, S settles on Y's report and
// the flow times out at the second sweep step
task automatic ordinal_moved_past();
  int syn, synack, z, y, s, base, sweeps_at;

  ordinal_start("ordinal, acknowledgment moved past");
  reg_write(16'h0000, 32'd2);
  ordinal_open(syn, synack, z);
  y = add_record(0, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_C0 + 101, 0, ORDINAL_S0 + 51, 0, 0, 32'd0, 20, -1);
  s = ordinal_s(2, -1);
  read_ahead_of(1, base);

  ordinal_decide(s);
  ordinal_send(z);
  ordinal_expect_ahead(base + 1, "S settled on Z's report, the first acknowledgment of two");
  sweeps_at = ordinal_sweeps;
  ordinal_send(y);
  ordinal_expect_ahead(base, "S not settled after an acknowledgment beyond its own was sent");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between Y's report and the read");
  ordinal_expect_close(1, sweeps_at, 2, 2);
  expect_not_handed(s);
  expect_free_slots();
endtask

// The other end done: Z is the client's last record, so S's second
// acknowledgment can never leave. S settles on Z's report and the flow times
// out at the second sweep step.
task automatic ordinal_other_end_done();
  int syn, synack, z, s, base, sweeps_at;

  ordinal_start("ordinal, other end done");
  reg_write(16'h0000, 32'd2);
  ordinal_open(syn, synack, z, 1'b1);
  s = ordinal_s(2, -1);
  read_ahead_of(1, base);

  ordinal_decide(s);
  sweeps_at = ordinal_sweeps;
  ordinal_send(z);
  ordinal_expect_ahead(base, "S not settled after the client's last record was sent");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between Z's report and the read");
  ordinal_expect_close(1, sweeps_at, 2, 2);
  expect_not_handed(s);
  expect_free_slots();
endtask

// Retransmission: D' repeats Z's sequence and acknowledgment, so it is no
// occurrence of s0 + 1 and W stays the second. Port 0 sends Z, D' and W, and
// S on port 1 awaits W with ordinal 2.
function automatic int ordinal_retransmission(input int z);
  return add_record(0, ORDINAL_FLOW, 0, 0, 0, 0, 1, records[z].seq, 100, records[z].ack, 0, 0, 32'd0, 20, -1);
endfunction

// Sweep step: D' has left and come back, so S must not age over three
// passes. W's report starts the timer, and the flow times out at the second
// step.
task automatic ordinal_retransmission_timeout();
  int syn, synack, z, d, w, s, sweeps_at;
  bit [31:0] at;
  logic [31:0] flags, timer;

  ordinal_start("ordinal, retransmission, sweep, timeout");
  reg_write(16'h0000, 32'd2);
  ordinal_open(syn, synack, z);
  d = ordinal_retransmission(z);
  w = ordinal_w();
  s = ordinal_s(2, w);

  // Z and D' leave and come back, S parks, W waits in the stream queue
  ordinal_send(z);
  ordinal_return(z, at);
  ordinal_send(d);
  ordinal_return(d, at);
  ordinal_decide(s);
  ordinal_decide(w);
  wait_handed(w, 50);
  expect_handed(w, 1'b0);
  expect_not_handed(s);

  ordinal_wait_sweeps(3);
  if (ordinal_closes() != 0)
    fail($sformatf("flow closed (timed out %0d, evicted %0d) after %0d sweep steps with Z and its retransmission sent",
                   count_reports(1, ORDINAL_FLOW), count_reports(2, ORDINAL_FLOW), ordinal_sweeps));
  else begin
    ordinal_peek(flags, timer);
    if (flags[13] || timer[11:0] != 12'd0)
      fail($sformatf("timer running %0d at %0d ms with Z and its retransmission sent", flags[13], timer[11:0]));

    // W leaves
    sweeps_at = ordinal_sweeps;
    ordinal_report(w);
    ordinal_expect_close(1, sweeps_at, 2, 2);
    expect_free_slots();
  end
  expect_not_handed(s);
  $display("ordinal, retransmission, sweep, timeout: %0d sweep steps of port 1", ordinal_sweeps);
endtask

// Sweep step with a read-ahead full, as above with flow 421 holding port 0's
// reader. S must not be evicted after D', and must be once W has left.
task automatic ordinal_retransmission_read_ahead();
  int syn, synack, z, d, w, s, blocked, sweeps_at;
  bit [31:0] at;

  ordinal_start("ordinal, retransmission, sweep, read-ahead full");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd2);
  blocked = add_record(0, ORDINAL_FLOW + 1, 0, 1, 1, 1, 0, 32'd500, 0, 32'd0, 1, 0, 32'd9000, 20, -1);
  ordinal_decide(blocked);
  ordinal_open(syn, synack, z);
  d = ordinal_retransmission(z);
  w = ordinal_w();
  s = ordinal_s(2, w);

  ordinal_send(z);
  ordinal_return(z, at);
  ordinal_send(d);
  ordinal_return(d, at);
  ordinal_decide(s);
  ordinal_decide(w);
  wait_handed(w, 50);
  expect_handed(w, 1'b0);

  ordinal_wait_sweeps(3);
  if (ordinal_full_sweeps != ordinal_sweeps)
    fail($sformatf("only %0d of %0d passes began with a read-ahead full", ordinal_full_sweeps, ordinal_sweeps));
  if (ordinal_closes() != 0)
    fail($sformatf("flow closed (evicted %0d, timed out %0d) after %0d sweep steps with Z and its retransmission sent",
                   count_reports(2, ORDINAL_FLOW), count_reports(1, ORDINAL_FLOW), ordinal_sweeps));
  else begin
    sweeps_at = ordinal_sweeps;
    ordinal_report(w);
    ordinal_expect_close(2, sweeps_at, 1, 2);
    if (ordinal_full_sweeps != ordinal_sweeps)
      fail($sformatf("only %0d of %0d passes began with a read-ahead full", ordinal_full_sweeps, ordinal_sweeps));
  end
  if (reports.size() != ordinal_closes()) fail("another flow was closed");
  expect_not_handed(s);
  expect_not_handed(blocked);
  $display("ordinal, retransmission, sweep, read-ahead full: %0d sweep steps of port 1", ordinal_sweeps);
endtask

// Stream decision: S is read after D' has been reported sent and must keep
// counting until W's report
task automatic ordinal_retransmission_decision();
  int syn, synack, z, d, w, s, base, sweeps_at;
  bit [31:0] at;

  ordinal_start("ordinal, retransmission, stream decision");
  ordinal_open(syn, synack, z);
  d = ordinal_retransmission(z);
  w = ordinal_w();
  s = ordinal_s(2, w);
  ordinal_send(z);
  ordinal_return(z, at);
  ordinal_send(d);
  ordinal_return(d, at);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(s);
  ordinal_expect_ahead(base + 1, "S settled at its decision with Z and its retransmission sent");

  ordinal_send(w);
  ordinal_expect_ahead(base, "S not settled after W's report");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between S's decision and the reads");

  ordinal_return(w, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Check step: S is parked before anything has left. D' moves no sent value
// and repeats no occurrence, so S keeps counting, and W's check step settles
// it. D' coming back must not stamp S either.
task automatic ordinal_retransmission_check();
  int syn, synack, z, d, w, s, base, sweeps_at, checks_at;
  bit [31:0] at;

  ordinal_start("ordinal, retransmission, check step");
  ordinal_open(syn, synack, z);
  d = ordinal_retransmission(z);
  w = ordinal_w();
  s = ordinal_s(2, w);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(s);
  ordinal_expect_ahead(base + 1, "S not counting before anything was sent");
  ordinal_send(z);
  ordinal_expect_ahead(base + 1, "S settled on Z's report, the first acknowledgment of two");
  checks_at = ordinal_checks;
  ordinal_send(d);
  ordinal_expect_ahead(base + 1, "S settled on the report of D', a retransmission of Z");
  $display("ordinal, retransmission, check step: %0d check steps of port 1 after the report of D'",
           ordinal_checks - checks_at);

  ordinal_decide(w);
  wait_handed(w, 50);
  expect_handed(w, 1'b0);
  checks_at = ordinal_checks;
  ordinal_report(w);
  ordinal_expect_ahead(base, "S not settled by a check step after W's report");
  if (ordinal_checks == checks_at) fail("no check step of port 1 after W's report");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came before the reads, so it may have settled S");

  ordinal_return(z, at);
  ordinal_return(d, at);
  expect_not_handed(s);
  ordinal_return(w, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Walk stop: G awaits Z's data on port 1 with S behind it. D' is reported
// while G is the cursor record, and Z's return stamps G and stops at S, which
// must still count.
task automatic ordinal_retransmission_walk();
  int syn, synack, z, d, w, g, s, base, sweeps_at;
  bit [31:0] at, z_at;

  ordinal_start("ordinal, retransmission, walk stop");
  ordinal_open(syn, synack, z);
  d = ordinal_retransmission(z);
  w = ordinal_w();
  g = add_record(1, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_S0 + 1, 0, ORDINAL_C0 + 101, 1, 0, ORDINAL_C0 + 101, 20, z);
  s = ordinal_s(2, w);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(g);
  ordinal_decide(s);
  ordinal_expect_ahead(base + 2, "G and S not both counting before anything was sent");
  ordinal_send(z);
  ordinal_expect_ahead(base + 1, "G not settled, or S settled, on Z's report");
  ordinal_send(d);
  ordinal_expect_ahead(base + 1, "S settled on the report of D', a retransmission of Z");

  // Z comes back, G leaves and the walk stops at S
  ordinal_return(z, z_at);
  wait_handed(g, 50);
  expect_handed(g, 1'b1);
  expect_due(g, longint'(z_at) + 20);
  expect_not_handed(s);
  ordinal_expect_ahead(base + 1, "S settled where the walk stopped, with Z and its retransmission sent");
  if (records[g].handed) ordinal_report(g);

  ordinal_return(d, at);
  expect_not_handed(s);
  ordinal_send(w);
  ordinal_expect_ahead(base, "S not settled after W's report");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between the decisions and the reads");

  ordinal_return(w, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// New sequence space: D2 follows Z with more data and the same
// acknowledgment, so it is the second occurrence. S awaits it with ordinal 2
// and settles on its report.
task automatic ordinal_new_space();
  int syn, synack, z, d2, s, base, sweeps_at;
  bit [31:0] at;

  ordinal_start("ordinal, new sequence space");
  ordinal_open(syn, synack, z);
  d2 = add_record(0, ORDINAL_FLOW, 0, 0, 0, 0, 1, ORDINAL_C0 + 101, 100, ORDINAL_S0 + 1, 0, 0, 32'd0, 20, -1);
  s  = ordinal_s(2, d2);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(s);
  ordinal_send(z);
  ordinal_expect_ahead(base + 1, "S settled on Z's report, the first acknowledgment of two");
  ordinal_send(d2);
  ordinal_expect_ahead(base, "S not settled after the report of D2, which carries new sequence space");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between S's decision and the reads");

  ordinal_return(z, at);
  expect_not_handed(s);
  ordinal_return(d2, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Repeated pure ACK: W2 is an exact copy of W, but a pure ACK is an
// occurrence whatever came before it. S awaits W2 with ordinal 3.
task automatic ordinal_repeated_pure_ack();
  int syn, synack, z, w, w2, s, base, sweeps_at;
  bit [31:0] at;

  ordinal_start("ordinal, repeated pure ACK");
  ordinal_open(syn, synack, z);
  w  = ordinal_w();
  w2 = ordinal_w();
  s  = ordinal_s(3, w2);
  read_ahead_of(1, base);

  sweeps_at = ordinal_sweeps;
  ordinal_decide(s);
  ordinal_send(z);
  ordinal_send(w);
  ordinal_expect_ahead(base + 1, "S settled on W's report, the second acknowledgment of three");
  ordinal_send(w2);
  ordinal_expect_ahead(base, "S not settled after the report of W2, a repeated pure ACK");
  if (ordinal_sweeps != sweeps_at) fail("a sweep step of port 1 came between S's decision and the reads");

  ordinal_return(z, at);
  ordinal_return(w, at);
  expect_not_handed(s);
  ordinal_return(w2, at);
  wait_handed(s, 50);
  expect_handed(s, 1'b1);
  expect_due(s, longint'(at) + 30);
  if (records[s].handed) ordinal_report(s);
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

task automatic run_ordinal_tests();
  if (selected("ordinal, sweep")) begin
    ordinal_sweep_timeout();
    ordinal_sweep_read_ahead();
  end
  if (selected("ordinal, stream decision")) ordinal_decision();
  if (selected("ordinal, check step")) ordinal_check();
  if (selected("ordinal, walk stop")) ordinal_walk();
  if (selected("ordinal 15")) ordinal_saturation();
  if (selected("ordinal, acknowledgment moved past")) ordinal_moved_past();
  if (selected("ordinal, other end done")) ordinal_other_end_done();
  if (selected("ordinal, retransmission, sweep")) begin
    ordinal_retransmission_timeout();
    ordinal_retransmission_read_ahead();
  end
  if (selected("ordinal, retransmission, stream decision")) ordinal_retransmission_decision();
  if (selected("ordinal, retransmission, check step")) ordinal_retransmission_check();
  if (selected("ordinal, retransmission, walk stop")) ordinal_retransmission_walk();
  if (selected("ordinal, new sequence space")) ordinal_new_space();
  if (selected("ordinal, repeated pure ACK")) ordinal_repeated_pure_ack();
endtask
