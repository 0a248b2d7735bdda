// Tag queue limit

// The tag queue keeps four requests, so the unit must never hold more than
// four unanswered ones. A request taken by the unit is pushed to the queue a
// cycle later, and tag_full does not count it until the cycle after that. If
// the request register loaded in the push cycle, as it would without the
// request_taken term of req_fifo_ready, a fifth request could reach the unit
// while four were open, and its tag would overwrite the oldest one. The case
// needs a request waiting in the FIFO while the unit takes the fourth, which
// only a unit that keeps a request in the register past the host's time-out
// makes.

int unit_open = 0;

always @(negedge clk_unit) begin
  if (rst_unit) begin
    unit_open = 0;
  end else begin
    if (reg_req_valid && reg_req_ready) begin
      unit_open++;
      if (unit_open > 4) fail($sformatf("the unit holds %0d unanswered requests, the tag queue keeps four", unit_open));
    end
    if (reg_rsp_valid && reg_rsp_ready) unit_open--;
  end
end

task automatic fifth_behind_a_take();
  int          got, number;
  logic [15:0] value;

  // Three requests taken and left unanswered well past their time-outs
  slow_cycles = 20000;
  slow = 1;
  for (int i = 0; i < 3; i++) checked(1'b0, i, 16'h0, 3);

  // The fourth waits in the request register, and the fifth waits behind it
  // in the FIFO when the unit takes the fourth
  busy = 1;
  checked(1'b0, 3, 16'h0, 3);
  fork
    access(1'b0, 16'h0010, 16'h0, got, value, number);
    begin
      while (!dut.req_fifo_valid) @(posedge clk_unit);
      repeat (3) @(posedge clk_unit);
      #0.1 busy = 0;
      while (unit_open < 4) @(posedge clk_unit);
      slow = 0;
    end
  join
  if (got != 3) fail($sformatf("the fifth request ended with status %0d, expected a time-out", got));

  // Every answer leaves, the fifth request is served after the first, and
  // all of them come back stale
  repeat (slow_cycles + 2000) @(posedge clk_unit);
  if (unit_open != 0) fail($sformatf("%0d requests still open in the unit", unit_open));
  if (performed_at[number] < 0.0) fail("the fifth request was never performed");
  slow_cycles = 400;
  forget_all(0);
  traffic(50);
endtask
