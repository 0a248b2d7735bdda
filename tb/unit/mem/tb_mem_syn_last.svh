// A SYN as the last record filled so far

// Cycles within which a record already in the ring must reach the engine
localparam int SYN_LAST_WAIT = 3000;

task automatic wait_replay_written(input int port, input int records);
  logic [31:0] value;
  int          polls;
  polls = 0;
  do begin
    wait_cycles(50);
    reg_read(16'(16'h0008 + 16 * port), value);
    polls++;
  end while (value != 32'(records * 64) && polls < 400);
  check(value == 32'(records * 64), $sformatf("port %0d: replay write pointer %h, expected %h", port, value,
                                              records * 64));
endtask

// Ports 0, 1 and 2 each get a raw record and then a SYN whose TCP header
// fits the record (data offset 5, 6 and 8), with nothing filled behind it.
// Every one must leave at once. Port 3 ends its first block with a SYN of
// data offset 12, which must wait for its extension in the next block.
task automatic syn_last_record();
  record_t block [$];
  record_t long_syn, extension;
  expect_t e;
  int      offsets [3] = '{5, 6, 8};
  int      waited;
  logic [31:0] value;

  $display("%0t SYN as the last record filled", $realtime);
  arm = 1'b0;
  do reg_read(16'h0090, value); while (value[9]);
  arm = 1'b1;
  do reg_read(16'h0090, value); while (!value[9]);
  credit_restart();

  for (int p = 0; p < 3; p++) begin
    block = {};
    block.push_back(typed_record(REC_RAW, 700 + p));
    block.push_back(tcp_record(710 + p, p == 2 ? 8'h12 : 8'h02, 32'h5000_0000 + 32'(p), 32'(p), 0, offsets[p]));
    send_block(p / 2, p, 0, block, 1'b0, 1'b1);
  end
  long_syn  = tcp_record(720, 8'h02, 32'h6000_0000, 32'h0, 0, 12);
  extension = typed_record(REC_EXT, 720);
  block = {};
  block.push_back(long_syn);
  send_block(1, 3, 0, block, 1'b0, 1'b0);
  e = expect_of(long_syn);
  e.has_ext   = 1'b1;
  e.extension = extension;
  expected[3].push_back(e);
  messages_expected++;

  for (int p = 0; p < 3; p++) wait_replay_written(p, 2);
  wait_replay_written(3, 1);
  for (int p = 0; p < 3; p++) begin
    waited = 0;
    while (expected[p].size() != 0 && waited < SYN_LAST_WAIT) begin
      @(posedge clk);
      waited++;
    end
    check(expected[p].size() == 0,
          $sformatf("port %0d: the SYN with data offset %0d, the last record in the ring, was not passed on within %0d cycles",
                    p, offsets[p], SYN_LAST_WAIT));
  end

  // The long SYN waits for its extension, then leaves with it
  check(expected[3].size() == 1, "port 3: the SYN with data offset 12 was passed on without its extension");
  block = {};
  block.push_back(extension);
  send_block(1, 3, 1, block, 1'b0, 1'b0);
  wait_drained(3, 20000);
endtask
