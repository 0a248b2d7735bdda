// Two generations of one index in one parking list

// Flow state as a peek sees it: PEEK_STATE and PEEK_TIMER
task automatic peek_state(input int flow, output logic [31:0] flags, output logic [31:0] timer);
  logic error;
  reg_write(16'h0030, 32'(flow));
  do reg_read(16'h0034, flags, error); while (!flags[0]);
  reg_read(16'h0060, timer, error);
endtask

task automatic expect_left(input string name, input int id);
  if (!records[id].handed) fail($sformatf("%s (record %0d) not handed over", name, id));
  else if (records[id].gated && !records[id].release_set) fail($sformatf("%s handed to the stream queue", name));
endtask

task automatic expect_kept(input string name, input int id);
  if (records[id].handed) fail($sformatf("%s (record %0d) handed over", name, id));
endtask

task automatic expect_counter(input logic [15:0] address, input string name, input int expected);
  logic [31:0] data;
  logic        error;
  reg_read(address, data, error);
  if (data != 32'(expected)) fail($sformatf("%s counter %0d, expected %0d", name, data, expected));
endtask

task automatic expect_flow_reports(input int flow, input int timed_out, input int evicted, input int superseded);
  int n[4];
  n = '{0, 0, 0, 0};
  foreach (reports[i])
    if (reports[i].flow == flow && reports[i].kind >= 1 && reports[i].kind <= 3) n[reports[i].kind]++;
  if (n[1] != timed_out || n[2] != evicted || n[3] != superseded)
    fail($sformatf("flow %0d reported timed out %0d, evicted %0d, superseded %0d times, expected %0d, %0d, %0d",
                   flow, n[1], n[2], n[3], timed_out, evicted, superseded));
  foreach (reports[i])
    if (reports[i].flow == flow && reports[i].kind == 3 && reports[i].generation != 0)
      fail($sformatf("generation %0d of flow %0d reported superseded", reports[i].generation, flow));
endtask

// Generation 0 of flow 60 has sent its client end (C0, last) when the client
// port reads generation 1's SYN Y0 and Y1 to Y4, all but Y0 gated on the
// server's SYN-ACK Z0, and a stray generation 0 record X between Y2 and Y3.
// X would wait behind generation 1, which waits for generation 0 to finish,
// so X closes generation 0 as superseded and is discarded. Generation 0's
// server record S0, read later, is discarded too, and every generation 1
// record must leave.
task automatic stray_old_record();
  int c0, s0, x, y[5], z0;
  logic [31:0] flags, timer;
  start_test("generations, stray old record");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;

  c0 = add_record(0, 60, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  run_cycles(1000);
  expect_left("C0", c0);

  y[0] = add_record(0, 60, 1, 1, 0, 1, 0, 32'd900, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  y[1] = add_record(0, 60, 1, 0, 0, 0, 1, 32'd901, 0, 32'd4001, 1, 0, 32'd4001, 20, -1);
  y[2] = add_record(0, 60, 1, 0, 0, 0, 1, 32'd901, 50, 32'd4001, 1, 0, 32'd4001, 40, -1);
  x    = add_record(0, 60, 0, 0, 0, 0, 1, 32'd101, 30, 32'd7001, 0, 0, 32'd0, 0, -1);
  y[3] = add_record(0, 60, 1, 0, 0, 0, 1, 32'd951, 50, 32'd4001, 1, 0, 32'd4001, 60, -1);
  y[4] = add_record(0, 60, 1, 0, 1, 0, 1, 32'd1001, 50, 32'd4001, 1, 0, 32'd4001, 80, -1);
  run_cycles(500);

  s0 = add_record(1, 60, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 20, c0);
  z0 = add_record(1, 60, 1, 1, 1, 1, 1, 32'd4000, 0, 32'd901, 1, 0, 32'd901, 20, y[0]);
  for (int i = 1; i < 5; i++) records[y[i]].peer = z0;
  run_cycles(4000);

  foreach (y[i]) expect_left($sformatf("Y%0d", i), y[i]);
  expect_left("Z0", z0);
  expect_kept("X", x);
  expect_kept("S0", s0);
  expect_flow_reports(60, 0, 0, 1);
  expect_counter(16'h0014, "superseded", 1);
  peek_state(60, flags, timer);
  if (flags[2:1] != 2'd1 || flags[6:3] != 4'd1)
    fail($sformatf("flow 60 in state %0d generation %0d, expected generation 1 open", flags[2:1], flags[6:3]));
  $display("generations, stray old record: PEEK_STATE %h, PEEK_TIMER %h, %0d reports", flags, timer, reports.size());
  expect_free_slots();
endtask

// Flow 61 is free. Generation 0 has an empty-end marker on port 0 and a SYN
// and a FIN on port 1. Generation 1 is an ordinary conversation. Port 0 reads
// the marker and every generation 1 record before port 1 reads anything, so
// Y1 to Y3 find Y0 parked on a free entry and must park behind it. Nothing
// is discarded, and every record leaves.
task automatic free_index_parking();
  int marker, g_syn, g_fin, y[4], z[2];
  start_test("generations, free index");
  scheduler_on = 1'b1;
  dut_on       = 1'b1;

  marker = add_marker(0, 61, 0);
  y[0] = add_record(0, 61, 1, 1, 0, 1, 0, 32'd900, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  y[1] = add_record(0, 61, 1, 0, 0, 0, 1, 32'd901, 0, 32'd4001, 1, 0, 32'd4001, 20, -1);
  y[2] = add_record(0, 61, 1, 0, 0, 0, 1, 32'd901, 100, 32'd4001, 0, 0, 32'd0, 12, -1);
  y[3] = add_record(0, 61, 1, 0, 1, 0, 1, 32'd1001, 0, 32'd4101, 1, 0, 32'd4101, 20, -1);
  g_syn = add_record(1, 61, 0, 1, 0, 1, 0, 32'd5000, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  g_fin = add_record(1, 61, 0, 0, 1, 0, 0, 32'd5001, 0, 32'd0, 0, 0, 32'd0, 12, -1);
  records[g_fin].fin     = 1'b1;
  records[g_fin].seq_end = 32'd5002;
  z[0] = add_record(1, 61, 1, 1, 0, 1, 1, 32'd4000, 0, 32'd901, 1, 0, 32'd901, 20, -1);
  z[1] = add_record(1, 61, 1, 0, 1, 0, 1, 32'd4001, 100, 32'd1001, 1, 0, 32'd1001, 30, -1);
  records[y[1]].peer = z[0];
  records[y[3]].peer = z[1];
  records[z[0]].peer = y[0];
  records[z[1]].peer = y[2];

  reader_on[0] = 1'b1;
  run_cycles(500);
  reader_on[1] = 1'b1;
  run_cycles(5000);

  foreach (y[i]) expect_left($sformatf("Y%0d", i), y[i]);
  foreach (z[i]) expect_left($sformatf("Z%0d", i), z[i]);
  expect_left("generation 0 SYN", g_syn);
  expect_left("generation 0 FIN", g_fin);
  expect_counter(16'h0018, "discarded", 0);
  expect_flow_reports(61, 0, 0, 0);
  expect_free_slots();
endtask

// Flow 62, generation 0 an ordinary conversation, whose first three records
// (A0, B0, A1) leave before generation 1's SYN Y0 and SYN-ACK Z0 are read in
// the middle of it on each port. The generation 0 records read behind them
// (A2, A3 on port 0, B1 on port 1) would wait for generation 1, which waits
// for generation 0 to finish. The first of them closes generation 0 as
// superseded, all three are discarded, and generation 1 opens and leaves
// whole, each record gated as recorded.
task automatic next_generation_inside();
  int a[4], b[2], y[3], z[2];
  logic [31:0] flags, timer;
  start_test("generations, next one inside");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;

  a[0] = add_record(0, 62, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  b[0] = add_record(1, 62, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 20, a[0]);
  a[1] = add_record(0, 62, 0, 0, 0, 0, 1, 32'd101, 0, 32'd7001, 1, 0, 32'd7001, 20, b[0]);
  run_cycles(2000);
  expect_left("A0", a[0]);
  expect_left("B0", b[0]);
  expect_left("A1", a[1]);

  y[0] = add_record(0, 62, 1, 1, 0, 1, 0, 32'd900, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  a[2] = add_record(0, 62, 0, 0, 0, 0, 1, 32'd101, 200, 32'd7001, 0, 0, 32'd0, 12, -1);
  a[3] = add_record(0, 62, 0, 0, 1, 0, 1, 32'd301, 0, 32'd7101, 1, 0, 32'd7101, 20, -1);
  y[1] = add_record(0, 62, 1, 0, 0, 0, 1, 32'd901, 0, 32'd4001, 1, 0, 32'd4001, 20, -1);
  y[2] = add_record(0, 62, 1, 0, 1, 0, 1, 32'd901, 80, 32'd4001, 0, 0, 32'd0, 12, -1);
  z[0] = add_record(1, 62, 1, 1, 0, 1, 1, 32'd4000, 0, 32'd901, 1, 0, 32'd901, 20, y[0]);
  b[1] = add_record(1, 62, 0, 0, 1, 0, 1, 32'd7001, 100, 32'd301, 1, 0, 32'd301, 30, a[2]);
  z[1] = add_record(1, 62, 1, 0, 1, 0, 1, 32'd4001, 0, 32'd981, 1, 0, 32'd981, 20, y[2]);
  records[a[3]].peer = b[1];
  records[y[1]].peer = z[0];
  run_cycles(5000);

  for (int i = 2; i < 4; i++) expect_kept($sformatf("A%0d", i), a[i]);
  expect_kept("B1", b[1]);
  foreach (y[i]) expect_left($sformatf("Y%0d", i), y[i]);
  foreach (z[i]) expect_left($sformatf("Z%0d", i), z[i]);
  expect_flow_reports(62, 0, 0, 1);
  expect_counter(16'h0014, "superseded", 1);
  peek_state(62, flags, timer);
  if (flags[2:1] != 2'd1 || flags[6:3] != 4'd1)
    fail($sformatf("flow 62 in state %0d generation %0d, expected generation 1 open", flags[2:1], flags[6:3]));
  $display("generations, next one inside: PEEK_STATE %h, PEEK_TIMER %h, %0d reports", flags, timer,
           reports.size());
  expect_free_slots();
endtask

task automatic run_generation_tests();
  if (selected("generations, stray")) stray_old_record();
  if (selected("generations, free")) free_index_parking();
  if (selected("generations, next")) next_generation_inside();
endtask
