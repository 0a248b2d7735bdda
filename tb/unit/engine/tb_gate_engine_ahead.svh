// Read-ahead: what counts against the limit, and the purge of stalled flows

// Read-ahead count of one port from the READ_AHEAD register
task automatic read_ahead_of(input int p, output int count);
  logic [31:0] data;
  logic        error;
  reg_read(16'h0028, data, error);
  count = p ? int'(data[24:16]) : int'(data[8:0]);
endtask

function automatic int records_read(input int first, input int count);
  int n;
  n = 0;
  for (int i = first; i < first + count; i++) n += records[i].read;
  return n;
endfunction

// Port 1 holds replies gated on SYNs of port 0 that the DUT keeps far beyond
// the test. While no SYN has left, the replies count and the reader stops at
// the limit of 8. Once the SYNs have left, every reply waits for the DUT and
// stops counting, whether it was decided before its SYN left (the report's
// check step) or after (the decision), so the reader takes all of them. Flow
// 240 has two replies, and the second one's SYN leaves while the cursor still
// sits on the first, so the walk that stamps the first one settles it.
task automatic read_ahead_peer_sent();
  int syn[20], reply[20], s1, s2, r1, r2, count;
  start_test("read-ahead, peer sent");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd8);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  s1 = add_record(0, 240, 0, 1, 0, 0, 1, 32'd100, 100, 32'd5000, 0, 0, 32'd0, 0, -1);
  s2 = add_record(0, 240, 0, 0, 1, 0, 1, 32'd200, 100, 32'd5000, 0, 0, 32'd0, 0, -1);
  records[s2].hold = 100000;
  r1 = add_record(1, 240, 0, 1, 0, 0, 1, 32'd5000, 10, 32'd200, 1, 0, 32'd200, 30, s1);
  r2 = add_record(1, 240, 0, 0, 1, 0, 1, 32'd5010, 10, 32'd300, 1, 0, 32'd300, 30, s2);
  for (int i = 0; i < 20; i++) begin
    syn[i] = add_record(0, 200 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    records[syn[i]].hold = 100000;
    reply[i] = add_record(1, 200 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn[i]);
  end

  // Nothing has left port 0, so every reply counts
  reader_on[1] = 1'b1;
  run_cycles(2000);
  count = records_read(r1, 2) + records_read(reply[0], 1);
  for (int i = 1; i < 20; i++) count += records_read(reply[i], 1);
  if (count > 8) fail($sformatf("%0d replies read with nothing sent, limit 8", count));
  read_ahead_of(1, count);
  if (count != 8) fail($sformatf("read-ahead %0d with the reader held, expected 8", count));

  // The SYNs leave and stay in the DUT, S1 comes back
  reader_on[0] = 1'b1;
  run_cycles(4000);
  for (int i = 0; i < 20; i++) if (!records[reply[i]].read) fail($sformatf("reply %0d not read", i));
  expect_handed(r1, 1'b1);
  expect_not_handed(r2);
  foreach (reply[i]) expect_not_handed(reply[i]);
  for (int p = 0; p < 2; p++) begin
    read_ahead_of(p, count);
    if (count > 1) fail($sformatf("read-ahead of port %0d is %0d with every peer sent", p, count));
  end
endtask

// Flows 250 to 255 lose their SYN in the DUT, and the records behind it fill
// the read-ahead of port 0 while slots stay plentiful. A sweep pass that
// begins with the read-ahead full evicts each of them once its head has
// waited longer than the parking limit (3,400 ticks with a pass of 5,000).
// Flows 260 to 269 wait 3,000 cycles for their SYN, so a pass may see their
// timers run, but they are never evicted.
task automatic read_ahead_purge();
  int syn, ack, reply, healthy_reply[10], count;
  logic [31:0] data;
  logic        error;
  start_test("eviction, read-ahead full");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd16);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  for (int i = 0; i < 10; i++) begin
    syn = add_record(0, 260 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    records[syn].hold       = 3000;
    records[syn].send_delay = 500 * i;
    healthy_reply[i] = add_record(1, 260 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn);
  end
  for (int i = 0; i < 6; i++) begin
    syn   = add_record(0, 250 + i, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    records[syn].drop = 1'b1;
    reply = add_record(1, 250 + i, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn);
    void'(add_record(1, 250 + i, 0, 0, 1, 0, 1, 32'd7001, 100, 32'd101, 0, 0, 32'd0, 0, -1));
    ack   = add_record(0, 250 + i, 0, 0, 0, 0, 1, 32'd101, 0, 32'd7001, 1, 0, 32'd7001, 30, reply);
    void'(add_record(0, 250 + i, 0, 0, 0, 0, 1, 32'd101, 100, 32'd7001, 0, 0, 32'd0, 0, -1));
    void'(add_record(0, 250 + i, 0, 0, 1, 0, 1, 32'd201, 100, 32'd7001, 0, 0, 32'd0, 0, -1));
  end
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(MS);
  read_ahead_of(0, count);
  if (count < 16) fail($sformatf("read-ahead of port 0 is %0d, expected the limit of 16", count));
  if (count_reports(2, -1) != 0) fail("eviction before a pass saw a timer run");

  run_cycles(3 * MS);
  for (int i = 0; i < 6; i++)
    if (count_reports(2, 250 + i) != 1) fail($sformatf("flow %0d not evicted once", 250 + i));
  foreach (reports[i])
    if (reports[i].kind == 2 && (reports[i].flow < 250 || reports[i].flow > 255))
      fail($sformatf("flow %0d evicted", reports[i].flow));
  foreach (healthy_reply[i]) expect_handed(healthy_reply[i], 1'b1);
  reg_read(16'h0024, data, error);
  if (data[8:0] <= 9'd16) fail($sformatf("%0d free slots on port 0, so eviction was for slots", data[8:0]));
  $display("eviction, read-ahead full: %0d flows evicted", count_reports(2, -1));
endtask

task automatic run_read_ahead_tests();
  if (selected("read-ahead, peer sent")) read_ahead_peer_sent();
  if (selected("eviction, read-ahead full")) read_ahead_purge();
endtask
