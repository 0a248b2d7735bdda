// Eviction list order from timer starts, the read-ahead floor and one-sided flows

// Reply R(i) on port 1 is gated on SYN S(i) of port 0 for flows 700 - i, and
// the DUT keeps every SYN beyond the test, so each timer starts once and runs
// on. S(0) to S(99) leave before port 1 reads anything, so their timers start
// at the replies' decisions, and the later ones at the check steps of their
// SYNs' reports. Either way the timers start in the order of i. Port 1 then
// runs out of slots, and every eviction must take the oldest running timer,
// so the flows leave in the order of i from the first eviction on, and that
// eviction comes a few steps after the port fell short. The limit of 256
// keeps the read-ahead below its limit, so no sweep evicts for it.
localparam int TIMER_FLOWS = 270;
localparam int TIMER_FIRST_FLOW = 700;
localparam int TIMER_SHORT_GRANTS = 241;
localparam int TIMER_EVICT_WITHIN = 200;

task automatic eviction_timer_start();
  int syn[TIMER_FLOWS], reply[TIMER_FLOWS];
  int sent, n, evicted, expected_flow;
  bit in_order;
  longint short_at, first_at;

  start_test("eviction at timer start");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd256);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  for (int i = 0; i < TIMER_FLOWS; i++) begin
    syn[i] = add_record(0, TIMER_FIRST_FLOW - i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    records[syn[i]].hold = 1_000_000;
  end
  for (int i = 0; i < TIMER_FLOWS; i++)
    reply[i] = add_record(1, TIMER_FIRST_FLOW - i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn[i]);

  // The first 100 SYNs leave before port 1 starts reading
  reader_on[0] = 1'b1;
  n = 0;
  do begin
    run_cycles(10);
    n += 10;
    sent = 0;
    for (int i = 0; i < 100; i++) sent += records[syn[i]].sent;
  end while (sent < 100 && n < 20000);
  if (sent < 100) fail($sformatf("only %0d of the first 100 SYNs left port 0", sent));

  // Port 1 reads until it is short of slots
  reader_on[1] = 1'b1;
  n = 0;
  while (next_read[1] < TIMER_SHORT_GRANTS && n < 20000) begin
    @(negedge clk);
    n++;
  end
  short_at = cycle;
  if (next_read[1] < TIMER_SHORT_GRANTS)
    fail($sformatf("port 1 took only %0d slots", next_read[1]));
  n = 0;
  while (next_read[1] < TIMER_FLOWS && n < 30000) begin
    @(negedge clk);
    n++;
  end
  run_cycles(1000);
  if (next_read[1] < TIMER_FLOWS)
    fail($sformatf("port 1 read %0d of %0d replies, so eviction did not keep it going", next_read[1],
                   TIMER_FLOWS));

  // Evictions in the order the timers started
  evicted  = 0;
  in_order = 1'b1;
  first_at = -1;
  foreach (reports[i]) begin
    if (reports[i].kind == 1) fail($sformatf("flow %0d timed out", reports[i].flow));
    if (reports[i].kind != 2) continue;
    if (first_at < 0) first_at = reports[i].at;
    if (reports[i].port != 1) fail($sformatf("flow %0d evicted on port %0d", reports[i].flow, reports[i].port));
    expected_flow = TIMER_FIRST_FLOW - evicted;
    if (reports[i].flow != expected_flow && in_order)
      fail($sformatf("eviction %0d took flow %0d at cycle %0d, expected flow %0d, whose timer started first",
                     evicted, reports[i].flow, reports[i].at, expected_flow));
    in_order = in_order && reports[i].flow == expected_flow;
    evicted++;
  end
  if (first_at < 0) fail($sformatf("nothing evicted, port 1 short of slots since cycle %0d", short_at));
  else if (first_at - short_at > TIMER_EVICT_WITHIN)
    fail($sformatf("first eviction at cycle %0d, %0d cycles after port 1 ran short of slots, expected within %0d",
                   first_at, first_at - short_at, TIMER_EVICT_WITHIN));
  if (evicted < TIMER_FLOWS - 256) fail($sformatf("%0d flows evicted, at least %0d expected", evicted,
                                                  TIMER_FLOWS - 256));
  $display("eviction at timer start: %0d flows evicted, the first %0d cycles after port 1 ran short", evicted,
           first_at - short_at);
  reader_on[0] = 1'b0;
  reader_on[1] = 1'b0;
endtask

// READ_AHEAD_LIMIT takes 2 to 256 and reads back the value taken
task automatic read_ahead_floor_register();
  logic [31:0] data;
  logic error;
  int written[5] = '{0, 1, 2, 3, 300};
  int taken[5]   = '{2, 2, 2, 3, 256};
  start_test("read-ahead floor, register");
  foreach (written[i]) begin
    reg_write(16'h0004, 32'(written[i]));
    if (write_error) fail($sformatf("write of %0d to READ_AHEAD_LIMIT answered with error", written[i]));
    reg_read(16'h0004, data, error);
    if (data != 32'(taken[i]))
      fail($sformatf("READ_AHEAD_LIMIT reads %0d after a write of %0d, expected %0d", data, written[i], taken[i]));
  end
endtask

// With a limit written as 1, SYNs with a header extension take their two
// slots and every record of the handshakes leaves
task automatic read_ahead_floor_extensions();
  int syn[4], synack[4], final_ack[4];
  start_test("read-ahead floor, extensions");
  reg_write(16'h0000, 32'd3);
  reg_write(16'h0004, 32'd1);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  for (int i = 0; i < 4; i++) begin
    syn[i]    = add_record(0, 60 + i, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    synack[i] = add_record(1, 60 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn[i]);
    final_ack[i] = add_record(0, 60 + i, 0, 0, 1, 0, 1, 32'd101, 0, 32'd7001, 1, 0, 32'd7001, 20, synack[i]);
    records[syn[i]].ext    = 1'b1;
    records[synack[i]].ext = 1'b1;
    records[syn[i]].length    = 78;
    records[synack[i]].length = 78;
  end
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(6000);
  for (int p = 0; p < 2; p++)
    if (next_read[p] < stream[p].size())
      fail($sformatf("port %0d read %0d of its %0d records", p, next_read[p], stream[p].size()));
  foreach (records[i]) begin
    expect_handed(i, records[i].gated);
    if (!records[i].sent) fail($sformatf("record %0d not sent", i));
  end
  if (reports.size() != 0) fail("unexpected report");
  reader_on[0] = 1'b0;
  reader_on[1] = 1'b0;
  run_cycles(20);
  expect_free_slots();
endtask

// Flow 70 has no record on port 1 but its empty-end marker, so its ACK
// records wait for an offset that is never learned. Flow 71's last data
// segment waits for sequence progress that port 1 never sends, and port 1
// has sent its last record. In both the other end is done, the timer must
// run, and with a timeout of 1 the flow is closed by the second pass at the
// latest.
task automatic one_sided_marker();
  int syn, data[3];
  start_test("one-sided flow, empty-end marker");
  reg_write(16'h0000, 32'd1);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  syn     = add_record(0, 70, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  data[0] = add_record(0, 70, 0, 0, 0, 0, 1, 32'd101, 100, 32'd7000, 0, 0, 32'd0, 20, -1);
  data[1] = add_record(0, 70, 0, 0, 0, 0, 1, 32'd201, 100, 32'd7000, 0, 0, 32'd0, 20, -1);
  data[2] = add_record(0, 70, 0, 0, 1, 0, 1, 32'd301, 0, 32'd7000, 0, 0, 32'd0, 20, -1);
  records[data[2]].fin     = 1'b1;
  records[data[2]].seq_end = 32'd302;
  void'(add_marker(1, 70, 0));
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(4 * MS);
  expect_handed(syn, 1'b0);
  foreach (data[i]) expect_not_handed(data[i]);
  if (count_reports(1, 70) != 1)
    fail($sformatf("%0d time-out reports for flow 70, expected 1", count_reports(1, 70)));
  foreach (reports[i]) if (reports[i].kind == 1 && reports[i].port != 0) fail("time-out reported on the wrong port");
  reader_on[0] = 1'b0;
  reader_on[1] = 1'b0;
  run_cycles(20);
  expect_free_slots();
endtask

task automatic one_sided_peer_done();
  int syn, synack, final_ack, data;
  start_test("one-sided flow, other end done");
  reg_write(16'h0000, 32'd1);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  syn       = add_record(0, 71, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  synack    = add_record(1, 71, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn);
  final_ack = add_record(0, 71, 0, 0, 0, 0, 1, 32'd101, 0, 32'd7001, 1, 0, 32'd7001, 20, synack);
  data      = add_record(0, 71, 0, 0, 1, 0, 1, 32'd101, 100, 32'd7001, 1, 0, 32'd8000, 20, -1);
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(4 * MS);
  expect_handed(syn, 1'b0);
  expect_handed(synack, 1'b1);
  expect_handed(final_ack, 1'b1);
  expect_not_handed(data);
  if (count_reports(1, 71) != 1)
    fail($sformatf("%0d time-out reports for flow 71, expected 1", count_reports(1, 71)));
  foreach (reports[i]) if (reports[i].kind == 1 && reports[i].port != 0) fail("time-out reported on the wrong port");
  reader_on[0] = 1'b0;
  reader_on[1] = 1'b0;
  run_cycles(20);
  expect_free_slots();
endtask

task automatic run_timer_tests();
  if (selected("eviction at timer start")) eviction_timer_start();
  if (selected("one-sided flow")) begin
    one_sided_marker();
    one_sided_peer_done();
  end
  if (selected("read-ahead floor")) begin
    read_ahead_floor_register();
    read_ahead_floor_extensions();
  end
endtask
