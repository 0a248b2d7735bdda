// Receive event meeting a take

bit ready_on_event = 1'b0, ready_pulsed = 1'b0;

always @(negedge clk) begin
  if (ready_on_event) begin
    event_ready = dut.parsed_event_valid;
    if (dut.parsed_event_valid) ready_pulsed = 1'b1;
  end
end

task automatic event_meets_take(input logic [15:0] client);
  event_ready = 1'b0;
  send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h2100, 32'h5001, 8'h10, 0, 5));
  idle(20);
  ready_on_event = 1'b1;
  send(tcp_frame(0, 0, 5, 32'h0A00_0001, 32'h0A00_0102, client, 16'd80, 32'h2100, 32'h5001, 8'h10, 0, 5));
  for (int i = 0; i < 200 && !ready_pulsed; i++) @(posedge clk);
  if (!ready_pulsed) fail("no event for the take");
  @(negedge clk);
  ready_on_event = 1'b0;
  event_ready = 1'b0;
  idle(20);
  if (!event_valid) fail("the second event did not wait in the output register");
  event_ready = 1'b1;
  idle(50);
  if (expected_events.size() != 0) fail($sformatf("%0d events lost when the FIFO took the previous one", expected_events.size()));
endtask
