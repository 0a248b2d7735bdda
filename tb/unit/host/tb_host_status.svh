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
