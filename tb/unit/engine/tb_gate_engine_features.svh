// Tests of the per-flow eviction list and of learning before sending

// Records of port 1 gated on peers that port 0 never sends. They park with
// no running timer, so they take slots that nothing may evict.
task automatic park_fillers(input int count, input int first_flow);
  int id;
  for (int i = 0; i < count; i++) begin
    id = add_record(1, first_flow + i, 0, 1, 1, 1, 1, 32'd9000, 0, 32'd3001, 1, 0, 32'd3001, 20, -1);
  end
endtask

// A closed flow's parked records go back to the free list without a report,
// so the eviction tests forget their slots when the flow is reported
always @(negedge clk) begin
  if (report_valid && report.kind >= 8'd1 && report.kind <= 8'd3 && test_name.substr(0, 7) == "eviction") begin
    foreach (records[i]) begin
      if (records[i].flow == int'(report.flow) && records[i].read && !records[i].handed && records[i].slot >= 0
          && slot_owner[records[i].port][records[i].slot] == i)
        slot_owner[records[i].port][records[i].slot] = -1;
    end
  end
end

// Free-list count of port 1 from the FREE_SLOTS register
task automatic free_slots_odd(output int count);
  logic [31:0] data;
  logic        error;
  reg_read(16'h0024, data, error);
  count = int'(data[24:16]);
endtask

// Eviction list: 300 flows start their timers once each and complete, so
// their entries are stale. Flow 900 then stalls on a dropped SYN. While port 1
// keeps 16 free slots nothing is evicted, with 15 flow 900 is, after the
// stale entries have been dropped at one step per 16 cycles, and no other
// flow is. Fillers are added one at a time near the watermark, because the
// slot register holds a granted slot that the free count leaves out.
task automatic eviction_list();
  int syn[300], reply[300], stall_syn, stall_reply;
  longint short_at, evicted_at;
  int n, free;
  start_test("eviction list");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd256);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;

  // A round trip longer than a sweep pass, so every flow's timer starts
  // once. Three batches of 100 keep port 1 clear of the watermark.
  latency[0] = 12000;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  for (int batch = 0; batch < 3; batch++) begin
    for (int i = 100 * batch; i < 100 * batch + 100; i++) begin
      syn[i]   = add_record(0, 100 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
      reply[i] = add_record(1, 100 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn[i]);
    end
    run_cycles(20000);
  end
  run_cycles(20000);
  foreach (reply[i]) expect_handed(reply[i], 1'b1);
  if (count_reports(2, -1) != 0) fail("eviction while no port was short of slots");

  // Flow 900 stalls, and its timer starts at the next sweep
  stall_syn   = add_record(0, 900, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  stall_reply = add_record(1, 900, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, stall_syn);
  records[stall_syn].drop = 1'b1;
  run_cycles(3 * MS);

  // Fillers down to exactly 16 free slots, where nothing may be evicted
  park_fillers(230, 1000);
  run_cycles(2000);
  free_slots_odd(free);
  n = 230;
  while (free > 16 && n < 260) begin
    park_fillers(1, 1000 + n);
    n++;
    run_cycles(200);
    free_slots_odd(free);
  end
  if (free != 16) fail($sformatf("%0d free slots on port 1, expected 16", free));
  run_cycles(3 * MS);
  if (count_reports(2, -1) != 0) fail("eviction with 16 free slots");

  // Seventeen more take every free slot while the reader still wants one,
  // and the eviction list must reach flow 900
  park_fillers(17, 1000 + n);
  run_cycles(20);
  short_at = cycle;
  n = 0;
  while (count_reports(2, 900) == 0 && n < 20000) begin
    @(negedge clk);
    n++;
  end
  evicted_at = cycle;
  if (count_reports(2, 900) != 1) fail("flow 900 not evicted once");
  else $display("eviction list: flow 900 evicted %0d cycles after the last fillers were parked",
                evicted_at - short_at);
  foreach (reports[i]) begin
    if (reports[i].kind == 2 && reports[i].flow != 900)
      fail($sformatf("flow %0d evicted without a running timer", reports[i].flow));
    if (reports[i].kind == 2 && reports[i].port != 1) fail("eviction reported on the wrong port");
  end
  expect_not_handed(stall_reply);
endtask

// Eviction steps: with many stalled flows listed and the port short of
// slots, consecutive evictions of one port are at least 16 cycles apart
task automatic eviction_pace();
  int syn[40];
  longint last;
  int evicted;
  start_test("eviction pace");
  reg_write(16'h0000, 32'd4095);
  reg_write(16'h0004, 32'd256);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  for (int i = 0; i < 40; i++) begin
    syn[i] = add_record(0, 100 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
    records[syn[i]].drop = 1'b1;
    void'(add_record(1, 100 + i, 0, 1, 1, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 30, syn[i]));
  end
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(3 * MS);
  park_fillers(300, 1000);
  run_cycles(3 * MS);
  evicted = 0;
  last    = -100;
  foreach (reports[i]) begin
    if (reports[i].kind != 2) continue;
    if (reports[i].at - last < 16)
      fail($sformatf("evictions %0d cycles apart", reports[i].at - last));
    last = reports[i].at;
    evicted++;
  end
  if (evicted == 0) fail("no eviction");
  $display("eviction pace: %0d flows evicted", evicted);
endtask

// Learning before sending, the SYN proxy example of the specification. The
// proxy answers the client's SYN (ISN c0) with its own SYN-ACK (ISN p0) before
// the server's SYN-ACK record (ISN s0) has been read. Once it is read, the
// offset of direction 1 is p0 - s0 and its progress s0 + 1, so the client's
// ACK, which awaits s0 + 1, leaves acknowledging p0 + 1.
task automatic learn_before_send(input bit read_first);
  int syn, synack, client_ack;
  longint ignored;
  logic [31:0] flags, offset_odd, progress_odd;
  logic error;
  bit [31:0] c0, s0, p0;
  rx_event_t proxied;

  start_test($sformatf("learning before sending, %s", read_first ? "record read first" : "segment first"));
  c0 = 32'd1000;
  s0 = 32'd5000;
  p0 = 32'h7000_0000;
  syn        = add_record(0, 30, 0, 1, 0, 1, 0, c0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  client_ack = add_record(0, 30, 0, 0, 1, 0, 1, c0 + 1, 0, s0 + 1, 1, 0, s0 + 1, 40, -1);
  synack     = add_record(1, 30, 0, 1, 1, 1, 1, s0, 0, c0 + 1, 1, 0, c0 + 1, 30, syn);

  // The client's SYN leaves port 0
  take_slot(0, syn);
  @(negedge clk);
  offer_message(0, syn, ignored);
  wait_handed(syn, 50);
  @(negedge clk);
  offer_report(0, syn, 100, ignored);
  take_slot(0, client_ack);
  @(negedge clk);
  offer_message(0, client_ack, ignored);
  run_cycles(20);

  // In the second run the server's record is read before the proxy answers,
  // but it has not left port 1
  take_slot(1, synack);
  if (read_first) begin
    @(negedge clk);
    offer_message(1, synack, ignored);
    run_cycles(20);
  end

  // The proxy's SYN-ACK arrives at port 0 before direction 1 has sent anything
  proxied            = '0;
  proxied.flow       = 11'd30;
  proxied.syn        = 1'b1;
  proxied.ack_flag   = 1'b1;
  proxied.seq        = p0;
  proxied.seq_end    = p0 + 32'd1;
  proxied.ack        = c0 + 32'd1;
  proxied.ts_last    = 32'd700;
  @(negedge clk);
  offer_event(0, proxied, ignored);
  run_cycles(30);
  if (!read_first) begin
    expect_not_handed(client_ack);
    @(negedge clk);
    offer_message(1, synack, ignored);
  end
  run_cycles(40);

  // The client's ACK is satisfied and carries the proxy's numbering
  expect_handed(client_ack, 1'b1);
  if (records[client_ack].handed && records[client_ack].ack_add != p0 - s0)
    fail($sformatf("client ACK adds %h, expected %h", records[client_ack].ack_add, p0 - s0));
  reg_write(16'h0030, 32'd30);
  do reg_read(16'h0034, flags, error); while (!flags[0]);
  reg_read(16'h003C, offset_odd, error);
  reg_read(16'h0044, progress_odd, error);
  if (offset_odd != p0 - s0) fail($sformatf("offset of direction 1 %h, expected %h", offset_odd, p0 - s0));
  if (progress_odd != s0 + 32'd1) fail($sformatf("progress of direction 1 %0d, expected %0d", progress_odd, s0 + 1));
  expect_not_handed(synack);
endtask

// Eviction lists and learning before sending
task automatic run_feature_tests();
  if (selected("eviction list")) eviction_list();
  if (selected("eviction pace")) eviction_pace();
  if (selected("learning before sending")) begin
    learn_before_send(1'b0);
    learn_before_send(1'b1);
  end
endtask
