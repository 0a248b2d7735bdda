// Time base of a record parked for order behind a learning event

// The event that learns direction 0 hands the head H over and walks on to
// R, an ungated record parked behind H, and the walk ends in a head step
// that carries the event time. H's transmit report is offered k cycles after
// the hand-over. Whichever head step finds H reported, R must be due at the
// end of H's frame plus its own gap.
task automatic order_base(input int k);
  int c0, h, r;
  longint ignored, start;
  start_test($sformatf("order base, k %0d", k));
  c0 = add_record(0, 40, 0, 1, 0, 1, 0, 32'd100, 0, 32'd0, 0, 0, 32'd0, 0, -1);
  h  = add_record(1, 40, 0, 1, 0, 1, 1, 32'd7000, 0, 32'd101, 1, 0, 32'd101, 20, c0);
  r  = add_record(1, 40, 0, 0, 1, 0, 0, 32'd7001, 100, 32'd0, 0, 0, 32'd0, 328, -1);
  reader_on[0] = 1'b1;
  reader_on[1] = 1'b1;
  run_cycles(200);

  @(negedge clk);
  records[c0].sent    = 1'b1;
  records[c0].arrived = 1'b1;
  offer_event(1, segment(c0, 32'd0, 32'(cycle)), ignored);
  wait_handed(h, 100);
  expect_handed(h, 1'b1);
  run_cycles(k);

  @(negedge clk);
  start = cycle;
  offer_report(1, h, start, ignored);
  wait_handed(r, 200);
  expect_handed(r, 1'b1);
  expect_due(r, start + 8 + 64 + 328);
endtask
