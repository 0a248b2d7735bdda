// Tests of the gating engine unit testbench

// Manual steps for the loop-distance tests
task automatic take_slot(input int p, input int id);
  @(negedge clk);
  slot_ready[p] = 1'b1;
  while (!slot_valid[p]) @(negedge clk);
  records[id].slot = int'(slot[p]);
  slot_owner[p][slot[p]] = id;
  @(posedge clk);
  #1 slot_ready[p] = 1'b0;
endtask

task automatic offer_message(input int p, input int id, output longint taken);
  rec_msg[p]   = message_of(id);
  rec_valid[p] = 1'b1;
  #1;
      while (!rec_ready[p]) begin @(negedge clk); #1; end
  taken = cycle;
  records[id].read = 1'b1;
  @(posedge clk);
  #1 rec_valid[p] = 1'b0;
endtask

task automatic offer_event(input int p, input rx_event_t data, output longint taken);
  rx_event[p]    = data;
  event_valid[p] = 1'b1;
  #1;
      while (!event_ready[p]) begin @(negedge clk); #1; end
  taken = cycle;
  @(posedge clk);
  #1 event_valid[p] = 1'b0;
endtask

task automatic offer_report(input int p, input int id, input longint start, output longint taken);
  tx_report[p].slot      = 8'(records[id].slot);
  tx_report[p].ts_end    = report_time(start, records[id].length);
  tx_report[p].discarded = 1'b0;
  txr_valid[p] = 1'b1;
  #1;
      while (!txr_ready[p]) begin @(negedge clk); #1; end
  taken = cycle;
  slot_owner[p][records[id].slot] = -1;
  records[id].sent    = 1'b1;
  records[id].sent_at = start;
  @(posedge clk);
  #1 txr_valid[p] = 1'b0;
endtask

function automatic rx_event_t segment(input int id, input bit [31:0] shift, input bit [31:0] at);
  rx_event_t e;
  e = '0;
  e.flow       = 11'(records[id].flow);
  e.generation = 4'(records[id].generation);
  e.syn        = records[id].syn;
  e.ack_flag   = records[id].ackf;
  e.seq        = records[id].seq + shift;
  e.seq_end    = records[id].seq_end + shift;
  e.ack        = records[id].ack;
  e.ts_last    = at;
  return e;
endfunction

task automatic wait_handed(input int id, input int limit);
  int n;
  n = 0;
  while (!records[id].handed && n < limit) begin
    @(negedge clk);
    n++;
  end
endtask

task automatic peek(input int flow, output logic [31:0] flags, output logic [31:0] offset_even,
                    output logic [31:0] progress_even);
  logic error;
  reg_write(16'h0030, 32'(flow));
  do reg_read(16'h0034, flags, error); while (!flags[0]);
  reg_read(16'h0038, offset_even, error);
  reg_read(16'h0040, progress_even, error);
endtask

// Two operations of one flow offered k cycles apart
task automatic loop_distance(input int variant, input int k);
  int a0, r;
  longint first, second, ignored;
  logic [31:0] flags, offset_even, progress_even;
  bit [31:0] shift;

  start_test($sformatf("loop distance, variant %0d, k %0d", variant, k));
  shift = 32'h0001_0000;
  a0 = add_record(0, 5, 0, 1, 0, 1, 0, 32'd1000, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  r  = add_record(1, 5, 0, 1, 1, 1, 1, 32'd5000, 0, 32'd1001, 1, 0, 32'd1001, 40, a0);

  // SYN leaves port 0
  take_slot(0, a0);
  @(negedge clk);
  offer_message(0, a0, ignored);
  wait_handed(a0, 50);
  expect_handed(a0, 1'b0);
  take_slot(1, r);

  case (variant)
    // Decision of the gated record, then its peer
    0: begin
      @(negedge clk);
      offer_report(0, a0, 100, ignored);
      run_cycles(20);
      fork
        begin
          @(negedge clk);
          offer_message(1, r, first);
        end
        begin
          @(negedge clk);
          repeat (k) @(negedge clk);
          records[a0].arrived = 1'b1;
          offer_event(1, segment(a0, shift, 32'd900), second);
        end
      join
    end
    // Peer first, then the decision finds it returned
    1: begin
      @(negedge clk);
      offer_report(0, a0, 100, ignored);
      run_cycles(20);
      fork
        begin
          @(negedge clk);
          records[a0].arrived = 1'b1;
          offer_event(1, segment(a0, shift, 32'd900), first);
        end
        begin
          @(negedge clk);
          repeat (k) @(negedge clk);
          offer_message(1, r, second);
        end
      join
    end
    // Decision, then the transmit report and the peer k cycles apart
    default: begin
      @(negedge clk);
      offer_message(1, r, ignored);
      run_cycles(20);
      fork
        begin
          @(negedge clk);
          offer_report(0, a0, 100, first);
        end
        begin
          @(negedge clk);
          repeat (k) @(negedge clk);
          records[a0].arrived = 1'b1;
          offer_event(1, segment(a0, shift, 32'd900), second);
        end
      join
    end
  endcase

  // Distance between the two operations as they entered the loop
  run_cycles(10);
  case (variant)
    0:       begin first = issued_decide;  second = issued_receive; end
    1:       begin first = issued_receive; second = issued_decide;  end
    default: begin first = issued_report;  second = issued_receive; end
  endcase
  if (second - first < 4 && first - second < 4)
    fail($sformatf("operations %0d cycles apart", second - first));
  run_cycles(40);
  expect_handed(r, 1'b1);
  // A peer taken before the report is learned late, so its due can only be later
  if (variant == 0 || (variant == 2 && second > first)) expect_due(r, 900 + 40);
  else if (longint'(records[r].due) < 940) fail($sformatf("record %0d due %0d, before 940", r, records[r].due));
  peek(5, flags, offset_even, progress_even);
  if (offset_even != shift) fail($sformatf("offset %h, expected %h", offset_even, shift));
  if (progress_even != 32'd1001) fail($sformatf("progress %0d, expected 1001", progress_even));
  $display("loop distance variant %0d: offered %0d apart, issued %0d apart", variant, k, second - first);
endtask

// Two flows on one port: G is released on its own peer whatever F does
task automatic flows_f_and_g();
  int f_syn, g_syn, f_data[10], f_reply[10], g_reply, f_ack;
  start_test("flows F and G");
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  f_syn = add_record(0, 10, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  g_syn = add_record(0, 11, 0, 1, 1, 1, 0, 32'd200, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  for (int i = 0; i < 10; i++)
    f_data[i] = add_record(0, 10, 0, 0, i == 9, 0, 0, 32'd101 + 32'(100 * i), 100, 32'd0, 0, 0, 32'd0, 0, -1);
  f_ack = add_record(1, 10, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, f_syn);
  for (int i = 0; i < 10; i++)
    f_reply[i] = add_record(1, 10, 0, 0, i == 9, 0, 1, 32'd7001, 0, 32'd201 + 32'(100 * i),
                            1, 0, 32'd201 + 32'(100 * i), 30, f_data[i]);
  g_reply = add_record(1, 11, 0, 1, 1, 1, 1, 32'd9000, 0, 32'd201, 1, 0, 32'd201, 30, g_syn);

  // Each F reply leaves only after the one before it has been sent
  foreach (f_reply[i]) records[f_reply[i]].send_delay = 2000;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(30000);

  expect_handed(g_reply, 1'b1);
  if (records[g_syn].arrived) begin
    if (records[g_reply].handed_at - records[g_syn].arrived_at > 30)
      fail($sformatf("G released %0d cycles after its peer", records[g_reply].handed_at - records[g_syn].arrived_at));
    expect_due(g_reply, records[g_syn].arrived_at + 30);
  end else fail("G's peer never arrived");
  foreach (f_reply[i]) expect_handed(f_reply[i], 1'b1);
  if (count_reports(1, -1) != 0) fail("unexpected time-out");
  expect_free_slots();
endtask

// A peer that the DUT drops: its record never leaves and the flow times out
task automatic dropped_peer();
  int syn, reply;
  start_test("dropped peer");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  syn   = add_record(0, 20, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  reply = add_record(1, 20, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn);
  records[syn].drop = 1'b1;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(7 * MS);
  expect_not_handed(reply);
  if (count_reports(1, 20) != 1) fail($sformatf("%0d time-out reports for flow 20", count_reports(1, 20)));
  foreach (reports[i]) if (reports[i].kind == 1 && reports[i].port != 1) fail("time-out reported on the wrong port");
  expect_free_slots();
endtask

// An acknowledgment that jumps past the awaited value does not satisfy it
task automatic ack_jump();
  int c0, c1, c2, s0, s1, s2;
  start_test("acknowledgment jump");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  delta[0] = 32'h1000;
  delta[1] = 32'h2000;
  c0 = add_record(0, 21, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  s0 = add_record(1, 21, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 20, c0);
  c1 = add_record(0, 21, 0, 0, 0, 0, 1, 32'd101, 0, 32'd7001, 1, 0, 32'd7001, 20, s0);
  s1 = add_record(1, 21, 0, 0, 0, 0, 1, 32'd7001, 500, 32'd101, 0, 0, 32'd0, 20, -1);
  c2 = add_record(0, 21, 0, 0, 1, 0, 1, 32'd101, 0, 32'd7501, 1, 0, 32'd7501, 20, s1);
  s2 = add_record(1, 21, 0, 0, 1, 0, 1, 32'd7501, 100, 32'd101, 1, 1, 32'd7501, 20, c2);
  records[c2].ack_jump = 32'd100;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(8 * MS);
  expect_handed(c2, 1'b1);
  expect_not_handed(s2);
  if (count_reports(1, 21) != 1) fail("flow 21 was not timed out once");
  expect_free_slots();
endtask

// A flow recorded without its handshake and a delayed acknowledgment
task automatic nosyn_delayed_ack();
  int d0, d1, d2, a0, p1;
  start_test("no-SYN flow with a delayed ACK");
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  d0 = add_record(0, 22, 0, 1, 0, 0, 1, 32'd1000, 100, 32'd5000, 0, 0, 32'd0, 0, -1);
  d1 = add_record(0, 22, 0, 0, 0, 0, 1, 32'd1100, 100, 32'd5000, 0, 0, 32'd0, 0, -1);
  a0 = add_record(1, 22, 0, 1, 0, 0, 1, 32'd5000, 0, 32'd1200, 1, 0, 32'd1200, 50, d1);
  p1 = add_record(1, 22, 0, 0, 1, 0, 1, 32'd5000, 50, 32'd1200, 0, 0, 32'd0, 10, -1);
  d2 = add_record(0, 22, 0, 0, 1, 0, 1, 32'd1200, 0, 32'd5050, 1, 0, 32'd5050, 20, p1);
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(6000);
  foreach (records[i]) begin
    expect_handed(i, records[i].gated);
    if (records[i].ack_add != 32'd0) fail($sformatf("record %0d sent with ack_add %h", i, records[i].ack_add));
  end
  if (records[a0].handed && records[a0].handed_at < records[d1].arrived_at) fail("delayed ACK left early");
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// Stamps of records parked behind an unsent head keep their own peer times
task automatic parked_stamps();
  int c0, c1, c2, h, r1, r2;
  longint ignored;
  start_test("parked stamps");
  c0 = add_record(0, 23, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  c1 = add_record(0, 23, 0, 0, 0, 0, 0, 32'd101, 100, 32'd0, 0, 0, 32'd0, 0, -1);
  c2 = add_record(0, 23, 0, 0, 1, 0, 0, 32'd201, 100, 32'd0, 0, 0, 32'd0, 0, -1);
  h  = add_record(1, 23, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 100, c0);
  r1 = add_record(1, 23, 0, 0, 0, 0, 1, 32'd7001, 0, 32'd201, 1, 0, 32'd201, 4000, c1);
  r2 = add_record(1, 23, 0, 0, 1, 0, 1, 32'd7001, 0, 32'd301, 1, 0, 32'd301, 4600, c2);

  // C0 leaves and the reader parks the three replies
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(200);
  @(negedge clk);
  offer_report(0, c0, 50, ignored);
  run_cycles(30);

  // C0 arrives at 60 and releases the head, which stays unsent
  @(negedge clk);
  records[c0].arrived = 1'b1;
  offer_event(1, segment(c0, 32'd0, 32'd60), ignored);
  run_cycles(30);
  expect_handed(h, 1'b1);
  expect_due(h, 160);

  // C1 and C2 arrive at 500 and 800 while the head waits
  @(negedge clk);
  records[c1].arrived = 1'b1;
  offer_event(1, segment(c1, 32'd0, 32'd500), ignored);
  run_cycles(30);
  @(negedge clk);
  records[c2].arrived = 1'b1;
  offer_event(1, segment(c2, 32'd0, 32'd800), ignored);
  run_cycles(30);
  expect_not_handed(r1);

  // The head's report hands over R1 due at 4,500, its report R2 due at 5,400
  @(negedge clk);
  offer_report(1, h, 3000, ignored);
  run_cycles(30);
  expect_handed(r1, 1'b1);
  expect_due(r1, 4500);
  expect_not_handed(r2);
  @(negedge clk);
  offer_report(1, r1, 4500, ignored);
  run_cycles(30);
  expect_handed(r2, 1'b1);
  expect_due(r2, 5400);
endtask

// A finished generation and an empty end open the next one
task automatic index_reuse();
  int x0, x1, marker, y0, y1, y2;
  logic [31:0] data;
  logic error;
  start_test("index reuse");
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  x0     = add_record(0, 30, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  x1     = add_record(0, 30, 0, 0, 1, 0, 0, 32'd101, 10, 32'd0, 0, 0, 32'd0, 0, -1);
  marker = add_marker(1, 30, 0);
  y0     = add_record(0, 30, 1, 1, 0, 1, 0, 32'd900, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  y1     = add_record(1, 30, 1, 1, 1, 1, 1, 32'd4000, 0, 32'd901, 1, 0, 32'd901, 20, y0);
  y2     = add_record(0, 30, 1, 0, 1, 0, 1, 32'd901, 0, 32'd4001, 1, 0, 32'd4001, 20, y1);
  records[x0].send_delay = 500;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(5000);
  expect_handed(x0, 1'b0);
  expect_handed(x1, 1'b0);
  expect_handed(y1, 1'b1);
  expect_handed(y2, 1'b1);
  if (records[y0].handed && records[y0].handed_at < records[x1].sent_at) fail("generation 1 opened early");
  reg_read(16'h0008, data, error);
  if (data != 32'd2) fail($sformatf("%0d flows opened, expected 2", data));
  if (reports.size() != 0) fail("unexpected report");
  expect_free_slots();
endtask

// A session abort reports every open flow and leaves the free lists whole
task automatic abort_mid_traffic();
  int syn[5], reply[5];
  logic [31:0] data;
  logic error;
  start_test("abort mid-traffic");
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  latency[0]   = 100000;
  for (int i = 0; i < 5; i++) begin
    syn[i]   = add_record(0, 40 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    reply[i] = add_record(1, 40 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn[i]);
  end
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(2000);
  @(negedge clk);
  abort = 1'b1;
  run_cycles(5);
  abort = 1'b0;
  scheduler_on = 1'b0;
  dut_on       = 1'b0;
  reader_on[0] = 1'b0;
  reader_on[1] = 1'b0;
  wait_running();
  run_cycles(100);
  for (int i = 0; i < 5; i++)
    if (count_reports(1, 40 + i) != 1) fail($sformatf("flow %0d not reported once", 40 + i));
  if (count_reports(1, -1) != 5) fail($sformatf("%0d flows reported, expected 5", count_reports(1, -1)));
  for (int p = 0; p < 2; p++) for (int s = 0; s < 256; s++) slot_owner[p][s] = -1;
  expect_free_slots();
  reg_read(16'h0028, data, error);
  if (data[8:0] > 9'd1 || data[24:16] > 9'd1) fail($sformatf("read-ahead %h after abort", data));
endtask

// Eviction takes only flows whose timers run
task automatic eviction();
  int syn[20], reply[250];
  start_test("eviction");
  reg_write(16'h0000, 32'd4095);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  for (int i = 0; i < 20; i++) begin
    syn[i] = add_record(0, 100 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    records[syn[i]].drop = 1'b1;
  end
  for (int i = 0; i < 250; i++)
    reply[i] = add_record(1, 100 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30,
                          i < 20 ? syn[i] : -1);

  // No timer runs yet, so nothing is evicted and the reader waits
  reader_on[1] = 1'b1;
  run_cycles(4 * MS);
  if (count_reports(2, -1) != 0) fail("eviction without a running timer");

  // The dropped SYNs start the timers of flows 100 to 119
  reader_on[0] = 1'b1;
  run_cycles(4 * MS);
  if (count_reports(2, -1) == 0) fail("no eviction");
  foreach (reports[i]) begin
    if (reports[i].kind == 2 && (reports[i].flow < 100 || reports[i].flow >= 120))
      fail($sformatf("flow %0d evicted without a running timer", reports[i].flow));
    if (reports[i].kind == 2 && reports[i].port != 1) fail("eviction reported on the wrong port");
  end
  $display("eviction: %0d flows evicted", count_reports(2, -1));
endtask

// Formal counterexample: a no-SYN flow whose first data segment is lost or overtaken
task automatic nosyn_offset(input int variant);
  int d0, d1, a0, a1;
  start_test($sformatf("no-SYN offset, variant %0d", variant));
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  d0 = add_record(0, 0, 0, 1, 0, 0, 1, 32'd1000, 100, 32'd7000, 0, 0, 32'd0, 0, -1);
  d1 = add_record(0, 0, 0, 0, 1, 0, 1, 32'd1100, 100, 32'd7000, 0, 0, 32'd0, 0, -1);
  a0 = add_record(1, 0, 0, 1, 0, 0, 1, 32'd7000, 0, 32'd1100, 1, 0, 32'd1100, 20, d0);
  a1 = add_record(1, 0, 0, 0, 1, 0, 1, 32'd7000, 0, 32'd1200, 1, 0, 32'd1200, 20, d1);
  case (variant)
    0: records[d0].drop = 1'b1;
    1: records[d0].hold = 2000;
    default: delta[0] = 32'h0123_4567;
  endcase
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(8 * MS);
  expect_handed(d0, 1'b0);
  expect_handed(d1, 1'b0);
  if (variant == 1) expect_handed(a0, 1'b1);
  else expect_not_handed(a0);
  expect_not_handed(a1);
  if (count_reports(1, 0) != 1) fail("flow 0 was not timed out once");
  foreach (reports[i]) if (reports[i].kind == 1 && reports[i].port != 1) fail("time-out reported on the wrong port");
  expect_free_slots();
endtask

// Formal counterexample: segments reordered within one direction
task automatic reorder_timeout();
  int syn, ack, d0, d1, synack, a1, other[4];
  start_test("reordered segments");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  syn    = add_record(0, 0, 0, 1, 0, 1, 0, 32'd0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  synack = add_record(1, 0, 0, 1, 0, 1, 1, 32'd3000, 0, 32'd1, 1, 0, 32'd1, 20, syn);
  ack    = add_record(0, 0, 0, 0, 0, 0, 1, 32'd1, 0, 32'd3001, 1, 0, 32'd3001, 20, synack);
  d0     = add_record(0, 0, 0, 0, 0, 0, 1, 32'd1, 100, 32'd3001, 0, 0, 32'd0, 0, -1);
  d1     = add_record(0, 0, 0, 0, 1, 0, 1, 32'd101, 100, 32'd3001, 0, 0, 32'd0, 0, -1);
  a1     = add_record(1, 0, 0, 0, 1, 0, 1, 32'd3001, 0, 32'd201, 1, 0, 32'd201, 20, d1);
  other[0] = add_record(0, 1, 0, 1, 0, 1, 0, 32'd500, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  other[1] = add_record(1, 1, 0, 1, 1, 1, 1, 32'd800, 0, 32'd501, 1, 0, 32'd501, 20, other[0]);
  other[2] = add_record(0, 1, 0, 0, 0, 0, 1, 32'd501, 50, 32'd801, 1, 0, 32'd801, 20, other[1]);
  other[3] = add_record(0, 1, 0, 0, 1, 0, 1, 32'd551, 50, 32'd801, 0, 0, 32'd0, 0, -1);
  records[d0].hold = 1500;
  delta[0] = 32'h10;
  delta[1] = 32'h20;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(8 * MS);
  expect_not_handed(a1);
  if (count_reports(1, 0) != 1) fail("flow 0 was not timed out once");
  if (count_reports(1, 1) != 0) fail("flow 1 timed out");
  foreach (other[i]) expect_handed(other[i], records[other[i]].gated);
  expect_free_slots();
endtask

// A stalled generation with the next one's flow start parked is superseded
// when its timer expires, and the next generation then runs
task automatic supersede();
  int syn0, reply0, syn1, reply1;
  logic [31:0] data;
  logic error;
  start_test("supersede");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  syn0   = add_record(0, 50, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  syn1   = add_record(0, 50, 1, 1, 1, 1, 0, 32'd900, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  reply0 = add_record(1, 50, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn0);
  reply1 = add_record(1, 50, 1, 1, 1, 1, 1, 32'd8000, 0, 32'd901, 1, 0, 32'd901, 30, syn1);
  records[syn0].drop = 1'b1;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(2 * MS);
  if (reports.size() != 0) fail("generation 0 closed before its timeout");
  expect_not_handed(syn1);
  run_cycles(6 * MS);
  expect_not_handed(reply0);
  expect_handed(syn1, 1'b0);
  expect_handed(reply1, 1'b1);
  if (count_reports(3, 50) != 1 || count_reports(1, 50) != 0) fail("generation 0 not superseded once");
  reg_read(16'h0014, data, error);
  if (data != 32'd1) fail($sformatf("superseded counter %0d", data));
  expect_free_slots();
endtask

// Operations of flow 5 in the order they enter the loop, for the loop counterexamples
string loop_order[$];

always @(negedge clk) begin
  if (engine.s1_valid && engine.s1_op.flow == 5 && test_name.substr(0, 3) == "loop")
    loop_order.push_back($sformatf("%s/%0d@%0d", engine.s1_op.kind.name(), engine.s1_op.port, cycle));
end

function automatic string order_text();
  string text;
  text = "";
  foreach (loop_order[i]) text = {text, (i == 0) ? "" : " ", loop_order[i]};
  return text;
endfunction

// A tb-side fault for the loop counterexamples: +loop_fault=no_hold forces
// the arbiter's same-flow hold off, so a design without it can be seen to
// fail. It breaks the entry bypass as well, so only the loop tests use it.
string loop_fault;

task automatic apply_loop_fault();
  if (loop_fault == "no_hold") begin
    force engine.candidate_near = '0;
    force engine.candidate_far = '0;
    force engine.same_flow = '0;
  end
endtask

task automatic release_loop_fault();
  if (loop_fault == "no_hold") begin
    release engine.candidate_near;
    release engine.candidate_far;
    release engine.same_flow;
  end
endtask

// Flow 5 with the even direction learned from its SYN, and the data segment
// S0 handed over and, unless the caller reports it itself, reported sent.
// Returns the SYN and S0.
task automatic learned_even_end(output int syn, output int s0, input bit [31:0] shift, input bit report_s0 = 1'b1);
  longint ignored;
  syn = add_record(0, 5, 0, 1, 0, 1, 0, 32'd1000, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  s0  = add_record(0, 5, 0, 0, 0, 0, 1, 32'd1001, 100, 32'd7001, 0, 0, 32'd0, 0, -1);
  take_slot(0, syn);
  @(negedge clk);
  offer_message(0, syn, ignored);
  wait_handed(syn, 50);
  @(negedge clk);
  offer_report(0, syn, 100, ignored);
  run_cycles(20);
  @(negedge clk);
  records[syn].arrived = 1'b1;
  offer_event(1, segment(syn, shift, 32'd400), ignored);
  run_cycles(20);
  take_slot(0, s0);
  @(negedge clk);
  offer_message(0, s0, ignored);
  wait_handed(s0, 50);
  if (report_s0) begin
    @(negedge clk);
    offer_report(0, s0, 600, ignored);
  end
  run_cycles(20);
endtask

// Formal counterexample: a receive event right behind the decision that sets
// the stamp cursor (variant 0), or behind a transmit report of its flow with
// the record already parked (variant 1). A report passes a staging register
// first, so in variant 1 the event is offered k cycles after the report.
task automatic loop_pointer_hold(input int variant, input int k);
  int syn, s0, r0;
  longint first, second, ignored;
  bit [31:0] shift;
  bit [31:0] arrival;

  start_test($sformatf("loop pointer hold, variant %0d, k %0d", variant, k));
  loop_order.delete();
  shift   = 32'h0002_0000;
  arrival = 32'd1500;
  learned_even_end(syn, s0, shift, variant == 0);
  r0 = add_record(1, 5, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd1101, 1, 0, 32'd1101, 60, s0);
  take_slot(1, r0);
  apply_loop_fault();

  if (variant == 0) begin
    // R0's message, and S0 back at port 1 in the next cycle
    fork
      begin
        @(negedge clk);
        offer_message(1, r0, first);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        records[s0].arrived = 1'b1;
        offer_event(1, segment(s0, shift, arrival), second);
      end
    join
  end else begin
    // R0 parked first, then S0's own transmit report and its arrival a cycle apart
    @(negedge clk);
    offer_message(1, r0, ignored);
    run_cycles(20);
    expect_not_handed(r0);
    fork
      begin
        @(negedge clk);
        offer_report(0, s0, 600, first);
      end
      begin
        @(negedge clk);
        repeat (k) @(negedge clk);
        records[s0].arrived = 1'b1;
        offer_event(1, segment(s0, shift, arrival), second);
      end
    join
  end
  run_cycles(60);
  release_loop_fault();

  first  = (variant == 0) ? issued_decide : issued_report;
  second = issued_receive;
  if (variant == 0 && second - first < 3)
    fail($sformatf("receive event issued %0d cycles behind the decision", second - first));
  expect_handed(r0, 1'b1);
  expect_due(r0, longint'(arrival) + 60);
  if (count_reports(1, -1) != 0 || count_reports(2, -1) != 0) fail("flow closed");
  $display("loop pointer hold variant %0d: offered %0d apart, issued %0d apart", variant, k, second - first);
endtask

// Formal counterexample: the transmit report that hands over the record
// under the stamp cursor. R0 (gated on S0) and R1 (ungated) are parked on
// port 1. S0 stamps R0 and leaves a walk step for R1. R0's report follows as
// soon as R0 is handed over, R2 (gated on S1) is read right behind it, and
// S1 then arrives. With +loop_bad_input S1 comes back with a sequence number
// that does not continue S0, so R2 must stay parked and the test must fail.
task automatic loop_cursor_pop();
  int syn, s0, s1, r0, r1, r2;
  longint ignored, report_taken, message_taken;
  bit [31:0] shift;
  int n;

  start_test("loop cursor pop");
  loop_order.delete();
  shift = 32'h0003_0000;
  learned_even_end(syn, s0, shift);
  s1 = add_record(0, 5, 0, 0, 1, 0, 1, 32'd1101, 100, 32'd7001, 0, 0, 32'd0, 0, -1);
  r0 = add_record(1, 5, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd1101, 1, 0, 32'd1101, 30, s0);
  r1 = add_record(1, 5, 0, 0, 0, 0, 1, 32'd7001, 50, 32'd1101, 0, 0, 32'd0, 20, -1);
  r2 = add_record(1, 5, 0, 0, 1, 0, 1, 32'd7051, 0, 32'd1201, 1, 0, 32'd1201, 40, s1);

  // R0 and R1 parked, S1 sent
  take_slot(1, r0);
  @(negedge clk);
  offer_message(1, r0, ignored);
  take_slot(1, r1);
  @(negedge clk);
  offer_message(1, r1, ignored);
  take_slot(0, s1);
  @(negedge clk);
  offer_message(0, s1, ignored);
  wait_handed(s1, 50);
  @(negedge clk);
  offer_report(0, s1, 800, ignored);
  take_slot(1, r2);
  run_cycles(30);
  expect_not_handed(r0);
  expect_not_handed(r1);

  // S0 stamps R0, whose report comes back the cycle its hand-over appears,
  // with R2's message right behind it
  apply_loop_fault();
  @(negedge clk);
  records[s0].arrived = 1'b1;
  offer_event(1, segment(s0, shift, 32'd1500), ignored);
  n = 0;
  while (!records[r0].handed && n < 50) begin
    #1;
    @(negedge clk);
    n++;
  end
  expect_handed(r0, 1'b1);
  fork
    offer_report(1, r0, 1600, report_taken);
    begin
      @(negedge clk);
      offer_message(1, r2, message_taken);
    end
  join
  run_cycles(40);
  expect_handed(r1, 1'b0);
  expect_not_handed(r2);

  // R1 leaves, then S1 comes back
  @(negedge clk);
  offer_report(1, r1, 1700, ignored);
  run_cycles(30);
  @(negedge clk);
  records[s1].arrived = 1'b1;
  offer_event(1, segment(s1, $test$plusargs("loop_bad_input") ? shift + 32'd7 : shift, 32'd2000), ignored);
  run_cycles(60);
  release_loop_fault();
  expect_handed(r2, 1'b1);
  expect_due(r2, 2000 + 40);
  if (count_reports(1, -1) != 0 || count_reports(2, -1) != 0) fail("flow closed");
  $display("loop cursor pop: R0 report taken at %0d, R2 message at %0d; %s", report_taken, message_taken,
           order_text());
endtask

// Register defaults, limits and error responses
task automatic registers();
  logic [31:0] data;
  logic error;
  start_test("registers");
  reg_read(16'h0000, data, error);
  if (data != 32'd100 || error) fail($sformatf("timeout reads %0d", data));
  reg_read(16'h0004, data, error);
  if (data != 32'd96 || error) fail($sformatf("read-ahead limit reads %0d", data));
  reg_write(16'h0004, 32'd300);
  reg_read(16'h0004, data, error);
  if (data != 32'd256) fail($sformatf("read-ahead limit of 300 reads %0d", data));
  reg_write(16'h0020, 32'd1000);
  reg_read(16'h0020, data, error);
  if (data != 32'd1000) fail($sformatf("hand-over counter reads %0d after a write", data));
  reg_read(16'h0100, data, error);
  if (!error || data != 32'd0) fail("unknown offset answered without error");
  reg_write(16'h0024, 32'd5);
  if (!write_error) fail("write to a read-only register answered without error");
  reg_write(16'h0000, 32'd7);
  if (write_error) fail("write to TIMEOUT answered with error");
  expect_free_slots();
endtask

`include "tb_gate_engine_features.svh"
`include "tb_gate_engine_order.svh"
`include "tb_gate_engine_latewalk.svh"
`include "tb_gate_engine_ahead.svh"
`include "tb_gate_engine_forward.svh"
`include "tb_gate_engine_stream.svh"
`include "tb_gate_engine_timers.svh"
`include "tb_gate_engine_generations.svh"
`include "tb_gate_engine_synlearn.svh"
`include "tb_gate_engine_ordinal.svh"

// +only=<word> runs only the tests whose names start with it
int selected_tests = 0;

function automatic bit selected(input string name);
  string only;
  if (!$value$plusargs("only=%s", only)) return 1'b1;
  if (name.substr(0, only.len() - 1) != only) return 1'b0;
  selected_tests++;
  return 1'b1;
endfunction

task automatic run_tests();
  if (!$value$plusargs("loop_fault=%s", loop_fault)) loop_fault = "";
  if (selected("loop pointer hold")) begin
    loop_pointer_hold(0, 1);
    for (int k = 1; k <= 6; k++) loop_pointer_hold(1, k);
  end
  if (selected("loop cursor pop")) loop_cursor_pop();
  if (selected("registers")) registers();
  if (selected("loop distance"))
    for (int variant = 0; variant < 3; variant++)
      for (int k = 1; k <= 8; k++) loop_distance(variant, k);
  if (selected("flows F and G")) flows_f_and_g();
  if (selected("dropped peer")) dropped_peer();
  if (selected("acknowledgment jump")) ack_jump();
  if (selected("no-SYN flow")) nosyn_delayed_ack();
  if (selected("parked stamps")) parked_stamps();
  if (selected("index reuse")) index_reuse();
  if (selected("abort")) abort_mid_traffic();
  if (selected("eviction")) eviction();
  if (selected("supersede")) supersede();
  if (selected("no-SYN offset")) for (int variant = 0; variant < 3; variant++) nosyn_offset(variant);
  if (selected("reordered")) reorder_timeout();
  if (selected("order base")) for (int k = 0; k < 25; k++) order_base(k);
  run_feature_tests();
  run_late_walk_tests();
  run_read_ahead_tests();
  run_forward_tests();
  if (selected("stream queue full")) stream_queue_full();
  run_timer_tests();
  run_generation_tests();
  run_syn_learning_tests();
  run_ordinal_tests();

  // A name that matches no test must not pass
  begin
    string only;
    if ($value$plusargs("only=%s", only) && selected_tests == 0) fail($sformatf("no test matches +only=%s", only));
  end
endtask
