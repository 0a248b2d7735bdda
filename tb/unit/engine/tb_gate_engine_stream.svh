// Stream queue level: a full port gets no slot, the other port goes on

// One phase with the given ports full. A port's reader may still take the
// slot that was offered before its level rose, and nothing more.
task automatic stream_full_phase(input logic [1:0] full, input int length);
  int     start_read[2];
  longint fall;

  @(negedge clk);
  stream_full = full;
  for (int p = 0; p < 2; p++) start_read[p] = next_read[p];
  run_cycles(length);

  $display("stream queue full %b: %0d and %0d slots taken in %0d cycles", full,
           next_read[0] - start_read[0], next_read[1] - start_read[1], length);
  for (int p = 0; p < 2; p++) begin
    if (full[p]) begin
      if (next_read[p] - start_read[p] > 1)
        fail($sformatf("port %0d took %0d slots while its stream queue was full", p, next_read[p] - start_read[p]));
      if (!slot_ready[p] || next_read[p] >= stream[p].size())
        fail($sformatf("reader of port %0d is not waiting for a slot", p));
    end else if (next_read[p] - start_read[p] < 20) begin
      fail($sformatf("port %0d took only %0d slots while port %0d was full", p, next_read[p] - start_read[p], 1 - p));
    end
  end

  // Grants resume as the level falls
  @(negedge clk);
  stream_full = 2'b00;
  fall = cycle;
  run_cycles(3);
  for (int p = 0; p < 2; p++)
    if (full[p] && last_grant[p] <= fall)
      fail($sformatf("no slot for port %0d within 3 cycles of its level falling", p));
  run_cycles(100);
endtask

// Ungated SYNs of 150 flows on each port, which go to the stream queues and
// leave one frame time apart, so each reader is always hungry
task automatic stream_queue_full();
  start_test("stream queue full");
  scheduler_on = 1'b1;
  for (int i = 0; i < 150; i++) begin
    void'(add_record(0, 300 + i, 0, 1, 1, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1));
    void'(add_record(1, 500 + i, 0, 1, 1, 1, 0, 32'd200, 0, 32'd0, 0, 0, 32'd0, 0, -1));
  end
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(100);

  stream_full_phase(2'b01, 300);
  stream_full_phase(2'b10, 300);
  stream_full_phase(2'b11, 300);
  $display("stream queue full: %0d and %0d records read after the phases", next_read[0], next_read[1]);

  // Everything drains once both levels are low
  run_cycles(15000);
  foreach (records[i]) if (!records[i].sent) fail($sformatf("record %0d not sent", i));
  if (count_reports(1, -1) != 0 || count_reports(2, -1) != 0) fail("flow closed");
  expect_free_slots();
endtask
