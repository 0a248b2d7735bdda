// Status packets on error changes

task automatic wait_status_bits(input logic [1:0] bits, input realtime limit, input string what);
  realtime start;
  int      count_before;
  start  = $realtime;
  count_before = status_word.size();
  while (!(status_word.size() > count_before && status_word[$][1:0] == bits) && $realtime - start < 20000.0)
    @(posedge clk);
  if (status_word.size() == count_before || status_word[$][1:0] != bits)
    fail($sformatf("%s: no status packet with fill error bits %b", what, bits));
  else if ($realtime - start > limit)
    fail($sformatf("%s: status packet after %0.0f ns, limit %0.0f ns", what, $realtime - start, limit));
  else
    $display("%0t %s: status packet after %0.0f ns", $time, what, $realtime - start);
endtask

task automatic status_on_fill_error();
  repeat (300) @(posedge clk);
  fill_error = 2'b10;
  wait_status_bits(2'b10, 500.0, "fill error on channel 1");
  fill_error = 2'b00;
  wait_status_bits(2'b00, 1500.0, "fill error cleared");
  fill_error = 2'b01;
  wait_status_bits(2'b01, 1500.0, "fill error on channel 0");
  fill_error = 2'b00;
  wait_status_bits(2'b00, 1500.0, "fill error cleared again");
endtask

// Requests dropped at a full queue raise bit 10 of the status word, which
// falls again when the host clears the flag in BRIDGE_ERRORS
task automatic status_on_request_drop();
  realtime start;
  logic [31:0] dropped_before, dropped_after;
  int          count_before;

  read_value(32'h0000_0038, dropped_before);
  repeat (300) @(posedge clk);
  count_before = status_word.size();
  for (int i = 0; i < 60; i++) send_write(32'h000C_0014, 32'h5A00_0000 + i);
  start = $realtime;
  while (!(status_word.size() > count_before && status_word[$][10]) && $realtime - start < 20000.0)
    @(posedge clk);
  if (status_word.size() == count_before || !status_word[$][10])
    fail("no status packet with the request dropped bit");
  else
    $display("%0t request dropped: status packet after %0.0f ns", $time, $realtime - start);
  wait_idle();
  repeat (2000) @(posedge clk);
  read_value(32'h0000_0038, dropped_after);
  if (dropped_after == dropped_before) fail("no register request dropped by 60 writes");
  read_expect(32'h0000_0014, 32'h0000_0024, 0);
  send_write(32'h0000_0014, 32'h0000_0004);
  start = $realtime;
  count_before = status_word.size();
  while (!(status_word.size() > count_before && !status_word[$][10]) && $realtime - start < 20000.0)
    @(posedge clk);
  if (status_word.size() == count_before || status_word[$][10])
    fail("no status packet with the request dropped bit cleared");
  else if ($realtime - start > 1500.0)
    fail($sformatf("request dropped cleared: status packet after %0.0f ns", $realtime - start));
  read_expect(32'h0000_0014, 32'h0000_0020, 0);
endtask

// After a bridge reset no status packet goes out until both credit counts are
// known, while read responses and drain packets still do. Each bit is held
// low for longer than the periodic interval, and the counts change meanwhile.
task automatic status_after_bridge_reset();
  int      status_before;
  realtime raised;

  while (packet.size() != 0) @(posedge clk);
  credit_known = 2'b00;
  rst <= 1'b1;
  repeat (10) @(posedge clk);
  rst <= 1'b0;

  // The host drops a packet that the reset cut
  packet.delete();
  packet_length = -1;
  status_before = status_times.size();

  for (int phase = 0; phase < 2; phase++) begin
    credit_known = phase == 0 ? 2'b00 : 2'b01;
    for (int step = 0; step < 3; step++) begin
      credit_count[0] = credit_count[0] + 16'd5;
      credit_count[1] = credit_count[1] + 16'd3;
      if (step == 1) begin
        read_expect(32'h0000_0000, 32'h5447_454E, 0);
        drain_block(phase, 2, 0);
        wait_drain(phase);
      end
      repeat (3000) @(posedge clk);
    end
  end
  check_drain();
  if (status_times.size() != status_before)
    fail($sformatf("%0d status packets reached the host before both credit counts were known",
                   status_times.size() - status_before));

  // The periodic timer starts overdue, so the first packet goes at once
  credit_count[0] = credit_count[0] + 16'd1;
  @(posedge clk);
  credit_known = 2'b11;
  raised = $realtime;
  while (status_times.size() == status_before && $realtime - raised < 3000.0) @(posedge clk);
  if (status_times.size() == status_before)
    fail("no status packet within 3000 ns of both credit counts known");
  else if (status_credit[status_before] != {credit_count[1], credit_count[0]})
    fail($sformatf("first status packet after the bridge reset carries credits %08x, want %08x",
                   status_credit[status_before], {credit_count[1], credit_count[0]}));
  else
    $display("%0t both credit counts known: status packet after %0.0f ns", $time, $realtime - raised);
endtask
