// Late walk of a decision that finishes learning

// Loop probes of flow 50: the time of the even end's decision in stage 6,
// which stamps the late walk, and the issue cycles of that walk and of the
// last receive event
logic [31:0] late_decision_time;
bit          late_decision_seen;
longint      late_walk_issued, late_receive_issued;

always @(negedge clk) begin
  if (test_name.substr(0, 8) == "late walk") begin
    if (engine.s6_valid && engine.s6_op.kind == 2 && engine.s6_op.flow == 50 && engine.s6_op.port == 0) begin
      late_decision_time = engine.now;
      late_decision_seen = 1'b1;
    end
    if (engine.s1_valid && engine.s1_op.flow == 50) begin
      if (engine.s1_op.kind == 5 && late_walk_issued < 0) late_walk_issued = cycle;
      if (engine.s1_op.kind == 1) late_receive_issued = cycle;
    end
  end
end

// The even end's SYN comes back through the DUT (shifted by 6) before its
// flow-start record E0 is read, while the odd end's SYN-ACK R0 is parked
// awaiting it. E0 is then read, and the second segment S1 follows the
// message by the given number of cycles. The decision's late walk must hand
// R0 over, stamped with the decision time, before S1 enters the loop.
task automatic late_walk(input int offset);
  int e0, r0;
  longint ignored, message_taken, event_taken;
  logic [31:0] flags, offset_even, progress_even;
  rx_event_t first, second;

  start_test($sformatf("late walk, offset %0d", offset));
  late_decision_seen = 1'b0;
  e0 = add_record(0, 50, 0, 1, 0, 1, 0, 32'd0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  r0 = add_record(1, 50, 0, 1, 1, 1, 1, 32'd5000, 0, 32'd1, 1, 0, 32'd1, 30, -1);

  // R0 opens the flow and parks
  take_slot(1, r0);
  @(negedge clk);
  offer_message(1, r0, ignored);
  run_cycles(20);
  expect_not_handed(r0);

  // S0 arrives first and is kept pending
  first          = '0;
  first.flow     = 11'd50;
  first.syn      = 1'b1;
  first.seq      = 32'd6;
  first.seq_end  = 32'd7;
  first.ts_last  = 32'(cycle);
  @(negedge clk);
  offer_event(1, first, ignored);
  run_cycles(30);
  expect_not_handed(r0);

  // E0 is read, and S1 (recorded 1 to 3) follows
  second         = '0;
  second.flow    = 11'd50;
  second.seq     = 32'd7;
  second.seq_end = 32'd9;
  take_slot(0, e0);
  late_walk_issued    = -1;
  late_receive_issued = -1;
  fork
    begin
      @(negedge clk);
      offer_message(0, e0, message_taken);
    end
    begin
      @(negedge clk);
      repeat (offset) @(negedge clk);
      second.ts_last = 32'(cycle);
      offer_event(1, second, event_taken);
    end
  join
  run_cycles(60);

  // R0 goes on the walk, due a gap after the decision
  expect_handed(r0, 1'b1);
  if (records[r0].handed && !late_decision_seen) fail("no decision of E0 seen in stage 6");
  else expect_due(r0, longint'(late_decision_time) + 30);
  if (records[r0].handed && records[r0].ack_add != 32'd6)
    fail($sformatf("R0 adds %h to its acknowledgment, expected 6", records[r0].ack_add));
  if (late_walk_issued < 0) fail("no walk step issued");
  else if (late_receive_issued <= late_walk_issued)
    fail($sformatf("S1 issued in cycle %0d, before the walk in cycle %0d", late_receive_issued, late_walk_issued));

  peek(50, flags, offset_even, progress_even);
  if (offset_even != 32'd6) fail($sformatf("offset of direction 0 %h, expected 6", offset_even));
  if (progress_even != 32'd3) fail($sformatf("progress of direction 0 %0d, expected 3", progress_even));
  $display("late walk: S1 offered %0d cycles after E0 (taken %0d apart), walk issued %0d, S1 issued %0d",
           offset, event_taken - message_taken, late_walk_issued - message_taken,
           late_receive_issued - message_taken);
endtask

task automatic run_late_walk_tests();
  if (selected("late walk")) for (int offset = 0; offset <= 8; offset++) late_walk(offset);
endtask
