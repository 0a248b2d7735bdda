// Capture rings after a clk_mem reset

task automatic capture_after_reset();
  logic [31:0] value;
  int          blocks, reports_before;
  report_t     waiting;

  $display("%0t clk_mem reset with the session level held", $realtime);
  live_check = 1'b0;
  wait_cycles(2000);
  for (int c = 0; c < 2; c++) drain_words[c].delete();
  for (int p = 0; p < 4; p++) begin
    drain_sequence[p] = 0;
    check(capture_expected[p].size() == 0 && report_expected[p].size() == 0,
          $sformatf("port %0d: capture records left before the reset", p));
  end

  // The controller runs its power-up sequence again, so the model starts over
  @(negedge clk);
  rst   = 1'b1;
  session_abort = 1'b1;
  sdram.init_step   = 0;
  sdram.first_clock = -1.0;
  wait_cycles(20);
  @(negedge clk);
  rst = 1'b0;
  wait_cycles(8);
  session_abort = 1'b0;
  do reg_read(16'h0090, value); while (!value[9]);

  // An engine report waits, and records are dropped and counted
  waiting = '{kind: REPORT_TIMED_OUT, port: 2'd2, flow: 11'd9, generation: 4'd1, count: 16'd0};
  reports_before = report_index[1];
  report_source[1].push_back(waiting);
  report_expected[2].push_back(waiting);
  for (int i = 0; i < 3; i++) push_capture(2, 500 + i);
  wait_cycles(1500);
  reg_read(16'h00A8, value);
  check(value == 3, $sformatf("capture records dropped on port 2 before the rings start: %0d", value));
  reg_read(16'h0068, value);
  check(value == 0, $sformatf("capture write pointer of port 2 before the rings start: %h", value));
  check(report_index[1] == reports_before && report_valid[1],
        "the engine report was taken before the rings started");

  // Stop and arm again, with no ring register written since the reset
  arm = 1'b0;
  do reg_read(16'h0090, value); while (value[9]);
  arm = 1'b1;
  do reg_read(16'h0090, value); while (!value[9]);
  for (int i = 0; i < 5; i++) begin
    push_capture(2, 600 + i);
    capture_expected[2].push_back(capture_record(2, 600 + i));
  end
  wait_cycles(10000);
  check_drain(1, blocks);
  check(blocks == 1, $sformatf("channel 1 sent %0d blocks after the rings started", blocks));
  check(capture_expected[2].size() == 0 && report_expected[2].size() == 0,
        $sformatf("port 2: %0d capture records and %0d reports missing after the rings started",
                  capture_expected[2].size(), report_expected[2].size()));
  reg_read(16'h0068, value);
  check(value == 6 * 64, $sformatf("capture write pointer of port 2 after the rings started: %h", value));
  reg_read(16'h00A8, value);
  check(value == 3, $sformatf("capture records dropped on port 2 after the rings started: %0d", value));
  check(sdram.errors == 0, $sformatf("%0d SDRAM model errors after the reset", sdram.errors));
endtask
