// Same-flow operations a few cycles apart, checked at the engine's outputs

// Issue cycles of flow 60, to print how close its operations came
longint forward_issued[$];
int     forward_distance[16];

always @(negedge clk) begin
  if (engine.s1_valid && engine.s1_op.flow == 60 && test_name.substr(0, 6) == "forward")
    forward_issued.push_back(cycle);
end

function automatic int count_distances();
  int best, d;
  best = 15;
  for (int i = 1; i < forward_issued.size(); i++) begin
    d = (forward_issued[i] - forward_issued[i - 1] < 15) ? int'(forward_issued[i] - forward_issued[i - 1]) : 15;
    forward_distance[d]++;
    if (d < best) best = d;
  end
  return best;
endfunction

task automatic forward_start(input string name);
  start_test(name);
  forward_issued.delete();
endtask

task automatic forward_done(input int k);
  int d;
  d = count_distances();
  if (count_reports(1, -1) != 0 || count_reports(2, -1) != 0) fail("flow closed");
  $display("%s: offered %0d apart, closest same-flow issue %0d cycles", test_name, k, d);
endtask

// Even end of the flow learned from its SYN, and its data segment S0
// (recorded 1001 to 1101) reported sent and not yet back
task automatic forward_learned(input int flow, input bit [31:0] shift, output int syn, output int s0);
  longint ignored;
  syn = add_record(0, flow, 0, 1, 0, 1, 0, 32'd1000, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  s0  = add_record(0, flow, 0, 0, 0, 0, 1, 32'd1001, 100, 32'd7001, 0, 0, 32'd0, 0, -1);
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
  @(negedge clk);
  offer_report(0, s0, 600, ignored);
  run_cycles(20);
endtask

// Second data segment S1 (recorded 1101 to 1201), sent and reported
task automatic forward_second(input int flow, output int s1);
  longint ignored;
  s1 = add_record(0, flow, 0, 0, 0, 0, 1, 32'd1101, 100, 32'd7001, 0, 0, 32'd0, 0, -1);
  take_slot(0, s1);
  @(negedge clk);
  offer_message(0, s1, ignored);
  wait_handed(s1, 50);
  @(negedge clk);
  offer_report(0, s1, 800, ignored);
  run_cycles(20);
endtask

task automatic forward_arrive(input int id, input bit [31:0] shift, input bit [31:0] at);
  longint ignored;
  @(negedge clk);
  records[id].arrived = 1'b1;
  offer_event(1, segment(id, shift, at), ignored);
endtask

task automatic forward_expect_release(input int id, input longint due, input bit [31:0] ack_add);
  expect_handed(id, 1'b1);
  expect_due(id, due);
  if (records[id].handed && records[id].ack_add != ack_add)
    fail($sformatf("record %0d adds %h to its acknowledgment, expected %h", id, records[id].ack_add, ack_add));
endtask

// Leaves port 1 slot 0 stamped with a next pointer to slot 2, so that a
// stale read of either in the following test shows
task automatic forward_prime();
  int syn, s0, p0, filler, p1;
  longint ignored;
  forward_start("forward prime");
  forward_learned(63, 32'h0000_0400, syn, s0);
  p0     = add_record(1, 63, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd1101, 1, 0, 32'd1101, 10, s0);
  filler = add_record(1, 64, 0, 1, 1, 1, 0, 32'd3000, 0, 32'd0, 0, 0, 32'd0, 10, -1);
  p1     = add_record(1, 63, 0, 0, 1, 0, 1, 32'd7001, 0, 32'd1101, 1, 0, 32'd1101, 10, s0);
  take_slot(1, p0);
  @(negedge clk);
  offer_message(1, p0, ignored);
  take_slot(1, filler);
  @(negedge clk);
  offer_message(1, filler, ignored);
  take_slot(1, p1);
  @(negedge clk);
  offer_message(1, p1, ignored);
  run_cycles(20);
  forward_arrive(s0, 32'h0000_0400, 32'd900);
  run_cycles(60);
  if (records[p0].slot != 0 || records[p1].slot != 2) fail("prime took unexpected slots");
  expect_handed(p0, 1'b1);
endtask

// Two decisions of one flow: R0 gated on S0, R1 ungated behind it. A stale
// entry at R1's decision hands R1 over ahead of R0.
task automatic forward_decisions(input int k);
  int syn, s0, s1, r0, r1, r2;
  longint ignored, start;
  bit [31:0] shift;
  forward_start($sformatf("forward decisions, k %0d", k));
  shift = 32'h0005_0000;
  forward_learned(60, shift, syn, s0);
  forward_second(60, s1);
  r0 = add_record(1, 60, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd1101, 1, 0, 32'd1101, 60, s0);
  r1 = add_record(1, 60, 0, 0, 0, 0, 1, 32'd7001, 50, 32'd1101, 0, 0, 32'd0, 20, -1);
  r2 = add_record(1, 60, 0, 0, 1, 0, 1, 32'd7051, 0, 32'd1201, 1, 0, 32'd1201, 40, s1);
  take_slot(1, r0);
  take_slot(1, r1);
  take_slot(1, r2);

  // R0, R1 and R2 k cycles apart
  @(negedge clk);
  offer_message(1, r0, ignored);
  repeat (k - 1) @(negedge clk);
  offer_message(1, r1, ignored);
  repeat (k - 1) @(negedge clk);
  offer_message(1, r2, ignored);
  run_cycles(40);
  expect_not_handed(r0);
  expect_not_handed(r1);
  expect_not_handed(r2);

  // S0 releases R0, its report R1, and S1 then R2 after R1's report
  forward_arrive(s0, shift, 32'd3000);
  run_cycles(40);
  forward_expect_release(r0, 3000 + 60, shift);
  @(negedge clk);
  start = cycle;
  offer_report(1, r0, start, ignored);
  wait_handed(r1, 60);
  expect_handed(r1, 1'b1);
  expect_due(r1, start + 8 + records[r0].length + 20);
  forward_arrive(s1, shift, 32'd4000);
  @(negedge clk);
  offer_report(1, r1, cycle, ignored);
  wait_handed(r2, 60);
  forward_expect_release(r2, 4000 + 40, shift);
  forward_done(k);
endtask

// Two receive events of one flow: the SYN's return learns the offset and
// S0's return, k cycles later, moves the progress
task automatic forward_receives(input int k);
  int syn, s0, r0, r1;
  longint ignored, first_at, second_at;
  logic [31:0] flags, offset_even, progress_even;
  bit [31:0] shift;
  forward_start($sformatf("forward receives, k %0d", k));
  shift = 32'h0006_0000;
  syn = add_record(0, 60, 0, 1, 0, 1, 0, 32'd1000, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  s0  = add_record(0, 60, 0, 0, 0, 0, 1, 32'd1001, 100, 32'd7001, 0, 0, 32'd0, 0, -1);
  r0  = add_record(1, 60, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd1001, 1, 0, 32'd1001, 30, syn);
  r1  = add_record(1, 60, 0, 0, 1, 0, 1, 32'd7001, 0, 32'd1101, 1, 0, 32'd1101, 50, s0);

  // Both even segments sent, both odd records parked
  take_slot(0, syn);
  @(negedge clk);
  offer_message(0, syn, ignored);
  wait_handed(syn, 50);
  take_slot(0, s0);
  @(negedge clk);
  offer_message(0, s0, ignored);
  @(negedge clk);
  offer_report(0, syn, 100, ignored);
  wait_handed(s0, 50);
  @(negedge clk);
  offer_report(0, s0, 200, ignored);
  take_slot(1, r0);
  @(negedge clk);
  offer_message(1, r0, ignored);
  take_slot(1, r1);
  @(negedge clk);
  offer_message(1, r1, ignored);
  run_cycles(30);
  expect_not_handed(r0);

  // The two returns k cycles apart
  @(negedge clk);
  records[syn].arrived = 1'b1;
  offer_event(1, segment(syn, shift, 32'd2000), first_at);
  repeat (k - 1) @(negedge clk);
  records[s0].arrived = 1'b1;
  offer_event(1, segment(s0, shift, 32'd2100), second_at);
  run_cycles(60);
  forward_expect_release(r0, 2000 + 30, shift);
  @(negedge clk);
  offer_report(1, r0, cycle, ignored);
  wait_handed(r1, 60);
  forward_expect_release(r1, 2100 + 50, shift);
  peek(60, flags, offset_even, progress_even);
  if (offset_even != shift) fail($sformatf("offset %h, expected %h", offset_even, shift));
  if (progress_even != 32'd1101) fail($sformatf("progress %0d, expected 1101", progress_even));
  forward_done(k);
endtask

// A decision and then the receive event that reads its slot. Variant 0: R0's
// own decision, then S0, which must find R0 unstamped. Variant 1: R0 parked
// earlier, R1's decision writes R0's next pointer, then S0 hands R0 over and
// must move the head and cursor to R1. The prime leaves R0's slot stamped
// and pointing elsewhere.
task automatic forward_decision_receive(input int variant, input int k);
  int syn, s0, s1, r0, r1;
  longint ignored;
  bit [31:0] shift;
  forward_prime();
  forward_start($sformatf("forward decision and receive, variant %0d, k %0d", variant, k));
  shift = 32'h0007_0000;
  forward_learned(60, shift, syn, s0);
  forward_second(60, s1);
  r0 = add_record(1, 60, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd1101, 1, 0, 32'd1101, 60, s0);
  r1 = add_record(1, 60, 0, 0, 1, 0, 1, 32'd7001, 0, 32'd1201, 1, 0, 32'd1201, 40, s1);
  take_slot(1, r0);
  take_slot(1, r1);
  if (variant == 1) begin
    @(negedge clk);
    offer_message(1, r0, ignored);
    run_cycles(20);
  end

  fork
    begin
      @(negedge clk);
      offer_message(1, variant == 0 ? r0 : r1, ignored);
    end
    begin
      @(negedge clk);
      repeat (k) @(negedge clk);
      records[s0].arrived = 1'b1;
      offer_event(1, segment(s0, shift, 32'd3000), ignored);
    end
  join
  if (variant == 0) begin
    run_cycles(20);
    @(negedge clk);
    offer_message(1, r1, ignored);
  end
  run_cycles(60);
  forward_expect_release(r0, 3000 + 60, shift);
  expect_not_handed(r1);

  // S1 stamps R1, and R0's report moves it up
  forward_arrive(s1, shift, 32'd4000);
  run_cycles(30);
  @(negedge clk);
  offer_report(1, r0, cycle, ignored);
  wait_handed(r1, 60);
  forward_expect_release(r1, 4000 + 40, shift);
  forward_done(k);
endtask

// A receive event that stamps a parked head, and the transmit report that
// lets it go. Variant 0: X (ungated) is unsent ahead of R0, S0 stamps R0 and
// X's report follows k cycles later. Variant 1: S0 hands R0 over and walks on
// to R1 (gated on S0 as well), and R0's report follows its hand-over by k
// cycles. R2 (gated on S1) shows that the progress survived.
task automatic forward_receive_report(input int variant, input int k);
  int syn, s0, s1, x, r0, r1, r2;
  int ids[4];
  longint ignored, start;
  bit [31:0] shift;
  forward_start($sformatf("forward receive and report, variant %0d, k %0d", variant, k));
  shift = 32'h0008_0000;
  forward_learned(60, shift, syn, s0);
  forward_second(60, s1);
  x  = add_record(1, 60, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd1001, 0, 0, 32'd0, 10, -1);
  r0 = add_record(1, 60, 0, 0, 0, 0, 1, 32'd7001, 0, 32'd1101, 1, 0, 32'd1101, 60, s0);
  r1 = add_record(1, 60, 0, 0, 0, 0, 1, 32'd7001, 0, 32'd1101, 1, 0, 32'd1101, 70, s0);
  r2 = add_record(1, 60, 0, 0, 1, 0, 1, 32'd7001, 0, 32'd1201, 1, 0, 32'd1201, 40, s1);
  ids = '{x, r0, r1, r2};
  foreach (ids[i]) begin
    take_slot(1, ids[i]);
    @(negedge clk);
    offer_message(1, ids[i], ignored);
  end
  run_cycles(30);
  expect_handed(x, 1'b0);
  if (variant == 1) begin
    @(negedge clk);
    offer_report(1, x, cycle, ignored);
    run_cycles(30);
  end
  expect_not_handed(r0);

  if (variant == 0) begin
    fork
      begin
        @(negedge clk);
        records[s0].arrived = 1'b1;
        offer_event(1, segment(s0, shift, 32'd3000), ignored);
      end
      begin
        @(negedge clk);
        repeat (k) @(negedge clk);
        offer_report(1, x, cycle, ignored);
      end
    join
    run_cycles(60);
  end else begin
    forward_arrive(s0, shift, 32'd3000);
    wait_handed(r0, 60);
    run_cycles(k);
    #1;
    @(negedge clk);
    offer_report(1, r0, cycle, ignored);
    run_cycles(60);
  end
  forward_expect_release(r0, 3000 + 60, shift);

  // R1 was stamped by S0 as well
  if (variant == 0) begin
    @(negedge clk);
    offer_report(1, r0, cycle, ignored);
    wait_handed(r1, 60);
  end
  forward_expect_release(r1, 3000 + 70, shift);

  // S1 and R1's report release R2
  forward_arrive(s1, shift, 32'd4000);
  @(negedge clk);
  start = cycle;
  offer_report(1, r1, start, ignored);
  wait_handed(r2, 60);
  forward_expect_release(r2, 4000 + 40, shift);
  forward_done(k);
endtask

// Loop model counterexamples with learning before sending. The even end's
// SYN (shifted by 6) comes back before its flow-start record E0 is read, and
// R0 waits for it. E0's decision finishes the learning and queues a late walk
// that must stamp R0 at the decision. Variant 0: the second segment S1
// follows E0 by k cycles, carrying a time far from the decision, so a stamp
// by S1 shows in R0's due. Variant 1: R1 (gated on S1) is read k cycles after
// E0, and the late walk must find the next pointer that R1's decision wrote.
task automatic forward_late_walk(input int variant, input int k);
  int e0, r0, r1;
  longint ignored, message_taken;
  logic [31:0] flags, offset_even, progress_even;
  rx_event_t first, second;
  if (variant == 1) forward_prime();
  forward_start($sformatf("forward late walk, variant %0d, k %0d", variant, k));
  e0 = add_record(0, 60, 0, 1, 0, 1, 0, 32'd0, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  r0 = add_record(1, 60, 0, 1, 0, 1, 1, 32'd5000, 0, 32'd1, 1, 0, 32'd1, 30, -1);
  r1 = add_record(1, 60, 0, 0, 1, 0, 1, 32'd5001, 0, 32'd3, 1, 0, 32'd3, 40, -1);
  take_slot(1, r0);
  @(negedge clk);
  offer_message(1, r0, ignored);
  if (variant == 1) take_slot(1, r1);
  run_cycles(20);

  // S0 kept pending
  first         = '0;
  first.flow    = 11'd60;
  first.syn     = 1'b1;
  first.seq     = 32'd6;
  first.seq_end = 32'd7;
  first.ts_last = 32'(cycle);
  @(negedge clk);
  offer_event(1, first, ignored);
  run_cycles(30);
  expect_not_handed(r0);

  second         = '0;
  second.flow    = 11'd60;
  second.seq     = 32'd7;
  second.seq_end = 32'd9;
  take_slot(0, e0);
  fork
    begin
      @(negedge clk);
      offer_message(0, e0, message_taken);
    end
    begin
      @(negedge clk);
      repeat (k) @(negedge clk);
      if (variant == 0) begin
        second.ts_last = 32'(cycle + 5000);
        offer_event(1, second, ignored);
      end else offer_message(1, r1, ignored);
    end
  join
  run_cycles(60);

  // R0 due a gap after E0's decision, which follows E0's message closely
  expect_handed(r0, 1'b1);
  if (records[r0].handed && (longint'(records[r0].due) < message_taken + 30
                             || longint'(records[r0].due) > message_taken + 30 + 20))
    fail($sformatf("R0 due %0d, E0 taken at %0d", records[r0].due, message_taken));
  if (records[r0].handed && records[r0].ack_add != 32'd6)
    fail($sformatf("R0 adds %h to its acknowledgment, expected 6", records[r0].ack_add));

  // R1 follows S1 and R0's report
  if (variant == 1) begin
    @(negedge clk);
    second.ts_last = 32'd9000;
    offer_event(1, second, ignored);
    run_cycles(30);
    @(negedge clk);
    offer_report(1, r0, cycle, ignored);
    wait_handed(r1, 60);
    expect_handed(r1, 1'b1);
    expect_due(r1, 9000 + 40);
  end
  peek(60, flags, offset_even, progress_even);
  if (offset_even != 32'd6) fail($sformatf("offset %h, expected 6", offset_even));
  if (progress_even != 32'd3) fail($sformatf("progress %0d, expected 3", progress_even));
  forward_done(k);
endtask

task automatic run_forward_tests();
  if (!selected("forward")) return;
  foreach (forward_distance[d]) forward_distance[d] = 0;
  for (int k = 1; k <= 8; k++) forward_decisions(k);
  for (int k = 1; k <= 8; k++) forward_receives(k);
  for (int variant = 0; variant < 2; variant++)
    for (int k = 1; k <= 8; k++) forward_decision_receive(variant, k);
  for (int variant = 0; variant < 2; variant++)
    for (int k = 0; k <= 7; k++) forward_receive_report(variant, k);
  for (int variant = 0; variant < 2; variant++)
    for (int k = 0; k <= 8; k++) forward_late_walk(variant, k);
  for (int d = 1; d < 15; d++)
    if (forward_distance[d] != 0) $display("forward: %0d pairs of flow 60 issued %0d cycles apart", forward_distance[d], d);
endtask
