// Learning of a direction that starts with SYN

// Odd end's direction as a peek sees it
task automatic peek_odd(input int flow, output logic [31:0] flags, output logic [31:0] offset_odd,
                        output logic [31:0] progress_odd);
  logic error;
  reg_write(16'h0030, 32'(flow));
  do reg_read(16'h0034, flags, error); while (!flags[0]);
  reg_read(16'h003C, offset_odd, error);
  reg_read(16'h0044, progress_odd, error);
endtask

// Flow 80 with the server's SYN-ACK lost in the DUT (variant 0) or held
// there until after the server's FIN has come back (variant 1). The client's
// ACK and FIN both await the SYN-ACK's sequence end. The FIN is the first
// segment of direction 1 to arrive, and it must teach neither offset nor
// progress. Lost, the client's records stay parked and the flow times out on
// port 0. Held, the SYN-ACK teaches the DUT's shift when it arrives, and the
// client's records leave adding exactly that shift.
task automatic syn_ack_behind_fin(input int variant);
  int syn, synack, ack, client_fin, server_fin, n;
  logic [31:0] flags, offset_odd, progress_odd;
  bit [31:0] c0, s0;

  if (variant == 0) start_test("SYN learning, SYN-ACK lost");
  else start_test("SYN learning, SYN-ACK after the FIN");
  reg_write(16'h0000, 32'd3);
  scheduler_on = 1'b1;
  dut_on       = 1'b1;
  delta[1]     = 32'h0000_4000;
  c0 = 32'h28ff_5d7b;
  s0 = 32'hf694_ffa9;
  syn        = add_record(0, 80, 0, 1, 0, 1, 0, c0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  synack     = add_record(1, 80, 0, 1, 0, 1, 1, s0, 0, c0 + 1, 1, 0, c0 + 1, 30, syn);
  ack        = add_record(0, 80, 0, 0, 0, 0, 1, c0 + 1, 0, s0 + 1, 1, 0, s0 + 1, 20, synack);
  client_fin = add_record(0, 80, 0, 0, 1, 0, 1, c0 + 1, 0, s0 + 1, 1, 0, s0 + 1, 20, synack);
  server_fin = add_record(1, 80, 0, 0, 1, 0, 1, s0 + 1, 0, c0 + 1, 0, 0, 32'd0, 260, -1);
  records[client_fin].fin     = 1'b1;
  records[client_fin].seq_end = c0 + 2;
  records[server_fin].fin     = 1'b1;
  records[server_fin].seq_end = s0 + 2;
  if (variant == 0) records[synack].drop = 1'b1;
  else records[synack].hold = 2000;
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;

  // The server's FIN comes back first
  n = 0;
  while (!records[server_fin].arrived && n < 4000) begin
    @(negedge clk);
    n++;
  end
  if (!records[server_fin].arrived) fail("server FIN never came back");
  else if (records[synack].arrived) fail("SYN-ACK came back before the server FIN");
  run_cycles(50);
  expect_not_handed(ack);
  peek_odd(80, flags, offset_odd, progress_odd);
  if (flags[9]) fail($sformatf("direction 1 learned from the FIN, offset %h", offset_odd));
  if (!flags[23] || offset_odd != s0)
    fail($sformatf("direction 1 holds %h (based %0d), expected the recorded %h", offset_odd, flags[23], s0));

  if (variant == 0) begin
    // Closed at the timeout on the waiting port, nothing released
    run_cycles(7 * MS);
    expect_handed(syn, 1'b0);
    expect_handed(synack, 1'b1);
    expect_handed(server_fin, 1'b1);
    expect_not_handed(ack);
    expect_not_handed(client_fin);
    if (count_reports(1, 80) != 1) fail($sformatf("%0d time-out reports for flow 80, expected 1", count_reports(1, 80)));
    if (count_reports(2, 80) != 0 || count_reports(3, 80) != 0) fail("flow 80 evicted or superseded");
    foreach (reports[i]) if (reports[i].kind == 1 && reports[i].port != 0) fail("time-out reported on the wrong port");
  end else begin
    // The SYN-ACK teaches the shift and releases both client records
    run_cycles(3000);
    expect_handed(ack, 1'b1);
    expect_handed(client_fin, 1'b1);
    foreach (records[i])
      if (records[i].port == 0 && records[i].handed && records[i].ackf && records[i].ack_add != delta[1])
        fail($sformatf("record %0d adds %h to its acknowledgment, expected %h", i, records[i].ack_add, delta[1]));
    if (records[synack].arrived) expect_due(ack, records[synack].arrived_at + 20);
    peek_odd(80, flags, offset_odd, progress_odd);
    if (!flags[9]) fail("direction 1 not learned from the SYN-ACK");
    if (offset_odd != delta[1]) fail($sformatf("offset of direction 1 %h, expected %h", offset_odd, delta[1]));
    if (progress_odd != s0 + 1) fail($sformatf("progress of direction 1 %h, expected %h", progress_odd, s0 + 1));
    if (reports.size() != 0) fail("unexpected report");
  end
  expect_free_slots();
endtask

// A proxy that answers for the server (ISN p0) sends a data segment of
// direction 1 that overtakes its own SYN-ACK in the DUT, before the server's
// flow-start record (ISN s0) has been read. That segment must neither be kept
// as pending nor teach the offset. The SYN-ACK then arrives before the record
// is read (variant 0) or after it (variant 1), and the client's ACK, which
// awaits s0 + 1, leaves acknowledging p0 + 1.
task automatic pending_behind_data(input int variant);
  int syn, synack, client_ack;
  longint ignored;
  logic [31:0] flags, offset_odd, progress_odd;
  bit [31:0] c0, s0, p0;
  rx_event_t overtaking, proxied;

  if (variant == 0) start_test("SYN learning, pending, SYN-ACK before the record");
  else start_test("SYN learning, pending, SYN-ACK after the record");
  c0 = 32'd1000;
  s0 = 32'd5000;
  p0 = 32'h7000_0000;
  syn        = add_record(0, 81, 0, 1, 0, 1, 0, c0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  client_ack = add_record(0, 81, 0, 0, 1, 0, 1, c0 + 1, 0, s0 + 1, 1, 0, s0 + 1, 40, -1);
  synack     = add_record(1, 81, 0, 1, 1, 1, 1, s0, 0, c0 + 1, 1, 0, c0 + 1, 30, syn);

  // The client's SYN leaves port 0 and its ACK parks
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
  take_slot(1, synack);

  // The proxy's data segment arrives first
  overtaking          = '0;
  overtaking.flow     = 11'd81;
  overtaking.ack_flag = 1'b1;
  overtaking.seq      = p0 + 32'd1;
  overtaking.seq_end  = p0 + 32'd101;
  overtaking.ack      = c0 + 32'd1;
  overtaking.ts_last  = 32'd600;
  @(negedge clk);
  offer_event(0, overtaking, ignored);
  run_cycles(30);
  peek_odd(81, flags, offset_odd, progress_odd);
  if (flags[19] || flags[9])
    fail($sformatf("direction 1 learned %0d, pending %0d from a segment without SYN, offset %h", flags[9],
                   flags[19], offset_odd));

  proxied          = '0;
  proxied.flow     = 11'd81;
  proxied.syn      = 1'b1;
  proxied.ack_flag = 1'b1;
  proxied.seq      = p0;
  proxied.seq_end  = p0 + 32'd1;
  proxied.ack      = c0 + 32'd1;
  proxied.ts_last  = 32'd700;
  if (variant == 0) begin
    // SYN-ACK kept as pending, then the record finishes the learning
    @(negedge clk);
    offer_event(0, proxied, ignored);
    run_cycles(30);
    peek_odd(81, flags, offset_odd, progress_odd);
    if (!flags[19] || offset_odd != p0)
      fail($sformatf("SYN-ACK not kept as pending, pending %0d, offset %h", flags[19], offset_odd));
    expect_not_handed(client_ack);
    @(negedge clk);
    offer_message(1, synack, ignored);
    run_cycles(40);
  end else begin
    // The record is decided with nothing learned, so the ACK stays parked
    @(negedge clk);
    offer_message(1, synack, ignored);
    run_cycles(200);
    expect_not_handed(client_ack);
    peek_odd(81, flags, offset_odd, progress_odd);
    if (flags[9] || !flags[23] || offset_odd != s0)
      fail($sformatf("direction 1 learned %0d, based %0d, offset %h after the record, expected %h unlearned",
                     flags[9], flags[23], offset_odd, s0));
    @(negedge clk);
    offer_event(0, proxied, ignored);
    run_cycles(40);
  end

  expect_handed(client_ack, 1'b1);
  if (records[client_ack].handed && records[client_ack].ack_add != p0 - s0)
    fail($sformatf("client ACK adds %h, expected %h", records[client_ack].ack_add, p0 - s0));
  peek_odd(81, flags, offset_odd, progress_odd);
  if (!flags[9]) fail("direction 1 not learned from the SYN-ACK");
  if (offset_odd != p0 - s0) fail($sformatf("offset of direction 1 %h, expected %h", offset_odd, p0 - s0));
  if (progress_odd != s0 + 32'd1) fail($sformatf("progress of direction 1 %0d, expected %0d", progress_odd, s0 + 1));
  expect_not_handed(synack);
endtask

task automatic run_syn_learning_tests();
  if (selected("SYN learning")) begin
    for (int variant = 0; variant < 2; variant++) syn_ack_behind_fin(variant);
    for (int variant = 0; variant < 2; variant++) pending_behind_data(variant);
  end
endtask
